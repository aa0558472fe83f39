#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : stimulus and expected frames for the coreout testbench
# =============================================================================

import argparse
import json
import os
import random
import struct
import sys

import frames as fr
from frames import UP, DOWN, TCP, UDP, ICMP4, ICMP6

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import relay as reference            # noqa: E402
from model.config import RelayConfig            # noqa: E402
from model.mapping import dmr_embed             # noqa: E402

V_TRANSLATE = 0
DROP = {"fcs": 1, "truncated": 2, "malformed": 4, "hop_limit": 5, "no_rule": 6,
        "port_set": 9, "egress_congested": 16, "lookup_lost": 17, "too_big": 19,
        "no_egress": 23, "not_built": 25, "punt": 31}

RING_WORDS = 512
OWN_MAC = [bytes([0x02, 0x00, 0x5E, 0x10, 0x00, 0x10 + q]) for q in range(4)]
NEXT_HOP = [bytes([0x02, 0x00, 0x5E, 0x20, 0x00, 0x20 + q]) for q in range(4)]


def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


def parser_fields(frame, direction):
    """Traffic class and ICMPv6 type and code bits of an upstream record."""
    if direction != UP:
        return 0
    traffic = (frame[14] & 0x0F) << 4 | frame[15] >> 4
    # A fragment keeps the type and code bits of the port's former frame, so
    # the stimulus gives zero there.
    icmp = 0 if frame[20] == 44 else (frame[54] & 0x3) << 3 | (frame[55] & 0x7)
    return field(traffic, 73, 8) | field(icmp, 81, 5)


def flow_hash(flow_key):
    """XOR of the ten bytes of the flow key."""
    hashed = 0
    for i in range(10):
        hashed ^= (flow_key >> (8 * i)) & 0xFF
    return hashed


def later_fragment(f):
    """An IPv4 fragment with a nonzero offset, dropped without a reply."""
    data = bytes.fromhex(f["frame"])
    return data[12:14] == b"\x08\x00" and struct.unpack("!H", data[20:22])[0] & 0x1FFF != 0


def flow_egress(flow_key, service):
    """Egress port for a port out of service, as the admission hash picks it."""
    hashed = flow_hash(flow_key)
    ports = [q for q in range(4) if service >> q & 1]
    if not ports:
        return None
    k = {1: 0, 2: hashed & 1, 3: hashed % 3, 4: hashed & 3}[len(ports)]
    return ports[k]


DMR_DEFAULT = (0x0064FF9B << 96, 96)


