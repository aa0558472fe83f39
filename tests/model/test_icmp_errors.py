# =============================================================================
# test_icmp_errors.py : ICMP error translation with the inner header
# =============================================================================

import struct

from model import Relay, codes
from model.packet import (PROTO_FRAGMENT, PROTO_ICMP4, PROTO_ICMP6, PROTO_TCP, PROTO_UDP,
                          echo_rest, fill, fragment_header, icmp4, icmp6, ip4, ipv4, ipv6,
                          tcp, udp)

from independent import header4_ok, l4_ok6, split4, split6, sums_to_ones
from test_translate import CE, CE4, REMOTE4, REMOTE6, down_frame, up_frame

ROUTER4 = ip4("198.18.0.9")


def test_time_exceeded_downstream(config):
    # the subscriber's datagram 192.0.2.18:1233 -> 209.165.200.230:53 expired
    original = ipv4(CE4, REMOTE4, PROTO_UDP, udp(1233, 53, fill(40), CE4, REMOTE4, 4), ttl=1)
    message = icmp4(11, 0, bytes(4), original[:28])
    result = Relay(config).process(4, down_frame(config, message, PROTO_ICMP4, src=ROUTER4))
    assert result.verdict == codes.TRANSLATE
    _, header, icmp = split6(result.frames[0][1])
    assert header[6] == PROTO_ICMP6
    assert header[24:40] == CE.to_bytes(16, "big")
    assert icmp[:2] == b"\x03\x00"
    assert l4_ok6(header[8:24], header[24:40], PROTO_ICMP6, icmp)
    inner = icmp[8:]
    # inner IPv6 header: payload length as stated, UDP, hop limit kept
    assert inner[0] >> 4 == 6
    assert struct.unpack(">HBB", inner[4:8]) == (48, PROTO_UDP, 1)
    assert inner[8:24] == CE.to_bytes(16, "big")
    assert inner[24:40] == REMOTE6.to_bytes(16, "big")
    assert inner[40:44] == struct.pack(">HH", 1233, 53)
    assert len(icmp) == 8 + 40 + 8


def test_port_unreachable_downstream_checksum(config):
    datagram = udp(1233, 53, fill(40), CE4, REMOTE4, 4)
    original = ipv4(CE4, REMOTE4, PROTO_UDP, datagram)
    message = icmp4(3, 3, bytes(4), original)
    result = Relay(config).process(4, down_frame(config, message, PROTO_ICMP4))
    _, _, icmp = split6(result.frames[0][1])
    assert icmp[:2] == b"\x01\x04"
    inner = icmp[8:]
    # the whole quoted datagram is there, so its checksum must hold in IPv6
    assert l4_ok6(inner[8:24], inner[24:40], PROTO_UDP, inner[40:])


def test_frag_needed_downstream(config):
    original = ipv4(CE4, REMOTE4, PROTO_UDP, udp(1233, 53, fill(1400), CE4, REMOTE4, 4))
    message = icmp4(3, 4, struct.pack(">HH", 0, 1400), original[:28])
    result = Relay(config).process(4, down_frame(config, message, PROTO_ICMP4))
    _, _, icmp = split6(result.frames[0][1])
    assert icmp[:2] == b"\x02\x00" and icmp[4:8] == struct.pack(">I", 1420)


def test_parameter_problem_downstream(config):
    original = ipv4(CE4, REMOTE4, PROTO_UDP, udp(1233, 53, fill(8), CE4, REMOTE4, 4))
    message = icmp4(12, 0, bytes([9, 0, 0, 0]), original[:28])
    result = Relay(config).process(4, down_frame(config, message, PROTO_ICMP4))
    _, _, icmp = split6(result.frames[0][1])
    assert icmp[:2] == b"\x04\x00" and icmp[4:8] == struct.pack(">I", 6)
    message = icmp4(12, 0, bytes([10, 0, 0, 0]), original[:28])
    result = Relay(config).process(4, down_frame(config, message, PROTO_ICMP4))
    assert result.verdict == codes.ICMP_UNSUPPORTED


def test_inner_echo_downstream(config):
    echo = icmp4(8, 0, echo_rest(1234, 5), fill(24))
    original = ipv4(CE4, REMOTE4, PROTO_ICMP4, echo)
    message = icmp4(3, 1, bytes(4), original)
    result = Relay(config).process(4, down_frame(config, message, PROTO_ICMP4))
    _, _, icmp = split6(result.frames[0][1])
    inner = icmp[8:]
    assert inner[6] == PROTO_ICMP6 and inner[40] == 128
    assert l4_ok6(inner[8:24], inner[24:40], PROTO_ICMP6, inner[40:])


def test_error_port_outside_set(config):
    original = ipv4(CE4, REMOTE4, PROTO_UDP, udp(999, 53, fill(8), CE4, REMOTE4, 4))
    message = icmp4(11, 0, bytes(4), original[:28])
    assert Relay(config).process(4, down_frame(config, message, PROTO_ICMP4)).verdict == codes.PORT_SET


def test_truncated_to_1280(config):
    original = ipv4(CE4, REMOTE4, PROTO_UDP, udp(1233, 53, fill(1400), CE4, REMOTE4, 4))
    message = icmp4(11, 0, bytes(4), original)
    result = Relay(config).process(4, down_frame(config, message, PROTO_ICMP4))
    _, header, icmp = split6(result.frames[0][1])
    assert 40 + len(icmp) == 1280
    assert l4_ok6(header[8:24], header[24:40], PROTO_ICMP6, icmp)


