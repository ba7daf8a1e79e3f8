"""The fake board against the interface's own examples, read with raw datagrams."""
import socket
import struct

import pytest

import fake_board
from fake_board import FakeBoard


@pytest.fixture
def client():
    sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sock.settimeout(0.5)
    yield sock
    sock.close()


def exchange(sock, board, payload):
    sock.sendto(payload, board.address)
    return sock.recv(4096)


def request(number, operations, opcode=0x01):
    body = b"".join(struct.pack(">Q", int(write) << 63 | address << 32 | data) for write, address, data in operations)
    return struct.pack(">HBBHH", 0x5152, opcode, len(operations), number, 0) + body


def test_id_read_example(fake, client):
    answer = exchange(client, fake, bytes.fromhex("51520101000700000000000000000000"))
    assert answer == bytes.fromhex("51528101000700000000000051524401")


def test_kept_and_late_responses(fake, client):
    first = exchange(client, fake, request(7, [(True, fake_board.TRACE_FIRST, 0x55)]))
    assert exchange(client, fake, request(7, [(True, fake_board.TRACE_FIRST, 0x55)])) == first
    late = exchange(client, fake, request(3, [(False, fake_board.ID, 0), (True, fake_board.CONTROL, 9)]))
    assert struct.unpack_from(">HBBHH", late) == (0x5152, 0x81, 2, 3, 7)
    assert struct.unpack_from(">QQ", late, 8) == (3 << 56, 3 << 56 | fake_board.CONTROL << 32 | 9)
    assert fake.executed_writes(fake_board.TRACE_FIRST) == [(fake_board.TRACE_FIRST, 0x55)]
    assert fake.executed_writes(fake_board.CONTROL) == []


def test_error_ends_request(fake, client):
    answer = exchange(client, fake, request(1, [(False, 0x000006, 0), (True, fake_board.CONTROL, 0)]))
    assert struct.unpack_from(">QQ", answer, 8) == (1 << 56 | 6 << 32, 2 << 56 | fake_board.CONTROL << 32)


def test_malformed_requests_get_no_response(fake, client):
    client.settimeout(0.05)
    for payload in (request(1, [(False, 0, 0)])[:15], b"\x51\x53" + request(1, [(False, 0, 0)])[2:],
                    request(1, [(False, 0, 0)], opcode=0x04), request(1, [(False, 0, 0)] * 2, opcode=0x02)):
        client.sendto(payload, fake.address)
        with pytest.raises(socket.timeout):
            client.recv(4096)
    assert fake.bus == []


def test_ctl_reset_write_kept_and_lost(fake, client):
    client.settimeout(0.05)
    payload = request(4, [(True, fake_board.RESET_CONTROL, 4), (True, fake_board.CONTROL, 0)])
    client.sendto(payload, fake.address)
    with pytest.raises(socket.timeout):
        client.recv(4096)
    answer = exchange(client, fake, payload)
    assert struct.unpack_from(">QQ", answer, 8) == (fake_board.RESET_CONTROL << 32, 2 << 56 | fake_board.CONTROL << 32)
    assert fake.reset_counts["ctl"] == 1


def test_bulk_read_example(fake, client):
    answer = exchange(client, fake, request(0x1234, [(False, 0x200100, 0)], opcode=0x05))
    assert answer[:16] == struct.pack(">HBBHHQ", 0x5152, 0x85, 1, 0x1234, 0, 0x200100 << 32)
    words = struct.unpack(">256I", answer[16:])
    assert words == tuple(fake_board.bulk_word(0x05, 0x200100, index) for index in range(256))
    refused = exchange(client, fake, request(1, [(False, 0x200080, 0)], opcode=0x05))
    assert len(refused) == 16 and refused[8] == 1


def test_recovery_image_answers_flash_only(client):
    with FakeBoard(running="golden") as board:
        answer = exchange(client, board, request(1, [(False, fake_board.ID, 0), (False, fake_board.FLASH_IMAGE_ID, 0)]))
        assert answer[8] == 1 and answer[16] == 2
        answer = exchange(client, board, request(2, [(False, fake_board.FLASH_IMAGE_ID, 0)]))
        assert struct.unpack_from(">I", answer, 12)[0] == fake_board.RECOVERY_ID
