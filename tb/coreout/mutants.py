#!/usr/bin/env python3
# =============================================================================
# mutants.py : planted faults that tb_coreout must catch
# =============================================================================
"""Copy the RTL or the vectors, plant one fault, and require the unit test to
report a failure that the unchanged design does not.

Usage: mutants.py WORK_DIR VECTOR_DIR

VECTOR_DIR holds vectors_dN.txt and expected_dN.json of both directions.
"""

import concurrent.futures
import os
import re
import subprocess
import sys

RTL = ["rtl/core/admission.v", "rtl/core/frame_rebuild.v", "rtl/core/rebuild_context.v",
       "rtl/core/header_store.v", "syn/coreout/coreout_top.v"]

# name, direction, file, original text, planted text, and a note for a row
# shown to be equivalent, which is skipped
FAULTS = [
    ("request issued with 32 free beats", 0, "rtl/core/admission.v",
     "free_ok       <= |req_free[9:6];", "free_ok       <= |req_free[9:5];"),
    ("upstream request header bytes one beat late", 0, "rtl/core/admission.v",
     "<< (DIRECTION ? 0 : 8);", "<< (DIRECTION ? 0 : 0);"),
    ("request built from the next header store slot", 1, "rtl/core/admission.v",
     "hs_rd_addr  <= {cmd_head[`CMD_PORT], cmd_head[`CMD_SLOT], FIRST_WORD};",
     "hs_rd_addr  <= {cmd_head[`CMD_PORT], cmd_head[`CMD_SLOT] + 3'd1, FIRST_WORD};"),
    ("job sent to a busy head", 0, "rtl/core/admission.v",
     "if (!head_busy[l] && queue_fill[l] != 0)", "if (queue_fill[l] != 0)"),
    ("job address words sent in reverse", 1, "rtl/core/admission.v",
     "assign store_rd_addr = {send_row, send_step[1:0]};",
     "assign store_rd_addr = {send_row, 2'd3 - send_step[1:0]};"),
    ("job_done pulsed for the next head", 1, "rtl/core/frame_rebuild.v",
     "job_done      <= done_grant;", "job_done      <= {done_grant[2:0], done_grant[3]};"),
    ("job beat count one short", 0, "rtl/core/frame_rebuild.v",
     "wire       beat_last = beat == BEATS - 1;", "wire       beat_last = beat == BEATS - 2;"),
    ("address sum end-around carry dropped", 1, "rtl/core/frame_rebuild.v",
     "wire [15:0] resolved = add_0[16] ? add_1 : add_0[15:0];",
     "wire [15:0] resolved = add_0[15:0];"),
    ("fragment tail gives up the input word of the next fragment", 1,
     "rtl/core/rebuild_context.v",
     "wire pop   = prime || (emit && body && need_cur && !tail_keep);",
     "wire pop   = prime || (emit && body && need_cur);"),
    ("fragment chunk one word too long", 1, "rtl/core/frame_rebuild.v",
     "chunk_words <= mtu[10:3] - 8'd6;", "chunk_words <= mtu[10:3] - 8'd5;"),
    ("too_big context released before its quote is taken", 1, "rtl/core/frame_rebuild.v",
     "assign done_ready[g] = done_request[g] && !reply_wait[g];",
     "assign done_ready[g] = done_request[g];"),
    ("relay frame merged in the middle of a frame", 0, "rtl/core/frame_rebuild.v",
     "(inject_here & ~in_frame & ~frame_taken)", "(inject_here & ~frame_taken)"),
    ("upstream fragment identification from its high half", 0, "rtl/core/rebuild_context.v",
     "id_field   <= ret_data[31:16];", "id_field   <= ret_data[47:32];"),
    ("upstream Fragment header sent as payload", 0, "rtl/core/frame_rebuild.v",
     ": BODY_FIRST + {7'd0, !DIRECTION && job_frag[g]});",
     ": BODY_FIRST);"),
    ("L4 checksum edited in a later upstream fragment", 0, "rtl/core/rebuild_context.v",
     "wire        l4_fields = l4_edit;", "wire        l4_fields = !DIRECTION || l4_edit;"),
    ("upstream fragment reads one input word too many", 0, "rtl/core/frame_rebuild.v",
     "(fragment_up[1] ? 8'd4 : 8'd3)", "(fragment_up[1] ? 8'd3 : 8'd3)"),
    ("error inner destination sum left out of the outer checksum", 1, "rtl/core/frame_rebuild.v",
     "lane_terms[1] = {~lane_data[63:48], ~lane_data[47:32], ~lane_data[31:16], embed_sum};",
     "lane_terms[1] = {~lane_data[63:48], ~lane_data[47:32], ~lane_data[31:16], 16'd0};"),
    ("error payload realigned by half a word", 1, "rtl/core/rebuild_context.v",
     "wire [63:0] moved     = is_error ? {cur_high, cur_low} : {previous, cur_high};",
     "wire [63:0] moved     = {previous, cur_high};"),
    ("error message cut 8 bytes late", 1, "rtl/core/frame_rebuild.v",
     "(ret_job_frag ? 16'd1232 : 16'd1240)", "(ret_job_frag ? 16'd1240 : 16'd1248)"),
    ("MTU plateau 296 written as 298", 1, "rtl/core/frame_rebuild.v",
     "plateau = 16'd296;", "plateau = 16'd298;"),
    ("port unreachable mapped to code 3", 1, "rtl/core/frame_rebuild.v",
     "8'd3:    code_map = 8'd4;", "8'd3:    code_map = 8'd3;"),
    ("parameter pointer 9 mapped to 7", 1, "rtl/core/frame_rebuild.v",
     "8'd9:    rest_map = 5'd6;", "8'd9:    rest_map = 5'd7;"),
    ("inner Fragment header fields not inserted", 1, "rtl/core/rebuild_context.v",
     ": is_error && inner_fragment ? {inner_offset", ": is_error && 1'b0 ? {inner_offset"),
    ("inner TCP checksum taken as present from 16 bytes", 1, "rtl/core/frame_rebuild.v",
     "ret_job_frag ? 16'd74 : 16'd66)", "ret_job_frag ? 16'd74 : 16'd64)"),
    ("error MTU not held to the link MTU", 1, "rtl/core/frame_rebuild.v",
     "mtu_plus > {6'd0, mtu_now} ? mtu_now : mtu_plus[10:0]", "mtu_plus[10:0]"),
    ("inner echo type kept", 1, "rtl/core/frame_rebuild.v",
     "field_type    = DIRECTION && !ret_error ? ret_data[47:40] : ret_data[15:8];",
     "field_type    = DIRECTION && !ret_error ? ret_data[47:40] : DIRECTION ? 8'd0 : ret_data[15:8];"),
    ("upstream error checksum without the old inner addresses", 0, "rtl/core/rebuild_context.v",
     "wire [15:0] fold_in = !DIRECTION ? fold_value",
     "wire [15:0] fold_in = !DIRECTION && !is_error ? fold_value"),
    ("inner IPv4 header checksum without its destination", 0, "rtl/core/frame_rebuild.v",
     "header_c = ret_job_src4[15:0];", "header_c = 16'd0;"),
    ("packet too big MTU not lowered by 20", 0, "rtl/core/frame_rebuild.v",
     "rest_less       <= v6_rest[15:0] - 16'd20;", "rest_less       <= v6_rest[15:0];"),
    ("inner IPv4 source from word 10 alone", 0, "rtl/core/frame_rebuild.v",
     "source_value    <= up_part[ret_context] | part_10;", "source_value    <= part_10;"),
    ("inner TCP checksum read one word early behind a Fragment header", 0,
     "rtl/core/frame_rebuild.v",
     "load_index == (load_frag ? 8'd15 : 8'd14) && load_tcp",
     "load_index == (load_frag ? 8'd14 : 8'd14) && load_tcp",
     "equivalent: an upstream error never reads the loaded check word of an inner TCP "
     "header, whose new checksum comes from the lane term of the next row"),
    ("inner TCP checksum term dropped behind a Fragment header", 0, "rtl/core/frame_rebuild.v",
     "if (lane_index == lane_inner + 8'd2)\n                lane_terms[0] = {lane_tcp ?",
     "if (lane_index == lane_inner + 8'd2)\n                lane_terms[0] = {lane_tcp && !lane_frag ?"),
    ("time exceeded code not copied", 0, "rtl/core/frame_rebuild.v",
     "8'd3:    begin type_4 = 8'd11; code_4 = v6_code; end",
     "8'd3:    begin type_4 = 8'd11; code_4 = 8'd0; end"),
    ("upstream check word summed before the last header words", 0, "rtl/core/rebuild_context.v",
     "(!DIRECTION && |step_hot[3:0] ? length_ready : head_full)",
     "(!DIRECTION && |step_hot[5:0] ? length_ready : head_full)"),
    ("fold word dropped in a cycle with a checksum step", 0, "rtl/core/rebuild_context.v",
     "wire [15:0] fold_in = !DIRECTION ? fold_value : 16'd0;",
     "wire [15:0] fold_in = !DIRECTION && !calc_run ? fold_value : 16'd0;"),
    ("zero UDP checksum of an edited inner header never undone", 0, "rtl/core/rebuild_context.v",
     "edit_undo <= is_error && l4_edit && is_udp && l4_check == 16'd0;",
     "edit_undo <= is_error && l4_edit && is_udp && 1'b0;"),
    ("ICMPv6 type and code of the job dropped", 0, "rtl/core/admission.v",
     "assign entry_new[`JOBB_ICMP]      = snap_desc[`REC_ICMP];",
     "assign entry_new[`JOBB_ICMP]      = 5'd0;"),
]

