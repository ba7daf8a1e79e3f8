"""Shadow bank loads with their read-back and retries, and the swap confirmed by the records."""
import threading
import time

import numpy as np
import pytest

from fake_board import BANK_BASE, BANK_STRIDE, WEIGHT_END, WEIGHT_OFFSET, FakeBoard, bank_width
from model.bank import Bank
from qrdhost.board import BankLoadFailed, Board, SwapError

LENGTH = 4
READABLE = [offset for offset in range(0x100) if bank_width(offset) > 0]


def example_bank():
    rng = np.random.default_rng(11)
    return Bank(ftw=[0x0C000000 + 0x01000000 * tone for tone in range(8)],
                poff=[tone << 22 for tone in range(8)], window_delay=21, window_length=LENGTH, answer_latency=70,
                feature_shift=[3 + qubit for qubit in range(8)],
                a1=[-1000 - qubit for qubit in range(8)], b1=[2000 + qubit for qubit in range(8)],
                c1=[-(1 << 20) - qubit for qubit in range(8)], a2=[300 + qubit for qubit in range(8)],
                b2=[-400 - qubit for qubit in range(8)], c2=[(1 << 24) + qubit for qubit in range(8)],
                weight_re=rng.integers(-32768, 32768, (8, LENGTH, 8)),
                weight_im=rng.integers(-32768, 32768, (8, LENGTH, 8)),
                thresholds=[[10 + qubit, 20 + qubit, 30 + qubit] for qubit in range(8)])


def bank_writes_since(fake, start, bank=1):
    base = BANK_BASE + bank * BANK_STRIDE
    return {address - base for write, address, _, status in fake.bus[start:]
            if write and status == 0 and base <= address < base + BANK_STRIDE}


def whole_bank():
    return set(READABLE) | {WEIGHT_OFFSET + 0x200 * qubit + 8 * sample + tone
                            for qubit in range(8) for sample in range(LENGTH) for tone in range(8)}


def weight_reads(fake):
    return [address for write, address, _, _ in fake.bus
            if not write and address >= BANK_BASE and WEIGHT_OFFSET <= (address - BANK_BASE) % BANK_STRIDE < WEIGHT_END]


@pytest.fixture
def running():
    board = FakeBoard(shot_period=0.002, packet_time=0.004).start()
    for _ in range(5):
        board.shot()
    yield board
    board.stop()


def test_clean_load_reads_back_readable_registers(fake, settings):
    bank = example_bank()
    with Board(*fake.address, settings=settings) as board:
        report = board.load_bank(bank)
    assert report.bank == 1 and report.attempts == 1
    assert bank_writes_since(fake, 0) == whole_bank()
    assert weight_reads(fake) == []
    base = BANK_BASE + BANK_STRIDE
    read_back = {address - base for write, address, _, _ in fake.bus if not write and base <= address < base + 0x100}
    assert read_back == set(READABLE)
    assert fake.banks[1][0x0020] == (-1000) & 0xFFFF
    assert fake.banks[1][0x0011] == LENGTH
    assert fake.weights[1][WEIGHT_OFFSET + 0x200 * 7 + 8 * 3 + 7] == \
        (int(bank.weight_re[7, 3, 7]) & 0xFFFF) << 16 | (int(bank.weight_im[7, 3, 7]) & 0xFFFF)


def fault_bus_error(fake):
    target = BANK_BASE + BANK_STRIDE + WEIGHT_OFFSET + 0x200 * 2 + 8 + 3
    fake.refuse_next(when=lambda write, address: write and address == target)


def fault_not_executed(fake):
    fake.cut_after(40, when=lambda request: any(address >= BANK_BASE for _, address, _ in request.operations))


def fault_not_executed_answered(fake):
    fake.cut_after(40, when=lambda request: any(address >= BANK_BASE for _, address, _ in request.operations),
                   answered=True)


def fault_timeout(fake):
    fake.drop_next(when=lambda request: any(write and address >= BANK_BASE for write, address, _ in request.operations))


def after_bank_writes(action):
    def plant(fake):
        fake.after_operation(action, when=lambda index, write, address: write and address >= BANK_BASE + BANK_STRIDE
                             + WEIGHT_OFFSET + 150)
    return plant


def during_read_back(action):
    def plant(fake):
        fake.after_operation(action, when=lambda index, write, address: not write and address >= BANK_BASE)
    return plant


def clock_lost_and_back(fake):
    fake.clock_losses += 1


def shown_for_a_while(name):
    def action(fake):
        setattr(fake, name, True)
        threading.Timer(0.05, lambda: setattr(fake, name, False)).start()
    return action


def sys_reset(fake):
    fake.reset("sys")


def stream_restart(fake):
    fake.reset("tx")
    fake.shot()
    fake.close_packet()
    time.sleep(0.02)


@pytest.mark.parametrize("plant", [fault_bus_error, fault_not_executed, fault_not_executed_answered, fault_timeout,
                                   after_bank_writes(clock_lost_and_back),
                                   during_read_back(shown_for_a_while("clock_lost")),
                                   during_read_back(shown_for_a_while("dsp_reset")),
                                   after_bank_writes(sys_reset), after_bank_writes(stream_restart)],
                         ids=["status_1", "status_2", "status_2_answered", "timeout", "clock_loss", "clock_lost_shown", "dsp_reset_shown",
                              "sys_reset", "stream_restart"])
def test_failed_load_writes_whole_bank_again(running, settings, plant):
    settings.timeout = 0.1
    bank = example_bank()
    with Board(*running.address, settings=settings) as board:
        board.start_stream(stream_port=running.stream_port, receive_buffer=1 << 16)
        time.sleep(0.05)
        start = len(running.bus)
        plant(running)
        report = board.load_bank(bank)
        assert report.attempts == 2 and len(report.failures) == 1
        attempts = [index for index in range(start, len(running.bus))
                    if running.bus[index][:2] == (True, BANK_BASE + BANK_STRIDE)]
        assert len(attempts) == 2
        assert bank_writes_since(running, attempts[1]) == whole_bank()
        assert weight_reads(running) == []


def test_load_gives_up_after_retries(fake, settings):
    first_weight = BANK_BASE + BANK_STRIDE + WEIGHT_OFFSET
    fake.refuse_next(count=1000, when=lambda write, address: write and address >= first_weight)
    with Board(*fake.address, settings=settings) as board:
        with pytest.raises(BankLoadFailed):
            board.load_bank(example_bank())


def test_swap_confirmed_by_bank_flag_of_records(running, settings):
    with Board(*running.address, settings=settings) as board:
        board.start_stream(stream_port=running.stream_port, receive_buffer=1 << 16)
        board.load_bank(example_bank())
        time.sleep(0.02)
        report = board.swap()
        assert report.bank == 1
        time.sleep(0.05)
        records = board.receiver.take()
    flags = (records["flags"] >> 3) & 1
    first = int(np.argmax(flags == 1))
    assert flags[first:].all() and not flags[:first].any()
    assert report.first_shot == int(records["shot"][first])
    assert running.active_bank == 1


def test_swap_not_applied_is_reported(running, settings):
    running.swap_stuck = True
    with Board(*running.address, settings=settings) as board:
        board.start_stream(stream_port=running.stream_port, receive_buffer=1 << 16)
        board.load_bank(example_bank())
        with pytest.raises(SwapError):
            board.swap(timeout=0.1)


def test_statistics_names_every_counter(fake, settings):
    with Board(*fake.address, settings=settings) as board:
        counters = board.statistics()
    for name in ("triggers", "valid answers", "clock losses", "traces without a slot", "frames received",
                 "feature records lost"):
        assert name in counters
