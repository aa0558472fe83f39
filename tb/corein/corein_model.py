# =============================================================================
# corein_model.py : reference classifier for the ingress pipeline
# =============================================================================
"""Frame classification, lookup key and L4 sum of the header parser.

The rules are applied in the order below and the first one that matches gives
the verdict. ``length`` is the frame length in bytes without FCS, after any cut
made by the ingress arbiter.

Common to both directions:
  1. length < 14: malformed
  2. destination MAC neither the port's own MAC nor a group address: mac_filter
  3. EtherType 0x8100: unsupported; 0x0806: punt; not the IP type of the
     direction: unsupported

Upstream (IPv6, EtherType 0x86DD):
  4. length < 54 or version != 6 or 54 + payload length > length: malformed
  5. destination in ff00::/8: punt
  6. hop limit <= 1: hop_limit
  7. next header 44: payload length < 8: malformed; inner next header not
     6, 17 or 58: unsupported; later fragment: translate (follows its first);
     58: frag_icmp; payload length - 8 < L4 header: frag_tiny; otherwise
     translate
  8. next header not 6, 17 or 58: unsupported
  9. payload length < L4 header (TCP 20, UDP and ICMPv6 8): malformed
 10. ICMPv6 type 128/129: translate; 133..137: punt; 1..4: an ICMPv6 error
     (below); others: icmp_unsupported
 11. TCP and UDP: translate

ICMPv6 error, as the reference model takes it (RFC 7915, Section 5.2):
  a. type 1 code above 4, type 3 code above 1, type 4 code 0 with a pointer
     outside Figure 6, type 4 code above 1: icmp_unsupported
  b. payload length < 48 or inner version not 6: malformed
  c. inner next header 44 with a payload length of 56 or more: the inner
     Fragment header is taken; inner protocol not 6, 17 or 58:
     icmp_unsupported
  d. inner destination not the outer source, or fewer than 8 inner L4
     bytes: malformed
  e. inner source outside the DMR prefix, or a non-zero u octet below /96:
     dmr_mismatch
  f. inner ICMPv6 not echo request or reply: icmp_unsupported
  g. otherwise translate, with the inner protocol, L4 offset 102 (110 with
     an inner Fragment header), the inner fragment flags, the sum from the
     start of the word of the inner L4 header (byte 96 or 104) and the inner
     port (destination port, or the echo identifier) in the key

Downstream (IPv4, EtherType 0x0800):
  4. length < 34 or version != 4: malformed
  5. IHL != 5: unsupported
  6. header checksum wrong: malformed
  7. total length < 20 or 14 + total length > length: malformed
  8. destination = relay address: punt
  9. TTL <= 1: hop_limit
 10. protocol not 1, 6 or 17: unsupported
 11. fragment (MF or offset != 0): later fragment: translate (follows its
     first); ICMP: frag_icmp; total length < 20 + L4 header: frag_tiny; UDP
     with total length >= 28 and zero checksum: frag_zero_udp; otherwise
     translate
 12. total length < 20 + L4 header (TCP 20, UDP and ICMP 8): malformed
 13. ICMP type 8/0: translate; 3, 11, 12: an ICMP error (below); others:
     icmp_unsupported
 14. TCP and UDP: translate

ICMPv4 error, as the reference model takes it (RFC 7915, Section 4.2):
  a. type 3 code 14 or above 15, type 11 code above 1, type 12 with a code
     other than 0 and 2 or a pointer outside Figure 3: icmp_unsupported
  b. total length < 56 or inner byte 0 not 0x45: malformed
  c. inner protocol not 1, 6 or 17: icmp_unsupported
  d. inner source not the outer destination: malformed
  e. inner ICMP not echo request or reply: icmp_unsupported
  f. otherwise translate, with the inner protocol, L4 offset 62, the inner
     fragment flags, the sum from byte 56 (the word of the inner L4 header)
     up to byte 1,254 of the frame (1,246 when the inner packet is a
     fragment) and the inner port (source port, or the echo identifier) in
     the key

Field levels: KEY for translated frames (an ICMP error as in f) (key, protocol, L4 offset, fragment
flags and L4 sum are all defined), L4 for the verdicts of rules 7 and 9 to 10
upstream and 11 to 13 downstream (everything except the key), VERDICT for the
rest, and VERDICT for every drop of an ICMP error in a to e.

Traffic class and ICMPv6 type and code: an upstream record carries the
traffic class from byte 14 bits 3:0 and byte 15 bits 7:4, and bits 1:0 of
byte 54 (type) above bits 2:0 of byte 55 (code) unless byte 20 is 44 (a
fragment). A field is checked only where the frame holds its bytes, and the
type and code not in a fragment. Downstream both are zero.

Fragment key: a fragment whose verdict is translate, hop_limit, frag_icmp,
frag_tiny or frag_zero_udp and that is a first fragment with MF set is of kind
first, and a later fragment with the verdict translate is of kind follow. The
key {dst, src, protocol, identification} is folded into 52 bits (index in the
low 9 bits, tag above).
"""

