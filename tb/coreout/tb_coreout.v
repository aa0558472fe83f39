// ============================================================================
// tb_coreout.v : admission and rebuild unit testbench
// ============================================================================

`timescale 1ns/1ps
`include "relay_defs.vh"

module tb_coreout;

    parameter DIRECTION = 0;
    localparam KEY_W       = DIRECTION ? 81 : 273;
    localparam RES_W       = DIRECTION ? `DNRES_W : `UPRES_W;
    localparam REQ_BEATS   = DIRECTION ? `DN_REQ_BEATS : `UP_REQ_BEATS;
    localparam WORDS       = DIRECTION ? 4 : 1;
    localparam MAX_FRAMES  = 64;
    localparam MAX_PENDING = 256;
    localparam FIFO_SLOTS  = 1024;
    localparam FIFO_DELAY  = 3;
    // A batch takes at most about 6,500 cycles, so a stuck one fails early
    localparam TIMEOUT     = 40000;
    localparam MAX_INJECT  = 8;

    reg clk = 1'b0;
    always #5 clk = ~clk;
    reg rst = 1'b1;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg                 desc_valid = 1'b0;
    reg [`PREC_W-1:0]   desc_data  = 0;
    reg                 end_valid  = 1'b0;
    reg [1:0]           end_port   = 0;
    reg [8:0]           end_start  = 0;
    reg [13:0]          end_len    = 0;
    reg                 end_error  = 1'b0;
    reg                 end_trunc  = 1'b0;
    reg                 sum_valid  = 1'b0;
    reg [1:0]           sum_port   = 0;
    reg [15:0]          l4_sum     = 0;
    reg                 hs_wr_en   = 1'b0;
    reg [7:0]           hs_wr_addr = 0;
    reg [63:0]          hs_wr_data = 0;
    wire                req_valid;
    reg                 req_ready  = 1'b0;
    wire [71:0]         req_data;
    reg  [9:0]          req_free   = 0;
    reg                 req_active = 1'b0;
    reg                 res_valid  = 1'b0;
    wire                res_ready;
    reg  [71:0]         res_data   = 0;
    reg                 res_active = 1'b0;
    reg                 lookup_epoch_bump = 1'b0;
    reg  [3:0]          port_service = 4'hF;
    wire                pb_rd_en;
    wire [10:0]         pb_rd_addr;
    reg  [63:0]         pb_rd_data;
    wire [3:0]          tx_valid;
    reg  [3:0]          tx_ready = 4'h0;
    wire [255:0]        tx_data;
    wire [3:0]          tx_last;
    wire [11:0]         tx_bytes;
    wire [3:0]          tx_error;
    wire                rel_a_valid, rel_b_valid;
    wire [1:0]          rel_a_port, rel_b_port;
    wire [8:0]          rel_a_start, rel_b_start;
    reg  [191:0]        own_mac, next_hop_mac;
    reg  [10:0]         mtu = 11'd1500;
    reg  [127:0]        dmr = 128'd0;
    reg  [7:0]          dmr_len = 8'd96;
    wire                a_cnt_valid;
    wire [11:0]         a_cnt_index;
    wire [1:0]          b_cnt_valid;
    wire [23:0]         b_cnt_index;
    wire                quote_valid;
    wire [1:0]          quote_context;
    wire [2:0]          quote_index;
    wire [63:0]         quote_data;
    wire                reply_valid;
    wire [1:0]          reply_context;
    wire [1:0]          reply_port;
    reg                 reply_taken   = 1'b0;
    reg                 reply_dropped = 1'b0;
    reg                 inject_valid  = 1'b0;
    wire                inject_ready;
    reg  [1:0]          inject_port   = 2'd0;
    reg  [63:0]         inject_data   = 64'd0;
    reg                 inject_last   = 1'b0;
    reg  [2:0]          inject_bytes  = 3'd0;

    coreout_top #(.DIRECTION(DIRECTION)) dut (
        .clk (clk), .rst (rst),
        .desc_valid (desc_valid), .desc_data (desc_data),
        .upd_ready (1'b1), .ans_valid (1'b0), .ans_port (2'd0), .ans_pending (1'b0),
        .ans_verdict (5'd0), .ans_egress (2'd0),
        .end_valid (end_valid), .end_port (end_port), .end_start (end_start),
        .end_len (end_len), .end_error (end_error), .end_trunc (end_trunc),
        .sum_valid (sum_valid), .sum_port (sum_port), .l4_sum (l4_sum),
        .hs_wr_en (hs_wr_en), .hs_wr_addr (hs_wr_addr), .hs_wr_data (hs_wr_data),
        .req_valid (req_valid), .req_ready (req_ready), .req_data (req_data),
        .req_free (req_free), .req_active (req_active),
        .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
        .res_active (res_active),
        .lookup_epoch_bump (lookup_epoch_bump), .port_service (port_service),
        .pb_rd_en (pb_rd_en), .pb_rd_addr (pb_rd_addr), .pb_rd_data (pb_rd_data),
        .tx_valid (tx_valid), .tx_ready (tx_ready), .tx_data (tx_data),
        .tx_last (tx_last), .tx_bytes (tx_bytes), .tx_error (tx_error),
        .rel_a_valid (rel_a_valid), .rel_a_port (rel_a_port), .rel_a_start (rel_a_start),
        .rel_b_valid (rel_b_valid), .rel_b_port (rel_b_port), .rel_b_start (rel_b_start),
        .own_mac (own_mac), .next_hop_mac (next_hop_mac), .mtu (mtu),
        .dmr (dmr), .dmr_len (dmr_len),
        .quote_valid (quote_valid), .quote_context (quote_context),
        .quote_index (quote_index), .quote_data (quote_data),
        .reply_valid (reply_valid), .reply_context (reply_context), .reply_port (reply_port),
        .reply_taken (reply_taken), .reply_dropped (reply_dropped),
        .inject_valid (inject_valid), .inject_ready (inject_ready), .inject_port (inject_port),
        .inject_data (inject_data), .inject_last (inject_last), .inject_bytes (inject_bytes),
        .admission_cnt_valid (a_cnt_valid), .admission_cnt_index (a_cnt_index),
        .rebuild_cnt_valid (b_cnt_valid), .rebuild_cnt_index (b_cnt_index)
    );

    // ------------------------------------------------------------------------
    // Payload buffer model, data two cycles after the address
    // ------------------------------------------------------------------------
    reg [63:0] payload [0:2047];
    reg [63:0] payload_stage;
    always @(posedge clk) begin
        if (pb_rd_en)
            payload_stage <= payload[pb_rd_addr];
        pb_rd_data <= payload_stage;
    end

    // ------------------------------------------------------------------------
    // Batch tables
    // ------------------------------------------------------------------------
    integer vectors, log, status, seed;
    reg [8*8-1:0] token;

    integer frame_count;
    integer f_id     [0:MAX_FRAMES-1];
    integer f_port   [0:MAX_FRAMES-1];
    integer f_start  [0:MAX_FRAMES-1];
    integer f_len    [0:MAX_FRAMES-1];
    integer f_error  [0:MAX_FRAMES-1];
    integer f_trunc  [0:MAX_FRAMES-1];
    integer f_gap    [0:MAX_FRAMES-1];
    integer f_hold   [0:MAX_FRAMES-1];
    integer f_split  [0:MAX_FRAMES-1];
    integer f_egress [0:MAX_FRAMES-1];
    integer f_slot   [0:MAX_FRAMES-1];
    integer f_asked  [0:MAX_FRAMES-1];
    integer f_jobs   [0:MAX_FRAMES-1];
    reg [`PREC_W-1:0]  f_rec [0:MAX_FRAMES-1];
    reg [KEY_W-1:0]    f_key [0:MAX_FRAMES-1];
    reg [15:0]         f_sum [0:MAX_FRAMES-1];
    reg [RES_W-1:0]    f_res [0:MAX_FRAMES-1];

    integer dmr_len_read;
    integer b_service, b_stall_mask, b_stall_until, b_ready, b_mtu, b_bump_at;
    integer b_lat_min, b_lat_max, b_capacity, b_read_stop, b_reset_mode;

    // per-port sequencers
    integer seq_next  [0:3];
    integer seq_last  [0:3];
    integer seq_phase [0:3];
    integer seq_wait  [0:3];
    integer seq_frame [0:3];
    integer seq_end   [0:3];
    integer seq_word  [0:3];
    integer seq_early [0:3];
    integer slot_now  [0:3];

    localparam PH_GAP    = 0;
    localparam PH_HEADER = 1;
    localparam PH_RECORD = 2;
    localparam PH_END    = 3;

    // request FIFO model: beats with their write cycle
    reg [71:0] rq_data  [0:FIFO_SLOTS-1];
    integer    rq_cycle [0:FIFO_SLOTS-1];
    integer    rq_head, rq_tail;
    integer    rq_seen  [0:FIFO_DELAY-1];
    reg [71:0] rq_beat  [0:REQ_BEATS-1];
    integer    rq_count;

    // lookup responder: results in request order
    integer pend_frame [0:MAX_PENDING-1];
    reg [7:0] pend_tag [0:MAX_PENDING-1];
    reg [3:0] pend_epoch [0:MAX_PENDING-1];
    integer pend_due [0:MAX_PENDING-1];
    integer pend_head, pend_tail;
    integer res_beat, res_parked, bump_cycle;

    // lookup reset
    integer reset_at, reset_done;

    // job link probe
    integer job_beat, job_frame, job_egress_now;
    reg [3:0] head_busy;

    // relay frames offered to the upstream merge, and the downstream
    // fragmentation-needed requests with the quote words seen per context
    integer inject_count, inject_next, inject_word;
    integer j_port   [0:MAX_INJECT-1];
    integer j_offset [0:MAX_INJECT-1];
    integer j_len    [0:MAX_INJECT-1];
    reg [63:0] j_data [0:MAX_INJECT*16-1];
    reg        inject_fire;
    reg [63:0] quote_seen [0:31];
    integer    reply_wait, reply_count;
    reg [223:0] quote_bytes;

    // TX sinks
    reg [7:0] out_bytes [0:4*2048-1];
    integer out_count [0:3];
    integer out_first [0:3];

    integer cycle, batch, batch_start, released, idle, activity;
    integer i, j, p, k, w, words, found, hs_taken;
    reg [63:0] word;
    reg [47:0] own_address, hop_address;
    reg [KEY_W-1:0] key;
    reg [31:0] header;
    reg [255:0] addresses;
    reg [71:0] beat;
    reg desc_taken, end_taken, sum_taken;
    reg req_fire, res_fire;
    reg [3:0] epoch;
    reg [3:0] tx_fire;
    reg [1023:0] text;

    // The run stops after 50 errors, and the cut log then fails the checker
    integer errors = 0;

    task error;
        input [1023:0] message;
        begin
            errors = errors + 1;
            $fwrite(log, "ERROR cycle %0d: %0s\n", cycle, message);
            $display("FAIL cycle %0d: %0s", cycle, message);
            if (errors == 50) begin
                $fwrite(log, "ERROR stopped after 50 errors\n");
                $fclose(log);
                $display("FAIL: stopped after 50 errors");
                $finish;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Beat contents
    // ------------------------------------------------------------------------
    // Address word n of a frame's lookup result, in the JOB order
    function [63:0] address_word;
        input integer frame;
        input integer n;
        reg [RES_W-1:0] result;
        begin
            result = f_res[frame];
            if (DIRECTION)
                address_word = result[13 + 64*n +: 64];
            else
                address_word = result[76:13];
        end
    endfunction

    function [71:0] result_beat;
        input integer frame;
        input integer n;
        input [7:0]   tag;
        input [3:0]   epoch_of;
        reg [RES_W-1:0] result;
        begin
            result_beat = 72'd0;
            if (frame >= 0) begin
                result = f_res[frame];
                if (n == 0) begin
                    result_beat[`RESB_VERDICT] = result[4:0];
                    result_beat[`RESB_RULE]    = result[12:5];
                end else
                    result_beat[63:0] = address_word(frame, n - 1);
            end
            if (n == 0) begin
                result_beat[`RESB_TAG]   = tag;
                result_beat[`RESB_EPOCH] = epoch_of;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Vector reading
    // ------------------------------------------------------------------------
    task read_batch;
        begin
            status = $fscanf(vectors, "%d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                             b_service, b_stall_mask, b_stall_until, b_ready, b_mtu,
                             b_bump_at, b_lat_min, b_lat_max, b_capacity, b_read_stop,
                             b_reset_mode, frame_count, inject_count);
            if (status != 13 || frame_count > MAX_FRAMES || b_capacity > 512
                || inject_count > MAX_INJECT) begin
                $display("FAIL: bad batch header");
                $finish;
            end
            for (i = 0; i < frame_count; i = i + 1) begin
                status = $fscanf(vectors, " F %d %d %h %d %h %h %h %h %d %d %d %d %d %d\n",
                                 f_id[i], f_port[i], f_start[i], f_len[i], f_rec[i], f_key[i],
                                 f_sum[i], f_res[i], f_error[i], f_trunc[i], f_gap[i],
                                 f_hold[i], f_split[i], f_egress[i]);
                if (status != 14) begin
                    $display("FAIL: bad frame record %0d", i);
                    $finish;
                end
                f_asked[i] = 0;
                f_jobs[i] = 0;
                f_slot[i] = -1;
                words = (f_len[i] + 7) / 8;
                for (w = 0; w < words; w = w + 1) begin
                    status = $fscanf(vectors, " W %h\n", word);
                    if (status != 1) begin
                        $display("FAIL: bad payload word of frame record %0d", i);
                        $finish;
                    end
                    payload[f_port[i] * 512 + (f_start[i] + w) % 512] = word;
                end
            end
            for (i = 0; i < inject_count; i = i + 1) begin
                status = $fscanf(vectors, " J %d %d %d\n", j_port[i], j_offset[i], j_len[i]);
                if (status != 3 || j_len[i] > 128) begin
                    $display("FAIL: bad relay frame record %0d", i);
                    $finish;
                end
                for (w = 0; w < (j_len[i] + 7) / 8; w = w + 1) begin
                    status = $fscanf(vectors, " W %h\n", word);
                    if (status != 1) begin
                        $display("FAIL: bad word of relay frame record %0d", i);
                        $finish;
                    end
                    j_data[i * 16 + w] = word;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Request beats, as the lookup side joins them
    // ------------------------------------------------------------------------
    task take_request;
        begin
            if (DIRECTION) begin
                header = {3'd0, rq_beat[0][28:0]};
                if (rq_beat[0][71:29] != 0 || rq_beat[1][71:64] != 0)
                    error("request beat with unused bits set");
                key = {header[28:12], rq_beat[1][63:0]};
            end else begin
                header = {rq_beat[3][71:64], rq_beat[2][71:64], rq_beat[1][71:64], rq_beat[0][71:64]};
                if (header[31:29] != 0)
                    error("request header with unused bits set");
                key = {header[28:12], rq_beat[2][63:0], rq_beat[3][63:0],
                       rq_beat[0][63:0], rq_beat[1][63:0]};
            end
            found = -1;
            for (i = 0; i < frame_count; i = i + 1)
                if (f_key[i] == key)
                    found = i;
            if (found < 0) begin
                $sformat(text, "request for an unknown key %h", key);
                error(text);
            end else begin
                if (f_rec[found][`PREC_VERDICT] != `V_TRANSLATE) begin
                    $sformat(text, "request for frame %0d, which needs no lookup", f_id[found]);
                    error(text);
                end
                if (f_asked[found]) begin
                    $sformat(text, "second request for frame %0d", f_id[found]);
                    error(text);
                end
                f_asked[found] = 1;
            end
            pend_frame[pend_tail % MAX_PENDING] = found;
            pend_tag[pend_tail % MAX_PENDING] = header[7:0];
            pend_epoch[pend_tail % MAX_PENDING] = header[11:8];
            k = cycle + b_lat_min + $unsigned($random(seed)) % (b_lat_max - b_lat_min);
            if (found >= 0 && k < batch_start + f_hold[found])
                k = batch_start + f_hold[found];
            pend_due[pend_tail % MAX_PENDING] = k;
            pend_tail = pend_tail + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Job beats between the admission and the rebuild
    // ------------------------------------------------------------------------
    task check_job;
        begin
            for (p = 0; p < 4; p = p + 1)
                if (dut.job_done[p]) begin
                    if (!head_busy[p]) begin
                        $sformat(text, "job_done for the free head %0d", p);
                        error(text);
                    end
                    head_busy[p] = 1'b0;
                end

            if (dut.job_valid === 1'b1) begin
                beat = dut.job_data;
                if (job_beat == 0) begin
                    job_egress_now = dut.job_egress;
                    if (head_busy[job_egress_now]) begin
                        $sformat(text, "job sent to the busy head %0d", job_egress_now);
                        error(text);
                    end
                    head_busy[job_egress_now] = 1'b1;
                    job_frame = -1;
                    for (i = 0; i < frame_count; i = i + 1)
                        if (beat[`JOB_PORT] == f_port[i] && beat[`JOB_START] == f_start[i])
                            job_frame = i;
                    if (job_frame < 0) begin
                        $sformat(text, "job for an unknown ring word %0d.%0d", beat[`JOB_PORT], beat[`JOB_START]);
                        error(text);
                    end else begin
                        i = job_frame;
                        f_jobs[i] = f_jobs[i] + 1;
                        if (f_egress[i] < 0 || f_jobs[i] > 1) begin
                            $sformat(text, "job for frame %0d, which the admission must drop or has sent", f_id[i]);
                            error(text);
                        end else if (job_egress_now != f_egress[i]) begin
                            $sformat(text, "job for frame %0d to egress %0d, expected %0d",
                                     f_id[i], job_egress_now, f_egress[i]);
                            error(text);
                        end
                        if (beat[71] != 0 || beat[`JOBB_ICMP] != f_rec[i][`PREC_ICMP] ||
                            beat[`JOB_LEN] != f_len[i] ||
                            beat[`JOB_PROTO] != f_rec[i][`PREC_PROTO] ||
                            beat[`JOB_L4_OFFSET] != f_rec[i][`PREC_L4_OFFSET] ||
                            beat[`JOB_FRAG] != f_rec[i][`PREC_FRAG] ||
                            beat[`JOB_FIRST_FRAG] != f_rec[i][`PREC_FIRST_FRAG] ||
                            beat[`JOB_RULE] != f_res[i][12:5] ||
                            beat[`JOBB_L4_SUM] != f_sum[i]) begin
                            $sformat(text, "job header beat %h of frame %0d wrong", beat, f_id[i]);
                            error(text);
                        end
                    end
                    job_beat = 1;
                end else begin
                    if (dut.job_egress != job_egress_now)
                        error("job beats of one job with two egress ports");
                    if (job_frame >= 0 && beat != {f_rec[job_frame][`PREC_CLASS],
                                                   address_word(job_frame, job_beat - 1)}) begin
                        $sformat(text, "job address beat %0d %h of frame %0d, expected %h", job_beat,
                                 beat, f_id[job_frame], {f_rec[job_frame][`PREC_CLASS],
                                                         address_word(job_frame, job_beat - 1)});
                        error(text);
                    end
                    job_beat = job_beat == WORDS ? 0 : job_beat + 1;
                end
            end else if (job_beat != 0) begin
                error("job beats not on consecutive cycles");
                job_beat = 0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Job take in the rebuild contexts
    // ------------------------------------------------------------------------
    // A context takes its job in S_IDLE with its head valid. Its input buffer
    // must then be empty, with no read in flight or granted in that cycle,
    // because a word left over would lead the next frame's payload.
    wire [3:0] take_now, take_grant;
    wire [4:0] take_stock [0:3];
    wire [2:0] take_inflight [0:3];
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : take
            assign take_now[g]      = dut.rebuild.egress[g].engine.state == 3'd0
                                      && dut.rebuild.egress[g].engine.job_valid;
            assign take_grant[g]    = dut.rebuild.egress[g].engine.read_grant;
            assign take_stock[g]    = dut.rebuild.egress[g].engine.stock;
            assign take_inflight[g] = dut.rebuild.egress[g].engine.inflight;
        end
    endgenerate
    integer takes = 0;

    task check_take;
        begin
            for (p = 0; p < 4; p = p + 1)
                if (take_now[p] === 1'b1) begin
                    takes = takes + 1;
                    if (take_stock[p] !== 5'd0 || take_inflight[p] !== 3'd0 || take_grant[p] !== 1'b0) begin
                        $sformat(text, "context %0d takes a job with %0d words in its buffer, %0d reads in flight, grant %b",
                                 p, take_stock[p], take_inflight[p], take_grant[p]);
                        error(text);
                    end
                end
        end
    endtask

    // ------------------------------------------------------------------------
    // Lookup domain reset: both FIFOs inactive and emptied, bump after
    // ------------------------------------------------------------------------
    task lookup_reset;
        begin
            $fwrite(log, "RESET %0d\n", cycle);
            reset_at   = cycle;
            reset_done = 1;
            rq_head    = rq_tail;
            rq_count   = 0;
            pend_head  = pend_tail;
            res_beat   = 0;
            res_parked = 0;
            res_valid  = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Main loop
    // ------------------------------------------------------------------------
    initial begin
        begin : open_files
            reg [8*256-1:0] vector_name, log_name;
            if (!$value$plusargs("vectors=%s", vector_name) || !$value$plusargs("log=%s", log_name)) begin
                $display("FAIL: +vectors= and +log= are required");
                $finish;
            end
            vectors = $fopen(vector_name, "r");
            log = $fopen(log_name, "w");
            if (vectors == 0 || log == 0) begin
                $display("FAIL: cannot open vector or log file");
                $finish;
            end
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        status = $fscanf(vectors, " %s", token);
        for (k = 0; k < 4; k = k + 1) begin
            status = $fscanf(vectors, " %h %h", own_address, hop_address);
            own_mac[k*48 +: 48] = own_address;
            next_hop_mac[k*48 +: 48] = hop_address;
        end
        status = $fscanf(vectors, " %s %h %d", token, dmr, dmr_len_read);
        if (token[7:0] != "D") begin
            $display("FAIL: bad vector file, no DMR line");
            $finish;
        end
        dmr_len = dmr_len_read[7:0];

        cycle = 0;
        epoch = 4'd0;
        for (p = 0; p < 4; p = p + 1)
            slot_now[p] = 0;
        head_busy = 4'h0;
        job_beat = 0;
        repeat (10) @(posedge clk);
        #1 rst = 1'b0;
        batch = 0;

        forever begin
            status = $fscanf(vectors, " %s", token);
            if (token[7:0] == "D") begin
                status = $fscanf(vectors, " %h %d", dmr, dmr_len_read);
                dmr_len = dmr_len_read[7:0];
                status = $fscanf(vectors, " %s", token);
            end
            if (token[7:0] == "X") begin
                if (takes == 0)
                    error("no job take seen in the rebuild contexts");
                $fwrite(log, "DONE %0d\n", cycle);
                $fclose(log);
                $display("simulation finished at cycle %0d, %0d job takes checked", cycle, takes);
                $finish;
            end
            if (token[7:0] != "B") begin
                $display("FAIL: bad vector file");
                $finish;
            end
            read_batch;
            port_service = b_service[3:0];
            mtu = b_mtu[10:0];
            batch_start = cycle;
            $fwrite(log, "BATCH %0d %0d\n", batch, cycle);

            for (p = 0; p < 4; p = p + 1) begin
                seq_next[p] = -1;
                seq_last[p] = -1;
                seq_phase[p] = PH_GAP;
                out_count[p] = 0;
                for (i = frame_count - 1; i >= 0; i = i - 1)
                    if (f_port[i] == p)
                        seq_next[p] = i;
                for (i = 0; i < frame_count; i = i + 1)
                    if (f_port[i] == p)
                        seq_last[p] = i;
                seq_frame[p] = seq_next[p];
                seq_end[p] = cycle;
                seq_wait[p] = seq_next[p] >= 0 ? f_gap[seq_next[p]] : 0;
            end
            pend_head = 0;
            pend_tail = 0;
            rq_head = 0;
            rq_tail = 0;
            rq_count = 0;
            for (k = 0; k < FIFO_DELAY; k = k + 1)
                rq_seen[k] = 0;
            res_beat = 0;
            res_parked = 0;
            bump_cycle = -1000;
            reset_at = -1000;
            reset_done = 0;
            released = 0;
            idle = 0;
            inject_next = 0;
            inject_word = 0;
            reply_wait = -1;
            reply_count = 0;

            while (!(released == frame_count && pend_head == pend_tail && idle > 300)) begin
                if (cycle - batch_start > TIMEOUT) begin
                    $fwrite(log, "TIMEOUT %0d %0d\n", batch, cycle);
                    $fclose(log);
                    $display("FAIL: batch %0d timed out", batch);
                    $finish;
                end

                // sample transfers of this cycle
                @(negedge clk);
                req_fire = req_valid && req_ready;
                res_fire = res_valid && res_ready;
                if (lookup_epoch_bump) begin
                    epoch = epoch + 4'd1;
                    bump_cycle = cycle;
                end

                tx_fire  = tx_valid & tx_ready;
                inject_fire = inject_valid && inject_ready;
                activity = req_fire || res_fire || (|tx_fire) || (|tx_valid) || desc_valid
                           || end_valid || rel_a_valid || rel_b_valid || dut.job_valid
                           || inject_next < inject_count || reply_valid;

                if (quote_valid)
                    quote_seen[{quote_context, quote_index}] = quote_data;

                if (rel_a_valid) begin
                    $fwrite(log, "RA %0d %0d %0d\n", rel_a_port, rel_a_start, cycle);
                    released = released + 1;
                end
                if (rel_b_valid) begin
                    $fwrite(log, "RB %0d %0d %0d\n", rel_b_port, rel_b_start, cycle);
                    released = released + 1;
                end
                if (a_cnt_valid)
                    $fwrite(log, "C %0d\n", a_cnt_index);
                if (b_cnt_valid[0])
                    $fwrite(log, "C %0d\n", b_cnt_index[11:0]);
                if (b_cnt_valid[1])
                    $fwrite(log, "C %0d\n", b_cnt_index[23:12]);

                check_job;
                check_take;

                // request beats into the FIFO model
                if (req_fire) begin
                    rq_data[rq_tail % FIFO_SLOTS] = req_data;
                    rq_cycle[rq_tail % FIFO_SLOTS] = cycle;
                    rq_tail = rq_tail + 1;
                end

                // lookup side: joins request beats on 95% of cycles once the
                // batch lets it read
                if (rq_head != rq_tail && cycle >= rq_cycle[rq_head % FIFO_SLOTS] + FIFO_DELAY &&
                    cycle >= batch_start + b_read_stop && ($unsigned($random(seed)) % 100) < 95) begin
                    rq_beat[rq_count] = rq_data[rq_head % FIFO_SLOTS];
                    rq_head = rq_head + 1;
                    rq_count = rq_count + 1;
                    if (rq_count == REQ_BEATS) begin
                        take_request;
                        rq_count = 0;
                    end
                end

                // result beats taken
                if (res_fire) begin
                    res_beat = res_beat + 1;
                    if (res_beat == WORDS + 1) begin
                        if (pend_frame[pend_head % MAX_PENDING] >= 0)
                            $fwrite(log, "L %0d %0d\n", f_id[pend_frame[pend_head % MAX_PENDING]], cycle);
                        pend_head = pend_head + 1;
                        res_beat = 0;
                    end else if (res_beat == 1 && pend_frame[pend_head % MAX_PENDING] >= 0 &&
                                 f_split[pend_frame[pend_head % MAX_PENDING]])
                        res_parked = 1;
                end

                // lookup reset once a request is half written and a result
                // half read
                if (b_reset_mode && !reset_done && res_parked && req_fire &&
                    rq_tail % REQ_BEATS != 0)
                    lookup_reset;

                // TX sinks
                for (p = 0; p < 4; p = p + 1)
                    if (tx_fire[p]) begin
                        if (out_count[p] == 0)
                            out_first[p] = cycle;
                        k = tx_last[p] ? (tx_bytes[p*3 +: 3] == 0 ? 8 : tx_bytes[p*3 +: 3]) : 8;
                        for (j = 0; j < k; j = j + 1)
                            out_bytes[p * 2048 + out_count[p] + j] = tx_data[p*64 + 63 - 8*j -: 8];
                        out_count[p] = out_count[p] + k;
                        if (tx_error[p]) begin
                            $sformat(text, "tx_error on port %0d", p);
                            error(text);
                        end
                        if (tx_last[p]) begin
                            $fwrite(log, "T %0d %0d %0d ", p, out_first[p], cycle);
                            for (j = 0; j < out_count[p]; j = j + 1)
                                $fwrite(log, "%02x", out_bytes[p * 2048 + j]);
                            $fwrite(log, "\n");
                            out_count[p] = 0;
                        end
                    end

                @(posedge clk);
                cycle = cycle + 1;
                #1;

                // ingress side: the parser's header writes, one record with
                // its sum and one end event per cycle
                desc_valid = 1'b0;
                end_valid  = 1'b0;
                sum_valid  = 1'b0;
                hs_wr_en   = 1'b0;
                desc_taken = 1'b0;
                end_taken  = 1'b0;
                sum_taken  = 1'b0;
                hs_taken   = 0;
                for (j = 0; j < 4; j = j + 1) begin
                    p = (j + cycle) % 4;
                    i = seq_frame[p];
                    if (i >= 0) begin
                        if (seq_phase[p] == PH_GAP) begin
                            if (seq_wait[p] > 0)
                                seq_wait[p] = seq_wait[p] - 1;
                            else begin
                                seq_phase[p] = PH_HEADER;
                                seq_word[p]  = 0;
                                seq_early[p] = ($unsigned($random(seed)) % 4) == 0;
                                f_slot[i]    = slot_now[p];
                            end
                        end

                        // words 0 to 7 into the port's current slot
                        if (seq_phase[p] == PH_HEADER && !hs_taken) begin
                            hs_taken   = 1;
                            hs_wr_en   = 1'b1;
                            hs_wr_addr = {p[1:0], f_slot[i][2:0], seq_word[p][2:0]};
                            hs_wr_data = payload[p * 512 + (f_start[i] + seq_word[p]) % 512];
                            seq_word[p] = seq_word[p] + 1;
                            if (seq_word[p] == 8 || seq_word[p] == (f_len[i] + 7) / 8)
                                seq_phase[p] = PH_RECORD;
                        end

                        // The record may come in the cycle of the last header
                        // write, early or with the end event. A frame takes
                        // (length + FCS + preamble + gap) * 0.8 cycles at 1 Gb/s.
                        if (seq_phase[p] == PH_RECORD && !desc_taken && !sum_taken &&
                            (seq_early[p] || (!end_taken &&
                             cycle >= seq_end[p] + ((f_len[i] + 24) * 8 + 9) / 10))) begin
                            desc_taken = 1'b1;
                            desc_valid = 1'b1;
                            desc_data  = f_rec[i];
                            desc_data[`PREC_SLOT] = f_slot[i][2:0];
                            sum_taken  = 1'b1;
                            sum_valid  = 1'b1;
                            sum_port   = p;
                            l4_sum     = f_sum[i];
                            if (f_rec[i][`PREC_VERDICT] == `V_TRANSLATE)
                                slot_now[p] = (slot_now[p] + 1) % 8;
                            seq_phase[p] = PH_END;
                        end
                        if (seq_phase[p] == PH_END && !end_taken && (!seq_early[p] || !desc_valid ||
                            desc_data[`PREC_PORT] != p) &&
                            cycle >= seq_end[p] + ((f_len[i] + 24) * 8 + 9) / 10) begin
                            end_taken  = 1'b1;
                            end_valid  = 1'b1;
                            end_port   = p;
                            end_start  = f_start[i];
                            end_len    = f_len[i];
                            end_error  = f_error[i] != 0;
                            end_trunc  = f_trunc[i] != 0;
                            $fwrite(log, "E %0d %0d\n", f_id[i], cycle);
                            seq_end[p] = cycle;
                            if (i == seq_last[p])
                                seq_frame[p] = -1;
                            else begin
                                k = i + 1;
                                while (f_port[k] != p)
                                    k = k + 1;
                                seq_frame[p] = k;
                                seq_wait[p] = f_gap[k];
                            end
                            seq_phase[p] = PH_GAP;
                        end
                    end
                end

                // request FIFO model: ready while not full, free count from
                // reads seen FIFO_DELAY cycles late, so it never overstates
                req_active = !(reset_done && cycle >= reset_at + 1 && cycle < reset_at + 41);
                for (k = FIFO_DELAY - 1; k > 0; k = k - 1)
                    rq_seen[k] = rq_seen[k - 1];
                rq_seen[0] = rq_head;
                req_ready = req_active && rq_tail - rq_head < b_capacity;
                req_free  = req_active ? b_capacity - (rq_tail - rq_seen[FIFO_DELAY - 1]) : 10'd0;
                res_active = req_active;
                lookup_epoch_bump = (b_bump_at != 0 && cycle == batch_start + b_bump_at) ||
                                    (reset_done && cycle == reset_at + 4);

                // result FIFO model: a beat stays offered until taken, and a
                // split result waits after its header beat until the bump
                if (res_parked && cycle > bump_cycle + 2 && bump_cycle >= batch_start)
                    res_parked = 0;
                if (!res_active)
                    res_valid = 1'b0;
                else if (!res_valid || res_fire) begin
                    res_valid = 1'b0;
                    if (pend_head != pend_tail && pend_due[pend_head % MAX_PENDING] <= cycle &&
                        !res_parked && ($unsigned($random(seed)) % 100) < 85) begin
                        res_valid = 1'b1;
                        res_data  = result_beat(pend_frame[pend_head % MAX_PENDING], res_beat,
                                                pend_tag[pend_head % MAX_PENDING],
                                                pend_epoch[pend_head % MAX_PENDING]);
                    end
                end

                // relay frames, one word offered on 80% of cycles, the port
                // held for the whole frame
                if (inject_fire) begin
                    inject_word = inject_word + 1;
                    if (inject_last) begin
                        inject_next = inject_next + 1;
                        inject_word = 0;
                    end
                end
                if (!inject_valid || inject_fire) begin
                    inject_valid = 1'b0;
                    if (inject_next < inject_count && cycle >= batch_start + j_offset[inject_next]
                        && ($unsigned($random(seed)) % 100) < 80) begin
                        i = inject_next;
                        words = (j_len[i] + 7) / 8;
                        inject_valid = 1'b1;
                        inject_port  = j_port[i];
                        inject_data  = j_data[i * 16 + inject_word];
                        inject_last  = inject_word == words - 1;
                        inject_bytes = inject_word == words - 1 ? j_len[i] % 8 : 0;
                    end
                end

                // fragmentation-needed requests: taken after 2 to 17 cycles,
                // every second one reported as dropped, with the quote of
                // the requesting context logged as frame bytes 14 to 41
                reply_taken = 1'b0;
                if (reply_valid && reply_wait < 0)
                    reply_wait = 2 + $unsigned($random(seed)) % 16;
                else if (reply_wait > 0)
                    reply_wait = reply_wait - 1;
                else if (reply_wait == 0) begin
                    reply_taken   = 1'b1;
                    reply_dropped = reply_count % 2;
                    reply_count   = reply_count + 1;
                    reply_wait    = -2;
                    quote_bytes = {quote_seen[{reply_context, 3'd1}][15:0],
                                   quote_seen[{reply_context, 3'd2}],
                                   quote_seen[{reply_context, 3'd3}],
                                   quote_seen[{reply_context, 3'd4}],
                                   quote_seen[{reply_context, 3'd5}][63:48]};
                    $fwrite(log, "Q %0d %0d %0d %h\n", reply_port, reply_dropped, cycle, quote_bytes);
                end else if (reply_wait == -2)
                    reply_wait = -1;

                // egress readiness
                for (p = 0; p < 4; p = p + 1)
                    tx_ready[p] = (b_stall_mask[p] && cycle < batch_start + b_stall_until) ? 1'b0 :
                                  ($unsigned($random(seed)) % 100) < b_ready;

                idle = activity || pend_head != pend_tail ? 0 : idle + 1;
            end

            // every frame decided, every head free, every expected job sent
            if (head_busy != 4'h0 || job_beat != 0)
                error("a rebuild head still busy at the end of the batch");
            for (i = 0; i < frame_count; i = i + 1)
                if (f_egress[i] >= 0 && f_jobs[i] == 0) begin
                    $sformat(text, "frame %0d never sent as a job", f_id[i]);
                    error(text);
                end
            if (b_reset_mode && !reset_done)
                error("lookup reset not applied");
            $fwrite(log, "BATCHEND %0d %0d\n", batch, cycle);
            batch = batch + 1;
        end
    end

endmodule