# name, direction, field of the first frame record (F line) to change, how
VECTOR_FAULTS = [
    ("lookup key of a frame changed in the vectors", 0, 6, lambda v: "%x" % (int(v, 16) ^ 8)),
    ("egress of a frame changed in the vectors", 1, 14, lambda v: str((int(v) + 1) % 4)),
]


def simulate(work, direction, rtl_files, vectors, expected):
    vvp = os.path.join(work, "tb.vvp")
    log = os.path.join(work, "sim.log")
    build = subprocess.run(
        ["iverilog", "-g2005", "-Wno-timescale", "-Irtl/include",
         "-P", "tb_coreout.DIRECTION=%d" % direction, "-o", vvp, "tb/coreout/tb_coreout.v"]
        + rtl_files, capture_output=True, text=True)
    if build.returncode != 0:
        return None
    sim = subprocess.run(["vvp", "-n", vvp, "+vectors=" + vectors, "+log=" + log, "+seed=1"],
                         capture_output=True, text=True, timeout=1800)
    check = subprocess.run([sys.executable, "tb/coreout/check_results.py", "--expected", expected,
                            "--log", log], capture_output=True, text=True)
    lines = [l for l in (sim.stdout + check.stdout).splitlines()
             if l.startswith(("FAIL", "ERROR")) and "problems" not in l]
    if check.returncode == 0 and not lines:
        return set()
    # cycle numbers differ between runs, so they are not compared
    return set(re.sub(r"cycle \d+", "cycle N", l) for l in lines) or {"FAIL without a line"}


