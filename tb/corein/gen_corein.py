#!/usr/bin/env python3
# =============================================================================
# gen_corein.py : stimulus and expected results for tb_corein
# =============================================================================
"""Write random and directed frames for four ports and their expected results.

Usage: gen_corein.py DIRECTION SEED FRAMES_PER_PORT OUT_DIR
"""

import os
import random
import struct
import sys

import corein_model as model

RELAY_IPV4 = 0xC0000201
PORT_MAC = [0x02AA00000010 + p for p in range(4)]
MAX_WORDS = 508

# ----------------------------------------------------------------------------
# Frame building
# ----------------------------------------------------------------------------


def checksum16(data):
    return (~model.ones_sum(data)) & 0xFFFF


def eth(rng, port, etype):
    choice = rng.random()
    if choice < 0.80:
        dst = PORT_MAC[port]
    elif choice < 0.85:
        dst = 0xFFFFFFFFFFFF
    elif choice < 0.88:
        dst = 0x333300000000 | rng.getrandbits(32)
    elif choice < 0.94:
        dst = rng.getrandbits(48) & ~(1 << 40)
    else:
        dst = PORT_MAC[(port + rng.randint(1, 3)) % 4]
    src = rng.getrandbits(48) & ~(1 << 40)
    return dst.to_bytes(6, "big") + src.to_bytes(6, "big") + struct.pack(">H", etype)


def payload(rng):
    pick = rng.random()
    if pick < 0.45:
        size = rng.randint(0, 40)
    elif pick < 0.85:
        size = rng.randint(0, 400)
    else:
        size = rng.randint(400, 1460)
    return bytes(rng.getrandbits(8) for _ in range(size))


def l4_header(rng, proto, icmp_type=None):
    if proto == 6:
        return struct.pack(">HHIIHHHH", rng.getrandbits(16), rng.getrandbits(16),
                           rng.getrandbits(32), rng.getrandbits(32), 0x5010,
                           rng.getrandbits(16), rng.getrandbits(16), 0)
    if proto == 17:
        return struct.pack(">HHHH", rng.getrandbits(16), rng.getrandbits(16),
                           rng.getrandbits(16), rng.getrandbits(16))
    if icmp_type is None:
        icmp_type = rng.getrandbits(8)
    return struct.pack(">BBHHH", icmp_type, rng.getrandbits(8),
                       rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16))


def ipv6_packet(rng):
    kind = rng.random()
    hop = rng.choice([64, 255, 2, 17]) if rng.random() < 0.92 else rng.choice([0, 1])
    src = rng.getrandbits(128)
    dst = rng.getrandbits(128)
    if rng.random() < 0.04:
        dst = (0xFF << 120) | rng.getrandbits(112)
    elif dst >> 120 == 0xFF:
        dst ^= 1 << 127

    ext = b""
    if kind < 0.55:
        nh = rng.choice([6, 17, 17, 58])
        icmp = rng.choice([128, 129]) if nh == 58 else None
        body = l4_header(rng, nh, icmp) + payload(rng)
    elif kind < 0.67:
        nh = 58
        icmp = rng.choice([133, 134, 135, 136, 137, 1, 2, 3, 4, 0, 5, 130, 138, 255])
        body = l4_header(rng, 58, icmp) + payload(rng)
    elif kind < 0.80:
        nh = 44
        inner = rng.choice([6, 17, 58, 58, 0, 43, 50])
        offset = rng.choice([0, 0, rng.getrandbits(13)])
        more = rng.getrandbits(1)
        ext = struct.pack(">BBHI", inner, 0, (offset << 3) | more, rng.getrandbits(32))
        body = l4_header(rng, inner if inner in (6, 17, 58) else 17) + payload(rng)
    elif kind < 0.88:
        nh = rng.choice([0, 43, 60, 51, 50, 59, 4, 41, 1, 132])
        body = payload(rng) + bytes(8)
    else:
        nh = rng.choice([6, 17, 58])
        body = bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 24)))

    data = ext + body
    plen = len(data)
    version = 6 if rng.random() < 0.97 else rng.choice([4, 0, 15])
    header = struct.pack(">IHBB", (version << 28) | rng.getrandbits(28), plen, nh, hop)
    header += src.to_bytes(16, "big") + dst.to_bytes(16, "big")
    return header + data


