#!/usr/bin/env python3
# =============================================================================
# check_results.py : compare the coreout simulation log with the model
# =============================================================================

import argparse
import collections
import json
import struct
import sys

import frames as fr

CYCLE_NS = 10


def later_fragment(f):
    """An IPv4 fragment with a nonzero offset, dropped without a reply."""
    data = bytes.fromhex(f["frame"])
    return data[12:14] == b"\x08\x00" and struct.unpack("!H", data[20:22])[0] & 0x1FFF != 0


def parse_log(path):
    batches = []
    current = None
    problems = []
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            tag = words[0]
            if tag == "BATCH":
                current = dict(start=int(words[2]), tx=[], releases=[], counters=[], ends={},
                               results={}, replies=[])
                batches.append(current)
            elif tag == "T":
                current["tx"].append((int(words[1]), int(words[2]), int(words[3]),
                                      words[4] if len(words) > 4 else ""))
            elif tag in ("RA", "RB"):
                current["releases"].append((tag, int(words[1]), int(words[2]), int(words[3])))
            elif tag == "C":
                current["counters"].append(int(words[1]))
            elif tag == "E":
                current["ends"][int(words[1])] = int(words[2])
            elif tag == "L":
                current["results"][int(words[1])] = int(words[2])
            elif tag == "Q":
                current["replies"].append((int(words[1]), int(words[2]), words[4]))
            elif tag in ("ERROR", "TIMEOUT"):
                problems.append(line.strip())
            elif tag in ("BATCHEND", "DONE", "RESET"):
                pass
            else:
                problems.append("unparsed log line: " + line.strip())
    return batches, problems