def test_port_unreachable_upstream(config):
    # the subscriber answers a datagram 209.165.200.230:53 -> 192.0.2.18:1232
    datagram = udp(53, 1232, fill(20), REMOTE6, CE, 6)
    original = ipv6(REMOTE6, CE, PROTO_UDP, datagram)
    message = icmp6(1, 4, bytes(4), original, CE, REMOTE6)
    result = Relay(config).process(0, up_frame(config, message, PROTO_ICMP6))
    assert result.verdict == codes.TRANSLATE
    _, header, icmp = split4(result.frames[0][1])
    assert header[9] == PROTO_ICMP4 and header4_ok(header)
    assert icmp[:2] == b"\x03\x03" and sums_to_ones(icmp)
    inner = icmp[8:]
    assert header4_ok(inner[:20])
    assert inner[12:16] == REMOTE4.to_bytes(4, "big") and inner[16:20] == CE4.to_bytes(4, "big")
    assert inner[2:4] == struct.pack(">H", 20 + 28) and inner[8] == 64
    pseudo = inner[12:20] + bytes([0, PROTO_UDP]) + struct.pack(">H", 28)
    assert sums_to_ones(pseudo + inner[20:])


def test_packet_too_big_upstream(config):
    original = ipv6(REMOTE6, CE, PROTO_UDP, udp(53, 1232, fill(20), REMOTE6, CE, 6))
    message = icmp6(2, 0, struct.pack(">I", 1400), original, CE, REMOTE6)
    result = Relay(config).process(0, up_frame(config, message, PROTO_ICMP6))
    _, _, icmp = split4(result.frames[0][1])
    assert icmp[:2] == b"\x03\x04" and icmp[4:8] == struct.pack(">I", 1380)


def test_upstream_error_outside_port_set(config):
    original = ipv6(REMOTE6, CE, PROTO_UDP, udp(53, 80, fill(20), REMOTE6, CE, 6))
    message = icmp6(1, 4, bytes(4), original, CE, REMOTE6)
    assert Relay(config).process(0, up_frame(config, message, PROTO_ICMP6)).verdict == codes.PORT_SET


def test_upstream_error_unknown_code(config):
    original = ipv6(REMOTE6, CE, PROTO_UDP, udp(53, 1232, fill(20), REMOTE6, CE, 6))
    message = icmp6(1, 7, bytes(4), original, CE, REMOTE6)
    assert Relay(config).process(0, up_frame(config, message, PROTO_ICMP6)).verdict == codes.ICMP_UNSUPPORTED


# -----------------------------------------------------------------------------
# Upstream quote shapes
# -----------------------------------------------------------------------------

def upstream_inner(config, original):
    message = icmp6(1, 4, bytes(4), original, CE, REMOTE6)
    result = Relay(config).process(0, up_frame(config, message, PROTO_ICMP6))
    assert result.verdict == codes.TRANSLATE
    _, _, icmp = split4(result.frames[0][1])
    assert sums_to_ones(icmp)
    inner = icmp[8:]
    assert header4_ok(inner[:20])
    return inner


def test_upstream_short_tcp_quote(config):
    # a 32-byte segment quoted to 16 bytes holds no checksum, to 18 bytes it does
    segment = tcp(443, 1232, fill(12), REMOTE6, CE, 6)
    translated = tcp(443, 1232, fill(12), REMOTE4, CE4, 4)
    for length in (8, 16, 18):
        inner = upstream_inner(config, ipv6(REMOTE6, CE, PROTO_TCP, segment)[:40 + length])
        assert inner[2:4] == struct.pack(">H", 20 + 32) and inner[9] == PROTO_TCP
        expected = segment[:length] if length < 18 else translated[:length]
        assert inner[20:] == expected


def test_upstream_zero_udp_quote(config):
    datagram = udp(53, 1232, fill(12), REMOTE6, CE, 6, zero_checksum=True)
    inner = upstream_inner(config, ipv6(REMOTE6, CE, PROTO_UDP, datagram))
    assert inner[20:] == datagram


def test_upstream_first_fragment_quote(config):
    # inner fragment: identification low bits, MF and offset kept, DF clear
    segment = tcp(443, 1232, fill(12), REMOTE6, CE, 6)
    translated = tcp(443, 1232, fill(12), REMOTE4, CE4, 4)
    original = ipv6(REMOTE6, CE, PROTO_FRAGMENT,
                    fragment_header(PROTO_TCP, 0, True, 0x5A123) + segment)
    for length, expected in ((8, segment[:8]), (16, segment[:16]), (20, translated[:20])):
        inner = upstream_inner(config, original[:48 + length])
        assert struct.unpack(">HHH", inner[2:8]) == (20 + 32, 0xA123, 0x2000)
        assert inner[20:] == expected
    datagram = udp(53, 1232, fill(12), REMOTE6, CE, 6, zero_checksum=True)
    inner = upstream_inner(config, ipv6(REMOTE6, CE, PROTO_FRAGMENT,
                                        fragment_header(PROTO_UDP, 0, True, 7) + datagram))
    assert inner[20:] == datagram


def test_upstream_later_fragment_quote(config):
    # no L4 header in the quote: the payload is copied as it is
    data = struct.pack(">HH", 53, 1232) + fill(36)
    original = ipv6(REMOTE6, CE, PROTO_FRAGMENT, fragment_header(PROTO_UDP, 185, True, 9) + data)
    inner = upstream_inner(config, original)
    assert struct.unpack(">HHHBB", inner[2:10]) == (20 + 40, 9, 0x2000 | 185, 64, PROTO_UDP)
    assert inner[20:] == data
