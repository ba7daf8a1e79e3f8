"""Smoke tests of the host package against the loopback fake board."""
import numpy as np
import pytest

from model import synth, train
from qrdhost import calibrate, flash, loopback, stream
from qrdhost.board import Board, readback_addresses
from qrdhost.protocol import (DONE, OP_REGISTERS, OP_TRACE, BulkReader, BusError, Entry, Operation, Session,
                              decode_request, encode_response)
from qrdhost.transport import SessionBusy, Settings, Transport


@pytest.fixture
def settings(tmp_path):
    return Settings(timeout=0.03, bulk_timeout=0.03, runtime_folder=str(tmp_path), bank_wait=0.5, swap_timeout=1.0,
                    reconfigure_time=2.0, flash_poll=0.0005)


@pytest.fixture
def fake():
    board = loopback.FakeBoard().start()
    yield board
    board.stop()


def register_writes(fake):
    return [entry for entry in fake.executed if entry[0] == "write"]


def test_probe_takes_kept_number(fake, settings):
    fake.kept_sequence = 1000
    fake.kept_response = b""
    with Board(*fake.address, settings=settings) as board:
        assert board.session.next_sequence == 1001
        board.write("TRACE_FIRST", 7)
        assert fake.kept_sequence == 1001


def test_first_request_after_configuration(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        assert not board.session.probe_kept
        assert board.read("TRACE_FIRST") == 0


def test_timeout_sends_same_number_once(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        fake.drop_responses = {fake.datagrams}
        board.write("TRACE_FIRST", 5)
        assert board.session.counts.resends == 1
        assert [entry for entry in register_writes(fake) if entry[1] == 0x21] == [("write", 0x21, 5)]


def test_lost_request_is_sent_again(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        fake.drop_requests = {fake.datagrams}
        board.write("TRACE_FIRST", 6)
        assert board.read("TRACE_FIRST") == 6


def test_not_executed_go_under_next_number(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        first = board.session.next_sequence
        fake.cut_at = {fake.datagrams}
        board.session.write_many([(0x21, 1), (0x22, 9), (0x23, 3)])
        assert board.session.next_sequence == (first + 2) & 0xFFFF
        assert board.session.counts.not_executed == 2
        assert [entry[1:] for entry in register_writes(fake)] == [(0x21, 1), (0x22, 9), (0x23, 3)]


def test_bus_error_reported(fake, settings):
    fake.refuse = {0x22}
    with Board(*fake.address, settings=settings) as board:
        with pytest.raises(BusError):
            board.session.write_many([(0x21, 1), (0x22, 9), (0x23, 3)])
        assert [entry[1] for entry in register_writes(fake)] == [0x21]


def test_ctl_reset_response_taken_by_repeat(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        fake.drop_responses = {fake.datagrams}
        entries = board.session.execute([Operation.write_word(0x04, 4), Operation.write_word(0x21, 2)])
        assert [entry.status for entry in entries] == [DONE, DONE]
        assert [entry[1:] for entry in register_writes(fake)] == [(0x04, 4), (0x21, 2)]


class ScriptedChannel:
    """Answers each send with a scripted list of datagrams (made from the request)."""

    def __init__(self, script):
        self.script = script
        self.sent = []
        self.queue = []

    def send(self, payload):
        self.sent.append(payload)
        if self.script:
            self.queue += self.script.pop(0)(payload)

    def receive(self, timeout):
        return self.queue.pop(0) if self.queue else None


def echo(payload, address_offset=0, sequence_offset=0, status=DONE):
    opcode, count, sequence, _, operations = decode_request(payload)
    return encode_response(opcode, count, sequence + sequence_offset, 0,
                           [Entry(status, op.address + address_offset, op.data) for op in operations])


def test_mismatched_response_refused(settings):
    channel = ScriptedChannel([lambda payload: [echo(payload, address_offset=1), echo(payload, sequence_offset=-1)],
                               lambda payload: [],
                               lambda payload: [],
                               lambda payload: [echo(payload)]])
    transport = Transport("127.0.0.1", 9, settings)
    session = Session(transport, settings, lock=False)
    session.next_sequence = 40
    entries = session.execute([Operation.read(0x21)], channel=channel)
    transport.close()
    assert entries[0].address == 0x21
    assert session.counts.refused == 2
    assert len({decode_request(payload)[2] for payload in channel.sent}) == 1
    assert session.next_sequence == 41


def test_second_session_fails(fake, settings):
    with Board(*fake.address, settings=settings):
        with pytest.raises(SessionBusy):
            Board(*fake.address, settings=settings).open()


def test_bulk_window_and_resend(fake, settings):
    fake.write_pointer = 8
    transport = Transport(*fake.address, settings)
    reader = BulkReader(transport, settings)
    fake.drop_requests = {fake.datagrams + 2}
    results = reader.read(OP_TRACE, [(slot << 1) | half for slot in range(8) for half in range(2)], window=4)
    transport.close()
    assert all(result.status == DONE for result in results)
    assert [int(result.words[0]) for result in results] == [(slot << 16) | 256 * half
                                                           for slot in range(8) for half in range(2)]
    assert reader.counts.resends == 1


def small_bank(length=8, seed=3):
    bank, _, _ = train.train(synth.default_device(), length, shots=1500, seed=seed, answer_latency=40)
    return bank


def test_stream_enable_swap_and_bank_load(fake, settings):
    bank = small_bank()
    with Board(*fake.address, settings=settings) as board:
        receiver = board.start_stream(stream_port=fake.stream_port, local_address="127.0.0.1")
        assert fake.stream_destination == ("127.0.0.1", receiver.port)
        report = board.load_bank(bank)
        assert report.attempts == 1 and report.bank == 1
        reads = set(readback_addresses(1))
        assert all(fake.registers[address] == value for address, value in
                   [(a, v) for a, v in bank.writes(1) if a in reads])
        swap = board.swap()
        assert swap.bank == 1 and swap.first_shot is not None
        board.stop_stream()


def test_bank_load_rewritten_after_cut(fake, settings):
    bank = small_bank()
    with Board(*fake.address, settings=settings) as board:
        fake.cut_at = {fake.datagrams + 3}
        report = board.load_bank(bank)
        assert report.attempts == 2 and len(report.failures) == 1


def test_trace_request_and_join(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        board.start_stream(stream_port=fake.stream_port, local_address="127.0.0.1")
        request = board.arm_traces(5, stride=8, label=0x1234, lead=20)
        assert request.first == (request.triggers + 20) & 0xFFFF
        prepared = np.zeros((1, 8), dtype=np.int64)
        trace_set = board.collect_traces(request, prepared, timeout=2.0)
        assert len(trace_set.shots) == 5
        assert list(np.diff(trace_set.shots)) == [8] * 4
        assert board.trace_pointers()[0] == 5
        with pytest.raises(ValueError):
            board.arm_traces(5, stride=7)


def test_flash_update_and_protected_region(fake, settings):
    image = bytes(np.random.default_rng(1).integers(0, 256, 70000, dtype=np.uint8))
    with Board(*fake.address, settings=settings) as board:
        report, images = board.flash_update(image, restart=False)
        assert bytes(fake.flash[:len(image)]) == image and report.blocks == 2
        sent = fake.datagrams
        with pytest.raises(flash.ProtectedRegion):
            board.flash.command(flash.ERASE_BLOCK, 0x400000)
        with pytest.raises(flash.ProtectedRegion):
            board.flash.write_page(0x3FFF80, b"\x00" * 256)
        assert fake.datagrams == sent


def test_reconfigure_never_sent_twice(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        fake.drop_responses = {fake.datagrams}
        image = flash.reconfigure(board.session, settings)
        assert fake.reconfigure_writes == 1
        assert image == flash.RECOVERY_IMAGE_ID


def test_start_primary_chain(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        images = flash.start_primary(board.session, settings)
        assert images == [flash.RECOVERY_IMAGE_ID, flash.RECOVERY_IMAGE_ID, flash.PRIMARY_IMAGE_ID]


def test_label_rule():
    rng = np.random.default_rng(5)
    independent = rng.integers(0, 3, (3000, 8))
    calibrate.check_labels(independent)
    correlated = independent.copy()
    correlated[:, 5] = correlated[:, 2]
    with pytest.raises(calibrate.CorrelatedLabels):
        calibrate.check_labels(correlated)
    weak = independent.copy()
    flip = rng.random(3000) < 0.3
    weak[flip, 7] = weak[flip, 0]
    with pytest.raises(calibrate.CorrelatedLabels):
        calibrate.check_labels(weak)


def test_retrained_bank_keeps_recording_settings():
    recording = small_bank(seed=4)
    recording.window_delay, recording.answer_latency = 123, 77
    trained = small_bank(seed=5)
    bank = calibrate.retrained_bank(recording, trained)
    assert (bank.ftw, bank.poff, bank.window_delay, bank.window_length, bank.answer_latency) == (
        recording.ftw, recording.poff, 123, recording.window_length, 77)
    assert bank.a1 == trained.a1 and np.array_equal(bank.weight_re, trained.weight_re)


def test_stream_gap_and_restart():
    check = stream.SequenceCheck()
    for sequence in (0, 1, 2, 5, 6, 0, 1):
        check.take(sequence, 0)
    assert (check.gaps, check.lost_packets, check.restarts) == (1, 2, 1)


def test_parse_packet_layout():
    records = loopback.board_records(10, 33)
    records["word2"] = (0x1234 << 16) | 0xC7D2
    sequence, parsed = stream.parse_packet(stream.encode_packet(77, records))
    assert sequence == 77 and np.array_equal(parsed, records)
    assert list(stream.slots(parsed[:1])) == [0x1234]
    assert list(stream.levels(parsed[:1])[0]) == [2, 0, 1, 3, 3, 1, 0, 3]


def test_calibration_from_traced_shots(fake, settings):
    """Traces made by the model for prepared states, read from slots and retrained on the recording
    bank's settings. With 1,200 traces the new bank classifies fresh model shots at 0.89 to 0.97
    against 0.95 to 0.98 for the bank trained on 3,000 simulated shots, so the bound is loose."""
    from model import fixedpoint
    device = synth.default_device()
    recording, _, _ = train.train(device, 64, shots=3000, seed=7, answer_latency=40)
    recording.window_delay = 200
    # one trace per pattern row, made in one batch; an odd period makes a stride of 8 visit every row
    rng = np.random.default_rng(11)
    pattern = rng.integers(0, 3, (1201, 8))
    adc_i, adc_q = synth.shots_batch(rng, device, pattern, 64)
    d_i, d_q = fixedpoint.ddc_batch(adc_i, adc_q, recording.ftw, recording.poff, 64)
    words = (((d_i & 0xFFFF) << 16) | (d_q & 0xFFFF)).transpose(0, 2, 1).reshape(len(pattern), 512)

    def trace_source(shot):
        return words[shot % len(pattern)]

    fake.trace_source = trace_source
    fake.shots_per_tick = 16
    with Board(*fake.address, settings=settings) as board:
        board.load_bank(recording)
        board.start_stream(stream_port=fake.stream_port, local_address="127.0.0.1")
        board.swap()
        request = board.arm_traces(1200, stride=8, label=0x77, lead=40)
        trace_set = board.collect_traces(request, pattern, timeout=30.0)
        assert len(trace_set.shots) == 1200
        bank, report = calibrate.retrain(board.read_bank(board.bank_state()[0]), trace_set)
    assert bank.window_delay == 200 and bank.answer_latency == 40 and bank.ftw == recording.ftw

    levels = np.random.default_rng(12).integers(0, 3, (1000, 8))
    adc_i, adc_q = synth.shots_batch(np.random.default_rng(13), device, levels, 64)
    accuracy = (fixedpoint.shots_batch(adc_i, adc_q, bank)["states"] == levels).mean(axis=0)
    assert np.all(accuracy > 0.85), accuracy


def test_swap_refuses_old_bank_after_new():
    from qrdhost.board import SwapError, SwapReport, check_bank_flags
    records = loopback.board_records(0, 12)
    records["flags"][5:] |= stream.BANK
    report = SwapReport(1)
    check_bank_flags(records[:3], report)
    assert report.first_shot is None
    check_bank_flags(records[3:9], report)
    assert report.first_shot == 5
    records["flags"][10] ^= stream.BANK
    with pytest.raises(SwapError):
        check_bank_flags(records[9:], report)
