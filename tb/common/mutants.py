#!/usr/bin/env python3
# =============================================================================
# mutants.py : planted faults that the beat link tests must catch
# =============================================================================
"""Copy one RTL file, plant a fault, and require its testbench to fail.

Usage: mutants.py WORK_DIR
"""

import concurrent.futures
import os
import subprocess
import sys

BENCHES = {
    "beat": ("tb/common/tb_beat_link.v",
             ["rtl/common/beat_serializer.v", "rtl/common/beat_deserializer.v",
              "rtl/common/async_fifo.v", "rtl/common/reset_sync.v"], "PASS tb_beat_link"),
    "fifo": ("tb/common/tb_async_fifo_block.v",
             ["rtl/common/async_fifo.v", "rtl/common/reset_sync.v"], "PASS"),
}

# name, bench, file, original text, planted text
FAULTS = [
    ("deserializer clear keeps its beat count", "beat", "rtl/common/beat_deserializer.v",
     "        end else if (clear) begin\n            full  <= 1'b0;\n            count <= {COUNT_W{1'b0}};\n",
     "        end else if (clear) begin\n            full  <= 1'b0;\n"),
    ("serializer keeps a message through a clear", "beat", "rtl/common/beat_serializer.v",
     "        end else if (clear) begin\n            busy <= 1'b0;\n",
     "        end else if (clear) begin\n            busy <= busy;\n"),
    ("serializer repeats its first beat", "beat", "rtl/common/beat_serializer.v",
     "            message <= message >> 72;", "            message <= message;"),
    ("free count misses the write of its edge", "fifo", "rtl/common/async_fifo.v",
     " - {{DEPTH_LOG2{1'b0}}, wr_fire};", ";"),
    ("write side not reset with the read side", "fifo", "rtl/common/async_fifo.v",
     ".arst_in (any_rst),\n        .rst_out (wr_side_rst)",
     ".arst_in (wr_rst),\n        .rst_out (wr_side_rst)"),
    ("block RAM read one word ahead", "fifo", "rtl/common/async_fifo.v",
     "ram_data <= mem[rd_bin[DEPTH_LOG2-1:0]];\n        end else begin : lut_ram",
     "ram_data <= mem[rd_bin_1[DEPTH_LOG2-1:0]];\n        end else begin : lut_ram"),
]


def run(index, fault, work_root):
    name, bench, path, original, planted = fault
    work = os.path.join(work_root, "m%d" % index)
    os.makedirs(work, exist_ok=True)
    text = open(path).read()
    if text.count(original) != 1:
        return "BROKEN %s: text to change found %d times" % (name, text.count(original)), False
    testbench, sources, pass_line = BENCHES[bench]
    files = []
    for source in sources:
        if source == path:
            target = os.path.join(work, os.path.basename(source))
            open(target, "w").write(text.replace(original, planted))
            files.append(target)
        else:
            files.append(source)
    vvp = os.path.join(work, "tb.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-Wno-timescale", "-Irtl/include", "-o", vvp,
                            testbench] + files, capture_output=True, text=True)
    if build.returncode != 0:
        return "BROKEN %s: does not build" % name, False
    sim = subprocess.run(["vvp", "-n", vvp, "+seed=1"], capture_output=True, text=True,
                         timeout=900)
    lines = sim.stdout.splitlines()
    passed = any(l.startswith(pass_line) for l in lines) and \
        not any(l.startswith(("ERROR", "FAIL")) for l in lines)
    if passed:
        return "MISSED %s" % name, False
    first = next((l for l in lines if l.startswith(("ERROR", "FAIL"))), "no PASS line")
    return "caught %s: %s" % (name, first.strip()), True


def main():
    work_root = sys.argv[1]
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda item: run(item[0], item[1], work_root),
                                enumerate(FAULTS)))
    missed = 0
    for line, caught in results:
        print(line)
        missed += 0 if caught else 1
    print("%d of %d planted faults missed" % (missed, len(FAULTS)))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
