// ============================================================================
// admission.v : frame decisions and egress job queues
// ============================================================================

`include "relay_defs.vh"

module admission #(
    parameter DIRECTION   = 0,
    parameter QUEUE_DEPTH = 3   // 1 to 3, four rows per egress queue
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 desc_valid,
    input  wire [`PREC_W-1:0]   desc_data,
    input  wire                 end_valid,
    input  wire [1:0]           end_port,
    input  wire [8:0]           end_start,
    input  wire [13:0]          end_len,
    input  wire                 end_error,
    input  wire                 end_trunc,
    input  wire                 sum_valid,
    input  wire [1:0]           sum_port,
    input  wire [15:0]          l4_sum,

    output reg                  hs_rd_en,
    output reg  [7:0]           hs_rd_addr,
    input  wire [63:0]          hs_rd_data,

    output reg                  req_valid,
    input  wire                 req_ready,
    output reg  [71:0]          req_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]           req_free,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                 req_active,
    input  wire                 res_valid,
    output reg                  res_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [71:0]          res_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                 res_active,
    input  wire                 lookup_epoch_bump,

    input  wire [3:0]           port_service,
    output reg                  job_valid,
    output reg  [1:0]           job_egress,
    output reg  [71:0]          job_data,
    input  wire [3:0]           job_done,

    output reg                  rel_a_valid,
    output reg  [1:0]           rel_a_port,
    output reg  [8:0]           rel_a_start,
    output reg                  cnt_valid,
    output reg  [11:0]          cnt_index,

    // fragment tracker: first-fragment decisions and follow queries
    output reg                  upd_valid,
    input  wire                 upd_ready,
    output reg  [8:0]           upd_index,
    output reg  [4:0]           upd_reason,
    output reg  [1:0]           upd_egress,
    output reg                  qry_valid,
    output reg  [1:0]           qry_port,
    output reg  [8:0]           qry_index,
    output reg                  qry_free,
    output reg  [7:0]           qry_check,
    input  wire                 ans_valid,
    input  wire [1:0]           ans_port,
    input  wire                 ans_pending,
    input  wire [4:0]           ans_verdict,
    input  wire [1:0]           ans_egress
);

    // ------------------------------------------------------------------------
    // Sizes and field positions
    // ------------------------------------------------------------------------
    localparam DESC_LOG    = 3;
    localparam DESC_DEPTH  = 1 << DESC_LOG;
    localparam SLOTS       = 4 + 4 * QUEUE_DEPTH;
    localparam SLOT_W      = $clog2(SLOTS);
    localparam QPTR_W      = $clog2(QUEUE_DEPTH + 1);
    // counter bases are aligned, so indices are ORed in
    localparam [11:0] COUNT_BASE = 12'h100 + 12'd32 * DIRECTION;

    // header store words that hold the addresses, and the bits of each word
    // that go into the next request beat
    localparam [2:0] FIRST_WORD = DIRECTION ? 3'd3 : 3'd2;
    localparam [2:0] LAST_WORD  = DIRECTION ? 3'd4 : 3'd6;
    localparam       CARRY_W    = DIRECTION ? 48 : 16;

    // job send steps, and the step at which the next job is picked
    localparam [2:0] LAST_STEP  = DIRECTION ? 3'd4 : 3'd1;
    localparam [2:0] PICK_STEP  = DIRECTION ? 3'd3 : 3'd0;

    // last address word of a result
    localparam [1:0] LAST_INDEX = DIRECTION ? 2'd3 : 2'd0;

    // A later fragment waits for its first fragment's decision while its
    // follow query is answered pending, 20 answers at most (12 cycles each,
    // 2.40 us), and is then dropped as frag_no_entry.
    localparam [4:0] HOLD_LIMIT = 5'd19;

    // descriptor record
    localparam REC_W = 79;
    `define REC_VERDICT  4:0
    `define REC_START    13:5
    `define REC_PROTO    21:14
    `define REC_L4       28:22
    `define REC_FRAG     29
    `define REC_FIRST    30
    `define REC_SEQ      36:31
    `define REC_EPOCH    40:37
    `define REC_LOST     41
    `define REC_FLOW     45:42
    `define REC_TRACK    47:46
    `define REC_INDEX    56:48
    `define REC_CHECK    64:57
    `define REC_TOO_BIG  65
    `define REC_CLASS    73:66
    `define REC_ICMP     78:74

    // request builder command, bits 31:3 are the request header
    localparam CMD_W = 32;
    `define CMD_SLOT     2:0
    `define CMD_PORT     10:9
    `define CMD_HEADER   31:3

    // queued job, job beat 0, the traffic class of an upstream error and
    // the address slot
    localparam ENTRY_W = SLOT_W + 79;
    `define ENT_BEAT     70:0
    `define ENT_CLASS    78:71
    `define ENT_SLOT     ENTRY_W-1:79

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------
    function [1:0] mod3;
        input [7:0] value;
        integer i;
        reg [1:0] r;
        begin
            r = 2'd0;
            for (i = 7; i >= 0; i = i - 1)
                case ({r, value[i]})
                    3'b000:  r = 2'd0;
                    3'b001:  r = 2'd1;
                    3'b010:  r = 2'd2;
                    3'b011:  r = 2'd0;
                    3'b100:  r = 2'd1;
                    default: r = 2'd2;
                endcase
            mod3 = r;
        end
    endfunction

    genvar g;
    integer i;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    // Descriptors, ends and sums are all registered once, so their order is
    // kept and the queue logic starts from registers.
    reg                 desc_valid_in, end_valid_in, sum_valid_in;
    reg [`PREC_W-1:0]   desc_data_in;
    reg [1:0]           end_port_in, sum_port_in;
    reg [8:0]           end_start_in;
    reg [13:0]          end_len_in;
    reg                 end_error_in, end_trunc_in;
    reg [15:0]          l4_sum_in;
    reg [3:0]           desc_hot_in;
    reg                 desc_lookup_in;
    reg                 desc_first_in;
    reg                 desc_full_in;
    reg                 free_ok;

    always @(posedge clk or posedge rst)
        if (rst) begin
            desc_valid_in <= 1'b0;
            end_valid_in  <= 1'b0;
            sum_valid_in  <= 1'b0;
            free_ok       <= 1'b0;
        end else begin
            desc_valid_in <= desc_valid;
            end_valid_in  <= end_valid;
            sum_valid_in  <= sum_valid;
            free_ok       <= |req_free[9:6];
        end

    always @(posedge clk) begin
        desc_data_in   <= desc_data;
        desc_hot_in    <= 4'd1 << desc_data[`PREC_PORT];
        desc_lookup_in <= desc_data[`PREC_VERDICT] == `V_TRANSLATE;
        desc_first_in  <= desc_data[`PREC_TRACK] == `TRK_FIRST;
        end_port_in    <= end_port;
        end_start_in   <= end_start;
        end_len_in     <= end_len;
        end_error_in   <= end_error;
        end_trunc_in   <= end_trunc;
        sum_port_in    <= sum_port;
        l4_sum_in      <= l4_sum;
    end

    // ------------------------------------------------------------------------
    // Epoch and request issue
    // ------------------------------------------------------------------------
    reg  [3:0] epoch;
    wire       epoch_bump;
    wire [3:0] epoch_next = epoch_bump ? epoch + 4'd1 : epoch;

    wire [1:0] desc_port    = desc_data_in[`PREC_PORT];
    wire [4:0] desc_verdict = desc_data_in[`PREC_VERDICT];
    wire       desc_lookup  = desc_lookup_in;

    reg  [DESC_LOG:0] desc_wr [0:3];
    reg  [DESC_LOG:0] desc_rd [0:3];
    reg  [5:0]        seq     [0:3];

    // The full flag of the arriving record's port is selected into the input
    // register from the flags as they will be (desc_full_in), so the queue
    // logic starts from flops.
    reg  [3:0] desc_full_flag;
    wire [3:0] desc_full_next;

    always @(posedge clk)
        desc_full_in <= desc_full_next[desc_data[`PREC_PORT]];

    wire [3:0] desc_push_port = {4{desc_valid_in && !desc_full_in}} & desc_hot_in;
    wire desc_full  = desc_full_in;
    wire desc_push  = |desc_push_port;

    wire [3:0] desc_last_row;
    generate
        for (g = 0; g < 4; g = g + 1) begin : desc_count
            wire [DESC_LOG:0] held = desc_wr[g] - desc_rd[g];
            assign desc_last_row[g] = held == DESC_DEPTH - 1;
        end
    endgenerate

    // A request is issued only while the request FIFO has 64 free beats,
    // which covers a full command queue and the message in progress (36
    // beats up) and the two cycles by which free_ok lags the writes, so the
    // builder never meets a full FIFO.
    // An inactive FIFO reports no free beats, so a frame that arrives while
    // the lookup side is in reset is lost.
    reg  [3:0] cmd_wr, cmd_rd;
    reg  [3:0] cmd_count;
    reg        cmd_full, cmd_empty;

    wire req_room   = free_ok && (!cmd_full || epoch_bump);
    wire desc_issue = desc_push && desc_lookup && req_room;

    wire [7:0] desc_tag = {desc_port, seq[desc_port]};

    // A command is queued without its epoch. A bump drops every queued
    // command but the one written in its cycle, which takes the new epoch,
    // so each command that is read belongs to the current epoch, and the
    // epoch register is joined to it at the read.
    wire [CMD_W-5:0] command = {desc_data_in[`PREC_PORT_CHECK], desc_data_in[`PREC_LOOKUP_PORT],
                                desc_tag, desc_data_in[`PREC_SLOT]};

    // The queue holds at most eight commands in sixteen rows, so the row at
    // cmd_wr is never queued and is written on every cycle. Only the pointer
    // waits for desc_issue, which keeps the issue test off the row enables.
    (* ram_style = "distributed" *)
    reg [CMD_W-5:0] cmd_mem [0:15];

    always @(posedge clk)
        cmd_mem[cmd_wr] <= command;

    // ------------------------------------------------------------------------
    // Request builder
    // ------------------------------------------------------------------------
    // One header store word is read per cycle, and every read after the
    // first joins the carried bits of the word before into an address word.
    // Downstream the first read carries the request header as beat 0.
    // Upstream it carries no beat, and the header leaves a byte at a time in
    // bits 71:64 of the four address beats, from a register shifted once per
    // read.
    reg        step_first, step_last;
    reg [36:0] step_header;

    wire [CMD_W-5:0] cmd_stored = cmd_mem[cmd_rd];
    wire [CMD_W-1:0] cmd_head   = {cmd_stored[CMD_W-5:11], epoch, cmd_stored[10:0]};
    wire build_free = !hs_rd_en || step_last;
    wire build_load = !cmd_empty && req_active && !epoch_bump && build_free;

    wire cmd_pop = build_load;
    wire [3:0] cmd_count_next = epoch_bump ? {3'd0, desc_issue}
                              : cmd_count + {3'd0, desc_issue} - {3'd0, cmd_pop};

    // A queued command must be read before the parser reuses its header
    // store slot, 40 cycles after the record arrives. When commands have
    // waited 32 cycles for an inactive FIFO, the admission advances its own
    // epoch as for lookup_epoch_bump, so their frames are dropped as
    // lookup-lost.
    reg  [4:0] stall_count;
    reg        stall_due;
    wire       stall_bump = stall_due && !req_active && !cmd_empty;

    assign epoch_bump = lookup_epoch_bump || stall_bump;

    always @(posedge clk or posedge rst)
        if (rst) begin
            stall_count <= 5'd0;
            stall_due   <= 1'b0;
        end else if (req_active || cmd_empty || epoch_bump) begin
            stall_count <= 5'd0;
            stall_due   <= 1'b0;
        end else begin
            stall_count <= stall_count + 5'd1;
            stall_due   <= stall_count == 5'd30;
        end

    // At an epoch bump every queued command is dropped except the one
    // written in that cycle, which already carries the new epoch.
    always @(posedge clk or posedge rst)
        if (rst) begin
            epoch     <= 4'd0;
            cmd_wr    <= 4'd0;
            cmd_rd    <= 4'd0;
            cmd_count <= 4'd0;
            cmd_full  <= 1'b0;
            cmd_empty <= 1'b1;
        end else begin
            epoch     <= epoch_next;
            cmd_count <= cmd_count_next;
            cmd_full  <= cmd_count_next[3];
            cmd_empty <= cmd_count_next == 4'd0;
            if (desc_issue)
                cmd_wr <= cmd_wr + 4'd1;
            if (epoch_bump)
                cmd_rd <= cmd_wr;
            else if (cmd_pop)
                cmd_rd <= cmd_rd + 4'd1;
        end

    always @(posedge clk or posedge rst)
        if (rst)
            hs_rd_en <= 1'b0;
        else if (build_load)
            hs_rd_en <= 1'b1;
        else if (step_last)
            hs_rd_en <= 1'b0;

    // The step registers are loaded from the head command whenever the
    // builder is free, and only hs_rd_en waits for build_load, so the epoch
    // bump does not reach their enables. A load without a read is unused.
    always @(posedge clk)
        if (build_free) begin
            hs_rd_addr  <= {cmd_head[`CMD_PORT], cmd_head[`CMD_SLOT], FIRST_WORD};
            step_first  <= 1'b1;
            step_last   <= 1'b0;
            step_header <= {8'd0, cmd_head[`CMD_HEADER]} << (DIRECTION ? 0 : 8);
        end else if (hs_rd_en) begin
            hs_rd_addr[2:0] <= hs_rd_addr[2:0] + 3'd1;
            step_first      <= 1'b0;
            step_last       <= hs_rd_addr[2:0] == LAST_WORD - 3'd1;
            step_header     <= step_header >> 8;
        end

    // The store word is registered before it is used, because the block RAM
    // clock to out takes most of the cycle. Beats are not held for req_ready,
    // which the issue rule keeps high while the FIFO is active. While it is
    // not active the FIFO is empty and the rest of the message is discarded,
    // so a message is never split.
    reg                read_valid, read_first;
    reg                beat_valid, beat_first, message_ok;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [28:0]         read_header, beat_header;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [63:0]         hs_word;
    reg [CARRY_W-1:0]  carry;

    wire beat_ok   = (beat_first || message_ok) && req_active;
    wire beat_emit = DIRECTION ? 1'b1 : !beat_first;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_valid <= 1'b0;
            beat_valid <= 1'b0;
            message_ok <= 1'b0;
            req_valid  <= 1'b0;
        end else begin
            read_valid <= hs_rd_en;
            beat_valid <= read_valid;
            req_valid  <= beat_valid && beat_emit && beat_ok;
            if (beat_valid)
                message_ok <= beat_ok;
        end

    always @(posedge clk) begin
        read_first  <= step_first;
        read_header <= step_header[28:0];
        beat_first  <= read_first;
        beat_header <= read_header;
        hs_word     <= hs_rd_data;
        if (beat_valid)
            carry <= hs_word[CARRY_W-1:0];
        if (DIRECTION && beat_first)
            req_data <= {43'd0, beat_header[28:0]};
        else
            req_data <= {DIRECTION ? 8'd0 : beat_header[7:0], carry, hs_word[63:CARRY_W]};
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (req_valid && req_active && !req_ready)
            $display("ERROR admission: request beat refused by an active FIFO at %0t", $time);
`endif

    // ------------------------------------------------------------------------
    // Per-port descriptor, end and sum queues
    // ------------------------------------------------------------------------
    reg [REC_W-1:0] desc_mem [0:4*DESC_DEPTH-1];
    reg [15:0]      end_mem  [0:4*DESC_DEPTH-1];
    reg [15:0]      sum_mem  [0:4*DESC_DEPTH-1];

    reg [DESC_LOG:0] end_wr [0:3];
    reg [DESC_LOG:0] end_rd [0:3];
    reg [DESC_LOG:0] sum_wr [0:3];
    reg [DESC_LOG:0] sum_rd [0:3];

    wire [7:0] desc_flow = desc_data_in[`PREC_FLOW];

    wire [REC_W-1:0] desc_record;
    assign desc_record[`REC_VERDICT] = desc_verdict;
    assign desc_record[`REC_START]   = desc_data_in[`PREC_START];
    assign desc_record[`REC_PROTO]   = desc_data_in[`PREC_PROTO];
    assign desc_record[`REC_L4]      = desc_data_in[`PREC_L4_OFFSET];
    assign desc_record[`REC_FRAG]    = desc_data_in[`PREC_FRAG];
    assign desc_record[`REC_FIRST]   = desc_data_in[`PREC_FIRST_FRAG];
    assign desc_record[`REC_SEQ]     = seq[desc_port];
    assign desc_record[`REC_EPOCH]   = 4'd0;   // joined at the write
    assign desc_record[`REC_LOST]    = desc_lookup && !desc_issue;
    assign desc_record[`REC_FLOW]    = {mod3(desc_flow), desc_flow[1:0]};
    assign desc_record[`REC_TRACK]   = desc_data_in[`PREC_TRACK];
    assign desc_record[`REC_INDEX]   = desc_data_in[`PREC_TRACK_INDEX];
    assign desc_record[`REC_CHECK]   = desc_data_in[`PREC_FLOW];
    assign desc_record[`REC_TOO_BIG] = desc_data_in[`PREC_TOO_BIG];
    assign desc_record[`REC_CLASS]   = desc_data_in[`PREC_CLASS];
    assign desc_record[`REC_ICMP]    = desc_data_in[`PREC_ICMP];

    // The record is written into its queue a cycle after it arrives, from
    // registers, so the issue test ends in a flop beside the issue logic
    // and not at the LUT RAM. The decision counts a row from desc_seen, the
    // write pointer of that cycle. Only a frame decided without a result
    // (no lookup, or lookup lost) can be decided a cycle later, because a
    // result takes longer.
    reg                    rec_we;
    reg [DESC_LOG+1:0]     rec_row;
    reg [REC_W-1:0]        rec_data;
    reg [DESC_LOG:0]       desc_seen [0:3];

    always @(posedge clk or posedge rst)
        if (rst)
            rec_we <= 1'b0;
        else
            rec_we <= desc_push;

    // The epoch register in the write cycle is epoch_next of the arrival
    // cycle, so the record takes it from there.
    reg [REC_W-1:0] rec_row_data;
    always @* begin
        rec_row_data              = rec_data;
        rec_row_data[`REC_EPOCH]  = epoch;
    end

    always @(posedge clk) begin
        rec_row  <= {desc_port, desc_wr[desc_port][DESC_LOG-1:0]};
        rec_data <= desc_record;
        if (rec_we)
            desc_mem[rec_row] <= rec_row_data;
    end

    // A frame whose descriptor finds its queue full is dropped when its end
    // arrives, and its sum is discarded, so the queues stay paired.
    reg [3:0] skip_end, skip_sum;
    reg [4:0] overflow_reason [0:3];
    reg [3:0] early_valid;
    reg [8:0] early_start  [0:3];
    reg [4:0] early_reason [0:3];

    wire overflow      = desc_valid_in && desc_full;
    wire [4:0] overflow_now = desc_lookup ? `DROP_LOOKUP_LOST : desc_verdict;
    wire end_skip = skip_end[end_port_in] || (overflow && desc_port == end_port_in);
    wire sum_skip = skip_sum[sum_port_in] || (overflow && desc_port == sum_port_in);
    wire [4:0] end_skip_reason = (overflow && desc_port == end_port_in)
                                 ? overflow_now : overflow_reason[end_port_in];

    always @(posedge clk)
        if (end_valid_in && !end_skip)
            end_mem[{end_port_in, end_wr[end_port_in][DESC_LOG-1:0]}] <= {end_trunc_in, end_error_in, end_len_in};

    always @(posedge clk)
        if (sum_valid_in && !sum_skip)
            sum_mem[{sum_port_in, sum_wr[sum_port_in][DESC_LOG-1:0]}] <= l4_sum_in;

    // ------------------------------------------------------------------------
    // Lookup results
    // ------------------------------------------------------------------------
    wire [7:0] head_tag     = res_data[`RESB_TAG];
    wire [1:0] head_port    = head_tag[7:6];
    wire [3:0] head_epoch   = res_data[`RESB_EPOCH];
    wire [4:0] head_verdict = res_data[`RESB_VERDICT];
    // A result is paired only when its last beat is in, so a header in the
    // cycle of an epoch bump is already old
    wire       head_current = head_epoch == epoch && !epoch_bump;

    reg  [3:0]        park_busy, park_valid;
    reg  [SLOT_W-1:0] park_slot    [0:3];
    reg  [4:0]        park_verdict [0:3];
    reg  [5:0]        park_seq     [0:3];
    reg  [3:0]        park_epoch   [0:3];
    reg  [7:0]        park_rule    [0:3];

    // result in progress
    reg               res_body, res_wait, res_keep, res_store;
    reg  [1:0]        res_word;
    reg  [1:0]        res_port;
    reg  [5:0]        res_seq;
    reg  [3:0]        res_epoch;
    reg  [4:0]        res_verdict;
    reg  [7:0]        res_rule;
    reg  [SLOT_W-1:0] res_slot;

    // The lowest free slot is picked from the flags of the cycle before. Two
    // takes are at least two cycles apart (a header and an address beat), so
    // the pick never names a slot taken in between. A slot given back in that
    // cycle is not seen yet, so a take waits while slot_any is low.
    reg  [SLOTS-1:0]  slot_free;
    reg  [SLOT_W-1:0] slot_pick;
    reg               slot_any;
    wire [SLOTS-1:0]  slot_lowest = slot_free & (~slot_free + {{(SLOTS-1){1'b0}}, 1'b1});

    // The pick, the result slot, the parks and the snapshot also carry
    // their slot one-hot (*_hot), so a slot flag is set or cleared without
    // a compare.
    reg  [SLOTS-1:0]  pick_hot, res_hot, snap_hot;
    reg  [SLOTS-1:0]  park_hot [0:3];

    integer s;
    always @(posedge clk) begin
        slot_any  <= |slot_free;
        pick_hot  <= slot_lowest;
        slot_pick <= {SLOT_W{1'b0}};
        for (s = 0; s < SLOTS; s = s + 1)
            if (slot_lowest[s])
                slot_pick <= s[SLOT_W-1:0];
    end

    // A current header waits while its port holds a result, and an old one
    // is consumed with its address beats and dropped. res_ready is low only
    // while a header waits.
    wire res_fire   = res_valid && res_ready;
    wire head_fire  = res_fire && !res_body;
    wire head_free  = !park_busy[head_port] && slot_any;
    wire head_take  = head_fire && head_current && head_free;
    wire head_hold  = head_fire && head_current && !head_free;
    wire wait_take  = res_wait && res_active && res_epoch == epoch && !epoch_bump
                      && !park_busy[res_port] && slot_any;
    wire wait_drop  = res_wait && res_active && (res_epoch != epoch || epoch_bump);
    wire res_take   = head_take || wait_take;
    wire [1:0] take_port = res_wait ? res_port : head_port;
    wire take_store = head_take ? head_verdict == `V_TRANSLATE
                                : wait_take && res_verdict == `V_TRANSLATE;

    wire word_fire  = res_fire && res_body;
    wire word_last  = res_word == LAST_INDEX;
    wire res_last   = word_fire && word_last && res_keep;
    wire res_done   = res_last && !epoch_bump;

    // A reset of the lookup side empties the result FIFO, and an epoch bump
    // makes a result in progress old, so a result cut short gives back its
    // port and slot. After a bump its remaining beats are consumed unstored.
    wire res_abort  = (!res_active || epoch_bump) && res_body && res_keep;

    always @(posedge clk or posedge rst)
        if (rst) begin
            res_body  <= 1'b0;
            res_wait  <= 1'b0;
            res_keep  <= 1'b0;
            res_store <= 1'b0;
            res_ready <= 1'b1;
        end else if (!res_active) begin
            res_body  <= 1'b0;
            res_wait  <= 1'b0;
            res_keep  <= 1'b0;
            res_store <= 1'b0;
            res_ready <= 1'b1;
        end else begin
            if (head_fire) begin
                res_body <= 1'b1;
                res_wait <= head_hold;
            end else if (word_fire && word_last)
                res_body <= 1'b0;
            if (wait_take || wait_drop)
                res_wait <= 1'b0;
            if (head_fire || res_wait) begin
                res_keep  <= res_take;
                res_store <= take_store;
            end else if (res_abort) begin
                res_keep  <= 1'b0;
                res_store <= 1'b0;
            end
            res_ready <= !(head_hold || (res_wait && !wait_take && !wait_drop));
        end

    always @(posedge clk) begin
        if (head_fire) begin
            res_word    <= 2'd0;
            res_port    <= head_port;
            res_seq     <= head_tag[5:0];
            res_epoch   <= head_epoch;
            res_verdict <= head_verdict;
            res_rule    <= res_data[`RESB_RULE];
        end else if (word_fire)
            res_word <= res_word + 2'd1;

        // loaded with every header offered or waiting, so that a take,
        // which depends on the epoch, does not enable it
        if (head_fire || res_wait) begin
            res_slot <= slot_pick;
            res_hot  <= pick_hot;
        end
    end

    // address store, {slot, word}
    localparam STORE_ROWS = 64;
    reg  [63:0] store_q;
    wire [3:0]  res_row       = res_slot;
    wire [5:0]  store_wr_addr = {res_row, res_word};
    wire        store_we      = word_fire && res_store;
    wire        store_rd_en;
    wire [5:0]  store_rd_addr;

    // A slot is either written by a result or read by a job, never both in
    // one cycle, so no read-during-write logic is built.
    (* ram_style = "block", no_rw_check *)
    reg  [63:0] addr_store [0:STORE_ROWS-1];

    always @(posedge clk)
        if (store_we)
            addr_store[store_wr_addr] <= res_data[63:0];

    always @(posedge clk)
        if (store_rd_en)
            store_q <= addr_store[store_rd_addr];

    // ------------------------------------------------------------------------
    // Decision, one ingress port per cycle in rotation
    // ------------------------------------------------------------------------
    reg  [1:0]        turn;
    reg  [1:0]        snap_port;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [REC_W-1:0]  snap_desc;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0]       snap_end;
    reg  [15:0]       snap_sum;
    reg               snap_match, snap_ok, snap_go, snap_flush;
    reg  [4:0]        snap_result;
    reg  [SLOT_W-1:0] snap_slot;
    reg  [7:0]        snap_rule;
    reg  [2:0]        snap_egress;
    reg  [1:0]        snap_track;
    reg               snap_follow;
    reg  [4:0]        snap_follow_verdict;

    // The heads are read one cycle, compared the next and decided the third.
    // The row is registered a cycle ahead of the read. The decision in any of
    // these cycles is for another port, so the read pointer cannot move. The
    // end and sum queues are read in step with the descriptors and share the
    // row.
    reg  [DESC_LOG+1:0] turn_row;
    wire [1:0]          turn_ahead = turn + 2'd1;

    reg  [1:0]        look_port;
    reg  [REC_W-1:0]  look_record;
    reg  [15:0]       look_end, look_sum;
    reg               look_ready;

    // The fill is taken with the read, so a row written in the same cycle
    // is not counted. A queue holds at most eight rows and its pointers
    // carry a wrap bit, so it holds a row exactly when they differ. The test
    // is made for every port, and the turn only selects one.
    wire [3:0] port_held;
    generate
        for (g = 0; g < 4; g = g + 1) begin : held_test
            assign port_held[g] = desc_seen[g] != desc_rd[g] && end_wr[g] != end_rd[g]
                                  && sum_wr[g] != sum_rd[g];
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            turn       <= 2'd0;
            turn_row   <= 0;
            look_ready <= 1'b0;
        end else begin
            turn       <= turn_ahead;
            turn_row   <= {turn_ahead, desc_rd[turn_ahead][DESC_LOG-1:0]};
            look_ready <= port_held[turn];
        end

    always @(posedge clk) begin
        look_port   <= turn;
        look_record <= desc_mem[turn_row];
        look_end    <= end_mem[turn_row];
        look_sum    <= sum_mem[turn_row];
    end

    // in-service ports by rank, for the flow hash
    reg  [2:0]  service_count;
    reg  [11:0] service_rank;
    reg  [11:0] rank_table;
    reg  [1:0]  rank;
    integer     r;
    always @* begin
        rank_table = 12'd0;
        rank = 2'd0;
        for (r = 0; r < 4; r = r + 1)
            if (port_service[r]) begin
                rank_table[3*rank +: 3] = {1'b1, r[1:0]};
                rank = rank + 2'd1;
            end
    end

    always @(posedge clk) begin
        service_count <= {2'b00, port_service[0]} + {2'b00, port_service[1]}
                       + {2'b00, port_service[2]} + {2'b00, port_service[3]};
        service_rank  <= rank_table;
    end

    // flow {hash mod 3, hash[1:0]} picks one of the ports in service
    wire [3:0] look_flow = look_record[`REC_FLOW];
    wire [1:0] look_rank = service_count == 3'd1 ? 2'd0 :
                           service_count == 3'd2 ? {1'b0, look_flow[0]} :
                           service_count == 3'd3 ? look_flow[3:2] : look_flow[1:0];
    // ------------------------------------------------------------------------
    // Fragment follow state per ingress port
    // ------------------------------------------------------------------------
    // A later fragment at the head of its port asks the tracker for its
    // first fragment's decision once its own result is in, and is decided
    // only with a final answer. A first fragment's decision is sent to the
    // tracker when it is made.
    reg  [3:0] follow_ready, query_busy;
    reg  [4:0] follow_verdict [0:3];
    reg  [1:0] follow_egress  [0:3];
    reg  [4:0] hold_count     [0:3];

    wire [1:0] look_track  = look_record[`REC_TRACK];
    wire       look_follow = look_track == `TRK_FOLLOW || look_track == `TRK_FOLLOW_FREE;
    wire [1:0] look_fixed  = follow_egress[look_port];

    wire [2:0] look_egress = look_follow                ? {port_service[look_fixed], look_fixed} :
                             port_service[look_port]    ? {1'b1, look_port}
                                                        : service_rank[3*look_rank +: 3];

    // A park can only be set while its port is not busy and is only cleared
    // by the decision, so its compare can be taken one cycle early. The
    // decision in that cycle is for another port, so the busy flag of this one
    // can only be set, and the epoch is taken as it will be.
    wire look_lookup = look_record[`REC_VERDICT] == `V_TRANSLATE && !look_record[`REC_LOST];
    wire [3:0] park_same;
    generate
        for (g = 0; g < 4; g = g + 1) begin : park_compare
            assign park_same[g] = park_valid[g] && park_seq[g] == look_record[`REC_SEQ]
                                  && park_epoch[g] == look_record[`REC_EPOCH];
        end
    endgenerate
    wire look_match  = park_same[look_port];
    wire look_stale  = look_lookup && park_valid[look_port] && !look_match;
    wire look_busy   = park_busy[look_port] || (res_take && take_port == look_port);
    wire look_lost   = look_lookup && !look_busy && look_record[`REC_EPOCH] != epoch_next;
    wire look_own    = look_ready && !look_stale && (!look_lookup || look_match || look_lost);
    wire look_query  = look_own && look_follow && !follow_ready[look_port] && !query_busy[look_port];

    // The query leaves from the snapshot a cycle later, which keeps the
    // epoch compare off the query registers. The port's next look is four
    // cycles on, so its busy flag is set in time.
    reg snap_query;

    always @(posedge clk or posedge rst)
        if (rst) begin
            snap_go    <= 1'b0;
            snap_flush <= 1'b0;
            snap_query <= 1'b0;
            qry_valid  <= 1'b0;
        end else begin
            snap_go    <= look_own && (!look_follow || follow_ready[look_port]);
            snap_flush <= look_ready && look_stale;
            snap_query <= look_query;
            qry_valid  <= snap_query;
        end

    always @(posedge clk) begin
        snap_ok     <= !look_end[15] && !look_end[14] && look_lookup && look_match
                       && park_verdict[look_port] == `V_TRANSLATE && look_egress[2]
                       && (!look_follow || follow_verdict[look_port] == `V_TRANSLATE);
        snap_track  <= look_track;
        snap_follow <= look_follow;
        snap_follow_verdict <= follow_verdict[look_port];
        snap_port   <= look_port;
        snap_desc   <= look_record;
        snap_end    <= look_end;
        snap_sum    <= look_sum;
        snap_match  <= look_match;
        snap_result <= park_verdict[look_port];
        snap_slot   <= park_slot[look_port];
        snap_hot    <= park_hot[look_port];
        snap_rule   <= park_rule[look_port];
        snap_egress <= look_egress;
    end

    wire [4:0] snap_verdict = snap_desc[`REC_VERDICT];
    wire park_match  = snap_match;

    reg  [3:0] early_pick;
    reg  early_flag;
    wire early_any = early_flag;
    integer e;
    always @* begin
        early_pick = 4'd0;
        for (e = 3; e >= 0; e = e - 1)
            if (early_valid[e])
                early_pick = 4'd1 << e;
    end
    wire [1:0] early_port = early_pick[1] ? 2'd1 : early_pick[2] ? 2'd2 :
                            early_pick[3] ? 2'd3 : 2'd0;

    // pending early drops after this cycle, one sent and one added
    wire [3:0] early_sent  = early_any ? early_pick : 4'd0;
    wire [3:0] early_added = end_valid_in && end_skip ? 4'd1 << end_port_in : 4'd0;
    wire [3:0] early_next  = (early_valid & ~early_sent) | early_added;

    // A first fragment is decided only when its update can be sent
    wire snap_first = snap_track == `TRK_FIRST;
    wire ovf_first  = overflow && desc_first_in;
    wire decide     = snap_go && !early_any && (!snap_first || (upd_ready && !ovf_first));
    wire discard = snap_flush && !early_any;

    wire [2:0] egress  = snap_egress;
    wire [1:0] queue   = egress[1:0];

    reg  [QPTR_W-1:0] queue_fill [0:3];
    reg  [3:0]        queue_full;

    reg [4:0] reason;
    always @* begin
        if (snap_end[15])
            reason = `DROP_TRUNCATED;
        else if (snap_end[14])
            reason = `DROP_FCS;
        else if (snap_verdict != `V_TRANSLATE)
            reason = snap_verdict;
        else if (snap_follow && snap_follow_verdict != `V_TRANSLATE)
            reason = snap_follow_verdict;
        else if (snap_desc[`REC_LOST] || !park_match)
            reason = `DROP_LOOKUP_LOST;
        else if (snap_result != `V_TRANSLATE)
            reason = snap_follow ? `DROP_FRAG_FOLLOW : snap_result;
        else if (!egress[2])
            reason = `DROP_NO_EGRESS;
        else if (queue_full[queue])
            reason = `DROP_EGRESS_CONGESTED;
        else
            reason = `V_TRANSLATE;
    end

    wire [QPTR_W-1:0] queue_next [0:3];
    wire accept   = decide && snap_ok && !queue_full[queue];
    wire drop     = decide && !accept;
    wire release_slot = (decide && park_match && !accept || discard)
                        && snap_result == `V_TRANSLATE;

    // ------------------------------------------------------------------------
    // Egress queues: index entries and the job loader
    // ------------------------------------------------------------------------
    reg  [ENTRY_W-1:0] entry_mem [0:15];
    reg  [1:0]         queue_wr [0:3];
    reg  [1:0]         queue_rd [0:3];

    wire [ENTRY_W-1:0] entry_new;
    assign entry_new[`JOB_PORT]       = snap_port;
    assign entry_new[`JOB_START]      = snap_desc[`REC_START];
    assign entry_new[`JOB_LEN]        = snap_end[13:0];
    assign entry_new[`JOB_PROTO]      = snap_desc[`REC_PROTO];
    assign entry_new[`JOB_L4_OFFSET]  = snap_desc[`REC_L4];
    assign entry_new[`JOB_FRAG]       = snap_desc[`REC_FRAG];
    assign entry_new[`JOB_FIRST_FRAG] = snap_desc[`REC_FIRST];
    assign entry_new[`JOB_RULE]       = snap_rule;
    assign entry_new[`JOBB_L4_SUM]    = snap_sum;
    assign entry_new[`JOBB_ICMP]      = snap_desc[`REC_ICMP];
    assign entry_new[`ENT_CLASS]      = snap_desc[`REC_CLASS];
    assign entry_new[`ENT_SLOT]       = snap_slot;

    // The row at queue_wr is free, because a queue holds at most three of its
    // four rows, so it is written on every cycle and only accept moves it.
    always @(posedge clk)
        entry_mem[{queue, queue_wr[queue]}] <= entry_new;

    // A head is busy from its pick to job_done. An entry stays in its queue
    // fill until its last address word is read, so that the slots cover
    // four parks and every queued job.
    reg  [3:0] head_busy;
    reg        fetch_valid;
    reg  [1:0] fetch_queue;
    reg  [3:0] fetch_row;

    reg                send_valid;
    reg  [2:0]         send_step;
    reg  [1:0]         send_queue;
    reg  [ENTRY_W-1:0] send_entry;

    wire send_last = send_step == LAST_STEP;
    wire send_near = send_step == PICK_STEP || send_last;
    wire pick_ok   = !fetch_valid && (!send_valid || send_near);

    reg [3:0] load_pick;
    integer l;
    always @* begin
        load_pick = 4'd0;
        for (l = 3; l >= 0; l = l - 1)
            if (!head_busy[l] && queue_fill[l] != 0)
                load_pick = 4'd1 << l;
    end
    wire       load_start = pick_ok && |load_pick;
    wire [1:0] load_queue = load_pick[1] ? 2'd1 : load_pick[2] ? 2'd2 :
                            load_pick[3] ? 2'd3 : 2'd0;

    wire               send_release = send_valid && send_last;
    wire [SLOT_W-1:0]  send_slot    = send_entry[`ENT_SLOT];

    assign store_rd_en   = send_valid && !send_last;
    wire [3:0] send_row  = send_slot;
    assign store_rd_addr = {send_row, send_step[1:0]};

    always @(posedge clk) begin
        fetch_queue <= load_queue;
        fetch_row   <= {load_queue, queue_rd[load_queue]};
        if (fetch_valid) begin
            send_queue <= fetch_queue;
            send_entry <= entry_mem[fetch_row];
        end
    end

    // The address word is registered once behind the block RAM, so the beats
    // leave a cycle after their send step, with beat 0 still taken from the
    // entry of that job.
    reg        out_valid, out_first;
    reg [1:0]  out_queue;
    reg [63:0] store_word;
    reg [7:0]  out_class;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fetch_valid <= 1'b0;
            send_valid  <= 1'b0;
            send_step   <= 3'd0;
            out_valid   <= 1'b0;
            job_valid   <= 1'b0;
            job_egress  <= 2'd0;
        end else begin
            fetch_valid <= load_start;
            if (fetch_valid) begin
                send_valid <= 1'b1;
                send_step  <= 3'd0;
            end else if (send_valid) begin
                if (send_last)
                    send_valid <= 1'b0;
                else
                    send_step <= send_step + 3'd1;
            end
            out_valid  <= send_valid;
            job_valid  <= out_valid;
            job_egress <= out_queue;
        end

    always @(posedge clk) begin
        out_first  <= send_step == 3'd0;
        out_queue  <= send_queue;
        store_word <= store_q;
        // the entry of the next job can be loaded under the address beats
        if (out_first)
            out_class <= send_entry[`ENT_CLASS];
        if (out_first)
            job_data <= {1'd0, send_entry[`ENT_BEAT]};
        else
            job_data <= {out_class, store_word};
    end

    // queue fill after this cycle
    generate
        for (g = 0; g < 4; g = g + 1) begin : fill
            assign queue_next[g] = queue_fill[g] + {{(QPTR_W-1){1'b0}}, accept && queue == g}
                                                 - {{(QPTR_W-1){1'b0}}, send_release && send_queue == g};
        end
    endgenerate

    always @(posedge clk) begin
        qry_port  <= snap_port;
        qry_index <= snap_desc[`REC_INDEX];
        qry_free  <= snap_track == `TRK_FOLLOW_FREE;
        qry_check <= snap_desc[`REC_CHECK];
    end

    // ------------------------------------------------------------------------
    // Tracker updates and follow answers
    // ------------------------------------------------------------------------
    // A first fragment dropped at a full descriptor queue is reported with
    // its drop reason when the tracker has room. Otherwise its entry stays
    // pending until the tracker's idle timeout. A queued first fragment that
    // the rebuild will drop as too_big is reported as too_big, which frees
    // its entry.
    wire [4:0] first_reason = accept && snap_desc[`REC_TOO_BIG] ? `DROP_TOO_BIG : reason;

    always @(posedge clk or posedge rst)
        if (rst)
            upd_valid <= 1'b0;
        else
            upd_valid <= (ovf_first && upd_ready) || (decide && snap_first);

    always @(posedge clk)
        if (ovf_first) begin
            upd_index  <= desc_data_in[`PREC_TRACK_INDEX];
            upd_reason <= overflow_now;
            upd_egress <= 2'd0;
        end else begin
            upd_index  <= snap_desc[`REC_INDEX];
            upd_reason <= first_reason;
            upd_egress <= queue;
        end

    integer f;
    always @(posedge clk or posedge rst)
        if (rst) begin
            follow_ready <= 4'd0;
            query_busy   <= 4'd0;
            for (f = 0; f < 4; f = f + 1) begin
                follow_verdict[f] <= 5'd0;
                follow_egress[f]  <= 2'd0;
                hold_count[f]     <= 5'd0;
            end
        end else begin
            for (f = 0; f < 4; f = f + 1)
                if (decide && snap_port == f[1:0]) begin
                    follow_ready[f] <= 1'b0;
                    query_busy[f]   <= 1'b0;
                    hold_count[f]   <= 5'd0;
                end else begin
                    if (snap_query && snap_port == f[1:0])
                        query_busy[f] <= 1'b1;
                    if (ans_valid && ans_port == f[1:0]) begin
                        query_busy[f] <= 1'b0;
                        if (!ans_pending) begin
                            follow_ready[f]   <= 1'b1;
                            follow_verdict[f] <= ans_verdict;
                            follow_egress[f]  <= ans_egress;
                        end else if (hold_count[f] == HOLD_LIMIT) begin
                            follow_ready[f]   <= 1'b1;
                            follow_verdict[f] <= `DROP_FRAG_NO_ENTRY;
                        end else
                            hold_count[f] <= hold_count[f] + 5'd1;
                    end
                end
        end

    // full flags from the pointers after this cycle
    generate
        for (g = 0; g < 4; g = g + 1) begin : full_flag
            assign desc_full_next[g] = decide && snap_port == g ? 1'b0 :
                                       desc_push_port[g] && desc_last_row[g] ? 1'b1 : desc_full_flag[g];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // State updates
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (i = 0; i < 4; i = i + 1) begin
                desc_wr[i]         <= 0;
                desc_seen[i]       <= 0;
                desc_rd[i]         <= 0;
                end_wr[i]          <= 0;
                end_rd[i]          <= 0;
                sum_wr[i]          <= 0;
                sum_rd[i]          <= 0;
                seq[i]             <= 6'd0;
                overflow_reason[i] <= 5'd0;
                early_start[i]     <= 9'd0;
                early_reason[i]    <= 5'd0;
                park_slot[i]       <= 0;
                park_hot[i]        <= 0;
                park_verdict[i]    <= 5'd0;
                park_seq[i]        <= 6'd0;
                park_epoch[i]      <= 4'd0;
                park_rule[i]       <= 8'd0;
                queue_wr[i]        <= 2'd0;
                queue_rd[i]        <= 2'd0;
                queue_fill[i]      <= 0;
                queue_full[i]      <= 1'b0;
            end
            skip_end    <= 4'd0;
            desc_full_flag <= 4'd0;
            skip_sum    <= 4'd0;
            early_valid <= 4'd0;
            early_flag  <= 1'b0;
            park_busy   <= 4'd0;
            park_valid  <= 4'd0;
            slot_free   <= {SLOTS{1'b1}};
            head_busy   <= 4'd0;
            rel_a_valid <= 1'b0;
            rel_a_port  <= 2'd0;
            rel_a_start <= 9'd0;
            cnt_valid   <= 1'b0;
            cnt_index   <= 12'd0;
        end else begin
            early_valid <= early_next;
            early_flag  <= |early_next;

            // arrivals
            for (i = 0; i < 4; i = i + 1) begin
                if (desc_push_port[i])
                    desc_wr[i] <= desc_wr[i] + 1'b1;
                desc_seen[i] <= desc_wr[i];
                if (desc_issue && desc_hot_in[i])
                    seq[i] <= seq[i] + 6'd1;
            end
            if (overflow) begin
                overflow_reason[desc_port] <= overflow_now;
                if (!(end_valid_in && end_port_in == desc_port))
                    skip_end[desc_port] <= 1'b1;
                if (!(sum_valid_in && sum_port_in == desc_port))
                    skip_sum[desc_port] <= 1'b1;
            end
            if (end_valid_in) begin
                if (end_skip) begin
                    skip_end[end_port_in]     <= 1'b0;
                    early_start[end_port_in]  <= end_start_in;
                    early_reason[end_port_in] <= end_trunc_in ? `DROP_TRUNCATED :
                                              end_error_in ? `DROP_FCS : end_skip_reason;
                end else
                    end_wr[end_port_in] <= end_wr[end_port_in] + 1'b1;
            end
            if (sum_valid_in) begin
                if (sum_skip)
                    skip_sum[sum_port_in] <= 1'b0;
                else
                    sum_wr[sum_port_in] <= sum_wr[sum_port_in] + 1'b1;
            end

            // results
            if (res_take)
                park_busy[take_port] <= 1'b1;
            if (res_abort)
                park_busy[res_port] <= 1'b0;
            if (res_done)
                park_valid[res_port]   <= 1'b1;
            // A kept result owns its port, whose park is not valid, so the
            // fields are loaded without the epoch test of res_done.
            if (res_last) begin
                park_slot[res_port]    <= res_slot;
                park_hot[res_port]     <= res_hot;
                park_verdict[res_port] <= res_verdict;
                park_seq[res_port]     <= res_seq;
                park_epoch[res_port]   <= res_epoch;
                park_rule[res_port]    <= res_rule;
            end

            desc_full_flag <= desc_full_next;

            // decision
            for (i = 0; i < 4; i = i + 1)
                if (decide && snap_port == i[1:0]) begin
                    desc_rd[i] <= desc_rd[i] + 1'b1;
                    end_rd[i]  <= end_rd[i] + 1'b1;
                    sum_rd[i]  <= sum_rd[i] + 1'b1;
                end
            if ((decide && park_match) || discard) begin
                park_valid[snap_port] <= 1'b0;
                park_busy[snap_port]  <= 1'b0;
            end
            if (accept)
                queue_wr[queue] <= queue_wr[queue] + 2'd1;

            // loader
            for (i = 0; i < 4; i = i + 1)
                if (load_start && load_queue == i[1:0]) begin
                    head_busy[i] <= 1'b1;
                    queue_rd[i]  <= queue_rd[i] + 2'd1;
                end else if (job_done[i])
                    head_busy[i] <= 1'b0;

            // slots: taken by a result, given back by a drop, an aborted
            // result or the last address word of a job
            for (i = 0; i < SLOTS; i = i + 1)
                if ((release_slot && snap_hot[i])
                    || (send_release && send_slot == i[SLOT_W-1:0])
                    || (res_abort && res_store && res_hot[i]))
                    slot_free[i] <= 1'b1;
                else if (take_store && pick_hot[i])
                    slot_free[i] <= 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                queue_fill[i] <= queue_next[i];
                queue_full[i] <= queue_next[i] == QUEUE_DEPTH;
            end

            // releases and counters
            rel_a_valid <= early_any || drop;
            cnt_valid   <= early_any || drop;
            if (early_any) begin
                rel_a_port  <= early_port;
                rel_a_start <= early_start[early_port];
                cnt_index   <= COUNT_BASE | {7'd0, early_reason[early_port]};
            end else begin
                rel_a_port  <= snap_port;
                rel_a_start <= snap_desc[`REC_START];
                cnt_index   <= COUNT_BASE | {7'd0, reason};
            end
        end

endmodule

`undef REC_VERDICT
`undef REC_START
`undef REC_PROTO
`undef REC_L4
`undef REC_FRAG
`undef REC_FIRST
`undef REC_SEQ
`undef REC_EPOCH
`undef REC_LOST
`undef REC_FLOW
`undef REC_TRACK
`undef REC_INDEX
`undef REC_CHECK
`undef REC_TOO_BIG
`undef REC_CLASS
`undef REC_ICMP
`undef CMD_SLOT
`undef CMD_PORT
`undef CMD_HEADER
`undef ENT_BEAT
`undef ENT_CLASS
`undef ENT_SLOT
