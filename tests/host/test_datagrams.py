"""The package's datagram coding against the interface's example and the field layout."""
import struct

from fake_board import feature_datagram, record_words
from qrdhost import stream
from qrdhost.protocol import Entry, Operation, decode_response, encode_request

REQUEST = bytes.fromhex("51520101000700000000000000000000")
RESPONSE = bytes.fromhex("51528101000700000000000051524401")


def test_id_read_example():
    assert encode_request(0x01, 7, [Operation.read(0x000000)]) == REQUEST
    response = decode_response(RESPONSE)
    assert (response.opcode, response.count, response.sequence, response.kept) == (0x01, 1, 7, 0)
    assert response.entries == [Entry(0, 0x000000, 0x51524401)]


def test_write_operation_layout():
    payload = encode_request(0x01, 0xBEEF, [Operation.write_word(0x11008D, 0x12345678), Operation.read(0x300100)])
    assert payload == struct.pack(">HBBHHQQ", 0x5152, 0x01, 2, 0xBEEF, 0,
                                  1 << 63 | 0x11008D << 32 | 0x12345678, 0x300100 << 32)


def test_late_response_names_kept_number():
    late = struct.pack(">HBBHHQ", 0x5152, 0x81, 1, 40, 0x1234, 3 << 56 | 0x000021 << 32 | 9)
    response = decode_response(late)
    assert (response.sequence, response.kept) == (40, 0x1234)
    assert response.entries == [Entry(3, 0x000021, 9)]


def test_feature_datagram_layout():
    words = record_words(0x0102, 0x8524, 0x0304, 0x05, 0x06, True, 0x0708, 0x090A, [(-2, 3)] * 8)
    sequence, records = stream.parse_packet(feature_datagram(0x0B0C0D0E, [words]))
    assert sequence == 0x0B0C0D0E and len(records) == 1
    assert feature_datagram(0, [words])[8:20] == bytes.fromhex("01028524" "03040506" "8708090A")