def ipv4_packet(rng):
    kind = rng.random()
    ttl = rng.choice([64, 255, 2, 128]) if rng.random() < 0.92 else rng.choice([0, 1])
    src = rng.getrandbits(32)
    dst = RELAY_IPV4 if rng.random() < 0.04 else rng.getrandbits(32)
    ihl = 5 if rng.random() < 0.96 else rng.choice([6, 7, 15, 4])
    version = 4 if rng.random() < 0.97 else rng.choice([6, 0, 5])
    field = 0x4000 if rng.random() < 0.5 else 0

    if kind < 0.55:
        proto = rng.choice([6, 17, 17, 1])
        icmp = rng.choice([8, 0]) if proto == 1 else None
        body = l4_header(rng, proto, icmp) + payload(rng)
    elif kind < 0.65:
        proto = 1
        icmp = rng.choice([3, 11, 12, 5, 13, 14, 4, 9, 10, 255])
        body = l4_header(rng, 1, icmp) + payload(rng)
    elif kind < 0.82:
        proto = rng.choice([1, 6, 17, 17, 47])
        offset = rng.choice([0, 0, rng.getrandbits(13)])
        more = rng.getrandbits(1) if offset else 1
        field = (more << 13) | offset
        body = l4_header(rng, proto if proto != 47 else 17) + payload(rng)
        if proto == 17 and rng.random() < 0.6:
            body = body[:6] + b"\x00\x00" + body[8:]
        if rng.random() < 0.2:
            body = body[:rng.randint(0, 10)]
    elif kind < 0.88:
        proto = rng.choice([0, 2, 4, 41, 47, 50, 51, 58, 132, 255])
        body = payload(rng)
    else:
        proto = rng.choice([1, 6, 17])
        body = bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 24)))

    options = bytes(rng.getrandbits(8) for _ in range(4 * max(ihl - 5, 0)))
    total = 4 * ihl + len(body)
    if rng.random() < 0.03:
        total = rng.choice([0, 19, total + rng.randint(1, 30), total - 1])
    header = struct.pack(">BBHHHBBH", (version << 4) | ihl, 0, total & 0xFFFF,
                         rng.getrandbits(16), field, ttl, proto, 0)
    header += src.to_bytes(4, "big") + dst.to_bytes(4, "big") + options
    csum = checksum16(header[:20])
    if rng.random() < 0.03:
        csum ^= 1 << rng.randint(0, 15)
    header = header[:10] + struct.pack(">H", csum) + header[12:]
    return header + body


def ipv4_error_packet(rng, icmp_type, code, rest=None, inner_proto=17, inner_size=None,
                      inner_field=0, inner_v45=0x45, same=True, inner_icmp=8, total=None):
    """An ICMPv4 error quoting an inner IPv4 packet sent by the destination."""
    src, dst = rng.getrandbits(32), rng.getrandbits(32)
    inner_dst = rng.getrandbits(32)
    inner_src = dst if same else dst ^ (1 << rng.randint(0, 31))
    if inner_size is None:
        inner_size = rng.choice([8, 8, 20, 28, 100, 400, 1200, 1452])
    if inner_proto == 1:
        inner_l4 = l4_header(rng, 1, inner_icmp)
    else:
        inner_l4 = l4_header(rng, inner_proto if inner_proto in (6, 17) else 17)
    inner_l4 = (inner_l4 + bytes(rng.getrandbits(8) for _ in range(inner_size)))[:inner_size]
    inner_total = rng.choice([20 + inner_size, 20 + inner_size + rng.randint(0, 600)])
    inner = struct.pack(">BBHHHBBH", inner_v45, rng.getrandbits(8), inner_total,
                        rng.getrandbits(16), inner_field, rng.getrandbits(8), inner_proto,
                        rng.getrandbits(16))
    inner += inner_src.to_bytes(4, "big") + inner_dst.to_bytes(4, "big") + inner_l4
    if rest is None:
        rest = rng.getrandbits(32)
    body = struct.pack(">BBHI", icmp_type, code, rng.getrandbits(16), rest) + inner
    length = 20 + len(body) if total is None else total
    header = struct.pack(">BBHHHBBH", 0x45, rng.getrandbits(8), length, rng.getrandbits(16),
                         rng.choice([0, 0x4000]), rng.choice([64, 2, 255]), 1, 0)
    header += src.to_bytes(4, "big") + dst.to_bytes(4, "big")
    header = header[:10] + struct.pack(">H", checksum16(header)) + header[12:]
    return header + body