TRANSLATE = 0
MALFORMED = 4
UNSUPPORTED = 3
HOP_LIMIT = 5
NO_RULE = 6
FRAG_ZERO_UDP = 11
FRAG_ICMP = 12
FRAG_TINY = 13
ICMP_UNSUPPORTED = 20
MAC_FILTER = 21
NOT_BUILT = 25
PUNT = 31

LEVEL_VERDICT = 0
LEVEL_L4 = 1
LEVEL_KEY = 2

KIND_NONE = 0
KIND_FIRST = 1
KIND_FOLLOW = 2
TRACKABLE = (TRANSLATE, HOP_LIMIT, FRAG_ICMP, FRAG_TINY, FRAG_ZERO_UDP)

L4_HEADER = {6: 20, 17: 8, 58: 8, 1: 8}


def be16(frame, offset):
    return (frame[offset] << 8) | frame[offset + 1]


def ones_sum(data):
    """Ones' complement sum of 16-bit big-endian words, odd byte zero padded."""
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


class Result:
    def __init__(self, verdict, level=LEVEL_VERDICT):
        self.verdict = verdict
        self.level = level
        self.key = 0
        self.proto = 0
        self.l4_offset = 0
        self.frag = 0
        self.first = 0
        self.l4_sum = 0
        self.kind = KIND_NONE
        self.last = 0
        self.hash = 0


def fold(key, bits):
    value = 0
    while key:
        value ^= key & ((1 << 52) - 1)
        key >>= 52
    return value


def fragment_key(result, frame, direction):
    """Kind, last flag and key hash of a fragment, from the verdict given."""
    if direction == 0:
        if len(frame) < 62 or frame[20] != 44:
            return result
        offset, more = be16(frame, 56) >> 3, frame[57] & 1
        key = ((int.from_bytes(frame[38:54], "big") << 168)
               | (int.from_bytes(frame[22:38], "big") << 40)
               | (frame[54] << 32) | int.from_bytes(frame[58:62], "big"))
    else:
        if len(frame) < 34:
            return result
        field = be16(frame, 20)
        offset, more = field & 0x1FFF, (field >> 13) & 1
        if not (more or offset):
            return result
        key = ((int.from_bytes(frame[30:34], "big") << 56)
               | (int.from_bytes(frame[26:30], "big") << 24)
               | (frame[23] << 16) | be16(frame, 18))
    if offset == 0 and more and result.verdict in TRACKABLE:
        result.kind = KIND_FIRST
    elif offset != 0 and result.verdict == TRANSLATE:
        result.kind = KIND_FOLLOW
    result.last = 1 - more
    result.hash = fold(key, 52)
    return result


def record_extras(frame, direction):
    """Traffic class and ICMPv6 bits of the record, each with a checked flag."""
    if direction != 0:
        return 0, 1, 0, 1
    traffic = icmp = 0
    traffic_known = icmp_known = 0
    if len(frame) >= 16:
        traffic = (frame[14] & 0x0F) << 4 | frame[15] >> 4
        traffic_known = 1
    if len(frame) >= 56 and frame[20] != 44:
        icmp = (frame[54] & 0x3) << 3 | (frame[55] & 0x7)
        icmp_known = 1
    return traffic, traffic_known, icmp, icmp_known


def classify(frame, direction, own_mac, relay_ipv4):
    """Return the Result for one frame as the parser must see it."""
    return fragment_key(classify_frame(frame, direction, own_mac, relay_ipv4), frame,
                        direction)


def classify_frame(frame, direction, own_mac, relay_ipv4):
    length = len(frame)
    if length < 14:
        return Result(MALFORMED)
    dst_mac = int.from_bytes(frame[0:6], "big")
    if not (frame[0] & 1) and dst_mac != own_mac:
        return Result(MAC_FILTER)
    etype = be16(frame, 12)
    if etype == 0x8100:
        return Result(UNSUPPORTED)
    if etype == 0x0806:
        return Result(PUNT)
    if direction == 0:
        if etype != 0x86DD:
            return Result(UNSUPPORTED)
        return classify_ipv6(frame)
    if etype != 0x0800:
        return Result(UNSUPPORTED)
    return classify_ipv4(frame, relay_ipv4)


def with_l4(result, frame, proto, offset, ip_end, frag, first):
    result.proto = proto
    result.l4_offset = offset
    result.frag = frag
    result.first = first
    result.l4_sum = ones_sum(frame[offset:ip_end])
    return result