def run(job, work_root, vector_dir, baseline):
    kind, index, name, direction, change = job
    work = os.path.join(work_root, "%s%d" % (kind, index))
    os.makedirs(work, exist_ok=True)
    vectors = os.path.join(vector_dir, "vectors_d%d.txt" % direction)
    expected = os.path.join(vector_dir, "expected_d%d.json" % direction)
    rtl_files = list(RTL)
    if kind == "rtl":
        path, original, planted = change
        text = open(path).read()
        if text.count(original) != 1:
            return "BROKEN %s: text to change found %d times" % (name, text.count(original)), False
        target = os.path.join(work, os.path.basename(path))
        open(target, "w").write(text.replace(original, planted))
        rtl_files[rtl_files.index(path)] = target
    else:
        column, edit = change
        lines = open(vectors).read().splitlines()
        row = next(n for n, l in enumerate(lines) if l.startswith("F ") and l.split()[14] != "-1")
        fields = lines[row].split()
        fields[column] = edit(fields[column])
        lines[row] = " ".join(fields)
        vectors = os.path.join(work, "vectors.txt")
        open(vectors, "w").write("\n".join(lines) + "\n")
    failures = simulate(work, direction, rtl_files, vectors, expected)
    if failures is None:
        return "BROKEN %s: does not build" % name, False
    new = sorted(failures - baseline[direction])
    if not new:
        return "MISSED %s" % name, False
    return "caught %s: %s" % (name, new[0]), True


def main():
    work_root, vector_dir = sys.argv[1], sys.argv[2]
    baseline = {}
    for direction in (0, 1):
        work = os.path.join(work_root, "base%d" % direction)
        os.makedirs(work, exist_ok=True)
        baseline[direction] = simulate(work, direction, RTL,
                                       os.path.join(vector_dir, "vectors_d%d.txt" % direction),
                                       os.path.join(vector_dir, "expected_d%d.json" % direction))
        if baseline[direction] is None:
            print("BROKEN unchanged design does not build")
            sys.exit(1)
        print("direction %d: unchanged design reports %d failures" % (direction, len(baseline[direction])))

    for fault in FAULTS:
        if len(fault) > 5:
            print("skipped %s: %s" % (fault[0], fault[5]))
    jobs = [("rtl", i, f[0], f[1], f[2:5]) for i, f in enumerate(FAULTS) if len(f) == 5]
    jobs += [("vec", i, f[0], f[1], f[2:]) for i, f in enumerate(VECTOR_FAULTS)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda job: run(job, work_root, vector_dir, baseline), jobs))
    missed = 0
    for line, caught in results:
        print(line)
        missed += 0 if caught else 1
    print("%d of %d planted faults missed" % (missed, len(jobs)))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
