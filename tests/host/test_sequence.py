"""Sequence numbers, the kept response, repeats, status 2 rounds and the session lock."""
import socket
import struct

import pytest

import fake_board
from fake_board import CONTROL, RESET_CONTROL, TRACE_COUNT, TRACE_FIRST, TRACE_STRIDE, FakeBoard
from qrdhost.protocol import DONE, Operation, Session
from qrdhost.transport import QrdError, SessionBusy, Transport


def open_session(fake, settings, lock=True):
    return Session(Transport(*fake.address, settings=settings), settings, lock=lock).open()


def raw_request(number, operations):
    body = b"".join(struct.pack(">Q", int(write) << 63 | address << 32 | data) for write, address, data in operations)
    return struct.pack(">HBBHH", 0x5152, 0x01, len(operations), number, 0) + body


def writes_request(request):
    return any(write for write, _, _ in request.operations)


# Taking up the kept number

@pytest.mark.parametrize("kept", [1000, 0xFFFF])
def test_session_takes_kept_number(fake, settings, kept):
    fake.kept_number = kept
    fake.kept_response = raw_request(kept, [(False, 0, 0)])
    session = open_session(fake, settings)
    assert session.next_sequence == (kept + 1) & 0xFFFF
    probe = fake.requests_of("late")[0]
    assert probe.operations == [(False, fake_board.ID, 0)]

    session.write(TRACE_FIRST, 0x31)
    executed = fake.requests_of("executed")
    assert [request.number for request in executed] == [(kept + 1) & 0xFFFF]
    assert fake.executed_writes(TRACE_FIRST) == [(TRACE_FIRST, 0x31)]
    session.close()


def test_first_request_after_configuration(fake, settings):
    session = open_session(fake, settings)
    (probe,) = fake.requests_of("executed")
    assert session.next_sequence == (probe.number + 1) & 0xFFFF
    session.write(TRACE_FIRST, 3)
    assert fake.executed_writes(TRACE_FIRST) == [(TRACE_FIRST, 3)]
    session.close()


# Repeats under the same number

def test_timeout_repeats_under_same_number(fake, settings):
    session = open_session(fake, settings)
    fake.drop_next(when=writes_request)
    session.write(TRACE_FIRST, 0x1234)

    copies = [request for request in fake.requests_of() if writes_request(request)]
    assert [request.outcome for request in copies] == ["executed dropped", "kept"]
    assert copies[0].number == copies[1].number
    assert fake.executed_writes(TRACE_FIRST) == [(TRACE_FIRST, 0x1234)]
    session.close()


def test_repeated_swap_is_not_done_twice(fake, settings):
    session = open_session(fake, settings)
    fake.drop_next(count=2, when=writes_request)
    session.write(fake_board.SWAP, 1)
    assert fake.executed_writes(fake_board.SWAP) == [(fake_board.SWAP, 1)]
    assert len({request.number for request in fake.requests_of() if writes_request(request)}) == 1
    session.close()


# Status 2 entries

@pytest.mark.parametrize("completed", [1, 2])
def test_not_executed_entries_go_under_next_number(fake, settings, completed):
    session = open_session(fake, settings)
    operations = [Operation.write_word(TRACE_FIRST, 11), Operation.write_word(TRACE_STRIDE, 16),
                  Operation.write_word(TRACE_COUNT, 5)]
    fake.cut_after(completed, when=lambda request: len(request.operations) == 3)
    entries = session.execute(operations)

    assert [entry.status for entry in entries] == [DONE] * 3
    assert fake.executed_writes() == [(TRACE_FIRST, 11), (TRACE_STRIDE, 16), (TRACE_COUNT, 5)]
    first, repeat, rest = [request for request in fake.requests_of() if writes_request(request)]
    assert first.outcome == "executed lost" and repeat.outcome == "kept"
    assert repeat.number == first.number
    assert rest.number == (first.number + 1) & 0xFFFF
    assert rest.operations == [(True, op.address, op.data) for op in operations[completed:]]
    session.close()