def first_difference(a, b):
    for i, (x, y) in enumerate(zip(a, b)):
        if x != y:
            return i
    return min(len(a), len(b))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    with open(args.expected) as f:
        expected = json.load(f)
    batches, failures = parse_log(args.log)
    if len(batches) != len(expected["batches"]):
        failures.append("log holds %d batches, expected %d"
                        % (len(batches), len(expected["batches"])))

    figures = collections.defaultdict(list)
    totals = collections.Counter()
    for model, seen in zip(expected["batches"], batches):
        name = model["name"]
        frames = model["frames"]

        # output frames, byte for byte, in any order per port
        # a frame may leave as several fragments, and relay frames are
        # merged between the frames of their port
        wanted = collections.defaultdict(list)
        for f in frames:
            if f["expect"][0] == "tx":
                for output in f["outputs"]:
                    wanted[f["expect"][1]].append(dict(f, output=output))
        for j in model.get("injects", []):
            wanted[j["port"]].append(dict(id=-1, output=j["frame"]))
        for port, first, last, data in seen["tx"]:
            if not all(c in "0123456789abcdefABCDEF" for c in data):
                failures.append("%s: port %d frame with unknown bits at byte %d"
                                % (name, port, next(i for i, c in enumerate(data)
                                                    if c not in "0123456789abcdefABCDEF") // 2))
                continue
            faults = fr.verify(bytes.fromhex(data))
            if faults:
                failures.append("%s: port %d frame with bad %s" % (name, port, ", ".join(faults)))
            match = [f for f in wanted[port] if fr.comparable(f["output"]) == fr.comparable(data)]
            if not match:
                near = [f for f in wanted[port]]
                if near:
                    f = min(near, key=lambda f: -first_difference(f["output"], data))
                    failures.append("%s: port %d unexpected frame, nearest frame %d differs at "
                                    "byte %d (length %d, expected %d)"
                                    % (name, port, f["id"], first_difference(f["output"], data) // 2,
                                       len(data) // 2, len(f["output"]) // 2))
                else:
                    failures.append("%s: port %d unexpected frame of %d bytes"
                                    % (name, port, len(data) // 2))
                continue
            f = match[0]
            wanted[port].remove(f)
            totals["frames checked"] += 1
            if f["id"] < 0:
                totals["relay frames merged"] += 1
                continue
            latency = first - seen["ends"][f["id"]]
            figures["latency " + name].append(latency)
            figures["latency all"].append(latency)
            ready = max(seen["ends"][f["id"]], seen["results"].get(f["id"], 0))
            figures["unit " + name].append(first - ready)
            rate = len(data) // 2 * 8 / ((last - first + 1) * CYCLE_NS)
            figures["rate " + name].append(rate)
            if model["stall_mask"] and not (model["stall_mask"] >> port & 1) \
                    and last >= seen["start"] + model["stall_until"]:
                failures.append("%s: frame %d for an idle port left after the stall ended"
                                % (name, f["id"]))
        for port, rest in wanted.items():
            for f in rest:
                failures.append("%s: frame %d never left port %d" % (name, f["id"], port))

        # fragmentation-needed requests: one per too_big frame that is not a
        # later fragment, from its ingress port, with its IPv4 header and 8
        # payload bytes as the quote
        big = [f for f in frames if f["expect"][0] == "drop" and f["expect"][1] == 19
               and not later_fragment(f)]
        for port, dropped, quote in seen["replies"]:
            match = [f for f in big if f["port"] == port and f["frame"][28:84] == quote]
            if not match:
                failures.append("%s: reply request from port %d with an unknown quote" % (name, port))
                continue
            big.remove(match[0])
            totals["reply requests"] += 1
        for f in big:
            failures.append("%s: too_big frame %d gave no reply request" % (name, f["id"]))
        # counters
        counted = collections.Counter(seen["counters"])
        model_counts = {int(k): v for k, v in model["counters"].items()}
        for index in sorted(set(counted) | set(model_counts)):
            if counted.get(index, 0) != model_counts.get(index, 0):
                failures.append("%s: counter 0x%03x counted %d, expected %d"
                                % (name, index, counted.get(index, 0), model_counts.get(index, 0)))
        totals["counter events"] += sum(counted.values())

        # ring releases: once each, by the unit that disposed of the frame
        by_place = {(f["port"], f["start"]): f for f in frames}
        released = collections.Counter()
        order = collections.defaultdict(list)
        for unit, port, start, cycle in seen["releases"]:
            f = by_place.get((port, start))
            if f is None:
                failures.append("%s: release of unknown ring word %d.%d" % (name, port, start))
                continue
            released[(port, start)] += 1
            order[port].append(f["id"])
            admission_drop = f["expect"][0] == "drop" and f["expect"][2] == "admission"
            if (unit == "RA") != admission_drop:
                failures.append("%s: frame %d released by the wrong unit" % (name, f["id"]))
        for place, f in by_place.items():
            if released[place] != 1:
                failures.append("%s: frame %d released %d times" % (name, f["id"], released[place]))
        for port, ids in order.items():
            totals["out-of-order releases"] += sum(1 for a, b in zip(ids, ids[1:]) if b < a)
        totals["frames"] += len(frames)

    for line in failures[:40]:
        print("FAIL:", line)
    print("direction %d: %d frames, %d output frames checked, %d counter events, "
          "%d out-of-order releases, %d relay frames merged, %d reply requests"
          % (expected["direction"], totals["frames"], totals["frames checked"],
             totals["counter events"], totals["out-of-order releases"],
             totals["relay frames merged"], totals["reply requests"]))
    for key in ("latency idle", "latency all"):
        if figures[key]:
            print("%s: end event to first TX word, max %d cycles, mean %.1f"
                  % (key, max(figures[key]), sum(figures[key]) / len(figures[key])))
    for key in ("unit idle", "unit rate"):
        if figures[key]:
            print("%s: later of end event and lookup result to first TX word, "
                  "max %d cycles, mean %.1f"
                  % (key, max(figures[key]), sum(figures[key]) / len(figures[key])))
    if figures["rate rate"]:
        print("rate with four contexts busy: minimum %.2f Gb/s per context"
              % min(figures["rate rate"]))
    if expected["direction"] == 0 and totals["relay frames merged"] == 0:
        failures.append("no relay frame was merged")
        print("FAIL: no relay frame was merged")
    if expected["direction"] == 1 and (totals["reply requests"] == 0
                                       or not any(len(f["outputs"]) > 1
                                                  for b in expected["batches"]
                                                  for f in b["frames"])):
        failures.append("no frame was split or answered")
        print("FAIL: no frame was split or answered")
    if totals["out-of-order releases"] == 0:
        failures.append("no out-of-order release was exercised")
        print("FAIL: no out-of-order release was exercised")
    if failures:
        print("FAIL: %d problems" % len(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
