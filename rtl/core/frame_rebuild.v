// ============================================================================
// frame_rebuild.v : header rewrite, checksum fix and egress streams
// ============================================================================

`include "relay_defs.vh"

module frame_rebuild #(
    parameter DIRECTION = 0
) (
    input  wire                 clk,
    input  wire                 rst,

    // job beats, one message at a time with no gaps and no ready. Bits 71:66
    // of a beat are zero.
    input  wire                 job_valid,
    input  wire [1:0]           job_egress,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`BEAT_W-1:0]   job_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [3:0]           job_done,

    output reg                  pb_rd_en,
    output reg  [10:0]          pb_rd_addr,
    input  wire [63:0]          pb_rd_data,

    output wire [3:0]           tx_valid,
    input  wire [3:0]           tx_ready,
    output wire [4*64-1:0]      tx_data,
    output wire [3:0]           tx_last,
    output wire [4*3-1:0]       tx_bytes,
    output wire [3:0]           tx_error,

    output reg                  rel_b_valid,
    output reg  [1:0]           rel_b_port,
    output reg  [8:0]           rel_b_start,

    input  wire [191:0]         own_mac,
    input  wire [191:0]         next_hop_mac,
    input  wire [10:0]          mtu,
    input  wire [127:0]         dmr,
    input  wire [7:0]           dmr_len,

    // downstream: header words 1 to 5 of every frame as they are read, and
    // one fragmentation-needed request at a time, held until taken
    output wire                 quote_valid,
    output wire [1:0]           quote_context,
    output wire [2:0]           quote_index,
    output wire [63:0]          quote_data,
    output reg                  reply_valid,
    output reg  [1:0]           reply_context,
    output reg  [1:0]           reply_port,
    input  wire                 reply_taken,
    input  wire                 reply_dropped,

    // upstream: relay frames, each sent whole between two frames of its port
    input  wire                 inject_valid,
    output wire                 inject_ready,
    input  wire [1:0]           inject_port,
    input  wire [63:0]          inject_data,
    input  wire                 inject_last,
    input  wire [2:0]           inject_bytes,

    // slot 0 (bits 11:0) carries translated or the drop reason, slot 1
    // (bits 23:12) the per-rule count of a translated frame, or else one of
    // the relay counters 0x400 to 0x402
    output reg  [1:0]           cnt_valid,
    output reg  [23:0]          cnt_index
);

    // counter bases are aligned, so indices are ORed in
    localparam [11:0] COUNT_BASE = 12'h100 + 12'd32 * DIRECTION;
    localparam [7:0]  BODY_FIRST = DIRECTION ? 8'd3 : 8'd6;
    localparam [11:0] RULE_BASE  = 12'h200 + 12'd256 * DIRECTION;

    genvar g, k;
    integer i;

    // ------------------------------------------------------------------------
    // Job heads, assembled from the beats
    // ------------------------------------------------------------------------
    localparam ADDRESS_W = DIRECTION ? 256 : 64;
    localparam WORDS     = ADDRESS_W / `ADDR_WORD_W;
    localparam BEATS     = DIRECTION ? `DN_JOB_BEATS : `UP_JOB_BEATS;

    reg  [2:0] beat;
    wire       beat_head = beat == 3'd0;
    wire       beat_last = beat == BEATS - 1;

    always @(posedge clk or posedge rst)
        if (rst)
            beat <= 3'd0;
        else if (job_valid)
            beat <= beat_last ? 3'd0 : beat + 3'd1;

    wire [4*`JOB_W-1:0] head_job;
    reg  [15:0]         head_sum [0:3];
    reg  [3:0]          head_valid;

    // An ICMP error is described by its inner header, and its L4 offset is
    // that of the inner L4 header. The flag is registered with beat 0.
    wire [6:0] beat_l4    = job_data[39:33];
    wire       beat_error = DIRECTION ? beat_l4 == 7'd62 : beat_l4 == 7'd102 || beat_l4 == 7'd110;
    reg  [3:0] head_error;
    integer    h;

    always @(posedge clk)
        for (h = 0; h < 4; h = h + 1)
            if (job_valid && job_egress == h[1:0] && beat_head)
                head_error[h] <= beat_error;

    generate
        for (g = 0; g < 4; g = g + 1) begin : head
            wire                 take = job_valid && job_egress == g;
            reg  [49:0]          fields;
            reg  [15:0]          l4_sum;
            reg  [4:0]           icmp;
            reg  [7:0]           traffic;
            reg  [ADDRESS_W-1:0] address;
            reg  [`JOB_W-1:0]    job;

            always @(posedge clk)
                if (take && beat_head) begin
                    fields <= job_data[`JOBB_HEAD];
                    l4_sum <= job_data[`JOBB_L4_SUM];
                    icmp   <= job_data[`JOBB_ICMP];
                end

            // the traffic class of an upstream error comes with beat 1
            always @(posedge clk)
                if (take && beat == 3'd1)
                    traffic <= job_data[`JOBB_CLASS];

            for (k = 0; k < WORDS; k = k + 1) begin : word
                always @(posedge clk)
                    if (take && beat == k + 1)
                        address[`ADDR_WORD_W*k +: `ADDR_WORD_W] <= job_data[`ADDR_WORD_W-1:0];
            end

            always @* begin
                job                  = {`JOB_W{1'b0}};
                job[`JOBB_HEAD]      = fields;
                job[50 +: ADDRESS_W] = address;
                job[`JOB_L4_SUM]     = l4_sum;
                if (!DIRECTION) begin
                    job[`JOB_CLASS] = traffic;
                    job[`JOB_ICMP]  = icmp;
                end
            end

            assign head_job[g*`JOB_W +: `JOB_W] = job;
        end
    endgenerate

    // Address sum in ones' complement and carry-save form, every carry vector
    // rotated into bit 0 because 2^16 is 1 modulo 0xFFFF. Each address word is
    // reduced to a pair as it arrives and added to the running pair in the
    // next cycle, where the last pair is resolved with end-around carry. A
    // pair is zero only when every half is, so the result equals a fold of
    // the exact sum.
    function [31:0] csa;
        input [15:0] a, b, c;
        reg   [15:0] carry;
        begin
            carry = (a & b) | (a & c) | (b & c);
            csa   = {carry[14:0], carry[15], a ^ b ^ c};
        end
    endfunction

    wire [31:0] half_3 = csa(job_data[63:48], job_data[47:32], job_data[31:16]);
    wire [31:0] half_2 = csa(half_3[15:0], half_3[31:16], job_data[15:0]);

    reg        word_valid, word_last, word_high;
    reg [1:0]  word_egress;
    reg [15:0] word_s, word_c;
    reg [15:0] total_s, total_c;
    reg [15:0] high_s, high_c;

    always @(posedge clk or posedge rst)
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= job_valid && !beat_head;

    always @(posedge clk) begin
        word_last   <= beat_last;
        word_high   <= beat >= 3'd3;
        word_egress <= job_egress;
        word_s      <= half_2[15:0];
        word_c      <= half_2[31:16];
    end

    wire [31:0] pair_3   = csa(total_s, total_c, word_s);
    wire [31:0] pair_2   = csa(pair_3[15:0], pair_3[31:16], word_c);

    // end-around carry by carry select
    wire [16:0] add_0    = {1'b0, pair_2[15:0]} + {1'b0, pair_2[31:16]};
    wire [15:0] add_1    = pair_2[15:0] + pair_2[31:16] + 16'd1;
    wire [15:0] resolved = add_0[16] ? add_1 : add_0[15:0];

    // The pair is cleared by the last word, so the next job starts from zero
    // without a select in the add.
    always @(posedge clk or posedge rst)
        if (rst) begin
            total_s <= 16'd0;
            total_c <= 16'd0;
        end else if (word_valid) begin
            total_s <= word_last ? 16'd0 : pair_2[15:0];
            total_c <= word_last ? 16'd0 : pair_2[31:16];
        end

    always @(posedge clk)
        if (word_valid && word_last)
            head_sum[word_egress] <= resolved;

    // Downstream, the destination half alone (address words 2 and 3) is the
    // inner source of an ICMP error, so its sum is kept as well.
    wire [31:0] high_3   = csa(high_s, high_c, word_s);
    wire [31:0] high_2   = csa(high_3[15:0], high_3[31:16], word_c);
    wire [16:0] high_0   = {1'b0, high_2[15:0]} + {1'b0, high_2[31:16]};
    wire [15:0] high_1   = high_2[15:0] + high_2[31:16] + 16'd1;
    reg  [15:0] head_dst_sum [0:3];

    always @(posedge clk or posedge rst)
        if (rst) begin
            high_s <= 16'd0;
            high_c <= 16'd0;
        end else if (DIRECTION && word_valid && word_high) begin
            high_s <= word_last ? 16'd0 : high_2[15:0];
            high_c <= word_last ? 16'd0 : high_2[31:16];
        end

    always @(posedge clk)
        if (DIRECTION && word_valid && word_last)
            head_dst_sum[word_egress] <= high_0[16] ? high_1 : high_0[15:0];

    // A head is valid from its first beat until its frame is finished, and
    // job_done follows one cycle after the head is freed. The context starts
    // its payload reads from beat 0, and the address words and their sum
    // complete at most 6 cycles later (2 upstream), while the context needs
    // them only once its lengths are loaded, after header word 2 has
    // returned from the payload buffer. The check below holds the simulation
    // to that.
    reg [3:0] done_grant;
    reg [3:0] head_complete;
    wire [3:0] head_first = {4{job_valid && beat_head}} & (4'd1 << job_egress);
    wire [3:0] head_summed = {4{word_valid && word_last}} & (4'd1 << word_egress);

    always @(posedge clk or posedge rst)
        if (rst) begin
            head_valid    <= 4'd0;
            head_complete <= 4'd0;
            job_done      <= 4'd0;
        end else begin
            head_valid    <= (head_valid & ~done_grant) | head_first;
            head_complete <= (head_complete & ~done_grant & ~head_first) | head_summed;
            job_done      <= done_grant;
        end

    wire [3:0]  read_want, read_more, read_head, read_lead, read_final;
    wire [10:0] read_addr  [0:3];
    wire [7:0]  read_index [0:3];
    wire [3:0]  done_request;
    wire [4:0]  done_reason [0:3];
    wire [7:0]  done_rule   [0:3];
    wire [1:0]  done_port   [0:3];
    wire [8:0]  done_start  [0:3];
    wire [3:0]  done_later;

    // ------------------------------------------------------------------------
    // Payload buffer reads, one cell per grant
    // ------------------------------------------------------------------------
    reg        burst_active;
    reg  [1:0] burst_context;
    reg  [2:0] burst_left;
    reg  [1:0] read_turn;

    wire issue = burst_active && burst_left != 3'd0 && read_more[burst_context];
    wire burst_over = !issue || burst_left == 3'd1 || read_final[burst_context];

    // Header reads win over body reads, and the lead reads of a header
    // over its other reads, round robin within each class. A body waits at
    // most for the header reads of the other three contexts.
    wire [3:0] read_first  = read_want & read_lead;
    wire [3:0] read_urgent = read_want & read_head;
    wire [3:0] read_class  = |read_first ? read_first : |read_urgent ? read_urgent : read_want;

    reg  [3:0] next_pick;
    integer r;
    always @* begin
        next_pick = 4'd0;
        for (r = 3; r >= 0; r = r - 1)
            if (read_class[read_turn + r[1:0]])
                next_pick = 4'd1 << (read_turn + r[1:0]);
    end
    wire       next_any = |next_pick;
    wire [1:0] next_context = next_pick[1] ? 2'd1 : next_pick[2] ? 2'd2 :
                              next_pick[3] ? 2'd3 : 2'd0;

    wire [3:0] read_grant = issue ? (4'd1 << burst_context) : 4'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            burst_active  <= 1'b0;
            burst_context <= 2'd0;
            burst_left    <= 3'd0;
            read_turn     <= 2'd0;
            pb_rd_en      <= 1'b0;
            pb_rd_addr    <= 11'd0;
        end else begin
            pb_rd_en <= issue;
            if (issue)
                pb_rd_addr <= read_addr[burst_context];
            if (burst_over) begin
                burst_active <= next_any;
                if (next_any) begin
                    burst_context <= next_context;
                    burst_left    <= 3'd4;
                    read_turn     <= next_context + 2'd1;
                end
            end else
                burst_left <= burst_left - 3'd1;
        end

    // read data follow the address by two cycles
    reg       tag_valid [0:2];
    reg [1:0] tag_context [0:2];
    reg [7:0] tag_index [0:2];

    always @(posedge clk or posedge rst)
        if (rst) begin
            tag_valid[0] <= 1'b0;
            tag_valid[1] <= 1'b0;
            tag_valid[2] <= 1'b0;
        end else begin
            tag_valid[0] <= issue;
            tag_valid[1] <= tag_valid[0];
            tag_valid[2] <= tag_valid[1];
        end

    always @(posedge clk) begin
        tag_context[0] <= burst_context;
        tag_index[0]   <= read_index[burst_context];
        tag_context[1] <= tag_context[0];
        tag_index[1]   <= tag_index[0];
        tag_context[2] <= tag_context[1];
        tag_index[2]   <= tag_index[1];
    end

    reg        ret_valid;
    reg [1:0]  ret_context;
    reg [7:0]  ret_index;
    reg [63:0] ret_data;
    reg        ret_error;
    wire [3:0] job_frag, job_later, job_error;

    always @(posedge clk or posedge rst)
        if (rst)
            ret_valid <= 1'b0;
        else
            ret_valid <= tag_valid[2];

    always @(posedge clk) begin
        ret_context <= tag_context[2];
        ret_index   <= tag_index[2];
        ret_data    <= pb_rd_data;
        ret_error   <= job_error[tag_context[2]];
    end

    // ------------------------------------------------------------------------
    // Header field loads, decoded once from the tag for the context it names
    // ------------------------------------------------------------------------
    localparam LOAD_CLASS    = 0;
    localparam LOAD_HOP      = 1;
    localparam LOAD_OLD_HIGH = 2;
    localparam LOAD_OLD_LOW  = 3;
    localparam LOAD_TYPE     = 4;
    localparam LOAD_CHECK    = 5;
    localparam LOAD_INNER_A  = 6;
    localparam LOAD_INNER_B  = 7;
    localparam LOAD_INNER_C  = 8;
    localparam LOAD_FRAGMENT = 9;

    wire [3:0] job_class [0:3];
    wire [3:0] context_edit;
    wire [7:0] load_index   = tag_index[2];
    wire [3:0] load_class   = job_class[tag_context[2]];
    wire       load_error   = load_class[3];
    wire       load_tcp     = load_class[2];
    wire       load_udp     = load_class[1];
    wire       load_icmp    = load_class[0];
    wire       load_frag    = job_frag[tag_context[2]];
    wire       load_up_frag = !DIRECTION && load_frag && !load_error;

    // check_next picks the L4 checksum from bits 63:48, 47:32, 31:16 or 15:0
    reg  [9:0]  load_next;
    reg  [3:0]  check_next;

    always @* begin
        load_next  = 10'd0;
        check_next = 4'd0;
        if (DIRECTION) begin
            load_next[LOAD_CLASS]    = load_index == 8'd1;
            load_next[LOAD_HOP]      = load_index == 8'd2;
            load_next[LOAD_OLD_HIGH] = load_index == 8'd3;
            load_next[LOAD_OLD_LOW]  = load_index == 8'd4;
            load_next[LOAD_TYPE]     = load_index == (load_error ? 8'd7 : 8'd4);
            load_next[LOAD_INNER_A]  = load_index == 8'd5;
            load_next[LOAD_INNER_B]  = load_index == 8'd6;
            load_next[LOAD_INNER_C]  = load_index == 8'd7;
            if (load_error)
                check_next = {load_index == 8'd8 && load_icmp, 1'b0,
                              load_index == 8'd8 && load_udp, load_index == 8'd9 && load_tcp};
            else
                check_next = {load_index == 8'd5 && load_udp, load_index == 8'd6 && load_tcp,
                              load_index == 8'd4 && load_icmp, 1'b0};
        end else begin
            load_next[LOAD_CLASS]    = load_index == 8'd1;
            load_next[LOAD_HOP]      = load_index == 8'd2;
            load_next[LOAD_TYPE]     = load_index == (!load_error ? 8'd6 : load_frag ? 8'd13 : 8'd12);
            load_next[LOAD_INNER_A]  = load_index == 8'd7;
            load_next[LOAD_INNER_B]  = load_index == 8'd8;
            load_next[LOAD_INNER_C]  = load_index == 8'd13;
            load_next[LOAD_FRAGMENT] = load_index == 8'd7 && load_up_frag;
            // an error's inner L4 header lies one word later behind an inner
            // Fragment header
            if (load_error)
                check_next = {load_index == (load_frag ? 8'd14 : 8'd13) && load_icmp, 1'b0,
                              load_index == (load_frag ? 8'd14 : 8'd13) && load_udp,
                              load_index == (load_frag ? 8'd15 : 8'd14) && load_tcp};
            else
                check_next = {load_index == 8'd7 && load_icmp, 1'b0,
                              load_index == (load_up_frag ? 8'd8 : 8'd7) && load_udp,
                              load_index == (load_up_frag ? 8'd9 : 8'd8) && load_tcp};
        end
        load_next[LOAD_CHECK] = |check_next;
    end

    reg [3:0] check_pick;
    reg [3:0] ret_class;
    always @(posedge clk) begin
        check_pick <= check_next;
        ret_class  <= load_class;
    end

    // Every context gets its own copy of the return register, kept apart in
    // synthesis so that each copy is placed beside its context.
    wire [3:0]  hit_valid, hit_body;
    wire [9:0]  hit_load  [0:3];
    wire [63:0] hit_data  [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : copy
            (* keep *) reg        valid;
            (* keep *) reg        body;
            (* keep *) reg [9:0]  load;
            (* keep *) reg [63:0] data;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    valid <= 1'b0;
                    load  <= 10'd0;
                end else begin
                    valid <= tag_valid[2] && tag_context[2] == g;
                    load  <= tag_valid[2] && tag_context[2] == g ? load_next : 10'd0;
                end

            // The Fragment header of an upstream fragment is read but never
            // sent. The body of an ICMP error starts one word ahead of its
            // inner L4 header, which it keeps aligned.
            always @(posedge clk) begin
                body  <= tag_index[2] >= (job_error[g] ? (DIRECTION ? 8'd6 : 8'd11 + {7'd0, job_frag[g]})
                                          : BODY_FIRST + {7'd0, !DIRECTION && job_frag[g]});
                data  <= pb_rd_data;
            end

            assign hit_valid[g] = valid;
            assign hit_body[g]  = body;
            assign hit_load[g]  = load;
            assign hit_data[g]  = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Frame lengths, worked out once on the return path for every context
    // ------------------------------------------------------------------------
    localparam [7:0] HEAD_WORDS = DIRECTION ? 8'd7 : 8'd9;

    wire [13:0] job_len   [0:3];
    wire [7:0]  job_proto [0:3];
    wire [31:0] job_src4  [0:3];
    wire [15:0] job_l4sum [0:3];
    wire [4:0]  job_icmp  [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : job_field
            wire [`JOB_W-1:0] job = head_job[g*`JOB_W +: `JOB_W];
            assign job_len[g]   = job[`JOB_LEN];
            assign job_proto[g] = job[`JOB_PROTO];
            assign job_src4[g]  = job[`JOB_SRC4];
            assign job_l4sum[g] = job[`JOB_L4_SUM];
            assign job_icmp[g]  = job[`JOB_ICMP];
            assign job_frag[g]  = job[`JOB_FRAG];
            assign job_later[g] = job[`JOB_FRAG] && !job[`JOB_FIRST_FRAG];
            assign job_error[g] = head_error[g];
        end
    endgenerate

    // fragment payload: the IPv6 link MTU less 48 header bytes, in words,
    // carried with each frame so that an MTU write never splits one frame
    // two ways
    reg  [10:0] mtu_now;
    reg  [7:0]  chunk_words;

    always @(posedge clk) begin
        mtu_now     <= mtu;
        chunk_words <= mtu[10:3] - 8'd6;
    end

    wire [15:0] ret_length    = DIRECTION ? ret_data[63:48] : ret_data[47:32];
    // job fields of the returned word, registered from the tag like the word
    reg  [13:0] ret_job_len;
    reg  [7:0]  ret_job_proto;
    reg         ret_job_frag, ret_job_later;
    reg  [31:0] ret_job_src4;

    always @(posedge clk) begin
        ret_job_len   <= job_len[tag_context[2]];
        ret_job_proto <= job_proto[tag_context[2]];
        ret_job_frag  <= job_frag[tag_context[2]];
        ret_job_later <= job_later[tag_context[2]];
        ret_job_src4  <= job_src4[tag_context[2]];
    end
    wire        ret_job_error = ret_error;
    wire        fragment_in   = !DIRECTION && ret_job_frag && !ret_job_error;

    // header fields that the contexts load from the returned word
    wire [15:0] field_check   = {16{check_pick[3]}} & ret_data[63:48] | {16{check_pick[2]}} & ret_data[47:32]
                              | {16{check_pick[1]}} & ret_data[31:16] | {16{check_pick[0]}} & ret_data[15:0];
    wire [7:0]  field_type    = DIRECTION && !ret_error ? ret_data[47:40] : ret_data[15:8];
    wire [1:0]  field_echo    = DIRECTION ? {field_type == 8'd8 || field_type == 8'd0, field_type == 8'd8}
                                          : {field_type == 8'd128 || field_type == 8'd129, field_type == 8'd128};
    wire [7:0]  field_hop     = (DIRECTION ? ret_data[15:8] : ret_data[23:16]) - 8'd1;

    // inner total length downstream, inner payload length upstream
    wire [15:0] field_inner   = DIRECTION ? ret_data[31:16] : ret_data[47:32];
    wire [15:0] field_length  = DIRECTION ? field_inner - 16'd20
                                          : field_inner - (ret_job_frag ? 16'd8 : 16'd0);
    wire [15:0] field_payload = DIRECTION ? field_inner - (ret_job_frag ? 16'd12 : 16'd20)
                                          : field_inner + (ret_job_frag ? 16'd12 : 16'd20);

    // A downstream ICMP error grows by 40 bytes, 48 with an inner Fragment
    // header, and its message is cut at 1,240 bytes, so that the IPv6 packet
    // stays within 1,280 bytes (RFC 4443, Section 2.4) and is never split.
    wire [16:0] error_message = {1'b0, ret_length} + (ret_job_frag ? 17'd8 : 17'd0);
    wire        error_cut     = ret_length > (ret_job_frag ? 16'd1232 : 16'd1240);

    reg         size_valid [0:2];
    reg  [1:0]  size_context [0:2];
    reg  [16:0] ip_end, out_length;
    reg  [15:0] l4_length [0:2];
    reg  [15:0] ip_total  [0:2];
    reg  [13:0] frame_len, in_words;
    reg  [10:0] frame_words [0:1];
    reg  [7:0]  out_last [1:2];
    reg  [7:0]  cur_limit, read_limit;
    reg  [2:0]  out_bytes [1:2];
    reg         l4_tcp, length_bad;
    reg         too_short [1:2];
    reg         oversize [0:2];
    reg         split [0:2];
    reg         later;
    reg         fragment_up [0:2];
    reg         error_job [0:2];
    reg         error_frag [0:2];
    reg         error_tcp  [0:2];
    reg         error_udp  [0:2];
    reg         short_tcp [0:2];
    reg         error_plain [0:2];
    reg  [7:0]  piece_words [0:2];

    always @(posedge clk or posedge rst)
        if (rst) begin
            size_valid[0] <= 1'b0;
            size_valid[1] <= 1'b0;
            size_valid[2] <= 1'b0;
        end else begin
            size_valid[0] <= ret_valid && ret_index == 8'd2;
            size_valid[1] <= size_valid[0];
            size_valid[2] <= size_valid[1];
        end

    wire tcp_cut = ret_job_error && ret_job_proto == 8'd6
                   && ret_length < (!DIRECTION && ret_job_frag ? 16'd74 : 16'd66);

    // step 1: the IP length and the job's frame length
    always @(posedge clk) begin
        size_context[0] <= ret_context;
        if (ret_job_error && DIRECTION) begin
            ip_end       <= error_cut ? (ret_job_frag ? 17'd1246 : 17'd1254) : ret_length + 17'd14;
            out_length   <= error_cut ? 17'd1294 : error_message + 17'd54;
            l4_length[0] <= error_cut ? 16'd1240 : error_message[15:0];
        end else if (ret_job_error) begin
            // an upstream error loses 40 bytes, 48 with an inner Fragment header
            ip_end       <= ret_length + 17'd54;
            out_length   <= ret_length + (ret_job_frag ? 17'd6 : 17'd14);
            l4_length[0] <= ret_length - (ret_job_frag ? 16'd28 : 16'd20);
        end else begin
            ip_end       <= ret_length + (DIRECTION ? 17'd14 : 17'd54);
            // upstream, the 8-byte Fragment header is taken off the payload length
            out_length   <= ret_length + (fragment_in ? 17'd26 : 17'd34);
            l4_length[0] <= DIRECTION ? ret_length - 16'd20 : ret_length - (fragment_in ? 16'd8 : 16'd0);
        end
        error_job[0]    <= ret_job_error;
        error_frag[0]   <= ret_job_error && ret_job_frag;
        error_tcp[0]    <= ret_job_error && ret_job_proto == 8'd6;
        error_udp[0]    <= ret_job_error && ret_job_proto == 8'd17;
        // an inner TCP header cut before its checksum is left as it is, and
        // so is the inner L4 header of a later fragment
        short_tcp[0]    <= tcp_cut;
        error_plain[0]  <= tcp_cut || (ret_job_error && ret_job_later);
        ip_total[0]     <= ret_job_error ? ret_length - (ret_job_frag ? 16'd8 : 16'd0)
                         : ret_length + (fragment_in ? 16'd12 : 16'd20);
        frame_len       <= ret_job_len;
        frame_words[0]  <= ret_job_len[13:3] + {10'd0, ret_job_len[2:0] != 3'd0};
        l4_tcp          <= ret_job_proto == 8'd6;
        length_bad      <= ret_length[15:14] != 2'b00 || (DIRECTION && ret_length < 16'd20)
                           || (fragment_in && ret_length < 16'd8);
        // a fragment gets a Fragment header whatever its size
        oversize[0]     <= DIRECTION && !ret_job_error
                           && (ret_length + (ret_job_frag ? 17'd28 : 17'd20) > {6'd0, mtu_now});
        split[0]        <= DIRECTION && !ret_job_error
                           && (ret_job_frag || ret_length + 17'd20 > {6'd0, mtu_now});
        later           <= ret_job_later;
        fragment_up[0]  <= fragment_in;
        piece_words[0]  <= chunk_words;
    end

    // step 2: word counts and the short-frame check
    always @(posedge clk) begin
        size_context[1] <= size_context[0];
        l4_length[1]    <= l4_length[0];
        ip_total[1]     <= ip_total[0];
        frame_words[1]  <= frame_words[0];
        oversize[1]     <= oversize[0];
        split[1]        <= split[0];
        piece_words[1]  <= piece_words[0];
        fragment_up[1]  <= fragment_up[0];
        error_job[1]    <= error_job[0];
        error_frag[1]   <= error_frag[0];
        error_tcp[1]    <= error_tcp[0];
        error_udp[1]    <= error_udp[0];
        short_tcp[1]    <= short_tcp[0];
        error_plain[1]  <= error_plain[0];
        in_words        <= ip_end[16:3] + {13'd0, ip_end[2:0] != 3'd0};
        out_last[1]     <= out_length[10:3] + {7'd0, out_length[2:0] != 3'd0} - 8'd1;
        out_bytes[1]    <= out_length[2:0];
        too_short[1]    <= ip_end > {3'b000, frame_len} || length_bad
                           || (!later && !error_job[0] && l4_length[0] < (l4_tcp ? 16'd20 : 16'd8));
    end

    // step 3: read limits
    always @(posedge clk) begin
        size_context[2] <= size_context[1];
        l4_length[2]    <= l4_length[1];
        ip_total[2]     <= ip_total[1];
        oversize[2]     <= oversize[1];
        split[2]        <= split[1];
        piece_words[2]  <= piece_words[1];
        fragment_up[2]  <= fragment_up[1];
        error_job[2]    <= error_job[1];
        error_frag[2]   <= error_frag[1];
        error_tcp[2]    <= error_tcp[1];
        error_udp[2]    <= error_udp[1];
        short_tcp[2]    <= short_tcp[1];
        error_plain[2]  <= error_plain[1];
        out_last[2]     <= out_last[1];
        out_bytes[2]    <= out_bytes[1];
        too_short[2]    <= too_short[1];
        // The words of an error's own headers are sent without advancing
        // the phase, and each later word takes one whole input word.
        cur_limit       <= DIRECTION ? in_words[7:0] + (error_job[1] ? 8'hFF : 8'd2)
                         : error_job[1] ? in_words[7:0] - (error_frag[1] ? 8'd9 : 8'd8)
                         : in_words[7:0] - (fragment_up[1] ? 8'd4 : 8'd3);
        read_limit      <= (in_words > {3'b000, frame_words[1]}) ? frame_words[1][7:0] : in_words[7:0];
    end

    // An upstream fragment holds its L4 header one word later, and a
    // downstream error its inner L4 checksum in word 8 or 9. An upstream
    // error ends its header at the inner addresses (word 12, one later
    // behind an inner Fragment header) when its inner L4 header is left as
    // it is, and otherwise at the inner check word (13, or 14 for TCP).
    wire [7:0] inner_words = error_plain[2] ? 8'd0 : 8'd1 + {7'd0, error_tcp[2]};
    wire [7:0] head_words  = error_job[2] ? (DIRECTION ? 8'd10 : 8'd13 + {7'd0, error_frag[2]} + inner_words)
                           : HEAD_WORDS + {7'd0, fragment_up[2]};
    wire [7:0] head_need   = (read_limit < head_words) ? read_limit : head_words;

    // The message sum of an upstream error is complete at the inner
    // addresses, or at the inner UDP checksum of an edit, which decides
    // whether the edit is undone. Its words are never more than head_words.
    wire [7:0] message_words = 8'd13 + {7'd0, error_frag[2]} + {7'd0, error_udp[2] && !error_plain[2]};
    wire [7:0] message_need  = (read_limit < message_words) ? read_limit : message_words;

    // ------------------------------------------------------------------------
    // Old IPv6 address sum, complemented, shared by the contexts
    // ------------------------------------------------------------------------
    wire        fold_valid;
    wire [1:0]  fold_context;
    wire [15:0] fold_value;
    // the same word for each context, zero for the others, so that the
    // context adds it without a select
    wire [63:0] fold_words;

    generate
        if (DIRECTION == 0) begin : address_sum
            // An error's inner addresses take the place of the outer ones.
            // The lanes are chosen from the tag, a cycle ahead of the data.
            reg  [3:0] lanes;
            always @(posedge clk)
                case (job_error[tag_context[2]] ? tag_index[2] - 8'd6 : tag_index[2])
                    8'd2:    lanes <= 4'b0001;
                    8'd3:    lanes <= 4'b1111;
                    8'd4:    lanes <= 4'b1111;
                    8'd5:    lanes <= 4'b1111;
                    8'd6:    lanes <= 4'b1110;
                    default: lanes <= 4'b0000;
                endcase

            wire [15:0] half0 = lanes[3] ? ~ret_data[63:48] : 16'd0;
            wire [15:0] half1 = lanes[2] ? ~ret_data[47:32] : 16'd0;
            wire [15:0] half2 = lanes[1] ? ~ret_data[31:16] : 16'd0;
            wire [15:0] half3 = lanes[0] ? ~ret_data[15:0]  : 16'd0;

            reg        pair_valid, total_valid, sum_valid;
            reg [1:0]  sum_context;
            reg [15:0] sum_value;
            reg [63:0] sum_words;
            integer    w;
            reg [1:0]  pair_context, total_context;
            reg [16:0] pair_a, pair_b;
            reg [17:0] total;
            wire [16:0] once = {1'b0, total[15:0]} + {15'd0, total[17:16]};

            always @(posedge clk or posedge rst)
                if (rst) begin
                    pair_valid  <= 1'b0;
                    total_valid <= 1'b0;
                    sum_valid   <= 1'b0;
                end else begin
                    pair_valid  <= ret_valid && lanes != 4'b0000;
                    total_valid <= pair_valid;
                    sum_valid   <= total_valid;
                end

            always @(posedge clk) begin
                pair_context  <= ret_context;
                pair_a        <= half0 + half1;
                pair_b        <= half2 + half3;
                total_context <= pair_context;
                total         <= pair_a + pair_b;
                sum_context   <= total_context;
                sum_value     <= once[15:0] + {15'd0, once[16]};
                for (w = 0; w < 4; w = w + 1)
                    sum_words[16*w +: 16] <= total_valid && total_context == w[1:0]
                                             ? once[15:0] + {15'd0, once[16]} : 16'd0;
            end

            assign fold_valid   = sum_valid;
            assign fold_context = sum_context;
            assign fold_value   = sum_value;
            assign fold_words   = sum_words;
        end else begin : no_address_sum
            assign fold_valid   = 1'b0;
            assign fold_context = 2'd0;
            assign fold_value   = 16'd0;
            assign fold_words   = 64'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // ICMP error fields, worked out once on the return path (downstream)
    // ------------------------------------------------------------------------
    // RFC 7915, Section 4.2: the ICMPv6 type, code and pointer from header
    // word 4, the MTU of a fragmentation-needed error from word 5, and the
    // inner destination in the DMR format from word 7, with its sum.
    reg  [127:0] dmr_now;
    reg  [5:0]   dmr_kind;

    always @(posedge clk) begin
        dmr_now  <= dmr;
        dmr_kind <= {dmr_len == 8'd96, dmr_len == 8'd64, dmr_len == 8'd56,
                     dmr_len == 8'd48, dmr_len == 8'd40, dmr_len == 8'd32};
    end

    function [127:0] dmr_embed;
        input [127:0] prefix;
        input [5:0]   kind;
        input [31:0]  ipv4;
        begin
            dmr_embed = ({128{kind[0]}} & {prefix[127:96], ipv4, 64'd0})
                      | ({128{kind[1]}} & {prefix[127:88], ipv4[31:8], 8'd0, ipv4[7:0], 48'd0})
                      | ({128{kind[2]}} & {prefix[127:80], ipv4[31:16], 8'd0, ipv4[15:0], 40'd0})
                      | ({128{kind[3]}} & {prefix[127:72], ipv4[31:24], 8'd0, ipv4[23:0], 32'd0})
                      | ({128{kind[4]}} & {prefix[127:64], 8'd0, ipv4, 24'd0})
                      | ({128{kind[5]}} & {prefix[127:32], ipv4});
        end
    endfunction

    wire        error_word = DIRECTION && ret_valid && ret_job_error;
    wire [7:0]  error_type = ret_data[47:40];
    wire [7:0]  error_code = ret_data[39:32];
    wire [7:0]  pointer    = ret_data[15:8];

    reg  [7:0]  type_map, code_map;
    reg  [4:0]  rest_map;
    reg         mtu_map;

    always @* begin
        type_map = 8'd1;
        code_map = 8'd0;
        rest_map = 5'd0;
        mtu_map  = 1'b0;
        case (error_type)
            8'd3:
                case (error_code)
                    8'd2:    begin type_map = 8'd4; code_map = 8'd1; rest_map = 5'd6; end
                    8'd3:    code_map = 8'd4;
                    8'd4:    begin type_map = 8'd2; mtu_map = 1'b1; end
                    8'd9, 8'd10, 8'd13, 8'd15:
                             code_map = 8'd1;
                    default: ;
                endcase
            8'd11: begin
                type_map = 8'd3;
                code_map = error_code;
            end
            default: begin
                type_map = 8'd4;
                case (pointer)
                    8'd0:    rest_map = 5'd0;
                    8'd1:    rest_map = 5'd1;
                    8'd2, 8'd3:
                             rest_map = 5'd4;
                    8'd8:    rest_map = 5'd7;
                    8'd9:    rest_map = 5'd6;
                    8'd12, 8'd13, 8'd14, 8'd15:
                             rest_map = 5'd8;
                    default: rest_map = 5'd24;
                endcase
            end
        endcase
    end

    reg         map_valid;
    reg  [1:0]  map_context;
    reg  [7:0]  map_type, map_code;
    reg  [4:0]  map_rest;
    reg         map_mtu;

    always @(posedge clk or posedge rst)
        if (rst)
            map_valid <= 1'b0;
        else
            map_valid <= error_word && ret_index == 8'd4;

    always @(posedge clk) begin
        map_context <= ret_context;
        map_type    <= type_map;
        map_code    <= code_map;
        map_rest    <= rest_map;
        map_mtu     <= mtu_map;
    end

    // A zero MTU field takes the plateau below the inner total length
    // (RFC 1191, Section 7), then 20 bytes are added and the result is
    // held to the IPv6 link MTU.
    wire [15:0] mtu_field   = ret_data[63:48];
    wire [15:0] inner_total = ret_data[31:16];
    reg  [15:0] plateau;

    always @* begin
        if (inner_total > 16'd32000)      plateau = 16'd32000;
        else if (inner_total > 16'd17914) plateau = 16'd17914;
        else if (inner_total > 16'd8166)  plateau = 16'd8166;
        else if (inner_total > 16'd4352)  plateau = 16'd4352;
        else if (inner_total > 16'd2002)  plateau = 16'd2002;
        else if (inner_total > 16'd1492)  plateau = 16'd1492;
        else if (inner_total > 16'd1006)  plateau = 16'd1006;
        else if (inner_total > 16'd508)   plateau = 16'd508;
        else if (inner_total > 16'd296)   plateau = 16'd296;
        else                              plateau = 16'd68;
    end

    reg  [2:0]  mtu_valid;
    reg  [1:0]  mtu_context [0:2];
    reg  [15:0] mtu_raw;
    reg  [16:0] mtu_plus;
    reg  [10:0] mtu_value;

    always @(posedge clk or posedge rst)
        if (rst)
            mtu_valid <= 3'd0;
        else
            mtu_valid <= {mtu_valid[1:0], error_word && ret_index == 8'd5};

    always @(posedge clk) begin
        mtu_context[0] <= ret_context;
        mtu_context[1] <= mtu_context[0];
        mtu_context[2] <= mtu_context[1];
        mtu_raw        <= mtu_field != 16'd0 ? mtu_field : plateau;
        mtu_plus       <= {1'b0, mtu_raw} + 17'd20;
        mtu_value      <= mtu_plus > {6'd0, mtu_now} ? mtu_now : mtu_plus[10:0];
    end

    // inner destination in the DMR format, then its sum in two stages
    reg  [2:0]   embed_valid;
    reg  [1:0]   embed_context [0:2];
    reg  [127:0] embed_address;
    reg  [15:0]  embed_s, embed_c;
    reg  [15:0]  embed_sum;

    wire [31:0] embed_1 = csa(embed_address[127:112], embed_address[111:96], embed_address[95:80]);
    wire [31:0] embed_2 = csa(embed_address[79:64], embed_address[63:48], embed_address[47:32]);
    wire [31:0] embed_3 = csa(embed_1[15:0], embed_1[31:16], embed_2[15:0]);
    wire [31:0] embed_4 = csa(embed_2[31:16], embed_address[31:16], embed_address[15:0]);
    wire [31:0] embed_5 = csa(embed_3[15:0], embed_3[31:16], embed_4[15:0]);
    wire [31:0] embed_6 = csa(embed_5[15:0], embed_5[31:16], embed_4[31:16]);
    wire [16:0] embed_0 = {1'b0, embed_s} + {1'b0, embed_c};
    wire [15:0] embed_9 = embed_s + embed_c + 16'd1;

    always @(posedge clk or posedge rst)
        if (rst)
            embed_valid <= 3'd0;
        else
            embed_valid <= {embed_valid[1:0], error_word && ret_index == 8'd7};

    always @(posedge clk) begin
        embed_context[0] <= ret_context;
        embed_context[1] <= embed_context[0];
        embed_context[2] <= embed_context[1];
        embed_address    <= dmr_embed(dmr_now, dmr_kind, ret_data[47:16]);
        embed_s          <= embed_6[15:0];
        embed_c          <= embed_6[31:16];
        embed_sum        <= embed_0[16] ? embed_9 : embed_0[15:0];
    end

    // Upstream (RFC 7915, Section 5.2): the ICMPv4 type and code from the
    // ICMPv6 type and code of the job and the pointer or MTU of word 7, and
    // the inner source taken out of the DMR format from words 9 and 10. The
    // job holds the low two bits of the type (1 to 4) and three of the code,
    // which the parser has found translatable.
    wire        up_error = !DIRECTION && ret_valid && ret_job_error;
    reg  [31:0] up_part [0:3];

    // IPv4 address bits that word 9 carries, per DMR length
    wire [31:0] part_9  = {32{dmr_kind[0]}} & ret_data[47:16]
                        | {32{dmr_kind[1]}} & {ret_data[39:16], ret_data[7:0]}
                        | {32{dmr_kind[2]}} & {ret_data[31:16], ret_data[7:0], 8'd0}
                        | {32{dmr_kind[3]}} & {ret_data[23:16], ret_data[7:0], 16'd0}
                        | {32{dmr_kind[4]}} & {ret_data[7:0], 24'd0};
    wire [31:0] part_10 = {32{dmr_kind[2]}} & {24'd0, ret_data[63:56]}
                        | {32{dmr_kind[3]}} & {16'd0, ret_data[63:48]}
                        | {32{dmr_kind[4]}} & {8'd0, ret_data[63:40]}
                        | {32{dmr_kind[5]}} & ret_data[47:16];

    always @(posedge clk) begin
        if (up_error && ret_index == 8'd9)
            up_part[ret_context] <= part_9;
    end

    wire [4:0]  v6_icmp = job_icmp[ret_context];
    wire [7:0]  v6_type = {5'd0, v6_icmp[4:3] == 2'd0, v6_icmp[4:3]};
    wire [7:0]  v6_code = {5'd0, v6_icmp[2:0]};
    wire [31:0] v6_rest = ret_data[47:16];

    reg  [7:0]  type_4, code_4, pointer_4;
    always @* begin
        type_4 = 8'd3;
        code_4 = 8'd1;
        case (v6_type)
            8'd1:    code_4 = v6_code == 8'd1 ? 8'd10 : v6_code == 8'd4 ? 8'd3 : 8'd1;
            8'd2:    code_4 = 8'd4;
            8'd3:    begin type_4 = 8'd11; code_4 = v6_code; end
            default: if (v6_code == 8'd0) begin type_4 = 8'd12; code_4 = 8'd0; end
                     else code_4 = 8'd2;
        endcase
        case (v6_rest[5:0])
            6'd0, 6'd1: pointer_4 = {2'd0, v6_rest[5:0]};
            6'd4, 6'd5: pointer_4 = 8'd2;
            6'd6:       pointer_4 = 8'd9;
            6'd7:       pointer_4 = 8'd8;
            default:    pointer_4 = v6_rest[5:0] < 6'd24 ? 8'd12 : 8'd16;
        endcase
    end

    reg  [1:0]  rest_valid;
    reg  [1:0]  rest_context [0:1];
    reg  [7:0]  rest_type, rest_code, rest_pointer;
    reg         rest_is_pointer, rest_is_mtu, rest_low, rest_high;
    reg  [15:0] rest_less;
    reg  [7:0]  map_type_4, map_code_4;
    reg  [31:0] map_rest_4;
    reg         source_valid;
    reg  [1:0]  source_context;
    reg  [31:0] source_value;

    always @(posedge clk or posedge rst)
        if (rst) begin
            rest_valid   <= 2'd0;
            source_valid <= 1'b0;
        end else begin
            rest_valid   <= {rest_valid[0], up_error && ret_index == 8'd7};
            source_valid <= up_error && ret_index == 8'd10;
        end

    // The MTU field is the ICMPv6 MTU less 20, held between 0 and 0xFFFF
    always @(posedge clk) begin
        rest_context[0] <= ret_context;
        rest_context[1] <= rest_context[0];
        rest_type       <= type_4;
        rest_code       <= code_4;
        rest_pointer    <= pointer_4;
        rest_is_pointer <= v6_type == 8'd4 && v6_code == 8'd0;
        rest_is_mtu     <= v6_type == 8'd2;
        rest_low        <= v6_rest < 32'd20;
        rest_high       <= v6_rest > 32'h00010013;
        rest_less       <= v6_rest[15:0] - 16'd20;
        map_type_4      <= rest_type;
        map_code_4      <= rest_code;
        map_rest_4      <= rest_is_pointer ? {rest_pointer, 24'd0}
                         : !rest_is_mtu || rest_low ? 32'd0
                         : rest_high ? 32'h0000FFFF : {16'd0, rest_less};
        source_context  <= ret_context;
        source_value    <= up_part[ret_context] | part_10;
    end

    // Inner IPv4 header checksum of an upstream error, summed per context as
    // its fields pass: TOS and the destination (the outer IPv4 source) with
    // word 7, total length, TTL, protocol and for a whole packet DF with
    // word 8, the inner source with word 10 and the fragment fields with
    // word 13.
    wire [7:0]  inner_proto4 = ret_job_proto == 8'd58 ? 8'd1 : ret_job_proto;
    wire [31:0] inner_source = up_part[ret_context] | part_10;
    reg  [15:0] header_a, header_b, header_c;
    reg         header_add, header_last;

    always @* begin
        header_a   = 16'd0;
        header_b   = 16'd0;
        header_c   = 16'd0;
        header_add = up_error;
        header_last = 1'b0;
        case (ret_index)
            8'd7: begin
                header_a = {8'h45, ret_data[11:4]};
                header_b = ret_job_src4[31:16];
                header_c = ret_job_src4[15:0];
            end
            8'd8: begin
                header_a = ret_data[47:32] + (ret_job_frag ? 16'd12 : 16'd20);
                header_b = {ret_data[23:16], inner_proto4};
                header_c = ret_job_frag ? 16'd0 : 16'h4000;
            end
            8'd10: begin
                header_a = inner_source[31:16];
                header_b = inner_source[15:0];
                header_last = !ret_job_frag;
            end
            8'd13: begin
                header_a = ret_job_frag ? ret_data[31:16] : 16'd0;
                header_b = ret_job_frag ? {2'b00, ret_data[48], ret_data[63:51]} : 16'd0;
                header_last = ret_job_frag;
            end
            default: header_add = 1'b0;
        endcase
    end

    // The terms are registered, then added to the context's pair in carry-save
    // form, and the pair is resolved once its last term is in, so no carry
    // chain follows a select.
    reg         term_add, term_first, term_last;
    reg  [1:0]  term_context;
    reg  [15:0] term_a, term_b, term_c;

    always @(posedge clk or posedge rst)
        if (rst)
            term_add <= 1'b0;
        else
            term_add <= !DIRECTION && header_add;

    always @(posedge clk) begin
        term_first   <= ret_index == 8'd7;
        term_last    <= header_last;
        term_context <= ret_context;
        term_a       <= header_a;
        term_b       <= header_b;
        term_c       <= header_c;
    end

    reg  [15:0] header_pair_s [0:3];
    reg  [15:0] header_pair_c [0:3];
    wire [15:0] pair_s  = term_first ? 16'd0 : header_pair_s[term_context];
    wire [15:0] pair_c  = term_first ? 16'd0 : header_pair_c[term_context];
    wire [31:0] terms_3 = csa(term_a, term_b, term_c);
    wire [31:0] terms_2 = csa(terms_3[15:0], terms_3[31:16], pair_s);
    wire [31:0] terms_1 = csa(terms_2[15:0], terms_2[31:16], pair_c);

    reg         header_done;
    reg  [1:0]  header_done_context;
    reg  [15:0] header_done_s, header_done_c;

    always @(posedge clk or posedge rst)
        if (rst)
            header_done <= 1'b0;
        else
            header_done <= term_add && term_last;

    always @(posedge clk) begin
        if (term_add) begin
            header_pair_s[term_context]  <= terms_1[15:0];
            header_pair_c[term_context] <= terms_1[31:16];
        end
        header_done_context <= term_context;
        header_done_s       <= terms_1[15:0];
        header_done_c       <= terms_1[31:16];
    end

    wire [16:0] header_0 = {1'b0, header_done_s} + {1'b0, header_done_c};
    wire [15:0] header_1 = header_done_s + header_done_c + 16'd1;

    reg         header_valid;
    reg  [1:0]  header_context;
    reg  [15:0] header_check;

    always @(posedge clk or posedge rst)
        if (rst)
            header_valid <= 1'b0;
        else
            header_valid <= header_done;

    always @(posedge clk) begin
        header_context <= header_done_context;
        header_check   <= ~(header_0[16] ? header_1 : header_0[15:0]);
    end


    // ------------------------------------------------------------------------
    // ICMP error sums, gathered per context as the header words pass
    // ------------------------------------------------------------------------
    // Every returned word of an error is followed for three cycles (two
    // upstream), until the values worked out from it above (embedded address
    // sum, MTU, ICMPv4 type and inner source) are in. Each word then gives up
    // to four terms to each of two sums of its context: the inner L4 sum and
    // the message sum, which holds the terms of an unedited inner L4 header.
    // Downstream the context adds what an edit changes from its own inner L4
    // sum. Upstream the message sum of a context that edits also takes the
    // old pseudo-header less the new (words 8 and 10, and the old inner
    // addresses from the fold), which is what the edit changes.
    // A word's terms are summed, and the sums go to the context's checksum
    // adders, which fold the carries. They arrive at most five cycles (six
    // downstream) after the context's last header word, before it takes its
    // inner sum. The words of a dropped frame can still be on their way when
    // the next job of the context starts, so its first beat flushes them.
    // last header word of an error, as the context awaits them
    wire [7:0]  error_tail = !context_edit[ret_context] ? 8'd0 : 8'd1 + {7'd0, ret_job_proto == 8'd6};
    wire [7:0]  error_last = DIRECTION ? 8'd9 : 8'd12 + {7'd0, ret_job_frag} + error_tail;
    reg  [2:0]  lag_valid;
    reg  [1:0]  lag_context [0:2];
    reg  [7:0]  lag_index   [0:2];
    reg  [63:0] lag_data    [0:2];
    reg         lag_frag    [0:2];
    reg  [3:0]  lag_class   [0:2];
    reg  [15:0] lag_length  [0:2];
    reg  [15:0] lag_payload [0:2];
    reg  [21:0] map_lag [0:1];
    reg  [31:0] source_lag;
    integer l, m;

    always @(posedge clk or posedge rst)
        if (rst)
            lag_valid <= 3'd0;
        else
            lag_valid <= {lag_valid[1:0], ret_valid && ret_error && ret_index <= error_last}
                         & ~{head_first[lag_context[1]], head_first[lag_context[0]], head_first[ret_context]};

    always @(posedge clk) begin
        lag_context[0] <= ret_context;
        lag_index[0]   <= ret_index;
        lag_data[0]    <= ret_data;
        lag_frag[0]    <= ret_job_frag;
        lag_class[0]   <= ret_class;
        lag_length[0]  <= field_length;
        lag_payload[0] <= field_payload;
        for (l = 1; l < 3; l = l + 1) begin
            lag_context[l] <= lag_context[l - 1];
            lag_index[l]   <= lag_index[l - 1];
            lag_data[l]    <= lag_data[l - 1];
            lag_frag[l]    <= lag_frag[l - 1];
            lag_class[l]   <= lag_class[l - 1];
            lag_length[l]  <= lag_length[l - 1];
            lag_payload[l] <= lag_payload[l - 1];
        end
        map_lag[0]    <= {map_mtu, map_rest, map_type, map_code};
        map_lag[1]    <= map_lag[0];
        source_lag    <= source_value;
    end

    // Upstream, the values of words 7 and 10 are in two cycles after their
    // return, downstream the embedded address sum takes three.
    localparam  LANE = DIRECTION ? 2 : 1;
    wire [1:0]  lane_context = lag_context[LANE];
    wire [7:0]  lane_index   = lag_index[LANE];
    wire [63:0] lane_data    = lag_data[LANE];
    wire        lane_frag    = lag_frag[LANE];
    wire [3:0]  lane_class   = lag_class[LANE];
    wire        lane_tcp     = lane_class[2];
    wire        lane_udp     = lane_class[1];
    wire        lane_icmp    = lane_class[0];
    wire [15:0] lane_length  = lag_length[LANE];
    wire [15:0] lane_payload = lag_payload[LANE];
    wire [31:0] lane_source  = source_lag;
    wire [31:0] lane_src4    = job_src4[lane_context];
    wire [15:0] lane_job_sum = head_sum[lane_context];
    wire [15:0] lane_dst_sum = head_dst_sum[lane_context];
    wire [15:0] lane_l4sum   = job_l4sum[lane_context];
    wire [7:0]  lane_proto   = lane_icmp ? 8'd58 : job_proto[lane_context];
    wire        lane_mtu     = map_lag[1][21];
    wire [4:0]  lane_rest    = map_lag[1][20:16];
    reg  [3:0]  mtu_flag;

    // the inner L4 header of an upstream error lies one word later behind
    // an inner Fragment header
    wire [7:0]  lane_inner   = lane_frag ? 8'd13 : 8'd12;
    wire        lane_edit    = context_edit[lane_context];

    always @(posedge clk)
        if (DIRECTION && lag_valid[LANE] && lane_index == 8'd4)
            mtu_flag[lane_context] <= lane_mtu;

    // terms a to d of the inner L4 sum (0) and the message sum (1)
    reg [63:0] lane_terms [0:1];

    always @* begin
        lane_terms[0] = 64'd0;
        lane_terms[1] = 64'd0;
        if (DIRECTION) begin
            case (lane_index)
                8'd3: begin
                    lane_terms[0] = {lane_dst_sum, lane_icmp ? 16'd0 : ~lane_data[15:0], 32'd0};
                    lane_terms[1] = {lane_job_sum, lane_l4sum, lane_dst_sum, 16'd0};
                end
                8'd4: begin
                    lane_terms[0] = {lane_icmp ? 16'd0 : ~lane_data[63:48], 48'd0};
                    lane_terms[1] = {map_lag[1][15:0], lane_mtu ? 16'd0 : {11'd0, lane_rest},
                                     16'h003A, 16'd0};
                end
                8'd5: begin
                    lane_terms[0] = {lane_icmp ? lane_length : 16'd0, 48'd0};
                    lane_terms[1] = {4'h6, lane_data[39:32], 4'h0, lane_payload,
                                     lane_frag ? lane_data[15:0] : 16'd0,
                                     mtu_flag[lane_context] ? {5'd0, mtu_value} : 16'd0};
                end
                8'd6:
                    lane_terms[1] = {lane_frag ? 8'd44 : lane_proto, lane_data[47:40],
                                     lane_frag ? {lane_data[60:48], 2'b00, lane_data[61]} : 16'd0,
                                     lane_frag ? {lane_proto, 8'h00} : 16'd0, 16'd0};
                8'd7: begin
                    lane_terms[0] = {lane_icmp ? (lane_data[15:8] == 8'd8 ? 16'h783A : 16'h813A)
                                               : ~lane_data[47:32],
                                     lane_icmp ? 16'd0 : ~lane_data[31:16], 16'd0, embed_sum};
                    lane_terms[1] = {~lane_data[63:48], ~lane_data[47:32], ~lane_data[31:16], embed_sum};
                end
                8'd8:
                    lane_terms[0] = {lane_icmp ? ~lane_data[63:48] : lane_udp ? ~lane_data[31:16] : 16'd0,
                                     48'd0};
                8'd9:
                    lane_terms[0] = {lane_tcp ? ~lane_data[15:0] : 16'd0, 48'd0};
                default: ;
            endcase
        end else begin
            case (lane_index)
                8'd7:
                    lane_terms[1] = {map_type_4, map_code_4, map_rest_4, 16'd0};
                8'd8: begin
                    lane_terms[0] = {lane_icmp ? ~lane_length : lane_src4[15:0],
                                     lane_icmp ? 16'hFFC5 : 16'd0, 32'd0};
                    lane_terms[1] = {lane_l4sum,
                                     !lane_edit ? 16'd0 : lane_icmp ? lane_length : ~lane_src4[15:0],
                                     lane_edit && lane_icmp ? 16'h003A : 16'd0, 16'd0};
                end
                8'd10: begin
                    lane_terms[0] = {lane_icmp ? 48'd0 : {lane_source, lane_src4[31:16]}, 16'd0};
                    lane_terms[1] = {lane_edit && !lane_icmp ? {~lane_source, ~lane_src4[31:16]} : 48'd0,
                                     16'd0};
                end
                default: ;
            endcase
            if (lane_index == lane_inner) begin
                lane_terms[0] = {lane_icmp ? (lane_data[15:8] == 8'd128 ? 16'h87FF : 16'h7EFF) : 16'd0, 48'd0};
                lane_terms[1] = {~lane_data[63:48], ~lane_data[47:32], ~lane_data[31:16], 16'd0};
            end
            if (lane_index == lane_inner + 8'd1)
                lane_terms[0] = {lane_icmp ? ~lane_data[63:48] : lane_udp ? ~lane_data[31:16] : 16'd0, 48'd0};
            if (lane_index == lane_inner + 8'd2)
                lane_terms[0] = {lane_tcp ? ~lane_data[15:0] : 16'd0, 48'd0};
        end
    end

    // terms, then the sum of each word's terms, then the context's sum
    reg         term_valid, part_valid;
    reg  [1:0]  term_context_lane, part_context;
    reg  [63:0] term_lane [0:1];
    reg  [17:0] part [0:1];

    always @(posedge clk or posedge rst)
        if (rst) begin
            term_valid <= 1'b0;
            part_valid <= 1'b0;
        end else begin
            term_valid <= lag_valid[LANE] && !head_first[lane_context];
            part_valid <= term_valid && !head_first[term_context_lane];
        end

    // Upstream the old inner addresses of an edit go to the message sum in
    // the free last lane, from the fold of the same word. Its lane d is
    // never used.
    wire [15:0] fold_message = !DIRECTION && fold_valid && context_edit[term_context_lane]
                               ? ~fold_value : 16'd0;
    wire [15:0] lane_last [0:1];
    assign lane_last[0] = term_lane[0][15:0];
    assign lane_last[1] = term_lane[1][15:0] | fold_message;

    always @(posedge clk) begin
        term_context_lane <= lane_context;
        part_context      <= term_context_lane;
        for (m = 0; m < 2; m = m + 1) begin
            term_lane[m] <= lane_terms[m];
            part[m]      <= ({2'b00, term_lane[m][63:48]} + {2'b00, term_lane[m][47:32]})
                          + ({2'b00, term_lane[m][31:16]} + {2'b00, lane_last[m]});
        end
    end

    // ------------------------------------------------------------------------
    // Egress contexts
    // ------------------------------------------------------------------------
    wire [3:0]       frame_valid, frame_ready, frame_last;
    wire [4*64-1:0]  frame_data;
    wire [4*3-1:0]   frame_bytes;
    wire [1:0]       done_extra [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : egress
            rebuild_context #(.DIRECTION(DIRECTION)) engine (
                .clk             (clk),
                .rst             (rst),
                .job_valid       (head_valid[g]),
                .job_data        (head_job[g*`JOB_W +: `JOB_W]),
                .job_sum         (head_sum[g]),
                .own_mac         (own_mac[g*48 +: 48]),
                .next_hop_mac    (next_hop_mac[g*48 +: 48]),
                .size_load       (size_valid[2] && size_context[2] == g),
                .size_l4_length  (l4_length[2]),
                .size_ip_total   (ip_total[2]),
                .size_out_bytes  (out_bytes[2]),
                .size_out_last   (out_last[2]),
                .size_cur_limit  (cur_limit),
                .size_read_limit (read_limit),
                .size_head_need  (head_need),
                .size_message_need (message_need),
                .size_too_short  (too_short[2]),
                .size_oversize   (oversize[2]),
                .size_split      (split[2]),
                .size_piece      (piece_words[2]),
                .size_short_tcp  (short_tcp[2]),
                .read_want       (read_want[g]),
                .read_more       (read_more[g]),
                .read_head       (read_head[g]),
                .read_lead       (read_lead[g]),
                .read_final      (read_final[g]),
                .read_addr       (read_addr[g]),
                .read_index      (read_index[g]),
                .read_grant      (read_grant[g]),
                .ret_valid       (hit_valid[g]),
                .ret_body        (hit_body[g]),
                .ret_data        (hit_data[g]),
                .job_class       (job_class[g]),
                .l4_editing      (context_edit[g]),
                .field_load      (hit_load[g]),
                .field_check     (field_check),
                .field_hop       (field_hop),
                .field_echo      (field_echo),
                .field_payload   (field_payload),
                .fold_value      (fold_words[16*g +: 16]),
                .map_valid       (DIRECTION ? map_valid && map_context == g
                                            : rest_valid[1] && rest_context[1] == g),
                .map_type        (DIRECTION ? map_type : map_type_4),
                .map_code        (DIRECTION ? map_code : map_code_4),
                .map_word        (map_rest_4),
                .source_valid    (source_valid && source_context == g),
                .source_value    (source_value),
                .header_valid    (header_valid && header_context == g),
                .header_check    (header_check),
                .map_rest        (map_rest),
                .map_mtu         (map_mtu),
                .mtu_valid       (mtu_valid[2] && mtu_context[2] == g),
                .mtu_value       (mtu_value),
                .embed_valid     (embed_valid[0] && embed_context[0] == g),
                .embed_address   (embed_address),
                .error_valid     (part_valid && part_context == g),
                .error_l4        (part[0]),
                .error_sum       (part[1]),
                .tx_valid        (frame_valid[g]),
                .tx_ready        (frame_ready[g]),
                .tx_data         (frame_data[g*64 +: 64]),
                .tx_last         (frame_last[g]),
                .tx_bytes        (frame_bytes[g*3 +: 3]),
                .done_request    (done_request[g]),
                .done_grant      (done_grant[g]),
                .done_reason     (done_reason[g]),
                .done_rule       (done_rule[g]),
                .done_port       (done_port[g]),
                .done_start      (done_start[g]),
                .done_later      (done_later[g]),
                .done_extra      (done_extra[g])
            );
        end
    endgenerate

`ifndef SYNTHESIS
    // The addresses and their sum must be complete before a context streams
    // or sums, and every old-address fold word must arrive in S_HEAD
    wire [3:0] context_streaming = {egress[3].engine.state == 3'd2, egress[2].engine.state == 3'd2,
                                    egress[1].engine.state == 3'd2, egress[0].engine.state == 3'd2};
    wire [3:0] context_summing   = {egress[3].engine.calc_run, egress[2].engine.calc_run,
                                    egress[1].engine.calc_run, egress[0].engine.calc_run};
    wire [3:0] context_head      = {egress[3].engine.state == 3'd1, egress[2].engine.state == 3'd1,
                                    egress[1].engine.state == 3'd1, egress[0].engine.state == 3'd1};
    wire [3:0] context_undo      = {egress[3].engine.edit_undo, egress[2].engine.edit_undo,
                                    egress[1].engine.edit_undo, egress[0].engine.edit_undo};
    wire [3:0] context_message   = {egress[3].engine.message_done, egress[2].engine.message_done,
                                    egress[1].engine.message_done, egress[0].engine.message_done};
    wire [3:0] context_lengths   = {egress[3].engine.length_ready, egress[2].engine.length_ready,
                                    egress[1].engine.length_ready, egress[0].engine.length_ready};
    wire [4:0] context_step [0:3];
    assign context_step[0] = egress[0].engine.calc_step;
    assign context_step[1] = egress[1].engine.calc_step;
    assign context_step[2] = egress[2].engine.calc_step;
    assign context_step[3] = egress[3].engine.calc_step;
    // A sum is in the inner sum of step 6 if it arrived two cycles ahead,
    // in the inner sum that step 8 lets out to calc_done if it arrived a
    // cycle ahead, and in the final message sum if it arrived four cycles
    // ahead. Upstream only a context that undoes an edit takes its inner sum
    // in step 6.
    reg [2:0] part_late;
    reg [2:0] part_late_message;
    reg [1:0] part_late_context [0:2];
    always @(posedge clk) begin
        part_late            <= {part_late[1:0], part_valid && !rst};
        part_late_message    <= {part_late_message[1:0], part_valid && !rst && part[1] != 18'd0};
        part_late_context[0] <= part_context;
        part_late_context[1] <= part_late_context[0];
        part_late_context[2] <= part_late_context[1];
    end

    integer check;
    always @(posedge clk)
        for (check = 0; check < 4; check = check + 1) begin
            if (context_streaming[check] && !head_complete[check])
                $display("ERROR frame_rebuild: context %0d streams before its job is complete at %0t",
                         check, $time);
            if (context_summing[check] && !head_complete[check])
                $display("ERROR frame_rebuild: context %0d sums before its job is complete at %0t",
                         check, $time);
            if (fold_valid && fold_context == check[1:0] && !context_head[check])
                $display("ERROR frame_rebuild: context %0d takes a fold word after S_HEAD at %0t",
                         check, $time);
            if (part_late[1] && part_late_context[1] == check[1:0] && context_step[check] >= 5'd7
                && (DIRECTION || context_undo[check]))
                $display("ERROR frame_rebuild: context %0d takes an error sum after its inner sum at %0t",
                         check, $time);
            // the edit flag that gates the pseudo-header terms is final once
            // the lengths are in
            if (!DIRECTION && lag_valid[LANE] && lane_context == check[1:0] && !context_lengths[check]
                && (lane_index == 8'd8 || lane_index == 8'd10))
                $display("ERROR frame_rebuild: context %0d takes an edit term before its lengths at %0t",
                         check, $time);
            if (!DIRECTION && part_late[0] && part_late_context[0] == check[1:0] && context_step[check] >= 5'd9)
                $display("ERROR frame_rebuild: context %0d takes an error sum after its step 8 at %0t",
                         check, $time);
            if (!DIRECTION && part_late_message[2] && part_late_context[2] == check[1:0] && context_message[check])
                $display("ERROR frame_rebuild: context %0d takes a message sum after its message_done at %0t",
                         check, $time);
        end
`endif

    assign tx_error = 4'd0;

    // ------------------------------------------------------------------------
    // Fragmentation-needed requests (downstream)
    // ------------------------------------------------------------------------
    // A too_big frame holds its context until the reply unit has taken its
    // quote words, which the context's next job would overwrite. A later
    // fragment is dropped without a reply (RFC 1812 section 4.3.2.7).
    // The too_big flag follows done_reason by a cycle, which is still ahead
    // of done_request, because a dropped frame drains for a cycle at least.
    reg  [3:0] reply_served;
    reg  [3:0] too_big;
    wire [3:0] reply_wait;
    wire [3:0] done_ready;

    generate
        for (g = 0; g < 4; g = g + 1) begin : reply_hold
            always @(posedge clk)
                too_big[g] <= DIRECTION && done_reason[g] == `DROP_TOO_BIG && !done_later[g];

            assign reply_wait[g] = DIRECTION && done_request[g] && too_big[g] && !reply_served[g];
            assign done_ready[g] = done_request[g] && !reply_wait[g];
        end
    endgenerate

    assign quote_valid   = DIRECTION && ret_valid && ret_index >= 8'd1 && ret_index <= 8'd5;
    assign quote_context = ret_context;
    assign quote_index   = ret_index[2:0];
    assign quote_data    = ret_data;

    wire [3:0] reply_pick = reply_wait & ~(reply_wait - 4'd1);

    always @(posedge clk or posedge rst)
        if (rst) begin
            reply_valid   <= 1'b0;
            reply_context <= 2'd0;
            reply_port    <= 2'd0;
            reply_served  <= 4'd0;
        end else begin
            reply_served <= reply_served & ~done_grant;
            if (reply_valid) begin
                if (reply_taken) begin
                    reply_valid <= 1'b0;
                    reply_served[reply_context] <= 1'b1;
                end
            end else if (|reply_pick) begin
                reply_valid   <= 1'b1;
                reply_context <= reply_pick[1] ? 2'd1 : reply_pick[2] ? 2'd2 :
                                 reply_pick[3] ? 2'd3 : 2'd0;
                reply_port    <= reply_pick[1] ? done_port[1] : reply_pick[2] ? done_port[2] :
                                 reply_pick[3] ? done_port[3] : done_port[0];
            end
        end

    // ------------------------------------------------------------------------
    // Relay frames merged into the egress streams (upstream)
    // ------------------------------------------------------------------------
    // A port is handed to a relay frame only between two frames of its
    // context, and back after the relay frame's last word.
    reg  [3:0] inject_owner;
    reg  [3:0] in_frame;
    wire [3:0] inject_here = {4{inject_valid}} & (4'd1 << inject_port);
    wire [3:0] frame_taken = frame_valid & tx_ready & ~inject_owner;
    wire [3:0] owner_taken = inject_here & tx_ready & inject_owner;
    wire       inject_done = |owner_taken && inject_last;

    assign inject_ready = |(inject_owner & tx_ready & (4'd1 << inject_port));

    generate
        for (g = 0; g < 4; g = g + 1) begin : merge
            if (DIRECTION == 0) begin : relay
                assign tx_valid[g]          = inject_owner[g] ? inject_valid : frame_valid[g];
                assign tx_data[g*64 +: 64]  = inject_owner[g] ? inject_data  : frame_data[g*64 +: 64];
                assign tx_last[g]           = inject_owner[g] ? inject_last  : frame_last[g];
                assign tx_bytes[g*3 +: 3]   = inject_owner[g] ? inject_bytes : frame_bytes[g*3 +: 3];
                assign frame_ready[g]       = tx_ready[g] && !inject_owner[g];
            end else begin : plain
                assign tx_valid[g]          = frame_valid[g];
                assign tx_data[g*64 +: 64]  = frame_data[g*64 +: 64];
                assign tx_last[g]           = frame_last[g];
                assign tx_bytes[g*3 +: 3]   = frame_bytes[g*3 +: 3];
                assign frame_ready[g]       = tx_ready[g];
            end
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            inject_owner <= 4'd0;
            in_frame     <= 4'd0;
        end else if (DIRECTION == 0) begin
            in_frame <= (in_frame | (frame_taken & ~frame_last)) & ~(frame_taken & frame_last);
            inject_owner <= (inject_owner | (inject_here & ~in_frame & ~frame_taken))
                            & ~(owner_taken & {4{inject_last}});
        end

    // ------------------------------------------------------------------------
    // Completion: ring release and counter events
    // ------------------------------------------------------------------------
    reg [1:0] done_turn;
    reg [1:0] done_context;
    always @* begin
        done_grant   = 4'd0;
        done_context = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (done_ready[done_turn + i[1:0]]) begin
                done_grant   = 4'd1 << (done_turn + i[1:0]);
                done_context = done_turn + i[1:0];
            end
    end

    // The finished frame is registered before its counter events are formed
    reg        finish_valid;
    reg  [4:0] finish_reason;
    reg  [7:0] finish_rule;
    reg  [1:0] finish_extra;

    always @(posedge clk or posedge rst)
        if (rst) begin
            done_turn     <= 2'd0;
            finish_valid  <= 1'b0;
            rel_b_valid   <= 1'b0;
            rel_b_port    <= 2'd0;
            rel_b_start   <= 9'd0;
        end else begin
            finish_valid <= |done_grant;
            rel_b_valid  <= |done_grant;
            rel_b_port   <= done_port[done_context];
            rel_b_start  <= done_start[done_context];
            if (|done_grant)
                done_turn <= done_context + 2'd1;
        end

    always @(posedge clk) begin
        finish_reason <= done_reason[done_context];
        finish_rule   <= done_rule[done_context];
        finish_extra  <= done_extra[done_context];
    end

    // Relay counter events wait for a cycle in which slot 1 is free. They
    // are rarer than frame completions, so the counts stay small.
    reg  [2:0] extra_count, dropped_count, sent_count;
    wire       translated   = finish_valid && finish_reason == `V_TRANSLATE;
    wire       extra_out    = !translated && extra_count != 3'd0;
    wire       dropped_out  = !translated && !extra_out && dropped_count != 3'd0;
    wire       sent_out     = !translated && !extra_out && !dropped_out && sent_count != 3'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            extra_count   <= 3'd0;
            dropped_count <= 3'd0;
            sent_count    <= 3'd0;
            cnt_valid     <= 2'b00;
            cnt_index     <= 24'd0;
        end else begin
            extra_count   <= extra_count + (translated ? {1'b0, finish_extra} : 3'd0)
                             - {2'd0, extra_out};
            dropped_count <= dropped_count + {2'd0, reply_taken && reply_dropped} - {2'd0, dropped_out};
            sent_count    <= sent_count + {2'd0, inject_done} - {2'd0, sent_out};

            cnt_valid[0]    <= finish_valid;
            cnt_index[11:0] <= COUNT_BASE | {7'd0, finish_reason};
            cnt_valid[1]    <= translated || extra_out || dropped_out || sent_out;
            cnt_index[23:12] <= translated ? RULE_BASE | {4'd0, finish_rule}
                              : extra_out ? 12'h400 : dropped_out ? 12'h402 : 12'h401;
        end

endmodule