def test_answered_status_2_entries_go_under_next_number(fake, settings):
    session = open_session(fake, settings)
    operations = [Operation.write_word(TRACE_FIRST, 1), Operation.write_word(TRACE_STRIDE, 9),
                  Operation.write_word(TRACE_COUNT, 2)]
    fake.cut_after(1, when=lambda request: len(request.operations) == 3, answered=True)
    entries = session.execute(operations)

    assert [entry.status for entry in entries] == [DONE] * 3
    assert fake.executed_writes() == [(TRACE_FIRST, 1), (TRACE_STRIDE, 9), (TRACE_COUNT, 2)]
    first, rest = [request for request in fake.requests_of() if writes_request(request)]
    assert first.outcome == "executed"
    assert rest.number == (first.number + 1) & 0xFFFF
    assert rest.operations == [(True, TRACE_STRIDE, 9), (True, TRACE_COUNT, 2)]
    session.close()


def test_ctl_reset_write_taken_by_repeat(fake, settings):
    session = open_session(fake, settings)
    operations = [Operation.write_word(CONTROL, 0), Operation.write_word(RESET_CONTROL, 4),
                  Operation.write_word(TRACE_FIRST, 7)]
    entries = session.execute(operations)

    assert [entry.status for entry in entries] == [DONE] * 3
    assert fake.reset_counts["ctl"] == 1
    assert fake.executed_writes() == [(CONTROL, 0), (RESET_CONTROL, 4), (TRACE_FIRST, 7)]
    first, repeat, rest = [request for request in fake.requests_of() if writes_request(request)]
    assert (first.outcome, repeat.outcome) == ("executed lost", "kept")
    assert rest.number == (first.number + 1) & 0xFFFF
    assert rest.operations == [(True, TRACE_FIRST, 7)]
    session.close()


# Matching responses to requests

def change_address(response):
    word = bytearray(response)
    word[11] ^= 0x01
    return bytes(word)


def change_opcode(response):
    return response[:2] + bytes([0x85]) + response[3:]


def change_count(response):
    return response[:3] + bytes([response[3] - 1]) + response[4:-8]


def change_sequence(response):
    return response[:4] + struct.pack(">H", struct.unpack_from(">H", response, 4)[0] ^ 0x100) + response[6:]


@pytest.mark.parametrize("change", [change_address, change_opcode, change_count, change_sequence])
def test_mismatched_response_refused_and_sent_again(fake, settings, change):
    session = open_session(fake, settings)
    fake.trace[TRACE_FIRST] = 0x77
    fake.trace[TRACE_STRIDE] = 0x99
    fake.alter_next(change, when=lambda request: request.operations[0][1] == TRACE_FIRST)
    assert session.read_many([TRACE_FIRST, TRACE_STRIDE]) == [0x77, 0x99]
    copies = [request for request in fake.requests_of() if request.operations[0][1] == TRACE_FIRST]
    assert [request.outcome for request in copies] == ["executed altered", "kept"]
    session.close()


def test_second_client_with_kept_number_is_refused(fake, settings):
    session = open_session(fake, settings)
    number = session.next_sequence

    # another client takes up the same number first
    other = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    other.settimeout(0.5)
    other.sendto(raw_request(number, [(True, TRACE_FIRST, 0x222)]), fake.address)
    other.recv(2048)
    other.close()

    with pytest.raises(QrdError):
        session.write(TRACE_COUNT, 5)
    ours = [request for request in fake.requests_of() if request.operations[0][1] == TRACE_COUNT]
    assert len(ours) >= 2 and {request.outcome for request in ours} == {"kept"}
    assert fake.executed_writes(TRACE_COUNT) == []
    session.close()


# One session per board

def test_one_register_session_per_board(settings):
    with FakeBoard() as fake, FakeBoard() as neighbour:
        first = open_session(fake, settings)
        with pytest.raises(SessionBusy, match="session"):
            open_session(fake, settings)
        requests = len(fake.requests)
        other = open_session(neighbour, settings)
        other.close()
        first.close()
        assert len(fake.requests) == requests
        open_session(fake, settings).close()


def test_one_session_per_board_under_another_name(fake, settings):
    first = Session(Transport("127.0.0.1", fake.address[1], settings=settings), settings).open()
    with pytest.raises(SessionBusy):
        Session(Transport("localhost", fake.address[1], settings=settings), settings).open()
    first.close()


def test_one_refused_write_among_several_raises_bus_error(fake, settings):
    from qrdhost.protocol import BusError
    session = Session(Transport(*fake.address, settings=settings), settings).open()
    fake.refuse_next(1, when=lambda write, address: write and address == TRACE_STRIDE)
    with pytest.raises(BusError, match=f"writes refused, first {TRACE_STRIDE:#08x}"):
        session.write_many([(TRACE_FIRST, 3), (TRACE_STRIDE, 8), (TRACE_COUNT, 2)])
    session.close()
