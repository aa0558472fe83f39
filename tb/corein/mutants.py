#!/usr/bin/env python3
# =============================================================================
# mutants.py : planted faults that tb_corein must catch
# =============================================================================
"""Copy the RTL or a case, plant one fault, and require the unit test to fail.

Usage: mutants.py WORK_DIR CASE_ROOT

CASE_ROOT holds the cases d0 and d1 written by gen_corein.py.
"""

import os
import shutil
import subprocess
import sys

RTL = ["rtl/core/ingress_arbiter.v", "rtl/core/payload_buffer.v", "rtl/core/header_parser.v"]

# name, direction, file, original text, planted text
FAULTS = [
    ("ring room two words short", 0, "rtl/core/ingress_arbiter.v",
     "localparam CELL_ROOM    = 512 - 4;", "localparam CELL_ROOM    = 512 - 2;"),
    ("rel_b recorded as not done", 1, "rtl/core/ingress_arbiter.v",
     "            b_din  = 1'b1;\n            b_addr = {rel_b_port_q, rel_b_start_q};",
     "            b_din  = 1'b0;\n            b_addr = {rel_b_port_q, rel_b_start_q};"),
    ("frame queue depth 65", 0, "rtl/core/ingress_arbiter.v",
     "localparam QUEUE_FRAMES = 64;", "localparam QUEUE_FRAMES = 65;"),
    ("IPv4 header checksum not inverted", 1, "rtl/core/header_parser.v",
     "(hdr_s == ~hdr_c)", "(hdr_s == hdr_c)"),
    ("stored carry vector dropped", 0, "rtl/core/header_parser.v",
     "acc_c    = acc_carry[p];", "acc_c    = 16'd0;"),
    ("end length one word short", 1, "rtl/core/ingress_arbiter.v",
     "{2'b00, sn_index + 9'd1, 3'b000}", "{2'b00, sn_index, 3'b000}"),
    ("hop limit 1 accepted", 0, "rtl/core/header_parser.v",
     "hop_low[p]    <= w[23:16] <= 8'd1;", "hop_low[p]    <= w[23:16] < 8'd1;"),
    ("end-around carry dropped", 1, "rtl/core/header_parser.v",
     "add_0[16] ? add_1 : add_0[15:0]", "add_0[15:0]"),
    ("carry-save carry not rotated", 0, "rtl/core/header_parser.v",
     "csa   = {carry[14:0], carry[15], a ^ b ^ c};", "csa   = {carry[14:0], 1'b0, a ^ b ^ c};"),
    ("ICMPv6 identifier taken from the checksum", 0, "rtl/core/header_parser.v",
     "UP && at7 && !frag[p] && proto_icmp[p] ? w[47:32]", "UP && at7 && !frag[p] && proto_icmp[p] ? w[63:48]"),
    ("buffer write address one word late", 0, "rtl/core/ingress_arbiter.v",
     "pb_wr_addr <= {sel, wr_at[8:0]};", "pb_wr_addr <= {sel, wr_at[8:0] + 9'd1};"),
    ("header slot advanced after every frame", 1, "rtl/core/header_parser.v",
     "wire       advance      = desc_valid && desc_data[`PREC_VERDICT] == `V_TRANSLATE;",
     "wire       advance      = desc_valid;"),
    ("header store slot bypass removed", 0, "rtl/core/header_parser.v",
     "assign slot_now[g] = slot[g] + {{(`HS_SLOTS_LOG2-1){1'b0}}, advance && advance_port == g};",
     "assign slot_now[g] = slot[g];"),
    ("header words 8 to 15 also written", 1, "rtl/core/header_parser.v",
     "hs_wr_en   <= sn_valid && sn_index[8:3] == 6'd0;",
     "hs_wr_en   <= sn_valid && sn_index[8:4] == 5'd0;"),
    ("flow hash without the high port byte", 0, "rtl/core/header_parser.v",
     "flow_n       = record_q[`PREC_FLOW] ^ port_q[15:8] ^ port_q[7:0];",
     "flow_n       = record_q[`PREC_FLOW] ^ port_q[7:0];"),
    ("inner L4 sum restarted a word late", 1, "rtl/core/header_parser.v",
     "wire        inner_before  = UP ? (inner_nh44[p] ? at11 : at10) : at5;",
     "wire        inner_before  = UP ? (inner_nh44[p] ? at11 : at10) : at6;"),
    ("parameter pointer 19 refused", 1, "rtl/core/header_parser.v",
     "(w_pointer >= 8'd12 && w_pointer <= 8'd19)", "(w_pointer >= 8'd12 && w_pointer < 8'd19)"),
    ("inner source compared on its high half only", 1, "rtl/core/header_parser.v",
     "inner_same[p] <= inner_same[p] && w[63:48] == dst_low[p];",
     "inner_same[p] <= inner_same[p];"),
    ("inner sum cut one word late", 1, "rtl/core/header_parser.v",
     "end_mark[cut_port] <= cut_frag ? 17'd1238 : 17'd1246;",
     "end_mark[cut_port] <= cut_frag ? 17'd1238 : 17'd1254;"),
    ("inner echo identifier taken from the sequence number", 1, "rtl/core/header_parser.v",
     "if (at8 && error_frame && inner_icmp[p])\n                    l4_port[p] <= w[47:32];",
     "if (at8 && error_frame && inner_icmp[p])\n                    l4_port[p] <= w[31:16];"),
    ("inner ICMP other than echo accepted", 1, "rtl/core/header_parser.v",
     "inner_icmp[p] && !inner_echo[p] ? `DROP_ICMP_UNSUPPORTED : `V_TRANSLATE;",
     "1'b0 ? `DROP_ICMP_UNSUPPORTED : `V_TRANSLATE;"),
    ("last inner destination compare not applied to the record", 0, "rtl/core/header_parser.v",
     "late_gate_q && late_check && late_fail && late_open ? `DROP_MALFORMED",
     "1'b0 ? `DROP_MALFORMED"),
    ("inner source word 9 not checked against the DMR", 0, "rtl/core/header_parser.v",
     "inner_dmr[check_port] <= inner_dmr[check_port] && dmr_9;",
     "inner_dmr[check_port] <= inner_dmr[check_port];"),
    ("u octet of the inner source not checked", 0, "rtl/core/header_parser.v",
     "wire [127:0] u_octet = dmr_len == 8'd96 ? 128'd0 : {64'd0, 8'hFF, 56'd0};",
     "wire [127:0] u_octet = 128'd0;"),
    ("ICMPv6 pointer 39 refused", 0, "rtl/core/header_parser.v",
     "w_rest6 <= 32'd39 &&", "w_rest6 <= 32'd38 &&"),
    ("upstream inner sum restarted a word early behind a Fragment header", 0,
     "rtl/core/header_parser.v",
     "wire        inner_before  = UP ? (inner_nh44[p] ? at11 : at10) : at5;",
     "wire        inner_before  = UP ? (inner_nh44[p] ? at10 : at10) : at5;"),
    ("traffic class taken one bit high", 0, "rtl/core/header_parser.v",
     "up_class[p] <= w[11:4];", "up_class[p] <= w[12:5];"),
    ("ICMPv6 code bits taken one bit high", 0, "rtl/core/header_parser.v",
     "up_icmp[p]    <= {w_b54[1:0], w_code6[2:0]};", "up_icmp[p]    <= {w_b54[1:0], w_code6[3:1]};"),
]