def classify_ipv6(frame):
    length = len(frame)
    if length < 54 or frame[14] >> 4 != 6:
        return Result(MALFORMED)
    plen = be16(frame, 18)
    ip_end = 54 + plen
    if ip_end > length:
        return Result(MALFORMED)
    nh = frame[20]
    # zero UDP checksum, whole packet or first fragment holding the header
    zero = ((nh == 17 and plen >= 8 and be16(frame, 60) == 0)
            or (nh == 44 and plen >= 16 and frame[54] == 17 and be16(frame, 56) >> 3 == 0
                and be16(frame, 68) == 0))
    if frame[38] == 0xFF and not frame[0] & 1:
        return Result(PUNT)
    if zero:
        return Result(MALFORMED)
    if frame[0] & 1:
        if nh == 44:
            return Result(MALFORMED if plen < 8 else UNSUPPORTED)
        if nh not in (6, 17, 58):
            return Result(UNSUPPORTED)
        if plen < L4_HEADER[nh]:
            return Result(MALFORMED)
        if nh == 58 and 133 <= frame[54] <= 137:
            return Result(PUNT)
        return Result(UNSUPPORTED)
    if frame[21] <= 1:
        return Result(HOP_LIMIT)
    src6 = int.from_bytes(frame[22:38], "big")
    dst6 = int.from_bytes(frame[38:54], "big")

    if nh == 44:
        if plen < 8:
            return Result(MALFORMED)
        inner = frame[54]
        first = 1 if be16(frame, 56) >> 3 == 0 else 0
        if inner not in (6, 17, 58):
            verdict = UNSUPPORTED
        elif not first:
            verdict = TRANSLATE
        elif inner == 58:
            verdict = FRAG_ICMP
        elif plen - 8 < L4_HEADER[inner]:
            verdict = FRAG_TINY
        else:
            verdict = TRANSLATE
        return with_l4(Result(verdict, LEVEL_L4), frame, inner, 62, ip_end, 1, first)

    if nh not in (6, 17, 58):
        return Result(UNSUPPORTED)
    if plen < L4_HEADER[nh]:
        return Result(MALFORMED)

    port = be16(frame, 54)
    if nh == 58:
        icmp_type = frame[54]
        port = be16(frame, 58)
        if icmp_type in (128, 129):
            verdict = TRANSLATE
        elif 133 <= icmp_type <= 137:
            verdict = PUNT
        elif 1 <= icmp_type <= 4:
            return error_ipv6(frame, ip_end)
        else:
            verdict = ICMP_UNSUPPORTED
    else:
        verdict = TRANSLATE

    level = LEVEL_KEY if verdict == TRANSLATE else LEVEL_L4
    result = with_l4(Result(verdict, level), frame, nh, 54, ip_end, 0, 0)
    result.key = (1 << 272) | (port << 256) | (dst6 << 128) | src6
    return result


def classify_ipv4(frame, relay_ipv4):
    length = len(frame)
    if length < 34 or frame[14] >> 4 != 4:
        return Result(MALFORMED)
    if frame[14] & 0xF < 5:
        return Result(MALFORMED)
    if frame[14] & 0xF != 5:
        return Result(UNSUPPORTED)
    if ones_sum(frame[14:34]) != 0xFFFF:
        return Result(MALFORMED)
    total = be16(frame, 16)
    ip_end = 14 + total
    if total < 20 or ip_end > length:
        return Result(MALFORMED)
    dst4 = int.from_bytes(frame[30:34], "big")
    src4 = int.from_bytes(frame[26:30], "big")
    if dst4 == relay_ipv4:
        return Result(PUNT)
    if frame[0] & 1:
        field0 = be16(frame, 20)
        if (frame[23] in (1, 6, 17) and not (field0 & 0x3FFF)
                and total < 20 + L4_HEADER[frame[23]]):
            return Result(MALFORMED)
        return Result(UNSUPPORTED)
    if frame[22] <= 1:
        return Result(HOP_LIMIT)
    proto = frame[23]
    if proto not in (1, 6, 17):
        return Result(UNSUPPORTED)

    field = be16(frame, 20)
    offset = field & 0x1FFF
    more = (field >> 13) & 1
    if more or offset:
        first = 1 if offset == 0 else 0
        if not first:
            verdict = TRANSLATE
        elif proto == 1:
            verdict = FRAG_ICMP
        elif total < 20 + L4_HEADER[proto]:
            verdict = FRAG_TINY
        elif proto == 17 and total >= 28 and be16(frame, 40) == 0:
            verdict = FRAG_ZERO_UDP
        else:
            verdict = TRANSLATE
        return with_l4(Result(verdict, LEVEL_L4), frame, proto, 34, ip_end, 1, first)

    if total < 20 + L4_HEADER[proto]:
        return Result(MALFORMED)

    if proto == 1:
        port = be16(frame, 38)
        icmp_type = frame[34]
        if icmp_type in (8, 0):
            verdict = TRANSLATE
        elif icmp_type in (3, 11, 12):
            return error_ipv4(frame, ip_end)
        else:
            verdict = ICMP_UNSUPPORTED
    else:
        port = be16(frame, 36)
        verdict = TRANSLATE

    level = LEVEL_KEY if verdict == TRANSLATE else LEVEL_L4
    result = with_l4(Result(verdict, level), frame, proto, 34, ip_end, 0, 0)
    result.key = (1 << 80) | (port << 64) | (src4 << 32) | dst4
    return result


