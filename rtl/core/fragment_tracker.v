// ============================================================================
// fragment_tracker.v : first-fragment decisions for later fragments
// ============================================================================

`include "relay_defs.vh"

module fragment_tracker (
    input  wire                 clk,
    input  wire                 rst,

    // record, fragment key, sum and end event from the parser and arbiter
    input  wire                 in_desc_valid,
    input  wire [`PREC_W-1:0]   in_desc_data,
    input  wire [`FKEY_W-1:0]   in_key,
    input  wire                 in_sum_valid,
    input  wire [1:0]           in_sum_port,
    input  wire [15:0]          in_l4_sum,
    input  wire                 in_end_valid,
    input  wire [1:0]           in_end_port,
    input  wire [8:0]           in_end_start,
    input  wire [13:0]          in_end_len,
    input  wire                 in_end_error,
    input  wire                 in_end_trunc,

    // the same, four cycles later, to the admission
    output reg                  desc_valid,
    output reg  [`PREC_W-1:0]   desc_data,
    output reg                  sum_valid,
    output reg  [1:0]           sum_port,
    output reg  [15:0]          l4_sum,
    output reg                  end_valid,
    output reg  [1:0]           end_port,
    output reg  [8:0]           end_start,
    output reg  [13:0]          end_len,
    output reg                  end_error,
    output reg                  end_trunc,

    // decision of a first fragment
    input  wire                 upd_valid,
    output reg                  upd_ready,
    input  wire [8:0]           upd_index,
    input  wire [4:0]           upd_reason,
    input  wire [1:0]           upd_egress,

    // follow query of a later fragment, at most one per port outstanding
    input  wire                 qry_valid,
    input  wire [1:0]           qry_port,
    input  wire [8:0]           qry_index,
    input  wire                 qry_free,
    input  wire [7:0]           qry_check,
    output reg                  ans_valid,
    output reg  [1:0]           ans_port,
    output reg                  ans_pending,
    output reg  [4:0]           ans_verdict,
    output reg  [1:0]           ans_egress
);

    // ------------------------------------------------------------------------
    // Entry format and timing
    // ------------------------------------------------------------------------
    // The entry keeps the key's 43 tag bits folded to 35 and an allocation
    // number in place of the other eight
    localparam TAG_W = 35;

    // Bit 2 marks a decided first fragment and bit 0 a frag_icmp drop among
    // them, so the classes take one LUT each.
    localparam [2:0] ST_FREE      = 3'b000;
    localparam [2:0] ST_PENDING   = 3'b001;
    localparam [2:0] ST_TRANSLATE = 3'b100;
    localparam [2:0] ST_ICMP      = 3'b101;
    localparam [2:0] ST_DROPPED   = 3'b110;

    `define ENT_STATE  2:0
    `define ENT_EGRESS 4:3
    `define ENT_PORT   20:5
    `define ENT_STAMP  28:21
    `define ENT_NUMBER 36:29
    `define ENT_TAG    71:37

    // Stamps count ticks of 1,024 cycles, and an entry is idle after 99
    // ticks (1.004 to 1.014 ms)
    localparam [7:0] IDLE_TICKS  = 8'd99;

    // A record enters as OP_RECORD and leaves stage 1 as OP_FIRST,
    // OP_FOLLOW or OP_NONE
    localparam [2:0] OP_NONE   = 3'd0;
    localparam [2:0] OP_RECORD = 3'd1;
    localparam [2:0] OP_FIRST  = 3'd2;
    localparam [2:0] OP_UPDATE = 3'd3;
    localparam [2:0] OP_QUERY  = 3'd4;
    localparam [2:0] OP_SCRUB  = 3'd5;
    localparam [2:0] OP_FOLLOW = 3'd6;

    // ------------------------------------------------------------------------
    // Time and table clear
    // ------------------------------------------------------------------------
    reg  [9:0] tick;
    reg  [7:0] now;
    reg        clearing;
    reg  [8:0] clear_index;
    reg  [6:0] scrub_wait;
    reg        scrub_due;
    reg  [8:0] scrub_index;

    // A follow query names its entry by index and allocation number, so an
    // entry freed and taken again during the wait never answers it. The 256
    // numbers last 33.8 us at the highest first-fragment rate, against a
    // longest wait of about 4.5 us.
    reg  [7:0] alloc_number;

    always @(posedge clk or posedge rst)
        if (rst) begin
            tick        <= 10'd0;
            now         <= 8'd0;
            clearing    <= 1'b1;
            clear_index <= 9'd0;
            scrub_wait  <= 7'd0;
        end else begin
            tick <= tick + 10'd1;
            if (&tick)
                now <= now + 8'd1;
            if (clearing) begin
                clear_index <= clear_index + 9'd1;
                if (&clear_index)
                    clearing <= 1'b0;
            end
            scrub_wait <= scrub_wait + 7'd1;
        end

    // ------------------------------------------------------------------------
    // Update and query buffers
    // ------------------------------------------------------------------------
    reg  [15:0] upd_mem [0:3];
    reg  [2:0]  upd_wr, upd_rd;
    reg  [19:0] qry_mem [0:3];
    reg  [2:0]  qry_wr, qry_rd;

    wire        upd_any = upd_wr != upd_rd;
    wire        qry_any = qry_wr != qry_rd;
    wire [15:0] upd_head = upd_mem[upd_rd[1:0]];
    wire [19:0] qry_head = qry_mem[qry_rd[1:0]];

    always @(posedge clk) begin
        if (upd_valid)
            upd_mem[upd_wr[1:0]] <= {upd_egress, upd_reason, upd_index};
        if (qry_valid)
            qry_mem[qry_wr[1:0]] <= {qry_check, qry_free, qry_port, qry_index};
    end

    // ------------------------------------------------------------------------
    // Stage 0: one operation per cycle, records first
    // ------------------------------------------------------------------------
    // Every fragment's record takes a slot, and its kind is settled in
    // stage 1. Records during the clear after reset find no entry and make
    // none. The next update or query waits in a register, so the table
    // address is a choice between three registers.
    reg         pend_valid;
    reg  [2:0]  pend_op;
    reg  [8:0]  pend_index;
    reg  [6:0]  pend_arg;
    reg  [7:0]  pend_check;

    wire        rec_op    = in_desc_valid && in_key[`FKEY_FRAG];
    wire        pend_take = !rec_op && pend_valid;
    wire        scr_op    = !rec_op && !pend_valid && scrub_due && !clearing;
    wire        pend_load = (!pend_valid || pend_take) && !clearing;
    wire        upd_pop   = pend_load && upd_any;
    wire        qry_pop   = pend_load && !upd_any && qry_any;

    // The upper eight tag bits are folded onto the lowest by XOR rather than
    // dropped, because the identification lies in the low bits and the
    // addresses reach the high ones
    wire [42:0] key_tag  = in_key[`FKEY_TAG];
    wire [34:0] key_fold = key_tag[34:0] ^ {27'd0, key_tag[42:35]};
    wire [2:0]  s0_op    = rec_op ? OP_RECORD : pend_take ? pend_op : scr_op ? OP_SCRUB : OP_NONE;
    wire [8:0]  s0_index = rec_op ? in_key[`FKEY_INDEX] : pend_valid ? pend_index : scrub_index;
    wire [6:0]  s0_arg   = pend_arg;

    always @(posedge clk or posedge rst)
        if (rst) begin
            upd_wr      <= 3'd0;
            upd_rd      <= 3'd0;
            qry_wr      <= 3'd0;
            qry_rd      <= 3'd0;
            upd_ready   <= 1'b0;
            scrub_due   <= 1'b0;
            scrub_index <= 9'd0;
            pend_valid  <= 1'b0;
        end else begin
            if (upd_valid)
                upd_wr <= upd_wr + 3'd1;
            if (upd_pop)
                upd_rd <= upd_rd + 3'd1;
            if (qry_valid)
                qry_wr <= qry_wr + 3'd1;
            if (qry_pop)
                qry_rd <= qry_rd + 3'd1;
            // room for the update in flight behind this flag
            upd_ready <= !clearing && (upd_wr + {2'd0, upd_valid} - upd_rd - {2'd0, upd_pop}) <= 3'd2;
            if (pend_load)
                pend_valid <= upd_any || qry_any;
            else if (pend_take)
                pend_valid <= 1'b0;
            if (scr_op) begin
                scrub_due   <= 1'b0;
                scrub_index <= scrub_index + 9'd1;
            end else if (&scrub_wait)
                scrub_due <= 1'b1;
        end

    always @(posedge clk)
        if (pend_load) begin
            if (upd_any) begin
                pend_op    <= OP_UPDATE;
                pend_index <= upd_head[8:0];
                pend_arg   <= upd_head[15:9];
            end else begin
                pend_op    <= OP_QUERY;
                pend_index <= qry_head[8:0];
                pend_arg   <= {4'd0, qry_head[11:9]};
            end
            pend_check <= qry_head[19:12];
        end

    // ------------------------------------------------------------------------
    // Table: read in stage 0, data in stage 2, written from the write stage
    // ------------------------------------------------------------------------
    reg         w_en;
    reg  [8:0]  w_index;
    reg  [71:0] w_entry;
    reg         w_alloc;

    wire        mem_we    = clearing || w_en;
    wire [8:0]  mem_waddr = clearing ? clear_index : w_index;
    wire [71:0] mem_wdata = clearing ? 72'd0 : w_entry;

    // Reads and writes of one index in one cycle are resolved by the
    // forwarding below, so the block RAM needs no collision logic.
    (* ram_style = "block", no_rw_check *)
    reg  [71:0] table_mem [0:511];
    reg  [71:0] read_word, read_q;

    always @(posedge clk)
        if (mem_we)
            table_mem[mem_waddr] <= mem_wdata;

    always @(posedge clk) begin
        read_word <= table_mem[s0_index];
        read_q    <= read_word;
    end

    // ------------------------------------------------------------------------
    // Pipeline registers, the record and its sum and end event travel along
    // ------------------------------------------------------------------------
    reg  [2:0]  s1_op, s2_op, s3_op;
    reg  [8:0]  s1_index, s2_index, s3_index;
    reg  [6:0]  s1_arg, s2_arg, s3_arg;
    reg         s1_first, s1_last, s2_last, s3_last;
    reg  [TAG_W-1:0] s1_tag, s2_tag, s3_tag;
    reg         s1_valid, s2_valid, s3_valid;
    reg         s1_blank, s2_blank, s3_blank;
    reg  [`PREC_W-1:0] s1_desc, s2_desc, s3_desc;
    reg         s1_sum_valid, s2_sum_valid, s3_sum_valid;
    reg  [17:0] s1_sum, s2_sum, s3_sum;
    reg         s1_end_valid, s2_end_valid, s3_end_valid;
    reg  [26:0] s1_end, s2_end, s3_end;

    // A first fragment with more to come opens an entry when its verdict
    // ranks below the overlap check, and a later fragment that has passed
    // every check of its own follows one.
    wire [4:0]  s1_verdict  = s1_desc[`PREC_VERDICT];
    wire        s1_tracked  = s1_verdict == `V_TRANSLATE || s1_verdict == `DROP_HOP_LIMIT
                              || s1_verdict == `DROP_FRAG_ICMP || s1_verdict == `DROP_FRAG_TINY
                              || s1_verdict == `DROP_FRAG_ZERO_UDP;
    wire [1:0]  s1_kind     = s1_first && !s1_last && s1_tracked  ? `FK_FIRST  :
                              !s1_first && s1_verdict == `V_TRANSLATE ? `FK_FOLLOW : `FK_NONE;

    // the three writes before the one in the write stage
    reg         h1_en, h2_en, h3_en;
    reg  [8:0]  h1_index, h2_index;
    reg  [71:0] h1_entry, h2_entry, h3_entry;

    always @(posedge clk or posedge rst)
        if (rst) begin
            s1_valid     <= 1'b0;
            s2_valid     <= 1'b0;
            s3_valid     <= 1'b0;
            s1_sum_valid <= 1'b0;
            s2_sum_valid <= 1'b0;
            s3_sum_valid <= 1'b0;
            s1_end_valid <= 1'b0;
            s2_end_valid <= 1'b0;
            s3_end_valid <= 1'b0;
            s1_op        <= OP_NONE;
            s2_op        <= OP_NONE;
            s3_op        <= OP_NONE;
            h1_en        <= 1'b0;
            h2_en        <= 1'b0;
            h3_en        <= 1'b0;
        end else begin
            s1_valid     <= in_desc_valid;
            s2_valid     <= s1_valid;
            s3_valid     <= s2_valid;
            s1_sum_valid <= in_sum_valid;
            s2_sum_valid <= s1_sum_valid;
            s3_sum_valid <= s2_sum_valid;
            s1_end_valid <= in_end_valid;
            s2_end_valid <= s1_end_valid;
            s3_end_valid <= s2_end_valid;
            s1_op        <= s0_op;
            s2_op        <= s1_op != OP_RECORD     ? s1_op     :
                            s1_kind == `FK_FIRST  ? OP_FIRST  :
                            s1_kind == `FK_FOLLOW ? OP_FOLLOW : OP_NONE;
            s3_op        <= s2_op;
            h1_en        <= w_en;
            h2_en        <= h1_en;
            h3_en        <= h2_en;
        end

    always @(posedge clk) begin
        s1_index <= s0_index;
        s2_index <= s1_index;
        s3_index <= s2_index;
        s1_arg   <= s0_arg;
        s2_arg   <= s1_arg;
        s3_arg   <= s2_arg;
        s1_blank <= clearing;
        s2_blank <= s1_blank;
        s3_blank <= s2_blank;
        s1_first <= in_key[`FKEY_FIRST];
        s1_last  <= in_key[`FKEY_LAST];
        s2_last  <= s1_last;
        s3_last  <= s2_last;
        // the allocation number of a query rides in the tag lane
        s1_tag   <= pend_take ? {{(TAG_W-8){1'b0}}, pend_check} : key_fold;
        s2_tag   <= s1_tag;
        s3_tag   <= s2_tag;
        s1_desc  <= in_desc_data;
        s2_desc  <= s1_desc;
        s3_desc  <= s2_desc;
        s1_sum   <= {in_sum_port, in_l4_sum};
        s2_sum   <= s1_sum;
        s3_sum   <= s2_sum;
        s1_end   <= {in_end_trunc, in_end_error, in_end_len, in_end_start, in_end_port};
        s2_end   <= s1_end;
        s3_end   <= s2_end;

        h1_index <= w_index;
        h2_index <= h1_index;
        h1_entry <= w_entry;
        h2_entry <= h1_entry;
        h3_entry <= h2_entry;
    end

    // ------------------------------------------------------------------------
    // Stage 2: the read word classed, and the forwarding taken a stage early
    // ------------------------------------------------------------------------
    // An operation in stage 3 sees the four writes that its read missed: the
    // one in the write stage (the operation just ahead) and the last three
    // written. Their index and tag compares are made here against the
    // registers that will hold them. The write just ahead carries either
    // its own tag (a new entry) or the tag it found, so both compares are
    // kept. A written entry holds the stamp of its write or is free, so it
    // is never idle.
    reg  [71:0] read_q3;
    reg         read_match, read_idle;
    reg         fwd_w, fwd_h1, fwd_h2, fwd_h3;
    reg         tag_w_new, tag_w_kept, tag_h1, tag_h2, tag_h3;
    reg         read_check, low_w_new, low_w_kept, low_h1, low_h2, low_h3;

    wire [7:0]  read_age = now - read_q[`ENT_STAMP];
    wire        use_w, use_h1, use_h2, use_h3;

    // tags of the write register and the history against this operation's,
    // shared by the history compares and the one of the entry in stage 3
    wire        tag_now_w  = s2_tag == w_entry[`ENT_TAG];
    wire        tag_now_h1 = s2_tag == h1_entry[`ENT_TAG];
    wire        tag_now_h2 = s2_tag == h2_entry[`ENT_TAG];
    wire        low_now_w  = s2_tag[7:0] == w_entry[`ENT_NUMBER];
    wire        low_now_h1 = s2_tag[7:0] == h1_entry[`ENT_NUMBER];
    wire        low_now_h2 = s2_tag[7:0] == h2_entry[`ENT_NUMBER];

    always @(posedge clk) begin
        read_q3     <= read_q;
        read_match  <= read_q[`ENT_TAG] == s2_tag;
        read_idle   <= read_age >= IDLE_TICKS;

        fwd_w  <= s2_index == s3_index;
        fwd_h1 <= s2_index == w_index;
        fwd_h2 <= s2_index == h1_index;
        fwd_h3 <= s2_index == h2_index;

        tag_w_new  <= s2_tag == s3_tag;
        tag_w_kept <= use_w  ? tag_now_w  :
                      use_h1 ? tag_now_h1 :
                      use_h2 ? tag_now_h2 :
                      use_h3 ? s2_tag == h3_entry[`ENT_TAG] : s2_tag == read_q3[`ENT_TAG];
        tag_h1     <= tag_now_w;
        tag_h2     <= tag_now_h1;
        tag_h3     <= tag_now_h2;

        read_check <= s2_tag[7:0] == read_q[`ENT_NUMBER];
        low_w_new  <= s2_tag[7:0] == alloc_number;
        low_w_kept <= use_w  ? low_now_w  :
                      use_h1 ? low_now_h1 :
                      use_h2 ? low_now_h2 :
                      use_h3 ? s2_tag[7:0] == h3_entry[`ENT_NUMBER] : s2_tag[7:0] == read_q3[`ENT_NUMBER];
        low_h1     <= low_now_w;
        low_h2     <= low_now_h1;
        low_h3     <= low_now_h2;
    end

    // ------------------------------------------------------------------------
    // Stage 3: entry after forwarding, and its classes
    // ------------------------------------------------------------------------
    assign use_w  = w_en  && fwd_w;
    assign use_h1 = h1_en && fwd_h1;
    assign use_h2 = h2_en && fwd_h2;
    assign use_h3 = h3_en && fwd_h3;

    wire [71:0] entry = use_w  ? w_entry  :
                        use_h1 ? h1_entry :
                        use_h2 ? h2_entry :
                        use_h3 ? h3_entry : read_q3;

    wire        match    = use_w  ? (w_alloc ? tag_w_new : tag_w_kept) :
                           use_h1 ? tag_h1 :
                           use_h2 ? tag_h2 :
                           use_h3 ? tag_h3 : read_match;
    wire        checked  = use_w  ? (w_alloc ? low_w_new : low_w_kept) :
                           use_h1 ? low_h1 :
                           use_h2 ? low_h2 :
                           use_h3 ? low_h3 : read_check;
    wire        written  = use_w || use_h1 || use_h2 || use_h3;
    wire        idle     = !written && read_idle;

    wire [2:0]  state    = entry[`ENT_STATE];
    wire        decided  = state[2] && !idle;
    wire        live     = state == ST_PENDING || decided;
    wire        expired  = state != ST_FREE && idle;


    wire [4:0]  reason   = s3_arg[4:0];
    wire        untracked = reason == `DROP_FCS || reason == `DROP_TRUNCATED
                            || reason == `DROP_NO_EGRESS || reason == `DROP_EGRESS_CONGESTED
                            || reason == `DROP_LOOKUP_LOST || reason == `DROP_TOO_BIG;
    wire [2:0]  resolved = reason == `V_TRANSLATE ? ST_TRANSLATE :
                           untracked              ? ST_FREE      :
                           reason == `DROP_FRAG_ICMP ? ST_ICMP   : ST_DROPPED;

    wire [4:0]  follow_drop = state[0] ? `DROP_FRAG_ICMP : `DROP_FRAG_FOLLOW;

    // ------------------------------------------------------------------------
    // Stage 3: new entry, record and answer
    // ------------------------------------------------------------------------
    reg         next_en, next_alloc;
    reg  [71:0] next_entry;
    reg  [`PREC_W-1:0] next_desc;
    reg         next_pending;
    reg  [4:0]  next_verdict;

    always @* begin
        next_en      = 1'b0;
        next_alloc   = 1'b0;
        next_entry   = entry;
        next_desc    = s3_desc;
        next_pending = 1'b0;
        next_verdict = `DROP_FRAG_NO_ENTRY;

        case (s3_op)
            OP_FIRST: begin
                if (s3_blank)
                    next_en = 1'b0;
                else if (match && live)
                    next_desc[`PREC_VERDICT] = `DROP_FRAG_TINY;
                else if (!live || match) begin
                    next_en                      = 1'b1;
                    next_alloc                   = 1'b1;
                    next_entry[`ENT_STATE]       = ST_PENDING;
                    next_entry[`ENT_EGRESS]      = 2'd0;
                    next_entry[`ENT_PORT]        = s3_desc[`PREC_LOOKUP_PORT];
                    next_entry[`ENT_STAMP]       = now;
                    next_entry[`ENT_NUMBER]      = alloc_number;
                    next_entry[`ENT_TAG]         = s3_tag;
                    next_desc[`PREC_TRACK]       = `TRK_FIRST;
                    next_desc[`PREC_TRACK_INDEX] = s3_index;
                end
            end

            OP_FOLLOW: begin
                next_entry[`ENT_STAMP] = now;
                if (s3_blank)
                    next_desc[`PREC_VERDICT] = `DROP_FRAG_NO_ENTRY;
                else if (match && (state == ST_PENDING || state == ST_TRANSLATE && decided)) begin
                    next_en                      = 1'b1;
                    next_desc[`PREC_LOOKUP_PORT] = entry[`ENT_PORT];
                    next_desc[`PREC_TRACK]       = s3_last ? `TRK_FOLLOW_FREE : `TRK_FOLLOW;
                    next_desc[`PREC_TRACK_INDEX] = s3_index;
                    next_desc[`PREC_FLOW]        = entry[`ENT_NUMBER];
                end else if (match && decided) begin
                    next_en                  = 1'b1;
                    next_desc[`PREC_VERDICT] = follow_drop;
                    if (s3_last)
                        next_entry[`ENT_STATE] = ST_FREE;
                end else
                    next_desc[`PREC_VERDICT] = `DROP_FRAG_NO_ENTRY;
            end

            OP_UPDATE:
                if (state == ST_PENDING) begin
                    next_en                 = 1'b1;
                    next_entry[`ENT_STATE]  = resolved;
                    next_entry[`ENT_EGRESS] = s3_arg[6:5];
                    next_entry[`ENT_STAMP]  = now;
                end

            OP_QUERY: begin
                next_pending = checked && state == ST_PENDING;
                if (checked && decided) begin
                    next_verdict = state == ST_TRANSLATE ? `V_TRANSLATE : follow_drop;
                    if (s3_arg[2]) begin
                        next_en                = 1'b1;
                        next_entry[`ENT_STATE] = ST_FREE;
                    end
                end
            end

            OP_SCRUB:
                if (expired) begin
                    next_en                = 1'b1;
                    next_entry[`ENT_STATE] = ST_FREE;
                end

            default: ;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            w_en         <= 1'b0;
            desc_valid   <= 1'b0;
            sum_valid    <= 1'b0;
            end_valid    <= 1'b0;
            ans_valid    <= 1'b0;
            alloc_number <= 8'd0;
        end else begin
            if (next_alloc)
                alloc_number <= alloc_number + 8'd1;
            w_en       <= next_en;
            desc_valid <= s3_valid;
            sum_valid  <= s3_sum_valid;
            end_valid  <= s3_end_valid;
            ans_valid  <= s3_op == OP_QUERY;
        end

    always @(posedge clk) begin
        w_index     <= s3_index;
        w_entry     <= next_entry;
        w_alloc     <= next_alloc;
        desc_data   <= next_desc;
        {sum_port, l4_sum} <= s3_sum;
        {end_trunc, end_error, end_len, end_start, end_port} <= s3_end;
        ans_port    <= s3_arg[1:0];
        ans_pending <= next_pending;
        ans_verdict <= next_verdict;
        ans_egress  <= entry[`ENT_EGRESS];
    end

endmodule

`undef ENT_STATE
`undef ENT_EGRESS
`undef ENT_PORT
`undef ENT_STAMP
`undef ENT_NUMBER
`undef ENT_TAG