def dmr_address(rng, good=True):
    prefix, length = model.DMR
    host = rng.getrandbits(128 - length) & ~(0xFF << 56)
    address = prefix | host
    if not good:
        if rng.random() < 0.5:
            address ^= 1 << rng.randint(128 - length, 127)
        else:
            address |= 1 << rng.randint(56, 63)
    return address


def ipv6_error_packet(rng, icmp_type, code, rest=None, inner_proto=17, inner_size=None,
                      fragment=None, version=6, same=True, dmr_good=True, inner_icmp=128):
    """An ICMPv6 error quoting an inner IPv6 packet sent to the source."""
    src, dst = rng.getrandbits(128), rng.getrandbits(128)
    inner_src = dmr_address(rng, dmr_good)
    if same is True:
        inner_dst = src
    else:
        inner_dst = src ^ (1 << (rng.randint(0, 127) if same is False else same))
    if inner_size is None:
        inner_size = rng.choice([8, 8, 20, 28, 100, 400, 1200, 1352])
    if inner_proto == 58:
        inner_l4 = l4_header(rng, 58, inner_icmp)
    else:
        inner_l4 = l4_header(rng, inner_proto if inner_proto in (6, 17) else 17)
    inner_l4 = (inner_l4 + bytes(rng.getrandbits(8) for _ in range(inner_size)))[:inner_size]
    nh = inner_proto
    if fragment is not None:
        offset, more = fragment
        inner_l4 = struct.pack(">BBHI", inner_proto, 0, (offset << 3) | more,
                               rng.getrandbits(32)) + inner_l4
        nh = 44
    inner = struct.pack(">IHBB", (version << 28) | rng.getrandbits(28),
                        len(inner_l4) + rng.choice([0, 0, 300]), nh, rng.getrandbits(8))
    inner += inner_src.to_bytes(16, "big") + inner_dst.to_bytes(16, "big") + inner_l4
    if rest is None:
        rest = rng.getrandbits(32)
    body = struct.pack(">BBHI", icmp_type, code, rng.getrandbits(16), rest) + inner
    header = struct.pack(">IHBB", (6 << 28) | rng.getrandbits(28), len(body), 58,
                         rng.choice([64, 2, 255]))
    header += src.to_bytes(16, "big") + dst.to_bytes(16, "big")
    return header + body