POINTER_4TO6 = (0, 1, 2, 3, 8, 9, 12, 13, 14, 15, 16, 17, 18, 19)
POINTER_6TO4 = [0, 1] + list(range(4, 40))
DMR_MISMATCH = 7

# DMR prefix and length of the inner source check, written to cfg.hex
DMR = (0x20010DB800AABB00 << 64, 56)


def dmr_match(address):
    prefix, length = DMR
    if length not in (32, 40, 48, 56, 64, 96):
        return False
    keep = ((1 << length) - 1) << (128 - length)
    if (address ^ prefix) & keep:
        return False
    return length == 96 or (address >> 56) & 0xFF == 0


def error_ipv6(frame, ip_end):
    icmp_type, code = frame[54], frame[55]
    rest = int.from_bytes(frame[58:62], "big")
    if icmp_type == 1:
        supported = code <= 4
    elif icmp_type == 2:
        supported = True
    elif icmp_type == 3:
        supported = code <= 1
    else:
        supported = code == 1 or (code == 0 and rest in POINTER_6TO4)
    if not supported:
        return Result(ICMP_UNSUPPORTED)
    plen = ip_end - 54
    if plen < 48 or frame[62] >> 4 != 6:
        return Result(MALFORMED)
    inner = frame[68]
    frag = first = 0
    offset = 102
    if inner == 44 and plen >= 56:
        inner = frame[102]
        frag = 1
        first = 1 if be16(frame, 104) >> 3 == 0 else 0
        offset = 110
    if inner not in (6, 17, 58):
        return Result(ICMP_UNSUPPORTED)
    if frame[86:102] != frame[22:38] or ip_end - offset < 8:
        return Result(MALFORMED)
    if not dmr_match(int.from_bytes(frame[70:86], "big")):
        return Result(DMR_MISMATCH)
    if inner == 58 and frame[offset] not in (128, 129):
        return Result(ICMP_UNSUPPORTED)
    port = be16(frame, offset + 4) if inner == 58 else be16(frame, offset + 2)
    result = with_l4(Result(TRANSLATE, LEVEL_KEY), frame, inner, offset, ip_end, frag, first)
    result.l4_sum = ones_sum(frame[offset - 6:ip_end])
    src6 = int.from_bytes(frame[22:38], "big")
    dst6 = int.from_bytes(frame[38:54], "big")
    result.key = (1 << 272) | (port << 256) | (dst6 << 128) | src6
    return result


def error_ipv4(frame, ip_end):
    icmp_type, code = frame[34], frame[35]
    if icmp_type == 3:
        supported = code <= 15 and code != 14
    elif icmp_type == 11:
        supported = code <= 1
    else:
        supported = code in (0, 2) and frame[38] in POINTER_4TO6
    if not supported:
        return Result(ICMP_UNSUPPORTED)
    if ip_end - 14 < 56 or frame[42] != 0x45:
        return Result(MALFORMED)
    inner = frame[51]
    if inner not in (1, 6, 17):
        return Result(ICMP_UNSUPPORTED)
    if frame[54:58] != frame[30:34]:
        return Result(MALFORMED)
    if inner == 1 and frame[62] not in (8, 0):
        return Result(ICMP_UNSUPPORTED)
    field = be16(frame, 48)
    frag = 1 if field & 0x3FFF else 0
    first = 1 if frag and field & 0x1FFF == 0 else 0
    port = be16(frame, 66) if inner == 1 else be16(frame, 62)
    end = min(ip_end, 1246 if frag else 1254)
    result = with_l4(Result(TRANSLATE, LEVEL_KEY), frame, inner, 62, end, frag, first)
    result.l4_sum = ones_sum(frame[56:end])
    dst4 = int.from_bytes(frame[30:34], "big")
    src4 = int.from_bytes(frame[26:30], "big")
    result.key = (1 << 80) | (port << 64) | (src4 << 32) | dst4
    return result
