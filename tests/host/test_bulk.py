"""Bulk reads: the window of outstanding requests, matching, lost responses and word order."""
import numpy as np
import pytest

from fake_board import bulk_word
from qrdhost.board import Board
from qrdhost.protocol import DONE, BulkReader, BusError
from qrdhost.transport import Transport

HISTOGRAM = 0x05
SNAPSHOT = 0x03
TRACE = 0x02


def expected(opcode, address):
    return np.array([bulk_word(opcode, address, index) for index in range(256)], dtype=np.uint32)


def histogram_blocks(count):
    return [0x200000 + 0x1000 * (index // 16) + 256 * (index % 16) for index in range(count)]


def reader(fake, settings):
    return BulkReader(Transport(*fake.address, settings=settings), settings)


@pytest.mark.parametrize("window", [2, 4])
def test_window_of_outstanding_requests(fake, settings, window):
    fake.bulk_window = window
    fake.bulk_hold_time = 0.2
    addresses = histogram_blocks(4 * window)
    results = reader(fake, settings).read(HISTOGRAM, addresses, window=window)
    assert fake.bulk_batches == [window] * 4
    for address, result in zip(addresses, results):
        assert result.status == DONE
        assert np.array_equal(result.words, expected(HISTOGRAM, address))


def test_responses_matched_by_opcode_and_address(fake, settings):
    fake.bulk_window = 4
    fake.bulk_reverse = True
    addresses = list(range(0, 12 * 256, 256))
    results = reader(fake, settings).read(SNAPSHOT, addresses, window=4)
    assert [result.address for result in results] == addresses
    for address, result in zip(addresses, results):
        assert np.array_equal(result.words, expected(SNAPSHOT, address))


def test_lost_bulk_response_sent_again(fake, settings):
    addresses = histogram_blocks(8)
    fake.drop_next(when=lambda request: request.operations[0][1] == addresses[3])
    results = reader(fake, settings).read(HISTOGRAM, addresses)
    assert all(np.array_equal(result.words, expected(HISTOGRAM, address))
               for address, result in zip(addresses, results))
    copies = [request for request in fake.requests if request.operations[0][1] == addresses[3]]
    assert [request.outcome for request in copies] == ["bulk dropped", "bulk"]
    assert len(fake.requests) == len(addresses) + 1


def test_data_in_word_order_big_endian(fake, settings):
    (result,) = reader(fake, settings).read(HISTOGRAM, [0x203100])
    assert result.words.dtype == np.uint32
    assert [int(word) for word in result.words[:3]] == [bulk_word(HISTOGRAM, 0x203100, index) for index in range(3)]
    assert int(result.words[255]) == bulk_word(HISTOGRAM, 0x203100, 255)


def test_refused_read_has_status_and_no_data(fake, settings):
    good, refused = reader(fake, settings).read(HISTOGRAM, [0x200000, 0x200080])
    assert good.status == DONE and refused.status == 1 and refused.words is None


def test_trace_slots_two_halves_in_order(fake, settings):
    fake.done_pointer = 3
    with Board(*fake.address, settings=settings) as board:
        slots = board.read_slots([0, 1, 2])
        for slot, words in slots.items():
            assert np.array_equal(words, np.concatenate([expected(TRACE, slot << 1), expected(TRACE, slot << 1 | 1)]))
        with pytest.raises(BusError):
            board.read_slots([3])