def error_frames(rng, direction, port):
    """Directed ICMP errors: every mapped type and code, the pointers, inner
    protocols and fragments, long quotes and each drop."""
    frames = []

    def add(packet):
        frame = eth(rng, port, 0x86DD if direction == 0 else 0x0800) + packet
        frame = PORT_MAC[port].to_bytes(6, "big") + frame[6:]
        if len(frame) < 60:
            frame += bytes(60 - len(frame))
        frames.append(frame)

    if direction == 0:
        for icmp_type, codes in ((1, range(8)), (2, (0, 1, 7)), (3, range(4)), (4, range(4))):
            for code in codes:
                add(ipv6_error_packet(rng, icmp_type, code))
        for pointer in list(range(42)) + [0x100, 0x10000, 0xFFFFFFFF]:
            add(ipv6_error_packet(rng, 4, 0, rest=pointer, inner_proto=6, inner_size=40))
        for inner in (6, 17, 58, 58, 0, 43, 1, 60):
            add(ipv6_error_packet(rng, 1, 4, inner_proto=inner))
        for icmp in (128, 129, 1, 135, 8):
            add(ipv6_error_packet(rng, 3, 0, inner_proto=58, inner_icmp=icmp))
        for size in (0, 1, 7, 8, 9, 17, 18, 600, 1352):
            add(ipv6_error_packet(rng, 1, 0, inner_size=size, inner_proto=rng.choice([6, 17, 58])))
        for fragment in ((0, 1), (0, 0), (5, 1), (100, 0), (8191, 1)):
            for size in (0, 4, 7, 8, 30, 1000):
                add(ipv6_error_packet(rng, 2, 0, fragment=fragment, inner_size=size,
                                      inner_proto=rng.choice([6, 17, 58])))
        for version in (4, 0, 7):
            add(ipv6_error_packet(rng, 1, 1, version=version))
        for _ in range(6):
            add(ipv6_error_packet(rng, rng.choice([1, 3]), 0, same=False))
        # a difference in the last inner destination word of a frame that
        # ends in the next word
        for bit in (0, 17, 47, 48, 100, 127):
            add(ipv6_error_packet(rng, 1, 0, inner_size=8, same=bit))
        for _ in range(8):
            add(ipv6_error_packet(rng, rng.choice([1, 2]), 0, dmr_good=False))
        # payload lengths around the least that holds the inner header
        for size in range(0, 3):
            add(ipv6_error_packet(rng, 1, 4, inner_size=size))
        # echo messages that end in word 7, whose identifier is the lookup
        # port of their last word
        for size in (0, 1, 2) * 4:
            body = l4_header(rng, 58, rng.choice([128, 129])) + bytes(size)
            header = struct.pack(">IHBB", 6 << 28, len(body), 58, 64)
            add(header + rng.getrandbits(128).to_bytes(16, "big")
                + (rng.getrandbits(120)).to_bytes(16, "big") + body)
        rng.shuffle(frames)
        return frames

    for code in range(17):
        add(ipv4_error_packet(rng, 3, code, rest=rng.choice([0, 1400 << 0, rng.getrandbits(32)])))
    for code in range(3):
        add(ipv4_error_packet(rng, 11, code))
    for pointer in list(range(21)) + [255]:
        for code in (0, 1, 2):
            if code == 1 and pointer % 4:
                continue
            add(ipv4_error_packet(rng, 12, code, rest=(pointer << 24) | rng.getrandbits(24)))
    for inner in (1, 6, 17, 17, 0, 58, 47):
        add(ipv4_error_packet(rng, 3, 3, inner_proto=inner))
    for icmp in (8, 0, 3, 13, 128):
        add(ipv4_error_packet(rng, 11, 0, inner_proto=1, inner_icmp=icmp))
    for size in (0, 1, 7, 8, 9, 17, 18, 1212, 1213, 1220, 1452):
        add(ipv4_error_packet(rng, 3, 1, inner_size=size, inner_proto=rng.choice([6, 17, 1])))
    for field in (0x2000, 0x2001, 0x0005, 0x6000, 0x4000, 0x1FFF):
        for size in (30, 1204, 1205, 1212, 1300):
            add(ipv4_error_packet(rng, 3, 4, inner_field=field, inner_size=size,
                                  inner_proto=rng.choice([6, 17, 1])))
    for version in (0x46, 0x65, 0x44):
        add(ipv4_error_packet(rng, 3, 0, inner_v45=version))
    for _ in range(4):
        add(ipv4_error_packet(rng, rng.choice([3, 11]), 1, same=False))
    # total lengths around the least that holds the inner header
    for size in range(0, 3):
        packet = ipv4_error_packet(rng, 3, 3, inner_size=size)
        add(packet)
    rng.shuffle(frames)
    return frames


def frame_for(rng, direction, port):
    pick = rng.random()
    if pick < 0.05:
        return eth(rng, port, 0x0806) + bytes(rng.getrandbits(8) for _ in range(28))
    if pick < 0.08:
        return eth(rng, port, 0x8100) + bytes(rng.getrandbits(8) for _ in range(50))
    if pick < 0.11:
        etype = rng.choice([0x0800 if direction == 0 else 0x86DD, 0x88CC, 0x0842,
                            rng.getrandbits(16)])
        return eth(rng, port, etype) + payload(rng)
    if pick < 0.13:
        return bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 70)))

    if direction == 0:
        frame = eth(rng, port, 0x86DD) + ipv6_packet(rng)
    else:
        frame = eth(rng, port, 0x0800) + ipv4_packet(rng)

    # Ethernet padding, cuts and single-byte damage
    if len(frame) < 60 and rng.random() < 0.7:
        frame += bytes(rng.getrandbits(8) for _ in range(60 - len(frame)))
    elif rng.random() < 0.08:
        frame += bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 20)))
    if rng.random() < 0.05:
        frame = frame[:rng.randint(1, len(frame))]
    if rng.random() < 0.04:
        spot = rng.randint(0, min(len(frame), 80) - 1)
        frame = frame[:spot] + bytes([rng.getrandbits(8)]) + frame[spot + 1:]
    return frame


