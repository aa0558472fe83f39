# =============================================================================
# relay.py : reference model of the translation path
# =============================================================================

import struct
from collections import Counter
from dataclasses import dataclass, field

from . import codes
from .checksum import address_sum, adjust, checksum, fold, pseudo6
from .mapping import (dmr_embed, dmr_extract, interface_id, mask,
                      port_excluded, port_psid, prefix_match)
from .packet import (ETH_ARP, ETH_IPV4, ETH_IPV6, ETH_VLAN, PROTO_FRAGMENT,
                     PROTO_ICMP4, PROTO_ICMP6, PROTO_TCP, PROTO_UDP, ethernet,
                     fragment_header, ipv4_header, ipv6_header)

ETH_QINQ = 0x88A8
ND_TYPES = range(133, 138)
ICMP6_ECHO = {128: 8, 129: 0}
ICMP4_ECHO = {8: 128, 0: 129}
L4_HEADER = {PROTO_TCP: 20, PROTO_UDP: 8, PROTO_ICMP4: 8, PROTO_ICMP6: 8}
ICMP6_ERROR_LIMIT = 1280
ICMP4_REPLY_TTL = 64
IDENT_LIMIT = 1260
MTU_PLATEAUS = (65535, 32000, 17914, 8166, 4352, 2002, 1492, 1006, 508, 296, 68)

# first fragment drops after which later fragments find no entry
UNTRACKED = (codes.FCS, codes.TRUNCATED, codes.NO_EGRESS, codes.EGRESS_CONGESTED,
             codes.LOOKUP_LOST, codes.TOO_BIG)

# RFC 7915, Figures 3 and 6
POINTER_4TO6 = {0: 0, 1: 1, 2: 4, 3: 4, 8: 7, 9: 6, 12: 8, 13: 8, 14: 8, 15: 8,
                16: 24, 17: 24, 18: 24, 19: 24}
POINTER_6TO4 = {0: 0, 1: 1, 4: 2, 5: 2, 6: 9, 7: 8}
POINTER_6TO4.update({p: 12 for p in range(8, 24)})
POINTER_6TO4.update({p: 16 for p in range(24, 40)})


class Drop(Exception):
    def __init__(self, reason, frames=(), extra=None):
        super().__init__(codes.NAMES.get(reason, reason))
        self.reason = reason
        self.frames = list(frames)
        self.extra = extra or {}


class Punt(Exception):
    pass


@dataclass
class Result:
    verdict: int
    frames: list = field(default_factory=list)
    counters: Counter = field(default_factory=Counter)
    rule_id: int = None
    masks: list = field(default_factory=list)

    @property
    def name(self):
        return codes.NAMES[self.verdict]


@dataclass
class Mapping:
    rule_id: int
    egress: int
    src: int
    dst: int
    exception_hit: bool = False


@dataclass
class Context:
    port: int
    first_key: tuple = None
    last_key: tuple = None
    mapping: Mapping = None
    counted_ident: bool = False


@dataclass
class Packet:
    src: int
    dst: int
    protocol: int
    hop_limit: int
    traffic_class: int
    l4: bytes
    header: bytes = b""
    fragmented: bool = False
    offset: int = 0
    more: bool = False
    ident: int = 0
    df: bool = False

    @property
    def first(self):
        return self.offset == 0


def _u16(data, offset):
    return struct.unpack_from(">H", data, offset)[0]


def _put16(data, offset, value):
    return data[:offset] + struct.pack(">H", value) + data[offset + 2:]


def _unpadded(frame):
    # the MAC counts the bytes that it is given, before padding and FCS
    if _u16(frame, 12) == ETH_IPV4:
        return 14 + _u16(frame, 16)
    return 14 + 40 + _u16(frame, 18)


def _udp_value(value):
    return value or 0xFFFF


# =============================================================================
# Relay
# =============================================================================

