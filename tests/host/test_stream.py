"""Feature stream: the enable from the stream socket, record parsing and the packet sequence."""
import socket
import struct
import time

import numpy as np
import pytest

from fake_board import (STREAM_CONTROL, STREAM_DESTINATION_HIGH, STREAM_DESTINATION_IP, FakeBoard, feature_datagram,
                        record_words)
from qrdhost import stream
from qrdhost.board import Board

BUFFER = 1 << 16


def wait_for(condition, seconds=1.0):
    deadline = time.monotonic() + seconds
    while not condition():
        if time.monotonic() > deadline:
            return False
        time.sleep(0.005)
    return True


def receiver_for(fake):
    return stream.StreamReceiver("127.0.0.1", fake.address[1], stream_port=fake.stream_port,
                                 receive_buffer=BUFFER).start()


def send_packets(fake, receiver, packets):
    for sequence, records in packets:
        fake.stream_sock.sendto(feature_datagram(sequence, records), ("127.0.0.1", receiver.port))
        time.sleep(0.001)


# Enable from the stream socket

def test_stream_enabled_from_stream_socket(settings):
    with FakeBoard(shot_period=0.001, packet_time=0.004) as fake:
        with Board(*fake.address, settings=settings) as board:
            receiver = board.start_stream(stream_port=fake.stream_port, receive_buffer=BUFFER)
            register_port = board.transport.channel.sock.getsockname()[1]
            assert wait_for(lambda: receiver.count("records") >= 40)

            enables = [request for request in fake.requests_of("executed")
                       if (True, STREAM_CONTROL, 1) in request.operations]
            assert [request.source for request in enables] == [("127.0.0.1", receiver.port)]
            assert receiver.port != register_port
            assert {destination for destination, _, _ in fake.stream_sent} == {("127.0.0.1", receiver.port)}

            # the register socket holds no feature datagram and still works
            sock = board.transport.channel.sock
            with pytest.raises(BlockingIOError):
                sock.recv(2048, socket.MSG_PEEK | socket.MSG_DONTWAIT)
            assert board.session.read(0) == 0x51524401
            assert board.session.read(STREAM_DESTINATION_HIGH) >> 16 == receiver.port
            assert board.session.read(STREAM_DESTINATION_IP) == 0x7F000001
            summary = board.stop_stream()
        assert summary["records"] >= 40 and summary["gaps"] == 0 and summary["restarts"] == 0


# Record parsing

def example_records():
    return [
        record_words(0x1234, 0x8524, 0, 0x00, 0x09, False, 0, 0x0000, [(100 * q - 350, -7 * q) for q in range(8)]),
        record_words(0xFFFF, 0xFFFF, 0xBEEF, 0xA5, 0x93, True, 0x7ABC, 0xC3F0,
                     [(-32768, 32767)] + [(q, -q - 1) for q in range(1, 8)]),
        record_words(7, 0x0000, 0x0001, 0x01, 0x46, False, 0x0001, 0x5555, [(0, 0)] * 8),
    ]


def test_records_parsed_field_by_field(fake):
    records = example_records()
    receiver = receiver_for(fake)
    send_packets(fake, receiver, [(0, records)])
    summary = receiver.stop()
    parsed = receiver.take()
    assert summary["records"] == 3 and len(parsed) == 3

    features = np.asarray(parsed["features"], dtype=np.int64)
    rebuilt = [[int(record["shot"]) << 16 | int(record["states"]),
                int(record["label"]) << 16 | int(record["saturation"]) << 8 | int(record["flags"]),
                int(record["word2"])] + [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in pair]
               for record, pair in zip(parsed, features)]
    assert rebuilt == records
    assert parsed["shot"].tolist() == [0x1234, 0xFFFF, 7]
    assert stream.states(parsed)[0].tolist() == [0, 1, 2, 0, 1, 1, 0, 2]
    assert stream.states(parsed)[1].tolist() == [3] * 8
    assert parsed["label"].tolist() == [0, 0xBEEF, 1]
    assert parsed["saturation"].tolist() == [0x00, 0xA5, 0x01]
    assert parsed["flags"].tolist() == [0x09, 0x93, 0x46]
    assert stream.bank_flags(parsed).tolist() == [1, 0, 0]
    assert ((parsed["word2"] & stream.NO_STAGING) != 0).tolist() == [False, True, False]
    assert stream.slots(parsed).tolist() == [0, 0x7ABC, 1]
    assert stream.levels(parsed)[1].tolist() == [0, 0, 3, 3, 3, 0, 0, 3]
    assert stream.levels(parsed)[2].tolist() == [1] * 8
    assert features.shape == (3, 8, 2)
    assert features[0].tolist() == [[100 * q - 350, -7 * q] for q in range(8)]
    assert features[1, 0].tolist() == [-32768, 32767]


def test_full_packet_of_33_records(fake):
    records = [record_words(shot, flags=0x01) for shot in range(33)]
    receiver = receiver_for(fake)
    send_packets(fake, receiver, [(0, records)])
    receiver.stop()
    assert receiver.take()["shot"].tolist() == list(range(33))


def test_sequence_gaps_and_restarts_reported(fake):
    receiver = receiver_for(fake)
    packets = [(sequence, [record_words(index, flags=0x01)]) for index, sequence in enumerate([0, 1, 2, 5, 6, 0, 1])]
    send_packets(fake, receiver, packets)
    summary = receiver.stop()
    assert (summary["records"], summary["gaps"], summary["lost_packets"], summary["restarts"]) == (7, 1, 2, 1)
    assert [(event.kind, event.expected, event.sequence, event.records_before) for event in receiver.events] == \
        [("gap", 3, 5, 3), ("restart", 7, 0, 5)]


def test_restart_with_first_packet_lost(fake):
    receiver = receiver_for(fake)
    packets = [(sequence, [record_words(index, flags=0x01)]) for index, sequence in enumerate([0, 1, 2, 3, 4, 5, 1, 2])]
    send_packets(fake, receiver, packets)
    summary = receiver.stop()
    assert summary["restarts"] == 1 and summary["lost_packets"] <= 1


def test_foreign_and_malformed_datagrams_are_not_records(fake):
    receiver = receiver_for(fake)
    other = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    other.sendto(feature_datagram(0, [record_words(1)]), ("127.0.0.1", receiver.port))
    other.close()
    bad_count = struct.pack(">HHI", 0x5153, 34, 0) + b"\0" * 44 * 34
    short = feature_datagram(0, [record_words(2)])[:-4]
    fake.stream_sock.sendto(bad_count, ("127.0.0.1", receiver.port))
    fake.stream_sock.sendto(short, ("127.0.0.1", receiver.port))
    send_packets(fake, receiver, [(0, [record_words(3)])])
    receiver.stop()
    assert receiver.take()["shot"].tolist() == [3]
    assert receiver.count("foreign") == 1 and receiver.count("malformed") == 2


def test_stop_ends_a_receiver_that_no_longer_answers(fake):
    import os
    import signal
    receiver = receiver_for(fake)
    process = receiver.process
    os.kill(process.pid, signal.SIGSTOP)
    try:
        with pytest.raises(stream.StreamError):
            receiver.stop(timeout=0.5)
        process.join(2.0)
        assert not process.is_alive()
    finally:
        if process.is_alive():
            process.kill()
            process.join()