# name, direction, case file, line, bit of the 440-bit expected word; a line
# of None takes the first frame that needs a lookup
CASE_FAULTS = [
    ("expected verdict changed in the case", 0, "exp_p2.hex", 40, 275),
    ("expected destination address changed in the case", 0, "exp_p1.hex", None, 200),
    ("expected IPv4 source changed in the case", 1, "exp_p3.hex", None, 40),
]


def run_test(work, direction, rtl_files, case_dir):
    vvp = os.path.join(work, "tb.vvp")
    build = subprocess.run(
        ["iverilog", "-g2012", "-Irtl/include", "-P", "tb_corein.DIRECTION=%d" % direction,
         "-o", vvp, "tb/corein/tb_corein.v"] + rtl_files,
        capture_output=True, text=True)
    if build.returncode != 0:
        return None, build.stderr
    sim = subprocess.run(["vvp", "-n", vvp, "+dir=" + case_dir, "+seed=1"],
                         capture_output=True, text=True, timeout=1800)
    passed = ("PASS tb_corein direction %d" % direction) in sim.stdout
    lines = [l for l in sim.stdout.splitlines() if l.startswith(("ERROR", "FAIL"))]
    return passed, lines[0] if lines else ""


def main():
    work_root, case_root = sys.argv[1], sys.argv[2]
    missed = 0

    # A fault counts as caught only against an unchanged design that passes
    for direction in (0, 1):
        work = os.path.join(work_root, "base%d" % direction)
        os.makedirs(work, exist_ok=True)
        passed, detail = run_test(work, direction, RTL, os.path.join(case_root, "d%d" % direction))
        if not passed:
            print("BROKEN unchanged RTL fails direction %d: %s" % (direction, detail))
            sys.exit(1)

    for index, (name, direction, path, original, planted) in enumerate(FAULTS):
        work = os.path.join(work_root, "rtl%d" % index)
        os.makedirs(work, exist_ok=True)
        text = open(path).read()
        if text.count(original) != 1:
            print("BROKEN %s: text to change found %d times" % (name, text.count(original)))
            missed += 1
            continue
        rtl_files = []
        for source in RTL:
            target = os.path.join(work, os.path.basename(source))
            if source == path:
                open(target, "w").write(text.replace(original, planted))
            else:
                shutil.copy(source, target)
            rtl_files.append(target)
        passed, detail = run_test(work, direction, rtl_files,
                                  os.path.join(case_root, "d%d" % direction))
        if passed is None:
            print("BROKEN %s: does not build" % name)
            missed += 1
        elif passed:
            print("MISSED %s" % name)
            missed += 1
        else:
            print("caught %s: %s" % (name, detail))

    for index, (name, direction, case_file, line, bit) in enumerate(CASE_FAULTS):
        work = os.path.join(work_root, "case%d" % index)
        source = os.path.join(case_root, "d%d" % direction)
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(source, work)
        target = os.path.join(work, case_file)
        lines = open(target).read().splitlines()
        if line is None:
            line = next(n for n, text in enumerate(lines) if (int(text, 16) >> 338) & 3 == 2)
        value = int(lines[line], 16) ^ (1 << bit)
        lines[line] = "%110x" % value
        open(target, "w").write("\n".join(lines) + "\n")
        passed, detail = run_test(work, direction, RTL, work)
        if passed:
            print("MISSED %s" % name)
            missed += 1
        else:
            print("caught %s: %s" % (name, detail))

    print("%d of %d planted faults missed" % (missed, len(FAULTS) + len(CASE_FAULTS)))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