class Relay:
    def __init__(self, config):
        self.config = config
        self.tracker = {}
        self.ident = 0

    def commit(self, config):
        self.config = config

    def process(self, port, frame, fcs_ok=True):
        frame = bytes(frame)
        direction = codes.UPSTREAM if port < 4 else codes.DOWNSTREAM
        counters = Counter()
        counters[codes.port_counter(port, codes.RX_FRAMES)] += 1
        counters[codes.port_counter(port, codes.RX_BYTES)] += len(frame)
        if not fcs_ok:
            counters[codes.port_counter(port, codes.RX_FCS_ERRORS)] += 1

        context = Context(port)
        frames, extra = [], {}
        ident = self.ident
        if not self.config.enabled:
            verdict = codes.NO_RULE if fcs_ok else codes.FCS
        else:
            handler = self._upstream if direction == codes.UPSTREAM else self._downstream
            try:
                frames, extra = handler(context, frame)
                verdict = codes.TRANSLATE
            except Drop as drop:
                verdict, frames, extra = drop.reason, drop.frames, drop.extra
            except Punt:
                verdict = codes.PUNT
            if not fcs_ok:
                verdict, frames, extra = codes.FCS, [], {}
            if verdict != codes.TRANSLATE:
                self.ident = ident

            # fragment tracker
            if context.first_key is not None:
                if verdict == codes.TRANSLATE:
                    self.tracker[context.first_key] = context.mapping
                elif verdict not in UNTRACKED:
                    self.tracker[context.first_key] = verdict
            if context.last_key is not None:
                self.tracker.pop(context.last_key, None)

        counters[codes.verdict_counter(direction, verdict)] += 1
        rule_id = None
        if verdict == codes.TRANSLATE:
            rule_id = context.mapping.rule_id
            counters[codes.rule_counter(direction, rule_id)] += 1
        for index, value in extra.items():
            counters[index] += value
        for out_port, data in frames:
            counters[codes.port_counter(out_port, codes.TX_FRAMES)] += 1
            counters[codes.port_counter(out_port, codes.TX_BYTES)] += _unpadded(data)
        # the identification comes from a counter that runs in arrival order
        # over four ports, so it and the header checksum are left unchecked
        masks = []
        for _, data in frames:
            mask = None
            if context.counted_ident:
                mask = bytearray(b"\xff" * len(data))
                mask[18:20] = mask[24:26] = b"\x00\x00"
                mask = bytes(mask)
            masks.append(mask)
        return Result(verdict, frames, counters, rule_id, masks)

    # -------------------------------------------------------------------------
    # Common steps
    # -------------------------------------------------------------------------

    def _ethernet(self, port, frame, ethertype_in):
        if len(frame) < 14:
            raise Drop(codes.MALFORMED)
        destination = int.from_bytes(frame[0:6], "big")
        group = bool(frame[0] & 1)
        if not group and destination != self.config.own_mac[port]:
            raise Drop(codes.MAC_FILTER)
        ethertype = _u16(frame, 12)
        if ethertype in (ETH_VLAN, ETH_QINQ):
            raise Drop(codes.UNSUPPORTED)
        if ethertype == ETH_ARP:
            raise Punt()
        if ethertype != ethertype_in:
            raise Drop(codes.UNSUPPORTED)
        return group

    def _egress(self, port, key):
        config = self.config
        paired = port ^ 4
        if (config.port_service >> paired) & 1:
            return paired
        base = paired & 4
        in_service = [base + index for index in range(4) if (config.port_service >> (base + index)) & 1]
        if not in_service:
            raise Drop(codes.NO_EGRESS)
        folded = 0
        for shift in range(0, 80, 8):
            folded ^= (key >> shift) & 0xFF
        count = len(in_service)
        rank = {1: 0, 2: folded & 1, 3: folded % 3}.get(count, folded & 3)
        return in_service[rank]

    def _frame(self, port, ethertype, packet):
        config = self.config
        return (port, ethernet(config.next_hop_mac[port], config.own_mac[port],
                               ethertype, packet))

    def _follow(self, context, key, packet):
        if not packet.more:
            context.last_key = key
        if key not in self.tracker:
            raise Drop(codes.FRAG_NO_ENTRY)
        mapping = self.tracker[key]
        if mapping == codes.FRAG_ICMP:
            raise Drop(codes.FRAG_ICMP)
        if not isinstance(mapping, Mapping):
            raise Drop(codes.FRAG_FOLLOW)
        context.mapping = mapping
        return mapping

    def _fragment_checks(self, packet):
        if packet.protocol in (PROTO_ICMP4, PROTO_ICMP6):
            raise Drop(codes.FRAG_ICMP)
        if len(packet.l4) < L4_HEADER[packet.protocol]:
            raise Drop(codes.FRAG_TINY)

    # -------------------------------------------------------------------------
    # Upstream: IPv6 in, IPv4 out
    # -------------------------------------------------------------------------

    def _parse6(self, data):
        if len(data) < 40 or data[0] >> 4 != 6:
            raise Drop(codes.MALFORMED)
        length = _u16(data, 4)
        if 40 + length > len(data):
            raise Drop(codes.MALFORMED)
        data = data[:40 + length]
        word = struct.unpack_from(">I", data, 0)[0]
        packet = Packet(src=int.from_bytes(data[8:24], "big"),
                        dst=int.from_bytes(data[24:40], "big"),
                        protocol=data[6], hop_limit=data[7],
                        traffic_class=(word >> 20) & 0xFF, l4=data[40:],
                        header=data[:40])
        if packet.protocol == PROTO_FRAGMENT:
            if length < 8:
                raise Drop(codes.MALFORMED)
            fragment = data[40:48]
            packet.protocol = fragment[0]
            packet.fragmented = True
            packet.offset = _u16(fragment, 2) >> 3
            packet.more = bool(fragment[3] & 1)
            packet.ident = struct.unpack_from(">I", fragment, 4)[0]
            packet.l4 = data[48:]
        if packet.protocol not in (PROTO_TCP, PROTO_UDP, PROTO_ICMP6):
            raise Drop(codes.UNSUPPORTED)
        if not packet.fragmented and len(packet.l4) < L4_HEADER[packet.protocol]:
            raise Drop(codes.MALFORMED)
        if (packet.protocol == PROTO_UDP and packet.first
                and len(packet.l4) >= 8 and _u16(packet.l4, 6) == 0):
            raise Drop(codes.MALFORMED)
        return packet

    def _upstream(self, context, frame):
        config = self.config
        port = context.port
        group = self._ethernet(port, frame, ETH_IPV6)
        packet = self._parse6(frame[14:])

        if (packet.protocol == PROTO_ICMP6 and packet.first and packet.l4
                and packet.l4[0] in ND_TYPES):
            raise Punt()
        if group:
            raise Drop(codes.UNSUPPORTED)
        key = (6, packet.src, packet.dst, packet.protocol, packet.ident)
        if packet.fragmented and packet.first and packet.more:
            if key in self.tracker:
                raise Drop(codes.FRAG_TINY)
            context.first_key = key
        if packet.hop_limit <= 1:
            raise Drop(codes.HOP_LIMIT)

        # non-first fragment
        if packet.fragmented and not packet.first:
            mapping = self._follow(context, key, packet)
            return [self._frame(mapping.egress, ETH_IPV4,
                                self._header4(context, packet, mapping) + packet.l4)], {}

        if packet.fragmented:
            self._fragment_checks(packet)

        # ICMP class and the port to check
        error = None
        if packet.protocol == PROTO_ICMP6:
            icmp_type = packet.l4[0]
            if icmp_type in ICMP6_ECHO:
                check_port = _u16(packet.l4, 4)
            else:
                error = self._error_6to4(packet)
                check_port = error["port"]
        else:
            check_port = _u16(packet.l4, 0)

        mapping = self._lookup6(port, packet.src, packet.dst, check_port)
        context.mapping = mapping

        if packet.protocol == PROTO_TCP or packet.protocol == PROTO_UDP:
            l4 = self._retarget(packet.l4, packet.protocol, packet.src, packet.dst,
                                mapping.src, mapping.dst, 128)
        elif error is None:
            l4 = self._echo_6to4(packet.l4)
        else:
            l4 = self._build_error4(packet, error, mapping)
        packet.l4 = l4
        return [self._frame(mapping.egress, ETH_IPV4,
                            self._header4(context, packet, mapping) + l4)], {}

    def _lookup6(self, port, src, dst, check_port):
        config = self.config
        top = src >> 64
        rule = config.lookup6(top)
        if rule is None:
            raise Drop(codes.NO_RULE)
        if not self._dmr_match(dst):
            raise Drop(codes.DMR_MISMATCH)
        dst4 = dmr_extract(config.dmr_len, dst)
        eu_prefix, ipv4, psid = rule.split_source(top)
        entry = config.prefix_exception(rule, eu_prefix)
        if entry is not None:
            if entry.deny:
                raise Drop(codes.EXCEPTION_DENY)
            ipv4, psid = entry.ipv4, entry.psid
        if src & mask(64) != interface_id(ipv4, psid):
            raise Drop(codes.SRC_MISMATCH)
        if rule.psid_len and (port_excluded(check_port, rule.psid_offset, rule.psid_len)
                              or port_psid(check_port, rule.psid_offset,
                                           rule.psid_len) != psid):
            raise Drop(codes.PORT_SET)
        egress = self._egress(port, (top << 16) | check_port)
        return Mapping(rule.rule_id, egress, ipv4, dst4, entry is not None)

    def _dmr_match(self, address):
        config = self.config
        if not prefix_match(address, config.dmr_prefix, config.dmr_len, 128):
            return False
        # RFC 6052, Section 2.2: the u octet (bits 64 to 71) is zero
        return config.dmr_len == 96 or (address >> 56) & 0xFF == 0

    def _header4(self, context, packet, mapping, src=None, dst=None, ttl=None):
        protocol = PROTO_ICMP4 if packet.protocol == PROTO_ICMP6 else packet.protocol
        if packet.fragmented:
            fields = dict(ident=packet.ident & 0xFFFF, df=False, mf=packet.more,
                          offset=packet.offset)
        elif 20 + len(packet.l4) <= IDENT_LIMIT:
            # RFC 7915, Section 5.1: small packets may be fragmented on the way
            fields = dict(ident=self.ident, df=False)
            self.ident = (self.ident + 1) & 0xFFFF
            context.counted_ident = True
        else:
            fields = dict(ident=0, df=True)
        return ipv4_header(mapping.src if src is None else src,
                           mapping.dst if dst is None else dst, protocol,
                           len(packet.l4),
                           ttl=packet.hop_limit - 1 if ttl is None else ttl,
                           tos=packet.traffic_class, **fields)

    def _retarget(self, l4, protocol, old_src, old_dst, new_src, new_dst, old_bits):
        # Only the pseudo-header addresses differ between the two families, so
        # the TCP and UDP checksums are patched rather than recomputed.
        where = 16 if protocol == PROTO_TCP else 6
        if len(l4) < where + 2:
            return l4
        old = _u16(l4, where)
        if protocol == PROTO_UDP and old == 0:
            return l4
        new_bits = 160 - old_bits
        removed = fold(address_sum(old_src, old_bits) + address_sum(old_dst, old_bits))
        added = fold(address_sum(new_src, new_bits) + address_sum(new_dst, new_bits))
        value = adjust(old, removed, added)
        if protocol == PROTO_UDP:
            value = _udp_value(value)
        return _put16(l4, where, value)

    def _echo_6to4(self, l4):
        message = bytes([ICMP6_ECHO[l4[0]], l4[1], 0, 0]) + l4[4:]
        return _put16(message, 2, checksum(message))

    def _error_6to4(self, packet):
        icmp_type, code = packet.l4[0], packet.l4[1]
        rest = struct.unpack_from(">I", packet.l4, 4)[0]
        if icmp_type == 1:
            mapped = {0: (3, 1), 1: (3, 10), 2: (3, 1), 3: (3, 1), 4: (3, 3)}.get(code)
            rest4 = 0
        elif icmp_type == 2:
            mapped = (3, 4)
            rest4 = min(max(rest - 20, 0), 0xFFFF)
        elif icmp_type == 3 and code in (0, 1):
            mapped, rest4 = (11, code), 0
        elif icmp_type == 4 and code == 0 and rest in POINTER_6TO4:
            mapped, rest4 = (12, 0), POINTER_6TO4[rest] << 24
        elif icmp_type == 4 and code == 1:
            mapped, rest4 = (3, 2), 0
        else:
            mapped = None
        if mapped is None:
            raise Drop(codes.ICMP_UNSUPPORTED)

        inner_data = packet.l4[8:]
        if len(inner_data) < 40 or inner_data[0] >> 4 != 6:
            raise Drop(codes.MALFORMED)
        inner = Packet(src=int.from_bytes(inner_data[8:24], "big"),
                       dst=int.from_bytes(inner_data[24:40], "big"),
                       protocol=inner_data[6], hop_limit=inner_data[7],
                       traffic_class=(struct.unpack_from(">I", inner_data, 0)[0] >> 20) & 0xFF,
                       l4=inner_data[40:])
        inner_length = _u16(inner_data, 4)
        if inner.protocol == PROTO_FRAGMENT and len(inner_data) >= 48:
            inner.protocol = inner_data[40]
            inner.fragmented = True
            inner.offset = _u16(inner_data, 42) >> 3
            inner.more = bool(inner_data[43] & 1)
            inner.ident = struct.unpack_from(">I", inner_data, 44)[0]
            inner.l4 = inner_data[48:]
            inner_length -= 8
        if inner.protocol not in (PROTO_TCP, PROTO_UDP, PROTO_ICMP6):
            raise Drop(codes.ICMP_UNSUPPORTED)
        if inner.dst != packet.src or len(inner.l4) < 8:
            raise Drop(codes.MALFORMED)
        if not self._dmr_match(inner.src):
            raise Drop(codes.DMR_MISMATCH)
        if inner.protocol == PROTO_ICMP6:
            if inner.l4[0] not in ICMP6_ECHO:
                raise Drop(codes.ICMP_UNSUPPORTED)
            port = _u16(inner.l4, 4)
        else:
            port = _u16(inner.l4, 2)
        return dict(type=mapped[0], code=mapped[1], rest=rest4, inner=inner,
                    inner_length=inner_length, port=port)

    def _build_error4(self, packet, error, mapping):
        config = self.config
        inner = error["inner"]
        inner_src4 = dmr_extract(config.dmr_len, inner.src)
        inner_dst4 = mapping.src
        l4 = inner.l4
        if inner.first:
            if inner.protocol == PROTO_ICMP6:
                old = _u16(l4, 2)
                new_type = ICMP6_ECHO[l4[0]]
                removed = fold(((l4[0] << 8) | l4[1])
                               + pseudo6(inner.src, inner.dst, PROTO_ICMP6,
                                         error["inner_length"]))
                l4 = bytes([new_type]) + l4[1:]
                l4 = _put16(l4, 2, adjust(old, removed, (new_type << 8) | l4[1]))
            else:
                l4 = self._retarget(l4, inner.protocol, inner.src, inner.dst,
                                    inner_src4, inner_dst4, 128)
        protocol = PROTO_ICMP4 if inner.protocol == PROTO_ICMP6 else inner.protocol
        if inner.fragmented:
            fields = dict(ident=inner.ident & 0xFFFF, df=False, mf=inner.more,
                          offset=inner.offset)
        else:
            fields = dict(ident=0, df=True)
        header = ipv4_header(inner_src4, inner_dst4, protocol, error["inner_length"],
                             ttl=inner.hop_limit, tos=inner.traffic_class, **fields)
        message = struct.pack(">BBHI", error["type"], error["code"], 0,
                              error["rest"]) + header + l4
        return _put16(message, 2, checksum(message))

    # -------------------------------------------------------------------------
    # Downstream: IPv4 in, IPv6 out
    # -------------------------------------------------------------------------

    def _parse4(self, data):
        if len(data) < 20 or data[0] >> 4 != 4 or data[0] & 0xF < 5:
            raise Drop(codes.MALFORMED)
        header_length = (data[0] & 0xF) * 4
        total = _u16(data, 2)
        if (len(data) < header_length or checksum(data[:header_length]) != 0
                or total < header_length or total > len(data)):
            raise Drop(codes.MALFORMED)
        if header_length != 20:
            raise Drop(codes.UNSUPPORTED)
        data = data[:total]
        flags = _u16(data, 6)
        packet = Packet(src=int.from_bytes(data[12:16], "big"),
                        dst=int.from_bytes(data[16:20], "big"),
                        protocol=data[9], hop_limit=data[8], traffic_class=data[1],
                        l4=data[20:], header=data[:20], offset=flags & 0x1FFF,
                        more=bool(flags & 0x2000), df=bool(flags & 0x4000),
                        ident=_u16(data, 4))
        packet.fragmented = packet.more or packet.offset != 0
        return packet

    def _downstream(self, context, frame):
        config = self.config
        port = context.port
        group = self._ethernet(port, frame, ETH_IPV4)
        packet = self._parse4(frame[14:])

        if packet.dst == config.relay_ipv4:
            raise Punt()
        if packet.protocol not in (PROTO_TCP, PROTO_UDP, PROTO_ICMP4):
            raise Drop(codes.UNSUPPORTED)
        if not packet.fragmented and len(packet.l4) < L4_HEADER[packet.protocol]:
            raise Drop(codes.MALFORMED)
        if group:
            raise Drop(codes.UNSUPPORTED)
        key = (4, packet.src, packet.dst, packet.protocol, packet.ident)
        if packet.fragmented and packet.first and packet.more:
            if key in self.tracker:
                raise Drop(codes.FRAG_TINY)
            context.first_key = key
        if packet.hop_limit <= 1:
            raise Drop(codes.HOP_LIMIT)

        # non-first fragment
        if packet.fragmented and not packet.first:
            mapping = self._follow(context, key, packet)
            return self._emit6(port, packet, mapping, packet.l4)

        if packet.fragmented:
            self._fragment_checks(packet)
            if packet.protocol == PROTO_UDP and _u16(packet.l4, 6) == 0:
                raise Drop(codes.FRAG_ZERO_UDP)

        error = None
        if packet.protocol == PROTO_ICMP4:
            if packet.l4[0] in ICMP4_ECHO:
                check_port = _u16(packet.l4, 4)
            else:
                error = self._error_4to6(packet)
                check_port = error["port"]
        else:
            check_port = _u16(packet.l4, 2)

        mapping = self._lookup4(port, packet.src, packet.dst, check_port)
        context.mapping = mapping

        if packet.protocol == PROTO_ICMP4:
            if error is None:
                l4 = self._echo_4to6(packet.l4, mapping)
            else:
                l4 = self._build_error6(packet, error, mapping)
        elif packet.protocol == PROTO_UDP and _u16(packet.l4, 6) == 0:
            l4 = _put16(packet.l4, 6, _udp_value(checksum(
                packet.l4, pseudo6(mapping.src, mapping.dst, PROTO_UDP, len(packet.l4)))))
        else:
            l4 = self._retarget(packet.l4, packet.protocol, packet.src, packet.dst,
                                mapping.src, mapping.dst, 32)
        return self._emit6(port, packet, mapping, l4)

    def _lookup4(self, port, src, dst, check_port):
        config = self.config
        rule = config.lookup4(dst)
        if rule is None:
            raise Drop(codes.NO_RULE)
        psid = port_psid(check_port, rule.psid_offset, rule.psid_len)
        if port_excluded(check_port, rule.psid_offset, rule.psid_len):
            raise Drop(codes.PORT_SET)
        entry = config.address_exception(rule, dst, psid)
        if entry is not None:
            if entry.deny:
                raise Drop(codes.EXCEPTION_DENY)
            eu_prefix = entry.eu_prefix
        else:
            eu_prefix = rule.eu_prefix(dst, psid)
        dst6 = (eu_prefix << 64) | interface_id(dst, psid)
        src6 = dmr_embed(config.dmr_prefix, config.dmr_len, src)
        egress = self._egress(port, (src << 48) | (dst << 16) | check_port)
        return Mapping(rule.rule_id, egress, src6, dst6, entry is not None)

    def _emit6(self, port, packet, mapping, l4):
        config = self.config
        next_header = PROTO_ICMP6 if packet.protocol == PROTO_ICMP4 else packet.protocol
        fields = dict(hop_limit=packet.hop_limit - 1, traffic_class=packet.traffic_class)
        size = 40 + len(l4) + (8 if packet.fragmented else 0)

        if size <= config.ipv6_mtu and not packet.fragmented:
            data = ipv6_header(mapping.src, mapping.dst, next_header, len(l4), **fields) + l4
            return [self._frame(mapping.egress, ETH_IPV6, data)], {}

        # RFC 1812, Section 4.3.2.7: no ICMP error for a later fragment
        if size > config.ipv6_mtu and packet.df and not packet.first:
            raise Drop(codes.TOO_BIG)
        if size > config.ipv6_mtu and packet.df:
            reply = self._frag_needed(port, packet)
            raise Drop(codes.TOO_BIG, [reply], {codes.ICMP4_ERRORS_SENT: 1})

        # RFC 7915, Section 4.1: fragment header, split at the MTU
        chunk = (config.ipv6_mtu - 48) & ~7
        frames = []
        for start in range(0, len(l4), chunk):
            piece = l4[start:start + chunk]
            last = start + chunk >= len(l4)
            more = packet.more if last else True
            header = fragment_header(next_header, packet.offset + start // 8, more,
                                     packet.ident)
            data = ipv6_header(mapping.src, mapping.dst, PROTO_FRAGMENT,
                               len(piece) + 8, **fields) + header + piece
            frames.append(self._frame(mapping.egress, ETH_IPV6, data))
        extra = {codes.EXTRA_FRAGMENTS: len(frames) - 1} if len(frames) > 1 else {}
        return frames, extra

    def _frag_needed(self, port, packet):
        config = self.config
        quoted = packet.header + packet.l4[:8]
        message = struct.pack(">BBHHH", 3, 4, 0, 0, config.ipv6_mtu - 20) + quoted
        message = _put16(message, 2, checksum(message))
        data = ipv4_header(config.relay_ipv4, packet.src, PROTO_ICMP4, len(message),
                           ttl=ICMP4_REPLY_TTL, df=False) + message
        return self._frame(port, ETH_IPV4, data)

    def _echo_4to6(self, l4, mapping):
        message = bytes([ICMP4_ECHO[l4[0]], l4[1], 0, 0]) + l4[4:]
        return _put16(message, 2, checksum(
            message, pseudo6(mapping.src, mapping.dst, PROTO_ICMP6, len(message))))

    def _error_4to6(self, packet):
        icmp_type, code = packet.l4[0], packet.l4[1]
        rest = packet.l4[4:8]
        inner_data = packet.l4[8:]
        inner_total = _u16(inner_data, 2) if len(inner_data) >= 4 else 0
        rest6 = 0
        if icmp_type == 3:
            table = {0: (1, 0), 1: (1, 0), 2: (4, 1), 3: (1, 4), 4: (2, 0),
                     5: (1, 0), 6: (1, 0), 7: (1, 0), 8: (1, 0), 9: (1, 1),
                     10: (1, 1), 11: (1, 0), 12: (1, 0), 13: (1, 1), 15: (1, 1)}
            mapped = table.get(code)
            if code == 2:
                rest6 = 6
            elif code == 4:
                mtu = _u16(rest, 2)
                if mtu == 0:
                    mtu = next((p for p in MTU_PLATEAUS if p < inner_total), 68)
                rest6 = min(mtu + 20, self.config.ipv6_mtu)
        elif icmp_type == 11 and code in (0, 1):
            mapped = (3, code)
        elif icmp_type == 12 and code in (0, 2) and rest[0] in POINTER_4TO6:
            mapped, rest6 = (4, 0), POINTER_4TO6[rest[0]]
        else:
            mapped = None
        if mapped is None:
            raise Drop(codes.ICMP_UNSUPPORTED)

        if len(inner_data) < 28 or inner_data[0] != 0x45:
            raise Drop(codes.MALFORMED)
        flags = _u16(inner_data, 6)
        inner = Packet(src=int.from_bytes(inner_data[12:16], "big"),
                       dst=int.from_bytes(inner_data[16:20], "big"),
                       protocol=inner_data[9], hop_limit=inner_data[8],
                       traffic_class=inner_data[1], l4=inner_data[20:],
                       offset=flags & 0x1FFF, more=bool(flags & 0x2000),
                       ident=_u16(inner_data, 4))
        inner.fragmented = inner.more or inner.offset != 0
        if inner.protocol not in (PROTO_TCP, PROTO_UDP, PROTO_ICMP4):
            raise Drop(codes.ICMP_UNSUPPORTED)
        if inner.src != packet.dst:
            raise Drop(codes.MALFORMED)
        if inner.protocol == PROTO_ICMP4:
            if inner.l4[0] not in ICMP4_ECHO:
                raise Drop(codes.ICMP_UNSUPPORTED)
            port = _u16(inner.l4, 4)
        else:
            port = _u16(inner.l4, 0)
        return dict(type=mapped[0], code=mapped[1], rest=rest6, inner=inner,
                    inner_length=inner_total - 20, port=port)

    def _build_error6(self, packet, error, mapping):
        config = self.config
        inner = error["inner"]
        inner_src6 = mapping.dst
        inner_dst6 = dmr_embed(config.dmr_prefix, config.dmr_len, inner.dst)
        l4 = inner.l4
        if inner.first:
            if inner.protocol == PROTO_ICMP4:
                old = _u16(l4, 2)
                new_type = ICMP4_ECHO[l4[0]]
                added = fold((new_type << 8 | l4[1])
                             + pseudo6(inner_src6, inner_dst6, PROTO_ICMP6,
                                       error["inner_length"]))
                removed = (l4[0] << 8) | l4[1]
                l4 = bytes([new_type]) + l4[1:]
                l4 = _put16(l4, 2, adjust(old, removed, added))
            else:
                l4 = self._retarget(l4, inner.protocol, inner.src, inner.dst,
                                    inner_src6, inner_dst6, 32)
        next_header = PROTO_ICMP6 if inner.protocol == PROTO_ICMP4 else inner.protocol
        payload_length = error["inner_length"]
        if inner.fragmented:
            header = ipv6_header(inner_src6, inner_dst6, PROTO_FRAGMENT,
                                 payload_length + 8, hop_limit=inner.hop_limit,
                                 traffic_class=inner.traffic_class)
            header += fragment_header(next_header, inner.offset, inner.more, inner.ident)
        else:
            header = ipv6_header(inner_src6, inner_dst6, next_header, payload_length,
                                 hop_limit=inner.hop_limit,
                                 traffic_class=inner.traffic_class)
        message = struct.pack(">BBHI", error["type"], error["code"], 0,
                              error["rest"]) + header + l4
        message = message[:ICMP6_ERROR_LIMIT - 40]
        return _put16(message, 2, checksum(
            message, pseudo6(mapping.src, mapping.dst, PROTO_ICMP6, len(message))))
