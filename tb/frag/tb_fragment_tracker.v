// ============================================================================
// tb_fragment_tracker.v : fragment tracker unit testbench
// ============================================================================

`timescale 1ns / 1ps
`include "relay_defs.vh"

module tb_fragment_tracker;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg                 in_desc_valid = 1'b0;
    reg  [`PREC_W-1:0]  in_desc_data  = 0;
    reg  [`FKEY_W-1:0]  in_key        = 0;
    reg                 in_sum_valid  = 1'b0;
    reg                 in_end_valid  = 1'b0;
    reg  [1:0]          in_port       = 2'd0;
    reg  [15:0]         in_l4_sum     = 16'd0;

    reg                 upd_valid  = 1'b0;
    reg  [8:0]          upd_index  = 9'd0;
    reg  [4:0]          upd_reason = 5'd0;
    reg  [1:0]          upd_egress = 2'd0;
    reg                 qry_valid  = 1'b0;
    reg  [1:0]          qry_port   = 2'd0;
    reg  [8:0]          qry_index  = 9'd0;
    reg                 qry_free   = 1'b0;
    reg  [7:0]          qry_check  = 8'd0;

    wire                desc_valid;
    wire [`PREC_W-1:0]  desc_data;
    wire                sum_valid, end_valid;
    wire [1:0]          sum_port, end_port;
    wire [15:0]         l4_sum;
    wire [8:0]          end_start;
    wire [13:0]         end_len;
    wire                end_error, end_trunc;
    wire                upd_ready;
    wire                ans_valid, ans_pending;
    wire [1:0]          ans_port, ans_egress;
    wire [4:0]          ans_verdict;

    fragment_tracker dut (
        .clk (clk), .rst (rst),
        .in_desc_valid (in_desc_valid), .in_desc_data (in_desc_data), .in_key (in_key),
        .in_sum_valid (in_sum_valid), .in_sum_port (in_port), .in_l4_sum (in_l4_sum),
        .in_end_valid (in_end_valid), .in_end_port (in_port), .in_end_start (9'h1A5),
        .in_end_len (14'd300), .in_end_error (1'b0), .in_end_trunc (1'b1),
        .desc_valid (desc_valid), .desc_data (desc_data),
        .sum_valid (sum_valid), .sum_port (sum_port), .l4_sum (l4_sum),
        .end_valid (end_valid), .end_port (end_port), .end_start (end_start),
        .end_len (end_len), .end_error (end_error), .end_trunc (end_trunc),
        .upd_valid (upd_valid), .upd_ready (upd_ready), .upd_index (upd_index),
        .upd_reason (upd_reason), .upd_egress (upd_egress),
        .qry_valid (qry_valid), .qry_port (qry_port), .qry_index (qry_index),
        .qry_free (qry_free), .qry_check (qry_check),
        .ans_valid (ans_valid), .ans_port (ans_port), .ans_pending (ans_pending),
        .ans_verdict (ans_verdict), .ans_egress (ans_egress)
    );

    integer errors = 0;
    integer checks = 0;
    integer cycle  = 0;
    always @(posedge clk)
        cycle <= rst ? 0 : cycle + 1;

    // ------------------------------------------------------------------------
    // Reference table, applied in the order the operations enter stage 0
    // ------------------------------------------------------------------------
    localparam [2:0] ST_FREE = 3'd0, ST_PENDING = 3'd1, ST_TRANSLATE = 3'd2,
                     ST_ICMP = 3'd3, ST_DROPPED = 3'd4;

    reg [2:0]  ref_state [0:511];
    reg [1:0]  ref_egress [0:511];
    reg [15:0] ref_port  [0:511];
    reg [7:0]  ref_stamp [0:511];
    reg [42:0] ref_tag   [0:511];
    reg [7:0]  ref_number [0:511];
    reg [7:0]  ref_alloc = 8'd0;

    // time as the tracker sees it in stage 2 (ages) and stage 3 (stamps)
    function [7:0] now_at;
        input integer at;
        now_at = ((at + 2) >> 10) & 8'hFF;
    endfunction

    function decided_at;
        input [8:0] index;
        input integer at;
        reg [7:0] age;
        begin
            age = now_at(at) - ref_stamp[index];
            decided_at = (ref_state[index] == ST_TRANSLATE || ref_state[index] == ST_ICMP
                          || ref_state[index] == ST_DROPPED) && age < 8'd99;
        end
    endfunction

    function live_at;
        input [8:0] index;
        input integer at;
        live_at = ref_state[index] == ST_PENDING || decided_at(index, at);
    endfunction

    // expected record and answer queues
    reg [`PREC_W-1:0] exp_desc [0:1023];
    integer exp_desc_wr = 0, exp_desc_rd = 0;
    reg [9:0] exp_ans [0:1023];
    integer exp_ans_wr = 0, exp_ans_rd = 0;

    // the kind the tracker takes from the key flags and the verdict
    function tracked;
        input [4:0] verdict;
        tracked = verdict == `V_TRANSLATE || verdict == `DROP_HOP_LIMIT
                  || verdict == `DROP_FRAG_ICMP || verdict == `DROP_FRAG_TINY
                  || verdict == `DROP_FRAG_ZERO_UDP;
    endfunction

    function [4:0] follow_drop;
        input [2:0] state;
        follow_drop = state == ST_ICMP ? `DROP_FRAG_ICMP : `DROP_FRAG_FOLLOW;
    endfunction

    // the 35 tag bits an entry keeps
    function [34:0] fold;
        input [42:0] tag;
        fold = tag[34:0] ^ {27'd0, tag[42:35]};
    endfunction

    // record: kind, last, index, tag, lookup port and verdict
    task ref_record;
        input [1:0]  kind;
        input        last;
        input [8:0]  index;
        input [42:0] tag;
        input [`PREC_W-1:0] desc;
        input integer at;
        reg [`PREC_W-1:0] out;
        reg match;
        begin
            out   = desc;
            match = fold(ref_tag[index]) == fold(tag);
            if (kind == `FK_FIRST) begin
                if (match && (ref_state[index] == ST_PENDING || decided_at(index, at)))
                    out[`PREC_VERDICT] = `DROP_FRAG_TINY;
                else if (!live_at(index, at) || match) begin
                    ref_state[index]  = ST_PENDING;
                    ref_egress[index] = 2'd0;
                    ref_port[index]   = desc[`PREC_LOOKUP_PORT];
                    ref_stamp[index]  = now_at(at + 1);
                    ref_tag[index]    = tag;
                    ref_number[index] = ref_alloc;
                    ref_alloc         = ref_alloc + 8'd1;
                    out[`PREC_TRACK]       = `TRK_FIRST;
                    out[`PREC_TRACK_INDEX] = index;
                end
            end else if (kind == `FK_FOLLOW) begin
                if (match && (ref_state[index] == ST_PENDING
                              || ref_state[index] == ST_TRANSLATE && decided_at(index, at))) begin
                    ref_stamp[index] = now_at(at + 1);
                    out[`PREC_LOOKUP_PORT] = ref_port[index];
                    out[`PREC_TRACK]       = last ? `TRK_FOLLOW_FREE : `TRK_FOLLOW;
                    out[`PREC_TRACK_INDEX] = index;
                    out[`PREC_FLOW]        = ref_number[index];
                end else if (match && decided_at(index, at)) begin
                    out[`PREC_VERDICT] = follow_drop(ref_state[index]);
                    ref_stamp[index] = now_at(at + 1);
                    if (last)
                        ref_state[index] = ST_FREE;
                end else
                    out[`PREC_VERDICT] = `DROP_FRAG_NO_ENTRY;
            end
            exp_desc[exp_desc_wr % 1024] = out;
            exp_desc_wr = exp_desc_wr + 1;
        end
    endtask

    task ref_update;
        input [8:0] index;
        input [4:0] reason;
        input [1:0] egress;
        input integer at;
        begin
            if (ref_state[index] == ST_PENDING) begin
                ref_egress[index] = egress;
                ref_stamp[index]  = now_at(at + 1);
                case (reason)
                    `V_TRANSLATE: ref_state[index] = ST_TRANSLATE;
                    `DROP_FCS, `DROP_TRUNCATED, `DROP_NO_EGRESS, `DROP_EGRESS_CONGESTED,
                    `DROP_LOOKUP_LOST, `DROP_TOO_BIG: ref_state[index] = ST_FREE;
                    `DROP_FRAG_ICMP: ref_state[index] = ST_ICMP;
                    default: ref_state[index] = ST_DROPPED;
                endcase
            end
        end
    endtask

    task ref_query;
        input [1:0] port;
        input [8:0] index;
        input       free;
        input [7:0] check;
        input integer at;
        reg pending, checked;
        reg [4:0] verdict;
        begin
            checked = ref_number[index] == check;
            pending = checked && ref_state[index] == ST_PENDING;
            verdict = `DROP_FRAG_NO_ENTRY;
            if (checked && decided_at(index, at)) begin
                verdict = ref_state[index] == ST_TRANSLATE ? `V_TRANSLATE
                                                            : follow_drop(ref_state[index]);
                if (free)
                    ref_state[index] = ST_FREE;
            end
            // pending answers carry no verdict, so it is not compared
            exp_ans[exp_ans_wr % 1024] = {port, pending, pending ? 5'd31 : verdict,
                                          verdict == `V_TRANSLATE ? ref_egress[index] : 2'd0};
            exp_ans_wr = exp_ans_wr + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------
    reg [`PREC_W-1:0] want_desc;
    reg [9:0]         want_ans;
    reg [9:0]         got_ans;

    always @(posedge clk) begin
        if (desc_valid) begin
            checks = checks + 1;
            want_desc = exp_desc[exp_desc_rd % 1024];
            if (exp_desc_rd >= exp_desc_wr) begin
                $display("ERROR record without an expected one at cycle %0d", cycle);
                errors = errors + 1;
            end else if (desc_data !== want_desc) begin
                $display("ERROR record %0d at cycle %0d: got verdict %0d track %0d index %0d port %h, want verdict %0d track %0d index %0d port %h",
                         exp_desc_rd, cycle, desc_data[`PREC_VERDICT], desc_data[`PREC_TRACK],
                         desc_data[`PREC_TRACK_INDEX], desc_data[`PREC_LOOKUP_PORT],
                         want_desc[`PREC_VERDICT], want_desc[`PREC_TRACK],
                         want_desc[`PREC_TRACK_INDEX], want_desc[`PREC_LOOKUP_PORT]);
                errors = errors + 1;
            end
            exp_desc_rd = exp_desc_rd + 1;
        end
        if (ans_valid) begin
            checks = checks + 1;
            want_ans = exp_ans[exp_ans_rd % 1024];
            got_ans  = {ans_port, ans_pending, ans_pending ? 5'd31 : ans_verdict,
                        !ans_pending && ans_verdict == `V_TRANSLATE ? ans_egress : 2'd0};
            if (exp_ans_rd >= exp_ans_wr) begin
                $display("ERROR answer without a query at cycle %0d", cycle);
                errors = errors + 1;
            end else if (got_ans !== want_ans) begin
                $display("ERROR answer %0d at cycle %0d: got %b, want %b", exp_ans_rd, cycle,
                         got_ans, want_ans);
                errors = errors + 1;
            end
            exp_ans_rd = exp_ans_rd + 1;
        end
        // the sum and end event keep their delay to the record
        if (sum_valid !== desc_valid || end_valid !== desc_valid
            || (end_valid && (end_start !== 9'h1A5 || end_len !== 14'd300 || !end_trunc))) begin
            $display("ERROR sum or end event out of step at cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus: every input is driven after the clock edge, and the model
    // queues follow the tracker's stage 0 order (records, updates, queries)
    // ------------------------------------------------------------------------
    reg [8:0]  q_upd_index  [0:63];
    reg [4:0]  q_upd_reason [0:63];
    reg [1:0]  q_upd_egress [0:63];
    integer    q_upd_wr = 0, q_upd_rd = 0;
    reg [1:0]  q_qry_port  [0:63];
    reg [8:0]  q_qry_index [0:63];
    reg        q_qry_free  [0:63];
    reg [7:0]  q_qry_check [0:63];
    integer    q_qry_wr = 0, q_qry_rd = 0;

    integer    pend_kind = 0;
    reg [8:0]  pend_index;
    reg [4:0]  pend_reason;
    reg [1:0]  pend_egress, pend_port;
    reg        pend_free, take;
    reg [7:0]  pend_check;

    // stage 0 of this cycle, then the new inputs land in the queues
    task step;
        input record_now;
        input [1:0]  kind;
        input        last;
        input [8:0]  index;
        input [42:0] tag;
        input [`PREC_W-1:0] desc;
        begin
            if (record_now && kind != `FK_NONE)
                ref_record(kind == `FK_FIRST && (last || !tracked(desc[`PREC_VERDICT])) ? `FK_NONE :
                           kind == `FK_FOLLOW && desc[`PREC_VERDICT] != `V_TRANSLATE ? `FK_NONE :
                           kind, last, index, tag, desc, cycle);
            else if (record_now) begin
                exp_desc[exp_desc_wr % 1024] = desc;
                exp_desc_wr = exp_desc_wr + 1;
            end
            // the waiting update or query goes when no record does, and the
            // register is then filled from the queues, updates first
            take = !(record_now && kind != `FK_NONE) && pend_kind != 0;
            if (take) begin
                if (pend_kind == 1)
                    ref_update(pend_index, pend_reason, pend_egress, cycle);
                else
                    ref_query(pend_port, pend_index, pend_free, pend_check, cycle);
                pend_kind = 0;
            end
            if (pend_kind == 0) begin
                if (q_upd_rd < q_upd_wr) begin
                    pend_kind   = 1;
                    pend_index  = q_upd_index[q_upd_rd % 64];
                    pend_reason = q_upd_reason[q_upd_rd % 64];
                    pend_egress = q_upd_egress[q_upd_rd % 64];
                    q_upd_rd = q_upd_rd + 1;
                end else if (q_qry_rd < q_qry_wr) begin
                    pend_kind  = 2;
                    pend_port  = q_qry_port[q_qry_rd % 64];
                    pend_index = q_qry_index[q_qry_rd % 64];
                    pend_free  = q_qry_free[q_qry_rd % 64];
                    pend_check = q_qry_check[q_qry_rd % 64];
                    q_qry_rd = q_qry_rd + 1;
                end
            end
            if (upd_valid) begin
                q_upd_index[q_upd_wr % 64]  = upd_index;
                q_upd_reason[q_upd_wr % 64] = upd_reason;
                q_upd_egress[q_upd_wr % 64] = upd_egress;
                q_upd_wr = q_upd_wr + 1;
            end
            if (qry_valid) begin
                q_qry_port[q_qry_wr % 64]  = qry_port;
                q_qry_index[q_qry_wr % 64] = qry_index;
                q_qry_free[q_qry_wr % 64]  = qry_free;
                q_qry_check[q_qry_wr % 64] = qry_check;
                q_qry_wr = q_qry_wr + 1;
            end
        end
    endtask

    reg [`PREC_W-1:0] rec;
    reg [7:0]         check_value = 8'd0;

    function [`PREC_W-1:0] make_desc;
        input [4:0]  verdict;
        input [15:0] port;
        input [1:0]  ingress;
        begin
            make_desc = 0;
            make_desc[`PREC_VERDICT]     = verdict;
            make_desc[`PREC_PORT]        = ingress;
            make_desc[`PREC_START]       = 9'h0C3;
            make_desc[`PREC_LOOKUP_PORT] = port;
            make_desc[`PREC_PORT_CHECK]  = 1'b1;
            make_desc[`PREC_FLOW]        = 8'h5A;
        end
    endfunction

    // one cycle with the given inputs, modelled and then applied
    task cycle_in;
        input        rec_valid;
        input [1:0]  kind;
        input        last;
        input [8:0]  index;
        input [42:0] tag;
        input [`PREC_W-1:0] desc;
        input        u_valid;
        input [8:0]  u_index;
        input [4:0]  u_reason;
        input [1:0]  u_egress;
        input        q_valid;
        input [1:0]  q_port;
        input [8:0]  q_index;
        input        q_free;
        begin
            in_desc_valid = rec_valid;
            in_sum_valid  = rec_valid;
            in_end_valid  = rec_valid;
            in_desc_data  = desc;
            in_key        = 0;
            in_key[`FKEY_FRAG]  = kind != `FK_NONE;
            in_key[`FKEY_FIRST] = kind == `FK_FIRST;
            in_key[`FKEY_LAST]  = last;
            in_key[`FKEY_INDEX] = index;
            in_key[`FKEY_TAG]   = tag;
            upd_valid  = u_valid;
            upd_index  = u_index;
            upd_reason = u_reason;
            upd_egress = u_egress;
            qry_valid  = q_valid;
            qry_port   = q_port;
            qry_index  = q_index;
            qry_free   = q_free;
            qry_check  = check_value;
            step(rec_valid, kind, last, index, tag, desc);
            @(posedge clk);
            #1;
            in_desc_valid = 1'b0;
            in_sum_valid  = 1'b0;
            in_end_valid  = 1'b0;
            upd_valid     = 1'b0;
            qry_valid     = 1'b0;
        end
    endtask

    task idle;
        input integer count;
        integer n;
        for (n = 0; n < count; n = n + 1) begin
            step(1'b0, 2'd0, 1'b0, 9'd0, 43'd0, 0);
            @(posedge clk);
            #1;
        end
    endtask

    task record;
        input [1:0]  kind;
        input        last;
        input [8:0]  index;
        input [42:0] tag;
        input [4:0]  verdict;
        input [15:0] port;
        cycle_in(1'b1, kind, last, index, tag, make_desc(verdict, port, 2'd1),
                 1'b0, 9'd0, 5'd0, 2'd0, 1'b0, 2'd0, 9'd0, 1'b0);
    endtask

    // an update waits behind records, so the next record follows later
    task update;
        input [8:0] index;
        input [4:0] reason;
        input [1:0] egress;
        begin
            cycle_in(1'b0, 2'd0, 1'b0, 9'd0, 43'd0, 0, 1'b1, index, reason, egress,
                     1'b0, 2'd0, 9'd0, 1'b0);
            idle(4);
        end
    endtask

    // a query names its entry by index and allocation number
    task query;
        input [1:0]  port;
        input [8:0]  index;
        input        free;
        input [7:0]  number;
        begin
            check_value = number;
            cycle_in(1'b0, 2'd0, 1'b0, 9'd0, 43'd0, 0, 1'b0, 9'd0, 5'd0, 2'd0,
                     1'b1, port, index, free);
        end
    endtask

    // the last expected record and answer, after the pipeline has drained
    task expect_record;
        input [4:0] verdict;
        input [1:0] track;
        input [15:0] port;
        reg [`PREC_W-1:0] last_one;
        begin
            idle(6);
            last_one = exp_desc[(exp_desc_wr - 1) % 1024];
            checks = checks + 1;
            if (last_one[`PREC_VERDICT] !== verdict || last_one[`PREC_TRACK] !== track
                || last_one[`PREC_LOOKUP_PORT] !== port) begin
                $display("ERROR directed record %0d: model gives verdict %0d track %0d port %h, test wants %0d %0d %h",
                         exp_desc_wr - 1, last_one[`PREC_VERDICT], last_one[`PREC_TRACK],
                         last_one[`PREC_LOOKUP_PORT], verdict, track, port);
                errors = errors + 1;
            end
        end
    endtask

    task expect_answer;
        input       pending;
        input [4:0] verdict;
        input [1:0] egress;
        reg [9:0] last_one;
        begin
            idle(6);
            last_one = exp_ans[(exp_ans_wr - 1) % 1024];
            checks = checks + 1;
            if (last_one[7] !== pending || (!pending && last_one[6:2] !== verdict)
                || (!pending && last_one[1:0] !== egress)) begin
                $display("ERROR directed answer %0d: model gives %b, test wants pending %b verdict %0d egress %0d",
                         exp_ans_wr - 1, last_one, pending, verdict, egress);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    localparam [42:0] TAG_A = 43'h1A2B3C4D5E6, TAG_B = 43'h7F00112233,
                      TAG_C = 43'h0F0F0F0F0F0, TAG_D = 43'h555AAA555AA;

    integer seed;
    integer n, k;
    reg [8:0]  r_index;
    reg [42:0] r_tag;
    reg [1:0]  r_kind;
    reg [4:0]  r_reason;
    reg [8:0]  q_index;
    reg [7:0]  number;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (n = 0; n < 512; n = n + 1) begin
            ref_state[n]  = ST_FREE;
            ref_egress[n] = 2'd0;
            ref_port[n]   = 16'd0;
            ref_stamp[n]  = 8'd0;
            ref_tag[n]    = 43'd0;
            ref_number[n] = 8'd0;
        end

        // records during the clear after reset neither find nor make entries
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        cycle_in(1'b1, `FK_FIRST, 1'b0, 9'd7, TAG_A, make_desc(`V_TRANSLATE, 16'h0101, 2'd0),
                 1'b0, 9'd0, 5'd0, 2'd0, 1'b0, 2'd0, 9'd0, 1'b0);
        exp_desc[(exp_desc_wr - 1) % 1024] = make_desc(`V_TRANSLATE, 16'h0101, 2'd0);
        ref_state[7] = ST_FREE;
        ref_alloc    = ref_alloc - 8'd1;
        cycle_in(1'b1, `FK_FOLLOW, 1'b0, 9'd7, TAG_A, make_desc(`V_TRANSLATE, 16'h0101, 2'd0),
                 1'b0, 9'd0, 5'd0, 2'd0, 1'b0, 2'd0, 9'd0, 1'b0);
        rec = make_desc(`V_TRANSLATE, 16'h0101, 2'd0);
        rec[`PREC_VERDICT] = `DROP_FRAG_NO_ENTRY;
        exp_desc[(exp_desc_wr - 1) % 1024] = rec;
        idle(520);
        if (!upd_ready) begin
            $display("ERROR update port not ready after the clear");
            errors = errors + 1;
        end

        $display("case no entry: a later fragment before its first");
        record(`FK_FOLLOW, 1'b0, 9'd10, TAG_A, `V_TRANSLATE, 16'hBEEF);
        expect_record(`DROP_FRAG_NO_ENTRY, `TRK_NONE, 16'hBEEF);

        $display("case translate: pending, decided, followed and freed by the last fragment");
        record(`FK_FIRST, 1'b0, 9'd10, TAG_A, `V_TRANSLATE, 16'h1234);
        expect_record(`V_TRANSLATE, `TRK_FIRST, 16'h1234);
        number = ref_number[10];
        record(`FK_FOLLOW, 1'b0, 9'd10, TAG_A, `V_TRANSLATE, 16'hFFFF);
        expect_record(`V_TRANSLATE, `TRK_FOLLOW, 16'h1234);
        query(2'd2, 9'd10, 1'b0, number);
        expect_answer(1'b1, 5'd0, 2'd0);
        update(9'd10, `V_TRANSLATE, 2'd2);
        query(2'd2, 9'd10, 1'b0, number);
        expect_answer(1'b0, `V_TRANSLATE, 2'd2);
        record(`FK_FOLLOW, 1'b1, 9'd10, TAG_A, `V_TRANSLATE, 16'h0000);
        expect_record(`V_TRANSLATE, `TRK_FOLLOW_FREE, 16'h1234);
        query(2'd3, 9'd10, 1'b1, number);
        expect_answer(1'b0, `V_TRANSLATE, 2'd2);
        record(`FK_FOLLOW, 1'b0, 9'd10, TAG_A, `V_TRANSLATE, 16'h0000);
        expect_record(`DROP_FRAG_NO_ENTRY, `TRK_NONE, 16'h0000);

        $display("case fragmented ICMP: later fragments follow as frag_icmp");
        record(`FK_FIRST, 1'b0, 9'd20, TAG_B, `DROP_FRAG_ICMP, 16'h0007);
        expect_record(`DROP_FRAG_ICMP, `TRK_FIRST, 16'h0007);
        update(9'd20, `DROP_FRAG_ICMP, 2'd0);
        record(`FK_FOLLOW, 1'b1, 9'd20, TAG_B, `V_TRANSLATE, 16'h0000);
        expect_record(`DROP_FRAG_ICMP, `TRK_NONE, 16'h0000);
        record(`FK_FOLLOW, 1'b0, 9'd20, TAG_B, `V_TRANSLATE, 16'h0000);
        expect_record(`DROP_FRAG_NO_ENTRY, `TRK_NONE, 16'h0000);

        $display("case zero-checksum UDP: later fragments follow as frag_follow");
        record(`FK_FIRST, 1'b0, 9'd21, TAG_B, `DROP_FRAG_ZERO_UDP, 16'h0035);
        update(9'd21, `DROP_FRAG_ZERO_UDP, 2'd0);
        record(`FK_FOLLOW, 1'b0, 9'd21, TAG_B, `V_TRANSLATE, 16'h0000);
        expect_record(`DROP_FRAG_FOLLOW, `TRK_NONE, 16'h0000);

        $display("case overlapping first fragment, pending and decided");
        record(`FK_FIRST, 1'b0, 9'd30, TAG_C, `V_TRANSLATE, 16'h4000);
        record(`FK_FIRST, 1'b0, 9'd30, TAG_C, `V_TRANSLATE, 16'h4000);
        expect_record(`DROP_FRAG_TINY, `TRK_NONE, 16'h4000);
        update(9'd30, `V_TRANSLATE, 2'd1);
        record(`FK_FIRST, 1'b0, 9'd30, TAG_C, `DROP_HOP_LIMIT, 16'h4000);
        expect_record(`DROP_FRAG_TINY, `TRK_NONE, 16'h4000);

        $display("case index held by another key: no entry for the second");
        record(`FK_FIRST, 1'b0, 9'd30, TAG_D, `V_TRANSLATE, 16'h5000);
        expect_record(`V_TRANSLATE, `TRK_NONE, 16'h5000);
        record(`FK_FOLLOW, 1'b0, 9'd30, TAG_D, `V_TRANSLATE, 16'h0000);
        expect_record(`DROP_FRAG_NO_ENTRY, `TRK_NONE, 16'h0000);

        $display("case untracked drop: the entry is freed, and a query of the old entry fails its check");
        record(`FK_FIRST, 1'b0, 9'd40, TAG_A, `V_TRANSLATE, 16'h0050);
        number = ref_number[40];
        record(`FK_FOLLOW, 1'b0, 9'd40, TAG_A, `V_TRANSLATE, 16'h0000);
        expect_record(`V_TRANSLATE, `TRK_FOLLOW, 16'h0050);
        update(9'd40, `DROP_FCS, 2'd0);
        record(`FK_FOLLOW, 1'b0, 9'd40, TAG_A, `V_TRANSLATE, 16'h0000);
        expect_record(`DROP_FRAG_NO_ENTRY, `TRK_NONE, 16'h0000);
        record(`FK_FIRST, 1'b0, 9'd40, TAG_B, `V_TRANSLATE, 16'h0060);
        expect_record(`V_TRANSLATE, `TRK_FIRST, 16'h0060);
        query(2'd1, 9'd40, 1'b0, number);
        expect_answer(1'b0, `DROP_FRAG_NO_ENTRY, 2'd0);
        query(2'd1, 9'd40, 1'b0, ref_number[40]);
        expect_answer(1'b1, 5'd0, 2'd0);

        $display("case retaken entry: another key on the index with the same low tag bits");
        record(`FK_FIRST, 1'b0, 9'd41, {35'h1111, 8'h77}, `V_TRANSLATE, 16'h0051);
        number = ref_number[41];
        update(9'd41, `DROP_FCS, 2'd0);
        record(`FK_FIRST, 1'b0, 9'd41, {35'h2222, 8'h77}, `V_TRANSLATE, 16'h0052);
        expect_record(`V_TRANSLATE, `TRK_FIRST, 16'h0052);
        query(2'd1, 9'd41, 1'b0, number);
        expect_answer(1'b0, `DROP_FRAG_NO_ENTRY, 2'd0);

        $display("case idle timeout: followed before 1 ms, no entry after");
        record(`FK_FIRST, 1'b0, 9'd50, TAG_C, `V_TRANSLATE, 16'h0070);
        update(9'd50, `V_TRANSLATE, 2'd3);
        idle(100000 - 40);
        record(`FK_FOLLOW, 1'b0, 9'd50, TAG_C, `V_TRANSLATE, 16'h0000);
        expect_record(`V_TRANSLATE, `TRK_FOLLOW, 16'h0070);
        idle(100000 + 1400);
        record(`FK_FOLLOW, 1'b0, 9'd50, TAG_C, `V_TRANSLATE, 16'h0000);
        expect_record(`DROP_FRAG_NO_ENTRY, `TRK_NONE, 16'h0000);

        $display("case back to back: first and later fragment in consecutive cycles");
        record(`FK_FIRST, 1'b0, 9'd60, TAG_D, `V_TRANSLATE, 16'h0080);
        number = ref_number[60];
        record(`FK_FOLLOW, 1'b0, 9'd60, TAG_D, `V_TRANSLATE, 16'h0000);
        record(`FK_FOLLOW, 1'b1, 9'd60, TAG_D, `V_TRANSLATE, 16'h0000);
        expect_record(`V_TRANSLATE, `TRK_FOLLOW_FREE, 16'h0080);
        cycle_in(1'b1, `FK_FIRST, 1'b0, 9'd61, TAG_A, make_desc(`V_TRANSLATE, 16'h0090, 2'd0),
                 1'b1, 9'd60, `DROP_PORT_SET, 2'd0, 1'b0, 2'd0, 9'd0, 1'b0);
        check_value = number;
        cycle_in(1'b1, `FK_FOLLOW, 1'b0, 9'd61, TAG_A, make_desc(`V_TRANSLATE, 16'h0000, 2'd0),
                 1'b0, 9'd0, 5'd0, 2'd0, 1'b1, 2'd0, 9'd60, 1'b1);
        idle(3);
        record(`FK_FOLLOW, 1'b0, 9'd60, TAG_D, `V_TRANSLATE, 16'h0000);
        expect_record(`DROP_FRAG_NO_ENTRY, `TRK_NONE, 16'h0000);

        $display("case keys apart only in the low or only in the high tag bits");
        record(`FK_FIRST, 1'b0, 9'd63, {35'h5, 8'h01}, `V_TRANSLATE, 16'h00B0);
        expect_record(`V_TRANSLATE, `TRK_FIRST, 16'h00B0);
        record(`FK_FIRST, 1'b0, 9'd63, {35'h5, 8'h02}, `V_TRANSLATE, 16'h00B1);
        expect_record(`V_TRANSLATE, `TRK_NONE, 16'h00B1);
        record(`FK_FIRST, 1'b0, 9'd63, {35'h400000005, 8'h01}, `V_TRANSLATE, 16'h00B2);
        expect_record(`V_TRANSLATE, `TRK_NONE, 16'h00B2);

        // The query waits in its register while the record passes, so it is
        // one stage behind the allocation and takes its number forwarded
        $display("case query right behind the record that opens its entry");
        check_value = ref_alloc;
        cycle_in(1'b0, 2'd0, 1'b0, 9'd0, 43'd0, 0, 1'b0, 9'd0, 5'd0, 2'd0,
                 1'b1, 2'd1, 9'd62, 1'b0);
        cycle_in(1'b1, `FK_FIRST, 1'b0, 9'd62, TAG_B, make_desc(`V_TRANSLATE, 16'h00A0, 2'd0),
                 1'b0, 9'd0, 5'd0, 2'd0, 1'b0, 2'd0, 9'd0, 1'b0);
        expect_answer(1'b1, 5'd0, 2'd0);

        // Random operations on four indices and two tags each, one input of
        // each kind at most per cycle, so forwarding is exercised on every
        // distance
        $display("case random: seed %0d", seed);
        k = $random(seed);
        for (n = 0; n < 40000; n = n + 1) begin
            r_index = 9'd100 + ($random(seed) & 3);
            r_tag   = ($random(seed) & 1) ? TAG_A : TAG_B;
            r_kind  = $random(seed) & 3;
            case ($random(seed) & 7)
                0: r_reason = `V_TRANSLATE;
                1: r_reason = `DROP_FCS;
                2: r_reason = `DROP_FRAG_ICMP;
                3: r_reason = `DROP_NO_RULE;
                4: r_reason = `DROP_FRAG_ZERO_UDP;
                5: r_reason = `DROP_LOOKUP_LOST;
                default: r_reason = `V_TRANSLATE;
            endcase
            // the number of the queried entry or of its neighbour, which the
            // entry may hold by the time the query is taken
            q_index = 9'd100 + ($random(seed) & 3);
            check_value = ref_number[($random(seed) & 1) ? q_index : q_index ^ 9'd1];
            cycle_in(($random(seed) & 3) != 0, r_kind == 2'd3 ? `FK_NONE : r_kind,
                     $random(seed) & 1, r_index, r_tag,
                     make_desc(`V_TRANSLATE, $random(seed), $random(seed)),
                     upd_ready && ($random(seed) & 3) == 0, 9'd100 + ($random(seed) & 3),
                     r_reason, $random(seed),
                     ($random(seed) & 3) == 0 && q_qry_wr - q_qry_rd < 3, $random(seed),
                     q_index, $random(seed) & 1);
            if ((n % 5000) == 4999)
                idle(($random(seed) & 1) ? 3000 : 20);
        end
        idle(40);

        if (exp_desc_rd != exp_desc_wr || exp_ans_rd != exp_ans_wr) begin
            $display("ERROR %0d records and %0d answers missing", exp_desc_wr - exp_desc_rd,
                     exp_ans_wr - exp_ans_rd);
            errors = errors + 1;
        end
        $display("records %0d, answers %0d, checks %0d, errors %0d", exp_desc_wr, exp_ans_wr,
                 checks, errors);
        if (errors == 0 && checks > 1000)
            $display("PASS tb_fragment_tracker");
        else
            $display("FAIL tb_fragment_tracker");
        $finish;
    end

endmodule