class Batch:
    def __init__(self, name, direction, rng, service=0xF, stall_mask=0, stall_until=0,
                 ready=85, mtu=1500, bump_at=0, latency=(20, 60), req_capacity=512,
                 read_stop=0, reset_mode=0, wide=0.0, dmr=DMR_DEFAULT):
        self.name = name
        self.dmr = dmr
        self.direction = direction
        self.rng = rng
        self.service = service
        self.stall_mask = stall_mask
        self.stall_until = stall_until
        self.ready = ready
        self.mtu = mtu
        self.bump_at = bump_at
        self.latency = latency
        self.req_capacity = req_capacity
        self.read_stop = read_stop
        self.reset_mode = reset_mode
        self.wide = wide
        self.frames = []
        self.injects = []
        self.ring_next = [rng.randrange(0, RING_WORDS, 4) for _ in range(4)]
        self.ring_used = [0] * 4
        self.keys = set()

    # -------------------------------------------------------------------------
    # One frame with its descriptor, sum, lookup result and expected outcome
    # -------------------------------------------------------------------------
    def add(self, port, proto=None, size=None, verdict=V_TRANSLATE, result=V_TRANSLATE,
            error=0, trunc=0, gap=None, hold=0, zero_udp=False, icmp_type=None,
            frag=0, df=None, expect=None, rule=None, split=0, offset=0, more=True,
            rest=0):
        rng = self.rng
        direction = self.direction
        if proto is None:
            proto = rng.choice([TCP, UDP, ICMP4 if direction else ICMP6])
        header = 14 + (20 if direction else 40)
        l4_header = {TCP: 20, UDP: 8}.get(proto, 8)
        whole = None
        if direction == UP and frag:
            # An upstream fragment carries size - 62 bytes of its datagram, a
            # multiple of 8 unless it is the last. A first fragment holds the
            # L4 header of a datagram rest bytes longer than the fragment.
            header += 8
            carried = size - header
            if more:
                carried &= ~7
                size = header + carried
            payload_len = carried + rest - l4_header if offset == 0 else carried
            payload = bytes(rng.getrandbits(8) for _ in range(payload_len))
        if size is None:
            size = rng.choice([60, 64, 72, 90, 128, 200, 333, 512, 777, 1024, 1300,
                               1400 if direction else 1514])
        if not (direction == UP and frag):
            payload_len = max(0, size - header - l4_header)
            payload = bytes(rng.getrandbits(8) for _ in range(payload_len))

        while True:
            sport, dport = rng.randrange(1024, 65536), rng.randrange(1, 65536)
            if (port, sport, dport) not in self.keys:
                self.keys.add((port, sport, dport))
                break
        if proto in (ICMP4, ICMP6) and icmp_type is None:
            icmp_type = rng.choice([8, 0] if direction else [128, 129])
        segment = fr.l4_segment(proto, icmp_type if proto in (ICMP4, ICMP6) else sport,
                                dport, payload, rng)
        if proto in (ICMP4, ICMP6):
            segment = segment[:4] + struct.pack("!H", sport) + segment[6:]
        mac_src = bytes([0x02, 0x11, 0x22, 0x33, 0x44, rng.getrandbits(8)])
        rule = rng.randrange(256) if rule is None else rule

        if direction == UP:
            src6 = bytes.fromhex("20010db800ab") + bytes([0xCD, port]) + \
                rng.getrandbits(64).to_bytes(8, "big")
            dst6 = bytes.fromhex("0064ff9b0000000000000000") + bytes([198, 51, 100, rng.getrandbits(8)])
            pseudo = fr.pseudo6(src6, dst6, proto, len(segment))
            segment = fr.fill_check(segment, proto, pseudo, zero_udp)
            tc, hop = rng.getrandbits(8), rng.randrange(2, 256)
            if frag:
                if offset == 0:
                    whole = segment
                    segment = segment[:carried]
                else:
                    segment = payload
                segment = fr.fragment_header(proto, offset, more, rng.getrandbits(32)) + segment
            ip = fr.ipv6_packet(tc, rng.getrandbits(20), 44 if frag else proto, hop, src6, dst6,
                                segment)
            frame = fr.pad(fr.ethernet(OWN_MAC[port], mac_src, 0x86DD) + ip)
            src4 = bytes([192, 0, 2, rng.getrandbits(8)])
            dst4 = dst6[12:]
            if self.wide and rng.random() < self.wide:
                src4, dst4 = rng.randbytes(4), rng.randbytes(4)
            key = field(int.from_bytes(src6, "big"), 0, 128) | \
                field(int.from_bytes(dst6, "big"), 128, 128) | field(sport, 256, 16) | (1 << 272)
            flow_key = (int.from_bytes(src6[:8], "big") << 16) | sport
            res = field(result, 0, 5) | field(rule, 5, 8) | \
                field(int.from_bytes(src4, "big"), 13, 32) | field(int.from_bytes(dst4, "big"), 45, 32)
            new_addresses = (src4, dst4)
        else:
            src4 = bytes([203, 0, 113, rng.getrandbits(8)])
            dst4 = bytes([192, 0, 2, rng.getrandbits(8)])
            pseudo = fr.pseudo4(src4, dst4, proto, len(segment)) if proto != ICMP4 else None
            segment = fr.fill_check(segment, proto, pseudo, zero_udp)
            if df is None:
                df = rng.getrandbits(1)
            ttl = rng.randrange(2, 256)
            flags = (df << 1) | (1 if frag and more else 0)
            ip = fr.ipv4_header(rng.getrandbits(8), 20 + len(segment), rng.getrandbits(16),
                                flags, ttl, proto, src4, dst4, offset) + segment
            frame = fr.pad(fr.ethernet(OWN_MAC[port], mac_src, 0x0800) + ip)
            src6 = bytes.fromhex("0064ff9b0000000000000000") + src4
            dst6 = bytes.fromhex("20010db800ab") + bytes([0xCD, port]) + \
                bytes([0, 0]) + dst4 + bytes([0, dport >> 8])
            if self.wide and rng.random() < self.wide:
                src6, dst6 = rng.randbytes(16), rng.randbytes(16)
            key = field(int.from_bytes(dst4, "big"), 0, 32) | \
                field(int.from_bytes(src4, "big"), 32, 32) | field(dport, 64, 16) | (1 << 80)
            flow_key = (int.from_bytes(src4, "big") << 48) | \
                (int.from_bytes(dst4, "big") << 16) | dport
            res = field(result, 0, 5) | field(rule, 5, 8) | \
                field(int.from_bytes(src6, "big"), 13, 128) | field(int.from_bytes(dst6, "big"), 141, 128)
            new_addresses = (src6, dst6)

        l4_sum = fr.ones_sum(segment[8:] if direction == UP and frag else segment)

        # ring placement, cell aligned, wrapping at the ring end
        words = (len(frame) + 7) // 8
        cells = (words + 3) // 4
        if self.ring_used[port] + cells * 4 > RING_WORDS:
            raise ValueError("ring %d full in batch %s" % (port, self.name))
        start = self.ring_next[port]
        self.ring_next[port] = (start + cells * 4) % RING_WORDS
        self.ring_used[port] += cells * 4

        # descriptor record without its header store slot, which the
        # testbench assigns as the parser does
        l4_offset = 34 if direction else 62 if frag else 54
        record = field(verdict, 0, 5) | field(port, 5, 2) | field(start, 7, 9) | \
            field(proto, 16, 8) | field(l4_offset, 24, 7) | field(frag, 31, 1) | \
            field(1 if frag and offset == 0 else 0, 32, 1) | \
            field(sport if direction == UP else dport, 36, 16) | \
            field(1, 52, 1) | field(flow_hash(flow_key), 53, 8) | parser_fields(frame, direction)

        # expected outcome
        if expect is None:
            expect = self.decide(port, verdict, result, error, trunc, flow_key, proto, frag,
                                 icmp_type, frame, df)
        if expect[0] == "tx":
            egress = expect[1]
        elif expect[2] == "rebuild":
            egress = self.egress(port, flow_key)
        else:
            egress = -1
        outputs = []
        if expect[0] == "tx":
            q = expect[1]
            if direction == UP:
                outputs = [fr.translate_up(frame, *new_addresses, OWN_MAC[q], NEXT_HOP[q], whole)]
            else:
                outputs = fr.translate_down(frame, *new_addresses, OWN_MAC[q], NEXT_HOP[q],
                                            self.mtu)
            for output in outputs:
                faults = fr.verify(output)
                if faults:
                    raise AssertionError("model output fails its own check: %s" % faults)

        if gap is None:
            gap = rng.choice([0, 0, 2, 10, 40, 200])
        self.frames.append(dict(
            id=len(self.frames), port=port, start=start, len=len(frame), record=record,
            key=key, l4_sum=l4_sum, res=res, error=error, trunc=trunc, gap=gap, hold=hold,
            split=split, egress=egress,
            frame=frame.hex(), expect=expect, rule=rule,
            outputs=[o.hex() for o in outputs], proto=proto))
        return self.frames[-1]

    # -------------------------------------------------------------------------
    # ICMPv4 error with its inner header, translated by the reference model
    # -------------------------------------------------------------------------
    def add_error(self, port, icmp_type, code, rest=0, inner_proto=UDP, inner_size=20,
                  inner_field=0x4000, icmp_echo=8, zero_udp=False, total_extra=0,
                  result=V_TRANSLATE, gap=None):
        rng = self.rng
        router = bytes([198, 51, 100, rng.getrandbits(8)])
        host = bytes([192, 0, 2, rng.getrandbits(8)])
        remote = rng.randbytes(4)
        sport, dport = rng.randrange(1024, 65536), rng.randrange(1, 65536)
        payload = rng.randbytes(max(0, inner_size - {TCP: 20}.get(inner_proto, 8)))
        if inner_proto == ICMP4:
            inner_l4 = struct.pack("!BBHHH", icmp_echo, 0, 0, sport, rng.getrandbits(16)) + payload
            inner_l4 = fr.fill_check(inner_l4, ICMP4, None)
        else:
            inner_l4 = fr.l4_segment(inner_proto, sport, dport, payload, rng)
            inner_l4 = fr.fill_check(inner_l4, inner_proto,
                                     fr.pseudo4(host, remote, inner_proto, len(inner_l4)), zero_udp)
        inner_l4 = inner_l4[:inner_size]
        inner = fr.ipv4_header(rng.getrandbits(8), 20 + inner_size + total_extra,
                               rng.getrandbits(16), inner_field >> 13, rng.randrange(1, 256),
                               inner_proto, host, remote, inner_field & 0x1FFF) + inner_l4
        message = struct.pack("!BBHI", icmp_type, code, 0, rest) + inner
        message = message[:2] + struct.pack("!H", fr.checksum(message)) + message[4:]
        ttl = rng.randrange(2, 256)
        ip = fr.ipv4_header(rng.getrandbits(8), 20 + len(message), rng.getrandbits(16),
                            rng.choice([0, 2]), ttl, ICMP4, router, host) + message
        mac_src = bytes([0x02, 0x11, 0x22, 0x33, 0x44, rng.getrandbits(8)])
        frame = fr.pad(fr.ethernet(OWN_MAC[port], mac_src, 0x0800) + ip)

        prefix, length = self.dmr
        src6 = dmr_embed(prefix, length, int.from_bytes(router, "big")).to_bytes(16, "big")
        dst6 = bytes.fromhex("20010db800ab") + bytes([0xCD, port]) + \
            bytes([0, 0]) + host + bytes([0, rng.getrandbits(8)])
        rule = rng.randrange(256)
        port_key = sport if inner_proto == ICMP4 else sport
        key = field(int.from_bytes(host, "big"), 0, 32) | \
            field(int.from_bytes(router, "big"), 32, 32) | field(port_key, 64, 16) | (1 << 80)
        flow_key = (int.from_bytes(router, "big") << 48) | \
            (int.from_bytes(host, "big") << 16) | port_key
        res = field(result, 0, 5) | field(rule, 5, 8) | \
            field(int.from_bytes(src6, "big"), 13, 128) | field(int.from_bytes(dst6, "big"), 141, 128)

        # the reference model's translation of the error
        config = RelayConfig(dmr_prefix=prefix, dmr_len=length, ipv6_mtu=self.mtu,
                             own_mac=[int.from_bytes(m, "big") for m in OWN_MAC],
                             next_hop_mac=[int.from_bytes(m, "big") for m in NEXT_HOP])
        model = reference.Relay(config)
        packet = model._parse4(frame[14:])
        error = model._error_4to6(packet)
        assert error["port"] == port_key

        inner_frag = 1 if inner_field & 0x3FFF else 0
        inner_first = 1 if inner_frag and inner_field & 0x1FFF == 0 else 0
        ip_end = 14 + 20 + len(message)
        # the parser sums from the word of the inner L4 header
        l4_sum = fr.ones_sum(frame[56:min(ip_end, 1246 if inner_frag else 1254)])

        words = (len(frame) + 7) // 8
        cells = (words + 3) // 4
        if self.ring_used[port] + cells * 4 > RING_WORDS:
            raise ValueError("ring %d full in batch %s" % (port, self.name))
        start = self.ring_next[port]
        self.ring_next[port] = (start + cells * 4) % RING_WORDS
        self.ring_used[port] += cells * 4

        record = field(V_TRANSLATE, 0, 5) | field(port, 5, 2) | field(start, 7, 9) | \
            field(inner_proto, 16, 8) | field(62, 24, 7) | field(inner_frag, 31, 1) | \
            field(inner_first, 32, 1) | field(port_key, 36, 16) | \
            field(1, 52, 1) | field(flow_hash(flow_key), 53, 8) | parser_fields(frame, self.direction)

        if result != V_TRANSLATE:
            expect = ("drop", result, "admission")
        else:
            q = self.egress(port, flow_key)
            expect = ("tx", q) if q is not None else ("drop", DROP["no_egress"], "admission")
        outputs = []
        if expect[0] == "tx":
            q = expect[1]
            mapping = reference.Mapping(rule, q, int.from_bytes(src6, "big"),
                                        int.from_bytes(dst6, "big"))
            l4 = model._build_error6(packet, error, mapping)
            (_, output), = model._emit6(port, packet, mapping, l4)[0]
            outputs = [output]
            faults = fr.verify(output)
            if faults:
                raise AssertionError("model output fails its own check: %s" % faults)
        if gap is None:
            gap = rng.choice([0, 0, 2, 10, 40, 200])
        self.frames.append(dict(
            id=len(self.frames), port=port, start=start, len=len(frame), record=record,
            key=key, l4_sum=l4_sum, res=res, error=0, trunc=0, gap=gap, hold=0,
            split=0, egress=expect[1] if expect[0] == "tx" else -1,
            frame=frame.hex(), expect=expect, rule=rule,
            outputs=[o.hex() for o in outputs], proto=ICMP4))
        return self.frames[-1]

    # -------------------------------------------------------------------------
    # ICMPv6 error with its inner header, translated by the reference model
    # -------------------------------------------------------------------------
    def add_error6(self, port, icmp_type, code, rest=0, inner_proto=UDP, inner_size=20,
                   fragment=None, icmp_echo=128, zero_udp=False, length_extra=0,
                   result=V_TRANSLATE, gap=None):
        rng = self.rng
        prefix, length = self.dmr
        subscriber = bytes.fromhex("20010db800ab") + bytes([0xCD, port]) + rng.randbytes(8)
        # the error comes from the subscriber that the inner packet went to
        router = subscriber
        remote4 = rng.randbytes(4)
        remote = dmr_embed(prefix, length, int.from_bytes(remote4, "big"))
        remote |= rng.getrandbits(24) if length < 96 and rng.random() < 0.3 else 0
        remote = remote.to_bytes(16, "big")
        sport, dport = rng.randrange(1, 65536), rng.randrange(1024, 65536)
        payload = rng.randbytes(max(0, inner_size - {TCP: 20}.get(inner_proto, 8)))
        if inner_proto == ICMP6:
            inner_l4 = struct.pack("!BBHHH", icmp_echo, 0, 0, dport, rng.getrandbits(16)) + payload
        else:
            inner_l4 = fr.l4_segment(inner_proto, sport, dport, payload, rng)
        inner_l4 = fr.fill_check(inner_l4, inner_proto,
                                 fr.pseudo6(remote, subscriber, inner_proto, len(inner_l4)), zero_udp)
        inner_l4 = inner_l4[:inner_size]
        next_header = inner_proto
        if fragment is not None:
            offset, more = fragment
            inner_l4 = fr.fragment_header(inner_proto, offset, more, rng.getrandbits(32)) + inner_l4
            next_header = 44
        inner = fr.ipv6_packet(rng.getrandbits(8), rng.getrandbits(20), next_header,
                               rng.randrange(1, 256), remote, subscriber, inner_l4)
        inner = inner[:4] + struct.pack("!H", len(inner_l4) + length_extra) + inner[6:]
        message = struct.pack("!BBHI", icmp_type, code, 0, rest) + inner
        dst6 = bytes.fromhex("0064ff9b0000000000000000") + rng.randbytes(4)
        message = fr.fill_check(message, ICMP6, fr.pseudo6(router, dst6, ICMP6, len(message)))
        ip = fr.ipv6_packet(rng.getrandbits(8), rng.getrandbits(20), ICMP6, rng.randrange(2, 256),
                            router, dst6, message)
        mac_src = bytes([0x02, 0x11, 0x22, 0x33, 0x44, rng.getrandbits(8)])
        frame = fr.pad(fr.ethernet(OWN_MAC[port], mac_src, 0x86DD) + ip)

        src4 = bytes([192, 0, 2, rng.getrandbits(8)])
        dst4 = rng.randbytes(4)
        rule = rng.randrange(256)
        port_key = dport
        key = field(int.from_bytes(router, "big"), 0, 128) | \
            field(int.from_bytes(dst6, "big"), 128, 128) | field(port_key, 256, 16) | (1 << 272)
        flow_key = (int.from_bytes(router[:8], "big") << 16) | port_key
        res = field(result, 0, 5) | field(rule, 5, 8) | \
            field(int.from_bytes(src4, "big"), 13, 32) | field(int.from_bytes(dst4, "big"), 45, 32)

        config = RelayConfig(dmr_prefix=prefix, dmr_len=length,
                             own_mac=[int.from_bytes(m, "big") for m in OWN_MAC],
                             next_hop_mac=[int.from_bytes(m, "big") for m in NEXT_HOP])
        model = reference.Relay(config)
        packet = model._parse6(frame[14:])
        error = model._error_6to4(packet)
        assert error["port"] == port_key

        inner_frag = 1 if fragment is not None else 0
        inner_first = 1 if inner_frag and fragment[0] == 0 else 0
        l4_offset = 110 if inner_frag else 102
        ip_end = 54 + len(message)
        l4_sum = fr.ones_sum(frame[l4_offset - 6:ip_end])

        words = (len(frame) + 7) // 8
        cells = (words + 3) // 4
        if self.ring_used[port] + cells * 4 > RING_WORDS:
            raise ValueError("ring %d full in batch %s" % (port, self.name))
        start = self.ring_next[port]
        self.ring_next[port] = (start + cells * 4) % RING_WORDS
        self.ring_used[port] += cells * 4

        record = field(V_TRANSLATE, 0, 5) | field(port, 5, 2) | field(start, 7, 9) | \
            field(inner_proto, 16, 8) | field(l4_offset, 24, 7) | field(inner_frag, 31, 1) | \
            field(inner_first, 32, 1) | field(port_key, 36, 16) | \
            field(1, 52, 1) | field(flow_hash(flow_key), 53, 8) | parser_fields(frame, self.direction)

        if result != V_TRANSLATE:
            expect = ("drop", result, "admission")
        else:
            q = self.egress(port, flow_key)
            expect = ("tx", q) if q is not None else ("drop", DROP["no_egress"], "admission")
        outputs = []
        if expect[0] == "tx":
            q = expect[1]
            mapping = reference.Mapping(rule, q, int.from_bytes(src4, "big"),
                                        int.from_bytes(dst4, "big"))
            packet.l4 = model._build_error4(packet, error, mapping)
            context = reference.Context(port)
            output = fr.ethernet(NEXT_HOP[q], OWN_MAC[q], 0x0800) + \
                model._header4(context, packet, mapping) + packet.l4
            outputs = [fr.pad(output)]
            faults = fr.verify(outputs[0])
            if faults:
                raise AssertionError("model output fails its own check: %s" % faults)
        if gap is None:
            gap = rng.choice([0, 0, 2, 10, 40, 200])
        self.frames.append(dict(
            id=len(self.frames), port=port, start=start, len=len(frame), record=record,
            key=key, l4_sum=l4_sum, res=res, error=0, trunc=0, gap=gap, hold=0,
            split=0, egress=expect[1] if expect[0] == "tx" else -1,
            frame=frame.hex(), expect=expect, rule=rule,
            outputs=[o.hex() for o in outputs], proto=ICMP6))
        return self.frames[-1]

    def decide(self, port, verdict, result, error, trunc, flow_key, proto, frag,
               icmp_type, frame, df):
        if trunc:
            return ("drop", DROP["truncated"], "admission")
        if error:
            return ("drop", DROP["fcs"], "admission")
        if verdict != V_TRANSLATE:
            return ("drop", verdict, "admission")
        if result != V_TRANSLATE:
            return ("drop", result, "admission")
        q = self.egress(port, flow_key)
        if q is None:
            return ("drop", DROP["no_egress"], "admission")
        echo = (8, 0) if self.direction == DOWN else (128, 129)
        if (frag and proto in (ICMP4, ICMP6)) or \
                (proto in (ICMP4, ICMP6) and icmp_type not in echo):
            return ("drop", DROP["not_built"], "rebuild")
        if self.direction == DOWN:
            total = struct.unpack("!H", frame[16:18])[0]
            if total + (28 if frag else 20) > self.mtu and df:
                return ("drop", DROP["too_big"], "rebuild")
        return ("tx", q)

    def inject(self, port, offset, size):
        """A relay frame offered to the upstream merge at a batch cycle."""
        rng = self.rng
        relay, sender = bytes([198, 18, 0, 1]), bytes(rng.getrandbits(8) for _ in range(4))
        payload = bytes(rng.getrandbits(8) for _ in range(size - 42))
        segment = fr.fill_check(struct.pack("!HHHH", 7, 9, size - 34, 0) + payload, UDP,
                                fr.pseudo4(relay, sender, UDP, size - 34))
        frame = fr.ethernet(NEXT_HOP[port], OWN_MAC[port], 0x0800) + \
            fr.ipv4_header(0, size - 14, 0, 0, 64, UDP, relay, sender) + segment
        self.injects.append(dict(port=port, offset=offset, frame=frame.hex()))

    def egress(self, port, flow_key):
        return port if self.service >> port & 1 else flow_egress(flow_key, self.service)

    # -------------------------------------------------------------------------
    # Vector file records
    # -------------------------------------------------------------------------
    def write(self, out):
        order = sorted(self.frames, key=lambda f: (f["port"], f["id"]))
        out.write("D %032x %d\n" % self.dmr)
        out.write("B %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
            self.service, self.stall_mask, self.stall_until, self.ready, self.mtu,
            self.bump_at, self.latency[0], self.latency[1], self.req_capacity, self.read_stop,
            self.reset_mode, len(order), len(self.injects)))
        for f in order:
            out.write("F %d %d %x %d %x %x %x %x %d %d %d %d %d %d\n" % (
                f["id"], f["port"], f["start"], f["len"], f["record"], f["key"], f["l4_sum"],
                f["res"], f["error"], f["trunc"], f["gap"], f["hold"], f["split"], f["egress"]))
            data = bytes.fromhex(f["frame"])
            data += b"\x00" * (-len(data) % 8)
            for i in range(0, len(data), 8):
                out.write("W %s\n" % data[i:i + 8].hex())
        for j in self.injects:
            data = bytes.fromhex(j["frame"])
            out.write("J %d %d %d\n" % (j["port"], j["offset"], len(data)))
            data += b"\x00" * (-len(data) % 8)
            for i in range(0, len(data), 8):
                out.write("W %s\n" % data[i:i + 8].hex())

    def expected(self):
        d = self.direction
        counters = {}

        def count(index):
            counters[index] = counters.get(index, 0) + 1

        too_big = 0
        for f in self.frames:
            if f["expect"][0] == "tx":
                count(0x100 + 32 * d)
                count(0x200 + 256 * d + f["rule"])
                for _ in f["outputs"][1:]:
                    count(0x400)
            else:
                count(0x100 + 32 * d + f["expect"][1])
                too_big += f["expect"][1] == DROP["too_big"] and not later_fragment(f)
        # the testbench reports every second request as dropped
        for _ in range(too_big // 2):
            count(0x402)
        for _ in self.injects:
            count(0x401)
        return dict(name=self.name, frames=self.frames, counters=counters,
                    injects=self.injects, stall_until=self.stall_until,
                    stall_mask=self.stall_mask)


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------
def scenarios(direction, seed):
    rng = random.Random(seed * 2 + direction)
    batches = []
    icmp = ICMP4 if direction else ICMP6

    # mixed traffic on every port, random verdicts, stalls and errors
    for n in range(3):
        b = Batch("mix%d" % n, direction, rng, wide=0.5)
        for _ in range(32):
            port = rng.randrange(4)
            roll = rng.random()
            kw = {}
            if roll < 0.06:
                kw["verdict"] = rng.choice([DROP["malformed"], DROP["hop_limit"], DROP["punt"]])
            elif roll < 0.10:
                kw["result"] = rng.choice([DROP["no_rule"], DROP["port_set"]])
            elif roll < 0.13:
                kw["error"] = 1
            elif roll < 0.15:
                kw["trunc"] = 1
            try:
                b.add(port, size=rng.choice([60, 64, 100, 300, 700]), **kw)
            except ValueError:
                pass
        batches.append(b)

    # every size class, every protocol, zero UDP checksums, odd lengths
    b = Batch("sizes", direction, rng, ready=100, wide=0.5)
    sizes = [60, 61, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79,
             80, 81, 127, 255, 511]
    for i, size in enumerate(sizes):
        b.add(i % 4, proto=[TCP, UDP, icmp][i % 3], size=size)
    for i in range(8):
        b.add(i % 4, proto=UDP, size=60 + 3 * i, zero_udp=True)
    batches.append(b)
    b = Batch("large", direction, rng)
    for port in range(4):
        b.add(port, proto=[TCP, UDP, icmp, TCP][port], size=1494 if direction else 1514)
        b.add(port, proto=[UDP, icmp, TCP, UDP][port], size=1001 + port)
    batches.append(b)

    # all four contexts busy with long frames, TX always ready
    b = Batch("rate", direction, rng, ready=100, latency=(20, 21))
    for port in range(4):
        for _ in range(2):
            b.add(port, proto=UDP, size=1494 if direction else 1514, gap=0)
    batches.append(b)

    # idle egress: one frame at a time, for latency
    b = Batch("idle", direction, rng, ready=100, latency=(40, 41))
    for i in range(8):
        b.add(i % 4, proto=[TCP, UDP, icmp, UDP][i % 4], size=[64, 1500, 128, 1024][i % 4]
              if direction == UP else [64, 1480, 128, 1024][i % 4], gap=2000)
    batches.append(b)

    # egress 1 stalled: head plus three queued, the rest congested, port 0 unaffected
    b = Batch("congestion", direction, rng, stall_mask=0x2, stall_until=6000, ready=100)
    for i in range(8):
        b.add(1, size=200, gap=20,
              expect=("tx", 1) if i < 4 else ("drop", DROP["egress_congested"], "admission"))
    for i in range(4):
        b.add(0, size=300, gap=400)
    batches.append(b)

    # ports out of service: hashed egress, then none in service
    for service in (0xB, 0x4, 0x0):
        b = Batch("service%x" % service, direction, rng, service=service)
        for i in range(12):
            b.add(i % 4, size=rng.choice([64, 200, 600]), gap=300 + 50 * i)
        batches.append(b)

    # lookup epoch bump with lookups outstanding, then normal traffic
    b = Batch("epoch", direction, rng, bump_at=1500)
    for i in range(8):
        b.add(i % 4, size=100, hold=1600, gap=i * 20,
              expect=("drop", DROP["lookup_lost"], "admission"))
    for i in range(8):
        b.add(i % 4, size=150, gap=3000 if i < 4 else 10)
    batches.append(b)

    # The second result of port 3 is split by the bump: its header beat is
    # taken before it and its address beats after it, so the frame is still
    # waiting and is lost, and the next result of the port must not take
    # those beats.
    b = Batch("epochsplit", direction, rng, bump_at=1500)
    b.add(3, size=100, gap=0)
    b.add(3, size=100, hold=1470, gap=1250, split=1,
          expect=("drop", DROP["lookup_lost"], "admission"))
    b.add(3, size=100, gap=300)
    for i in range(3):
        b.add(i, size=120, gap=2000)
    batches.append(b)

    # Request FIFO reads held, so its free count falls below 64 beats after
    # four requests; the next four frames are lost, later ones pass.
    beats = 2 if direction else 4
    b = Batch("reqfull", direction, rng, req_capacity=64 + 3 * beats, read_stop=3000)
    for i in range(8):
        b.add(1, size=64, gap=100,
              expect=None if i < 4 else ("drop", DROP["lookup_lost"], "admission"))
    for i in range(2):
        b.add(1, size=64, gap=3000 if i == 0 else 50)
    batches.append(b)

    # Lookup domain reset: both FIFOs go inactive and are emptied while a
    # request is half written and a result half read, the bump follows, and
    # a record arrives while the FIFOs are inactive.
    lost = ("drop", DROP["lookup_lost"], "admission")
    b = Batch("lookupreset", direction, rng, reset_mode=1)
    b.add(3, size=100, gap=0, hold=800, split=1, expect=lost)
    for i in range(3):
        b.add(i, size=64, gap=400, hold=100000, expect=lost)
    b.add(0, size=64, gap=1000, expect=lost)
    b.add(1, size=64, gap=1025, expect=lost)
    b.add(0, size=64, gap=2500)
    b.add(2, size=90, gap=3000)
    b.add(3, size=128, gap=3000)
    batches.append(b)

    # descriptor queue overflow while lookups are held
    # held results return 200 cycles apart, so the egress queue never fills
    b = Batch("overflow", direction, rng)
    for i in range(12):
        b.add(2, size=64, hold=4000 + 200 * i, gap=8,
              expect=None if i < 8 else ("drop", DROP["lookup_lost"], "admission"))
    batches.append(b)

    # frame classes the rebuild drops, and downstream the IPv6 link MTU: at
    # the MTU and one byte over with DF set and clear, a first fragment
    mtu = 1280
    b = Batch("notbuilt", direction, rng, mtu=mtu)
    b.add(0, proto=icmp, size=90, icmp_type=3 if direction else 1)
    b.add(1, proto=UDP if direction == DOWN else icmp, size=200, frag=1)
    if direction == DOWN:
        b.add(2, proto=UDP, size=14 + mtu - 20, df=1)
        b.add(2, proto=UDP, size=14 + mtu - 19, df=1)
        b.add(3, proto=TCP, size=14 + mtu - 19, df=0)
        b.add(3, proto=TCP, size=14 + mtu - 10, df=1)
    else:
        b.add(2, proto=UDP, size=1514)
        b.add(3, proto=TCP, size=1400)
    batches.append(b)

    if direction == DOWN:
        # splits at several MTUs, every protocol, all four contexts at once,
        # TX stalls; DF set beside them
        for mtu in (1280, 1400, 1500, 1520):
            b = Batch("mtu%d" % mtu, direction, rng, mtu=mtu, ready=70)
            for i in range(8):
                size = rng.choice([mtu - 5, mtu - 6, mtu - 7, mtu + 1 - 6, 1514, 1400, 1300])
                size = min(size, 1514) if i % 4 != 3 else 1514
                b.add(i % 4, proto=[UDP, TCP, icmp][i % 3], size=size,
                      df=1 if i % 4 == 3 else 0, gap=rng.choice([0, 20, 300]))
            batches.append(b)
        b = Batch("fragments", direction, rng, mtu=1280)
        b.add(1, proto=UDP, size=300, frag=1, df=0)
        b.add(2, proto=TCP, size=1514, frag=1, df=0)
        b.add(3, proto=UDP, size=1300, frag=1, df=0)
        # later fragments: no L4 edits, offsets carried, the last one with
        # MF clear
        b.add(0, proto=UDP, size=600, frag=1, df=0, offset=150)
        b.add(1, proto=TCP, size=1514, frag=1, df=0, offset=185, more=False)
        b.add(0, proto=UDP, size=90, frag=1, df=0, offset=7, more=False)
        batches.append(b)

        # ICMP errors: every type and code that is translated, the
        # parameter problem pointers, fragmentation needed with and without
        # its MTU, every inner protocol, inner fragments, short inner TCP,
        # and quotes cut at 1,240 bytes
        b = Batch("errors", direction, rng, ready=90)
        n = 0
        for code in (0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15):
            b.add_error(n % 4, 3, code, rest=rng.getrandbits(32), inner_proto=[UDP, TCP, ICMP4][n % 3],
                        inner_size=rng.choice([8, 20, 28, 64]))
            n += 1
        for code in (0, 1):
            b.add_error(n % 4, 11, code, rest=rng.getrandbits(32))
            n += 1
        for pointer in (0, 1, 2, 3, 8, 9, 12, 13, 14, 15, 16, 17, 18, 19):
            b.add_error(n % 4, 12, rng.choice([0, 2]), rest=(pointer << 24) | rng.getrandbits(24),
                        inner_proto=TCP, inner_size=40)
            n += 1
        b.add_error(0, 3, 3, inner_proto=UDP, inner_size=30, zero_udp=True)
        b.add_error(1, 3, 3, inner_proto=ICMP4, icmp_echo=0, inner_size=8)
        b.add_error(2, 11, 0, inner_proto=ICMP4, icmp_echo=8, inner_size=48, total_extra=300)
        for size in (8, 12, 17, 18, 19):
            b.add_error(3, 11, 1, inner_proto=TCP, inner_size=size)
        batches.append(b)

        b = Batch("errorsmtu", direction, rng, mtu=1400)
        for mtu, extra in ((0, 1480), (0, 80), (0, 280), (0, 277), (0, 5000), (0, 40000),
                           (1380, 0), (1381, 0), (1200, 0), (9000, 0), (65535, 0), (68, 0)):
            b.add_error(b.frames.__len__() % 4, 3, 4, rest=mtu, inner_proto=rng.choice([UDP, TCP]),
                        inner_size=rng.choice([8, 40]), total_extra=extra)
        batches.append(b)

        b = Batch("errorsfrag", direction, rng, ready=80)
        for i, flags in enumerate((0x2000, 0x2000, 0x2000, 0x0005, 0x2003, 0x1FFF)):
            for proto in (UDP, TCP, ICMP4):
                b.add_error(i % 4, 11, 0, inner_field=flags, inner_proto=proto,
                            inner_size=rng.choice([8, 24, 100]), gap=rng.choice([0, 50]))
        batches.append(b)

        b = Batch("errorslong", direction, rng, ready=75)
        for i, size in enumerate((1192, 1193, 1200, 1184, 1185, 1452, 1452, 1000)):
            flags = 0x2000 if i in (3, 4, 6) else 0x4000
            b.add_error(i % 4, 3, 1, inner_field=flags, inner_proto=[UDP, TCP, ICMP4][i % 3],
                        inner_size=size, gap=0)
        b.add_error(0, 3, 1, inner_size=64, result=DROP["no_rule"])
        batches.append(b)

        for length, prefix in ((32, "20010db8"), (40, "20010db8aa"), (48, "20010db8aabb"),
                               (56, "20010db8aabbcc"), (64, "20010db8aabbccdd")):
            dmr = (int(prefix.ljust(32, "0"), 16), length)
            b = Batch("errorsdmr%d" % length, direction, rng, dmr=dmr)
            for i in range(4):
                b.add_error(i, rng.choice([3, 11]), 0, inner_proto=[UDP, TCP, ICMP4, UDP][i],
                            inner_size=rng.choice([8, 30]))
            b.add(0, proto=UDP, size=100)
            batches.append(b)
    else:
        # relay frames merged into the egress streams between frames
        for name in ("mix0", "rate"):
            b = next(x for x in batches if x.name == name)
            for i in range(4):
                b.inject(rng.randrange(4), rng.randrange(0, 3000), rng.choice([64, 70, 118]))

        # First fragments, each holding its L4 header, from the smallest to
        # the largest, then later fragments of 1 to 18 bytes and long ones
        # (L4 untouched, offsets and MF carried)
        b = Batch("fragments", direction, rng)
        b.add(0, proto=UDP, size=70, frag=1, rest=100)
        b.add(1, proto=TCP, size=86, frag=1, rest=37)
        b.add(2, proto=UDP, size=300, frag=1, rest=1200)
        b.add(3, proto=TCP, size=1514, frag=1, rest=3)
        b.add(0, proto=TCP, size=1001, frag=1, rest=8)
        b.add(1, proto=UDP, size=1514, frag=1, rest=1)
        for i in range(18):
            b.add(i % 4, proto=[UDP, TCP][i % 2], size=63 + i, frag=1,
                  offset=rng.randrange(1, 8000), more=(i + 1) % 8 == 0, gap=200)
        b.add(2, proto=UDP, size=600, frag=1, offset=150)
        b.add(3, proto=TCP, size=1514, frag=1, offset=185, more=False)
        b.add(0, proto=TCP, size=777, frag=1, offset=1, more=False)
        batches.append(b)

        # ICMPv6 errors: every type and code that is translated, the
        # parameter problem pointers, packet too big with its MTU, every
        # inner protocol, inner fragments and short inner TCP
        b = Batch("errors", direction, rng, ready=90)
        n = 0
        for icmp_type, codes in ((1, range(5)), (2, (0, 3)), (3, (0, 1)), (4, (1,))):
            for code in codes:
                b.add_error6(n % 4, icmp_type, code, rest=rng.getrandbits(32) if icmp_type != 2 else 1400,
                             inner_proto=[UDP, TCP, ICMP6][n % 3], inner_size=rng.choice([8, 20, 28, 64]))
                n += 1
        for pointer in (0, 1, 4, 5, 6, 7, 8, 15, 23, 24, 31, 39):
            b.add_error6(n % 4, 4, 0, rest=pointer, inner_proto=TCP, inner_size=40)
            n += 1
        for mtu in (0, 19, 20, 21, 1280, 1500, 65555, 65556, 0x12345678):
            b.add_error6(n % 4, 2, 0, rest=mtu, inner_size=rng.choice([8, 40]))
            n += 1
        b.add_error6(0, 1, 4, inner_proto=UDP, inner_size=30, zero_udp=True)
        b.add_error6(1, 1, 4, inner_proto=ICMP6, icmp_echo=129, inner_size=8)
        b.add_error6(2, 3, 0, inner_proto=ICMP6, icmp_echo=128, inner_size=48, length_extra=300)
        for size in (8, 12, 17, 18, 19):
            b.add_error6(3, 3, 1, inner_proto=TCP, inner_size=size)
        batches.append(b)

        b = Batch("errorsfrag", direction, rng, ready=80)
        for i, fragment in enumerate(((0, 1), (0, 1), (0, 0), (5, 1), (300, 0), (8191, 1))):
            for proto in (UDP, TCP, ICMP6):
                b.add_error6(i % 4, 1, 3, fragment=fragment, inner_proto=proto,
                             inner_size=rng.choice([8, 24, 100]), gap=rng.choice([0, 50]))
        batches.append(b)

        b = Batch("errorslong", direction, rng, ready=75)
        for i, size in enumerate((1200, 1352, 1000, 1352, 600, 1200, 1352, 1260)):
            fragment = (0, 1) if i in (3, 4) else None
            b.add_error6(i % 4, 1, 0, fragment=fragment, inner_proto=[UDP, TCP, ICMP6][i % 3],
                         inner_size=size, gap=0)
        b.add_error6(0, 1, 1, inner_size=64, result=DROP["no_rule"])
        batches.append(b)

        for length, prefix in ((32, "20010db8"), (40, "20010db8aa"), (48, "20010db8aabb"),
                               (56, "20010db8aabbcc"), (64, "20010db8aabbccdd")):
            dmr = (int(prefix.ljust(32, "0"), 16), length)
            b = Batch("errorsdmr%d" % length, direction, rng, dmr=dmr)
            for i in range(4):
                b.add_error6(i, rng.choice([1, 3]), 0, inner_proto=[UDP, TCP, ICMP6, UDP][i],
                             inner_size=rng.choice([8, 30]))
            b.add(0, proto=UDP, size=100)
            batches.append(b)

        # fragments among whole frames, TX ready on 70% of cycles
        b = Batch("fragmix", direction, rng, ready=70, wide=0.5)
        for i in range(24):
            port = rng.randrange(4)
            size = rng.choice([64, 90, 200, 400, 700])
            if i % 3 != 2:
                size = max(size, 90)
            if i % 3 == 0:
                b.add(port, proto=rng.choice([TCP, UDP]), size=size, frag=1,
                      rest=rng.randrange(0, 500))
            elif i % 3 == 1:
                b.add(port, proto=rng.choice([TCP, UDP]), size=size, frag=1,
                      offset=rng.randrange(1, 8000), more=rng.random() < 0.5)
            else:
                b.add(port, size=size)
        batches.append(b)

        # Quotes of TCP fragments behind an inner Fragment header: first
        # fragments of 8 to 40 bytes of TCP (the checksum is quoted from 18),
        # some with MF clear, then later fragments. The batch is drawn last
        # so that the batches above keep their draws.
        b = Batch("errorstcpfrag", direction, rng, ready=80)
        kinds = ((1, 0), (1, 3), (1, 4), (3, 0), (3, 1), (2, 0), (4, 0))
        rests = {1: 0, 2: 1400, 3: 0, 4: 24}
        sizes = (8, 16, 17, 18, 19, 20, 21, 23, 24, 26, 28, 31, 32, 36, 39, 40)
        for i, size in enumerate(sizes):
            icmp_type, code = kinds[i % len(kinds)]
            b.add_error6(i % 4, icmp_type, code, rest=rests[icmp_type], fragment=(0, i % 5 != 4),
                         inner_proto=TCP, inner_size=size, gap=rng.choice([0, 0, 50]))
        for i, (fragment, size) in enumerate((((1, 1), 8), ((185, 0), 20), ((3, 1), 24),
                                              ((8191, 0), 40))):
            b.add_error6(i % 4, 3, 1, fragment=fragment, inner_proto=TCP, inner_size=size,
                         gap=rng.choice([0, 50]))
        batches.append(b)
    return batches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--direction", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    batches = scenarios(args.direction, args.seed)
    with open(args.vectors, "w") as out:
        out.write("M")
        for q in range(4):
            out.write(" %s %s" % (OWN_MAC[q].hex(), NEXT_HOP[q].hex()))
        out.write("\n")
        out.write("D %032x %d\n" % DMR_DEFAULT)
        for b in batches:
            b.write(out)
        out.write("X\n")
    with open(args.expected, "w") as out:
        json.dump(dict(direction=args.direction, batches=[b.expected() for b in batches]), out)


if __name__ == "__main__":
    main()
