// ============================================================================
// mailbox_capture.v : punted frame capture for one pipeline
// ============================================================================

`include "relay_defs.vh"

module mailbox_capture #(
    parameter DIRECTION = 0
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [31:0]          relay_ipv4,

    // Snoop stream, record and end event of the pipeline
    input  wire                 sn_valid,
    input  wire [1:0]           sn_port,
    input  wire                 sn_first,
    input  wire [8:0]           sn_index,
    input  wire [63:0]          sn_data,
    input  wire                 desc_valid,
    input  wire [`PREC_W-1:0]   desc_data,
    input  wire                 end_valid,
    input  wire [1:0]           end_port,
    input  wire [13:0]          end_len,
    input  wire                 end_error,
    input  wire                 end_trunc,

    // Admission counter lane, passed on with punted relabelled
    input  wire                 cnt_in_valid,
    input  wire [11:0]          cnt_in_index,
    input  wire                 count_extra,
    output reg                  cnt_out_valid,
    output reg  [11:0]          cnt_out_index,
    output reg                  punt_full,

    // Kept frames, head of the queue
    output wire                 frame_valid,
    output wire [6:0]           frame_head,
    output wire [5:0]           frame_cells,
    output wire [11:0]          frame_length,
    output wire [1:0]           frame_port,
    output reg  [4:0]           frame_count,
    input  wire                 frame_release,
    output wire                 release_ready,

    // Reader access
    input  wire                 link_req,
    input  wire [6:0]           link_addr,
    output reg  [6:0]           link_data,
    input  wire                 read_en,
    input  wire [8:0]           read_addr,
    output reg  [63:0]          read_data
);

    localparam UP = DIRECTION == 0;

    localparam [5:0]  MAX_CELLS = 6'd48;
    localparam [4:0]  MAX_FRAMES = 5'd16;
    localparam [15:0] ETYPE_IP  = UP ? 16'h86DD : 16'h0800;
    localparam [15:0] ETYPE_ARP = 16'h0806;

    localparam [11:0] COUNT_BASE   = 12'h100 + 12'd32 * DIRECTION;
    localparam [11:0] INDEX_PUNTED = COUNT_BASE | {7'd0, `V_PUNT};
    localparam [11:0] INDEX_FULL   = COUNT_BASE | {7'd0, `DROP_MAILBOX_FULL};
    localparam [11:0] INDEX_SENT   = 12'h403;

    integer i;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    // A kept cell is never written, so a read that meets a write is of a cell
    // outside the current frame, whose data are undefined anyway
    (* no_rw_check *)
    reg [63:0] data_mem [0:511];
    reg [6:0]  link_mem [0:127];
    reg [6:0]  free_mem [0:127];

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------
    // Each port owns a chain of cells, head first. The first cells of the
    // chain are reused by the port's next frame, so frames that are not kept
    // take no cell from the pool once the chain is two cells long.
    reg [6:0] head    [0:3];
    reg [6:0] third   [0:3];
    reg [6:0] tail    [0:3];
    reg [6:0] current [0:3];
    (* ram_style = "logic" *)
    reg [6:0] ahead   [0:3];
    reg [5:0] length  [0:3];
    reg [3:0] active;
    reg [3:0] at_tail;
    reg [3:0] long_chain;
    reg [3:0] sure;
    reg [3:0] icmp6;
    reg [3:0] trim_wait;

    // ------------------------------------------------------------------------
    // Cell pool
    // ------------------------------------------------------------------------
    // Cells are handed out in order after a reset, then from the free FIFO,
    // through two registers so that a cell can be taken in every cycle
    reg  [7:0] fresh;
    reg  [7:0] free_wr;
    reg  [7:0] free_rd;
    reg  [6:0] ready_cell [0:1];
    reg  [1:0] ready_count;
    wire [7:0] free_held  = free_wr - free_rd;
    wire       fresh_left = !fresh[7];
    wire       source_ok  = fresh_left || free_held != 8'd0;
    wire [6:0] source     = fresh_left ? fresh[6:0] : free_mem[free_rd[6:0]];
    wire       pool_ok    = ready_count != 2'd0;
    wire [6:0] pool_cell  = ready_cell[0];

    // ------------------------------------------------------------------------
    // Record of the frame that ended in the previous cycle
    // ------------------------------------------------------------------------
    reg        frame_full;
    wire [1:0] rec_port = desc_data[`PREC_PORT];
    wire       rec_punt = desc_data[`PREC_VERDICT] == `V_PUNT && !end_error && !end_trunc;
    wire       rec_keep = desc_valid && rec_punt && active[rec_port] && !frame_full;
    wire       rec_full = desc_valid && rec_punt && !rec_keep;

    // A chain longer than two cells is cut back to two when the frame is not
    // kept, and the cells past the second wait as the port's trim
    wire       rec_trim   = desc_valid && !rec_keep && long_chain[rec_port];
    wire [6:0] rec_excess = {1'b0, length[rec_port] - 6'd2};
    wire [5:0] rec_length = rec_keep ? 6'd0 : rec_trim ? 6'd2 : length[rec_port];

    // ------------------------------------------------------------------------
    // Snoop word
    // ------------------------------------------------------------------------
    wire [1:0]  p        = sn_port;
    wire [63:0] w        = sn_data;
    wire [6:0]  cell_num = sn_index[8:2];
    wire        at_cell  = sn_index[1:0] == 2'd0;

    // Frame filter. A frame that cannot be punted is dropped from the
    // capture after the first word that shows it, so it takes at most two
    // cells. It must accept every frame that the parser punts.
    wire        at1 = sn_index == 9'd1;
    wire        at2 = sn_index == 9'd2;
    wire        at3 = sn_index == 9'd3;
    wire        at4 = sn_index == 9'd4;
    wire        at6 = sn_index == 9'd6;
    wire [15:0] etype = w[31:16];
    wire        is_arp = etype == ETYPE_ARP;
    wire        nd_type = w[15:8] >= 8'd133 && w[15:8] <= 8'd137;

    reg reject;
    always @* begin
        reject = 1'b0;
        if (at1)
            reject = !is_arp && etype != ETYPE_IP;
        else if (UP) begin
            if (at4)
                reject = !sure[p] && w[15:8] != 8'hFF && !icmp6[p];
            else if (at6)
                reject = !sure[p] && !nd_type;
        end else begin
            if (at3)
                reject = !sure[p] && w[15:0] != relay_ipv4[31:16];
            else if (at4)
                reject = !sure[p] && w[63:48] != relay_ipv4[15:0];
        end
    end

    // A record of the same port in this cycle can only precede the first
    // word of the next frame. A kept frame takes the chain with it, and a
    // frame not kept leaves at least the head.
    wire        same_port  = desc_valid && rec_port == p;
    wire        wanted     = sn_valid && (sn_first || active[p]);
    wire        enter      = wanted && at_cell;
    wire        too_long   = cell_num >= {1'b0, MAX_CELLS};
    wire        reuse      = sn_first ? length[p] != 6'd0 && !(same_port && rec_keep)
                                      : !at_tail[p];
    wire        from_pool  = enter && !too_long && !reuse;
    wire        alloc_fail = from_pool && !pool_ok;
    wire        take       = from_pool && pool_ok;
    wire        refill     = source_ok && ready_count != 2'd2;
    wire [6:0]  word_cell  = !at_cell ? current[p] : reuse ? (sn_first ? head[p] : ahead[p])
                                                           : pool_cell;
    wire        write_word = wanted && !(enter && (too_long || alloc_fail));

    // ------------------------------------------------------------------------
    // Data write, registered ahead of the block RAM
    // ------------------------------------------------------------------------
    reg        wr_en;
    reg [8:0]  wr_addr;
    reg [63:0] wr_data;

    always @(posedge clk or posedge rst)
        if (rst)
            wr_en <= 1'b0;
        else
            wr_en <= write_word;

    always @(posedge clk) begin
        wr_addr <= {word_cell, sn_index[1:0]};
        wr_data <= w;
        if (wr_en)
            data_mem[wr_addr] <= wr_data;
        if (read_en)
            read_data <= data_mem[read_addr];
    end

    // Append a pool cell behind the port's tail. The link is written a cycle
    // later (link write, below), before any reader can follow it.
    reg       append;
    reg [6:0] append_tail;
    reg [6:0] append_cell;

    always @(posedge clk or posedge rst)
        if (rst)
            append <= 1'b0;
        else
            append <= take && cell_num != 7'd0;

    always @(posedge clk) begin
        append_tail <= current[p];
        append_cell <= pool_cell;
    end

    // The link of a cell is read in the cycle after the port enters it, and
    // the port enters its next cell four words later at the earliest
    reg       entered;
    reg [1:0] entered_port;
    reg [6:0] entered_cell;

    always @(posedge clk or posedge rst)
        if (rst) begin
            entered      <= 1'b0;
            entered_port <= 2'd0;
            entered_cell <= 7'd0;
        end else begin
            entered      <= enter && !too_long && !alloc_fail;
            entered_port <= p;
            entered_cell <= word_cell;
        end

    always @(posedge clk)
        if (entered)
            ahead[entered_port] <= link_mem[entered_cell];

    // ------------------------------------------------------------------------
    // Port state update
    // ------------------------------------------------------------------------
    // A record and the first word of the same port's next frame can meet in
    // one cycle, so the word's assignments come last and see rec_length.
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (i = 0; i < 4; i = i + 1) begin
                head[i]    <= 7'd0;
                third[i]   <= 7'd0;
                tail[i]    <= 7'd0;
                current[i] <= 7'd0;
                length[i]  <= 6'd0;
            end
            active     <= 4'd0;
            at_tail    <= 4'd0;
            long_chain <= 4'd0;
            sure    <= 4'd0;
            icmp6  <= 4'd0;
        end else begin
            if (desc_valid)
                length[rec_port] <= rec_length;
            if (rec_keep || rec_trim)
                long_chain[rec_port] <= 1'b0;

            if (sn_valid) begin
                if (sn_first) begin
                    active[p] <= 1'b1;
                    sure[p]   <= 1'b0;
                    icmp6[p]  <= 1'b0;
                end
                if (reject || (enter && (too_long || alloc_fail)))
                    active[p] <= 1'b0;

                if (at1 && is_arp)
                    sure[p] <= 1'b1;
                if (UP && at2)
                    icmp6[p] <= w[31:24] == 8'd58;
                if (UP && at4 && w[15:8] == 8'hFF)
                    sure[p] <= 1'b1;

                if (enter && !too_long && !alloc_fail) begin
                    current[p] <= word_cell;
                    at_tail[p] <= !reuse || cell_num + 7'd1 == {1'b0, length[p]};
                end
                if (take) begin
                    length[p] <= cell_num[5:0] + 6'd1;
                    long_chain[p] <= cell_num >= 7'd2;
                    tail[p] <= pool_cell;
                    case (cell_num)
                        7'd0:    head[p]   <= pool_cell;
                        7'd2:    third[p]  <= pool_cell;
                        default: ;
                    endcase
                end else if (desc_valid && same_port)
                    length[p] <= rec_length;
            end
        end

    // ------------------------------------------------------------------------
    // Kept frame queue
    // ------------------------------------------------------------------------
    reg [26:0] frame_mem [0:15];
    reg [4:0]  frame_wr;
    reg [4:0]  frame_rd;

    wire [26:0] frame_word = frame_mem[frame_rd[3:0]];

    assign frame_valid  = frame_count != 5'd0;
    assign frame_head   = frame_word[6:0];
    assign frame_cells  = frame_word[12:7];
    assign frame_length = frame_word[24:13];
    assign frame_port   = frame_word[26:25];

    always @(posedge clk)
        if (rec_keep)
            frame_mem[frame_wr[3:0]] <= {rec_port, end_len[11:0], length[rec_port], head[rec_port]};

    wire release_take = frame_release && frame_valid && release_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            frame_wr    <= 5'd0;
            frame_rd    <= 5'd0;
            frame_count <= 5'd0;
            frame_full  <= 1'b0;
        end else begin
            frame_full <= frame_count == MAX_FRAMES ? !release_take
                        : frame_count == MAX_FRAMES - 5'd1 && rec_keep && !release_take;
            if (rec_keep)
                frame_wr <= frame_wr + 5'd1;
            if (release_take)
                frame_rd <= frame_rd + 5'd1;
            frame_count <= frame_count + {4'd0, rec_keep} - {4'd0, release_take};
        end

    // ------------------------------------------------------------------------
    // Chains to free: trimmed port chains and released frames
    // ------------------------------------------------------------------------
    // Each port has one waiting trim. A new excess of a port whose trim still
    // waits is linked in front of it, so no trim is ever refused. Its last
    // cell takes the link in a join write, and the walker leaves that trim
    // alone until the join is written. The excess is taken at the record and
    // applied a cycle later, which keeps the count's subtract and add apart.
    // The port's chain cannot grow back to three cells in that cycle.
    reg        excess_valid;
    reg  [1:0] excess_port;
    reg  [6:0] excess_count;
    reg  [6:0] excess_start;
    reg  [6:0] excess_end;
    reg  [6:0] trim_start [0:3];
    reg  [6:0] trim_count [0:3];
    reg  [3:0] join_wait;
    reg  [6:0] join_cell  [0:3];
    reg  [6:0] join_next  [0:3];
    reg  [1:0] trim_turn;
    reg        release_held;
    reg  [12:0] release_chain;

    assign release_ready = !release_held;

    // Trim to walk next, round robin from trim_turn. The choice is
    // registered to keep it off the walker's load path, so a trim that has
    // just become ready waits a cycle.
    reg  [1:0] trim_pick;
    wire [3:0] trim_ready = trim_wait & ~join_wait;
    wire [7:0] trim_twice = {trim_ready, trim_ready} >> trim_turn;
    wire [1:0] trim_step  = trim_twice[0] ? 2'd0 : trim_twice[1] ? 2'd1 : trim_twice[2] ? 2'd2 : 2'd3;

    // Join to write when no append needs the link port, lowest port first
    wire       join_write = join_wait != 4'd0 && !append;
    wire [1:0] join_pick  = join_wait[0] ? 2'd0 : join_wait[1] ? 2'd1 : join_wait[2] ? 2'd2 : 2'd3;

    always @(posedge clk)
        if (append)
            link_mem[append_tail] <= append_cell;
        else if (join_write)
            link_mem[join_cell[join_pick]] <= join_next[join_pick];

    // The walker pushes one cell a cycle into the free FIFO, reading the
    // next cell from the link table before the cell can be handed out again.
    // The reader takes the shared link port first.
    reg        walking;
    reg  [6:0] walk_cell;
    reg  [6:0] walk_left;

    wire        walk_load    = !walking && (release_held || trim_ready[trim_pick]);
    wire        walk_release = release_held;
    wire        walk_trim    = walk_load && !walk_release;
    wire [13:0] walk_chain   = walk_release ? {1'b0, release_chain}
                                            : {trim_count[trim_pick], trim_start[trim_pick]};
    wire        walk_step    = walking && !link_req;
    wire [6:0]  link_read    = link_mem[link_req ? link_addr : walk_cell];
    wire        trim_join    = excess_valid && trim_wait[excess_port]
                               && !(walk_trim && trim_pick == excess_port);

    always @(posedge clk)
        if (link_req)
            link_data <= link_read;

    always @(posedge clk)
        if (walk_step)
            free_mem[free_wr[6:0]] <= walk_cell;

    always @(posedge clk) begin
        excess_port  <= rec_port;
        excess_count <= rec_excess;
        excess_start <= third[rec_port];
        excess_end   <= tail[rec_port];
        if (excess_valid) begin
            trim_start[excess_port] <= excess_start;
            trim_count[excess_port] <= trim_join ? trim_count[excess_port] + excess_count
                                                 : excess_count;
        end
        if (trim_join) begin
            join_cell[excess_port] <= excess_end;
            join_next[excess_port] <= trim_start[excess_port];
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            excess_valid  <= 1'b0;
            trim_wait     <= 4'd0;
            join_wait     <= 4'd0;
            trim_turn     <= 2'd0;
            trim_pick     <= 2'd0;
            release_held  <= 1'b0;
            release_chain <= 13'd0;
            walking       <= 1'b0;
            walk_cell     <= 7'd0;
            walk_left     <= 7'd0;
            fresh         <= 8'd0;
            free_wr       <= 8'd0;
            free_rd       <= 8'd0;
            ready_count   <= 2'd0;
            ready_cell[0] <= 7'd0;
            ready_cell[1] <= 7'd0;
        end else begin
            // ready cells: take the first, refill behind while one is free,
            // which keeps one ready when a cell is taken in every cycle
            if (take) begin
                ready_cell[0] <= ready_count == 2'd2 ? ready_cell[1] : source;
                ready_count   <= ready_count - {1'b0, !refill};
            end else if (refill) begin
                ready_cell[ready_count[0]] <= source;
                ready_count <= ready_count + 2'd1;
            end

            // waiting trims and their joins
            trim_pick <= trim_turn + trim_step;
            if (walk_trim) begin
                trim_wait[trim_pick] <= 1'b0;
                trim_turn <= trim_pick + 2'd1;
            end
            excess_valid <= rec_trim;
            if (excess_valid)
                trim_wait[excess_port] <= 1'b1;
            if (join_write)
                join_wait[join_pick] <= 1'b0;
            if (trim_join)
                join_wait[excess_port] <= 1'b1;

            if (release_take && frame_cells != 6'd0) begin
                release_held  <= 1'b1;
                release_chain <= {frame_cells, frame_head};
            end else if (walk_load && walk_release)
                release_held <= 1'b0;

            if (walk_load) begin
                walking   <= 1'b1;
                walk_cell <= walk_chain[6:0];
                walk_left <= walk_chain[13:7];
            end else if (walk_step) begin
                walk_cell <= link_read;
                walk_left <= walk_left - 7'd1;
                if (walk_left == 7'd1)
                    walking <= 1'b0;
            end

            if (walk_step)
                free_wr <= free_wr + 8'd1;
            if (refill) begin
                if (fresh_left)
                    fresh <= fresh + 8'd1;
                else
                    free_rd <= free_rd + 8'd1;
            end
        end

    // ------------------------------------------------------------------------
    // Counter lane
    // ------------------------------------------------------------------------
    // A punted count of the admission becomes mailbox_full while frames that
    // the mailbox could not keep are owed. The mailbox decides at the record,
    // at least two cycles before the admission counts the same frame.
    reg [7:0] full_owed;
    reg [7:0] extra_owed;

    wire relabel = cnt_in_valid && cnt_in_index == INDEX_PUNTED && full_owed != 8'd0;
    wire extra   = !cnt_in_valid && extra_owed != 8'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            cnt_out_valid <= 1'b0;
            cnt_out_index <= 12'd0;
            punt_full     <= 1'b0;
            full_owed     <= 8'd0;
            extra_owed    <= 8'd0;
        end else begin
            cnt_out_valid <= cnt_in_valid || extra;
            cnt_out_index <= relabel ? INDEX_FULL : cnt_in_valid ? cnt_in_index : INDEX_SENT;
            punt_full     <= rec_full;
            full_owed     <= full_owed + {7'd0, rec_full} - {7'd0, relabel};
            extra_owed    <= extra_owed + {7'd0, count_extra} - {7'd0, extra};
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && desc_valid && !(end_valid && end_port == rec_port))
            $display("ERROR mailbox_capture: record of port %0d without its end event at %0t",
                     rec_port, $time);

    // One join write per port at a time
    always @(posedge clk)
        if (!rst && trim_join && join_wait[excess_port] && !(join_write && join_pick == excess_port))
            $display("ERROR mailbox_capture: join of port %0d while its last join waits at %0t",
                     excess_port, $time);
`endif

endmodule