def short_frames(direction, port):
    """Every length from 1 to 80 bytes cut from one good frame of each kind."""
    rng = random.Random(1000 + 10 * direction + port)
    frames = []
    for proto in ((6, 17, 58) if direction == 0 else (6, 17, 1)):
        while True:
            if direction == 0:
                frame = eth(rng, port, 0x86DD) + ipv6_packet(rng)
            else:
                frame = eth(rng, port, 0x0800) + ipv4_packet(rng)
            result = model.classify(frame, direction, PORT_MAC[port], RELAY_IPV4)
            if result.verdict == model.TRANSLATE and result.proto == proto and len(frame) >= 80:
                break
        frames += [frame[:n] for n in range(1, 81)]
    return frames


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def stream_words(frame, error, trunc):
    words = []
    count = (len(frame) + 7) // 8
    for i in range(count):
        chunk = frame[8 * i:8 * i + 8]
        last = i == count - 1
        data = int.from_bytes(chunk.ljust(8, b"\x00"), "big")
        nbytes = len(chunk) % 8 if last else 0
        flags = (trunc << 5) | (error << 4) | (nbytes << 1) | int(last)
        if not last:
            flags = 0
        words.append((flags << 64) | data)
    return words


def expected(frame, error, trunc, direction, port):
    words = (len(frame) + 7) // 8
    if words > MAX_WORDS:
        seen = frame[:8 * MAX_WORDS]
        error = trunc = 1
    else:
        seen = frame
    result = model.classify(seen, direction, PORT_MAC[port], RELAY_IPV4)
    desc = result.key
    desc |= result.verdict << 273
    desc |= port << 278
    desc |= result.proto << 289
    desc |= result.l4_offset << 297
    desc |= result.frag << 304
    desc |= result.first << 305
    value = desc
    value |= result.l4_sum << 306
    value |= len(seen) << 322
    value |= error << 336
    value |= trunc << 337
    value |= result.level << 338
    value |= min(words, MAX_WORDS) << 340
    value |= words << 353
    value |= result.kind << 366
    value |= result.last << 368
    value |= result.hash << 369
    traffic, traffic_known, icmp, icmp_known = model.record_extras(seen, direction)
    value |= traffic << 421
    value |= icmp << 429
    value |= traffic_known << 434
    value |= icmp_known << 435
    return value, result.verdict


def main():
    direction = int(sys.argv[1])
    seed = int(sys.argv[2])
    per_port = int(sys.argv[3])
    out_dir = sys.argv[4]
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(seed * 2 + direction)

    counts = []
    seen_verdicts = {}
    for port in range(4):
        frames = short_frames(direction, port) if port == direction else []
        frames += [frame_for(rng, direction, port) for _ in range(per_port)]
        # Frames that the arbiter cuts at 508 words
        for _ in range(2):
            spot = rng.randint(0, len(frames))
            big = rng.choice([4064, 4065, 4072, 4100, 5000])
            frames.insert(spot, bytes(rng.getrandbits(8) for _ in range(big)))
        # The ICMP errors follow, from a generator of their own, so the frames
        # ahead of them and their timing stay as they were.
        errors = random.Random(seed * 16 + direction * 4 + port + 1000)
        ordinary = len(frames)
        frames += error_frames(errors, direction, port)

        words_out = []
        expect_out = []
        for index, frame in enumerate(frames):
            draw = rng if index < ordinary else errors
            error = 1 if draw.random() < 0.04 else 0
            trunc = 1 if error and draw.random() < 0.5 else 0
            words_out += stream_words(frame, error, trunc)
            value, verdict = expected(frame, error, trunc, direction, port)
            expect_out.append(value)
            seen_verdicts[verdict] = seen_verdicts.get(verdict, 0) + 1

        with open(os.path.join(out_dir, "rx_p%d.hex" % port), "w") as f:
            f.writelines("%018x\n" % w for w in words_out)
        with open(os.path.join(out_dir, "exp_p%d.hex" % port), "w") as f:
            f.writelines("%110x\n" % v for v in expect_out)
        counts.append((len(words_out), len(frames)))

    with open(os.path.join(out_dir, "cfg.hex"), "w") as f:
        f.write("%08x\n" % RELAY_IPV4)
        f.writelines("%012x\n" % mac for mac in PORT_MAC)
        f.writelines("%08x\n" % c[0] for c in counts)
        f.writelines("%08x\n" % c[1] for c in counts)
        prefix, length = model.DMR
        f.writelines("%08x\n" % ((prefix >> shift) & 0xFFFFFFFF) for shift in (96, 64, 32, 0))
        f.write("%08x\n" % length)

    summary = ", ".join("%d:%d" % (v, n) for v, n in sorted(seen_verdicts.items()))
    print("direction %d seed %d: %d frames, verdicts %s" %
          (direction, seed, sum(c[1] for c in counts), summary))


if __name__ == "__main__":
    main()
