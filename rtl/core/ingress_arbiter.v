// ============================================================================
// ingress_arbiter.v : RX cell arbiter and payload ring manager
// ============================================================================

`include "relay_defs.vh"

// DIRECTION is kept so that both pipelines instantiate every unit alike.
/* verilator lint_off UNUSEDPARAM */
module ingress_arbiter #(
    parameter DIRECTION = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   rx_valid,
    output wire [3:0]   rx_ready,
    input  wire [255:0] rx_data,
    input  wire [3:0]   rx_last,
    input  wire [11:0]  rx_bytes,
    input  wire [3:0]   rx_error,
    input  wire [3:0]   rx_trunc,

    output reg          pb_wr_en,
    output reg  [10:0]  pb_wr_addr,
    output reg  [63:0]  pb_wr_data,

    output reg          sn_valid,
    output reg  [1:0]   sn_port,
    output reg          sn_first,
    output reg          sn_last,
    output reg  [8:0]   sn_index,
    output reg  [8:0]   sn_start,
    output reg  [63:0]  sn_data,
    output reg  [2:0]   sn_bytes,

    output reg          end_valid,
    output reg  [1:0]   end_port,
    output reg  [8:0]   end_start,
    output reg  [13:0]  end_len,
    output reg          end_error,
    output reg          end_trunc,

    input  wire         rel_a_valid,
    input  wire [1:0]   rel_a_port,
    input  wire [8:0]   rel_a_start,
    input  wire         rel_b_valid,
    input  wire [1:0]   rel_b_port,
    input  wire [8:0]   rel_b_start
);

    // ------------------------------------------------------------------------
    // Release inputs
    // ------------------------------------------------------------------------
    // The admission and the rebuild release cells from across the die, so
    // each release passes two registers before it steers the release map. A
    // release only makes ring space free later.
    reg         rel_a_mid_valid, rel_a_valid_q;
    reg  [1:0]  rel_a_mid_port,  rel_a_port_q;
    reg  [8:0]  rel_a_mid_start, rel_a_start_q;
    reg         rel_b_mid_valid, rel_b_valid_q;
    reg  [1:0]  rel_b_mid_port,  rel_b_port_q;
    reg  [8:0]  rel_b_mid_start, rel_b_start_q;

    always @(posedge clk)
        if (rst) begin
            rel_a_mid_valid <= 1'b0;
            rel_a_valid_q   <= 1'b0;
            rel_b_mid_valid <= 1'b0;
            rel_b_valid_q   <= 1'b0;
        end else begin
            rel_a_mid_valid <= rel_a_valid;
            rel_a_valid_q   <= rel_a_mid_valid;
            rel_b_mid_valid <= rel_b_valid;
            rel_b_valid_q   <= rel_b_mid_valid;
        end

    always @(posedge clk) begin
        rel_a_mid_port  <= rel_a_port;
        rel_a_mid_start <= rel_a_start;
        rel_a_port_q    <= rel_a_mid_port;
        rel_a_start_q   <= rel_a_mid_start;
        rel_b_mid_port  <= rel_b_port;
        rel_b_mid_start <= rel_b_start;
        rel_b_port_q    <= rel_b_mid_port;
        rel_b_start_q   <= rel_b_mid_start;
    end

    // ------------------------------------------------------------------------
    // Ring state per port
    // ------------------------------------------------------------------------
    // Pointers carry a wrap bit above the 9-bit ring word. The queue holds the
    // end pointer of every finished frame that has not been freed yet, so the
    // head frame always starts at free_ptr.
    localparam QUEUE_FRAMES = 64;
    localparam CELL_ROOM    = 512 - 4;
    localparam MAX_INDEX    = 9'd507;
    localparam [9:0] BUSY_OFFSET = CELL_ROOM;
    localparam [9:0] IDLE_OFFSET = CELL_ROOM + 1;

    reg  [9:0]  wr_ptr     [0:3];
    reg  [9:0]  free_ptr   [0:3];
    reg  [9:0]  busy_limit [0:3];
    reg  [9:0]  idle_limit [0:3];
    reg  [6:0]  q_head     [0:3];
    reg  [6:0]  q_tail     [0:3];
    reg  [6:0]  held       [0:3];

    // Index and start of the next word of each port, updated at its grant,
    // so the snoop fields are taken from registers through the port select
    reg  [8:0]  word_index [0:3];
    reg  [8:0]  frame_start[0:3];
    reg  [3:0]  ended;
    reg  [3:0]  q_almost;
    reg  [3:0]  q_full;
    reg  [3:0]  in_frame;
    reg  [3:0]  at_cut;
    reg  [3:0]  discard;
    reg         ready_init;
    reg         init_end;

    wire [3:0]  port_last = rx_last | at_cut;
    wire [8:0]  port_index [0:3];
    wire [8:0]  port_next  [0:3];
    wire [8:0]  port_start [0:3];
    wire [9:0]  port_wr1   [0:3];
    wire [3:0]  port_error = rx_error | (at_cut & ~rx_last);
    wire [3:0]  port_trunc = rx_trunc | (at_cut & ~rx_last);
    wire [3:0]  port_first = ~in_frame;

    // Kept as a net so that synthesis does not fold the byte mask into the
    // port select, which put another LUT level behind the grant.
    (* keep *)
    wire [2:0]  port_bytes [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : ring
            assign port_index[g] = word_index[g];
            assign port_next[g]  = port_index[g] + 9'd1;
            assign port_start[g] = frame_start[g];
            assign port_wr1[g]   = wr_ptr[g] + 10'd1;
            assign port_bytes[g] = rx_last[g] ? rx_bytes[3*g +: 3] : 3'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cell selection
    // ------------------------------------------------------------------------
    // A port requests when it is valid and eligible, that is when it holds
    // the open cell or may start one. Eligibility is one flop per port, so
    // two requests fit one LUT ahead of the pick. The priority order starts
    // at rr_first, which is the port of the open cell while one is open.
    reg  [3:0]  eligible;
    reg  [3:0]  cont;
    reg  [1:0]  rr_first;
    reg  [1:0]  cell_words;

    wire [3:0]  request   = rx_valid & eligible;
    wire        cell_more = |(cont & rx_valid);
    wire        take      = |request;
    wire        cell_open = |cont;
    wire [3:0]  keep_open;

    // Fixed-priority pick for each start port, then a 4:1 select by rr_first
    wire [3:0]  pick_grant [0:3];
    wire [1:0]  pick_sel   [0:3];
    wire [1:0]  pick_first [0:3];

    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : start
            localparam [1:0] PORT = f;

            wire [3:0] turn  = {request[(f + 3) % 4], request[(f + 2) % 4],
                                request[(f + 1) % 4], request[f]};
            wire [3:0] found = turn[0] ? 4'b0001 :
                               turn[1] ? 4'b0010 :
                               turn[2] ? 4'b0100 :
                               turn[3] ? 4'b1000 : 4'b0000;

            assign pick_grant[f] = {found[(7 - f) % 4], found[(6 - f) % 4],
                                    found[(5 - f) % 4], found[(4 - f) % 4]};
            assign pick_sel[f]   = turn[0] ? PORT :
                                   turn[1] ? PORT + 2'd1 :
                                   turn[2] ? PORT + 2'd2 : PORT + 2'd3;

            // Next priority start for this start port, so that rr_first is
            // selected last and does not wait for the select
            wire stay = |(pick_grant[f] & keep_open);
            assign pick_first[f] = !take    ? (cell_open ? PORT + 2'd1 : PORT) :
                                   stay     ? pick_sel[f] : pick_sel[f] + 2'd1;
        end
    endgenerate

    // Kept as a net so that synthesis does not copy the pick into every
    // cone behind the grant, which doubled the word select in size.
    (* keep *)
    wire [3:0]  grant = pick_grant[rr_first];
    wire [1:0]  sel   = pick_sel[rr_first];

    wire        last  = |(grant & port_last);
    wire [8:0]  wr_at = wr_ptr[sel][8:0];

    // The data word is selected by the one-hot grant, which spreads its
    // fan-out over four nets instead of the two select bits.
    wire [63:0] word_data = ({64{grant[0]}} & rx_data[63:0])    | ({64{grant[1]}} & rx_data[127:64]) |
                            ({64{grant[2]}} & rx_data[191:128]) | ({64{grant[3]}} & rx_data[255:192]);

    // A cell stays open after a word that is not the last of its frame,
    // unless it is the fourth word of the cell.
    assign      keep_open = ~port_last & ~(cont & {4{cell_words == 2'd2}});
    wire [3:0]  cont_next = grant & keep_open;

    // The state behind rx_ready resets synchronously, so ready is also gated
    // by rst to refuse transfers in the first reset cycle.
    assign rx_ready = {4{~rst}} & (grant | (discard & rx_valid));

    // A frame is cut at 508 words and the rest is drained. A cell can be a
    // single word, so a longer frame alone in its ring could find no room for
    // its next cell and hold the port for ever.
    wire [3:0]  cut_hot = grant & at_cut & ~rx_last;

    // ------------------------------------------------------------------------
    // End pointer queue (one block RAM, 4 x 64 entries)
    // ------------------------------------------------------------------------
    // Each entry holds the end pointer and the two room limits 508 and 509
    // words past it, so the room test after a pop needs no adder.
    (* no_rw_check *)
    reg  [29:0] q_mem [0:255];
    reg  [29:0] q_rd_data;
    reg         q_rd_en;
    reg  [7:0]  q_rd_addr;

    // The write is registered to keep the port select off the block RAM
    // inputs, and q_wr_data is the write pointer of the last word, so the
    // entry is formed one past it. The free scan reads an entry at least
    // two edges after its frame count rises, so it never sees the entry
    // before it is written.
    reg         q_wr_en;
    reg  [7:0]  q_wr_addr;
    reg  [9:0]  q_wr_data;

    always @(posedge clk) begin
        if (rst)
            q_wr_en <= 1'b0;
        else
            q_wr_en <= take & last;
        q_wr_addr <= {sel, q_tail[sel][5:0]};
        q_wr_data <= wr_ptr[sel];
    end

    always @(posedge clk)
        if (q_wr_en)
            q_mem[q_wr_addr] <= {q_wr_data + (IDLE_OFFSET + 10'd1), q_wr_data + (BUSY_OFFSET + 10'd1),
                                 q_wr_data + 10'd1};

    always @(posedge clk)
        if (q_rd_en)
            q_rd_data <= q_mem[q_rd_addr];

    // The block RAM output is slow, so the entry is copied to flops while
    // the release bit is checked.
    reg  [9:0]  q_end;
    reg  [9:0]  q_busy_limit;
    reg  [9:0]  q_idle_limit;

    // ------------------------------------------------------------------------
    // Release map (one block RAM, a bit per ring word)
    // ------------------------------------------------------------------------
    // Port A takes rel_a. Port B takes rel_b, and the free scan reads and
    // clears through port B in cycles without rel_b.
    (* no_rw_check *)
    reg         done_mem [0:2047];
    reg         done_q;
    reg         b_we;
    reg         b_din;
    reg         b_re;
    reg  [10:0] b_addr;

    // A port A write to the address being read is passed through by a
    // flop of its own (done_pass), so the block RAM collision mode is left
    // open and the slow read bit goes straight into a flop.
    wire        a_we   = rel_a_valid_q && ready_init;
    wire [10:0] a_addr = {rel_a_port_q, rel_a_start_q};
    reg         done_pass;
    reg         done_read;
    reg         done_held;

    always @(posedge clk) begin
        if (a_we)
            done_mem[a_addr] <= 1'b1;
        if (b_we)
            done_mem[b_addr] <= b_din;
        if (b_re)
            done_q <= done_mem[b_addr];
    end

    // ------------------------------------------------------------------------
    // Free scan
    // ------------------------------------------------------------------------
    // The port and addresses of a scan step are registered one state before
    // the block RAM access, so only rel_b_valid_q steers the port B inputs.
    // The release bit is registered at the check, and the state after it
    // (SCAN_DONE) acts as the clear state when the bit is set and as the
    // pick state otherwise.
    localparam SCAN_INIT  = 3'd0;
    localparam SCAN_PICK  = 3'd1;
    localparam SCAN_READ  = 3'd2;
    localparam SCAN_CHECK = 3'd3;
    localparam SCAN_DONE  = 3'd4;

    reg  [2:0]  scan_state;
    reg         checking;
    reg  [1:0]  scan_port;
    reg  [10:0] scan_addr;
    reg  [7:0]  scan_entry;
    reg  [10:0] init_addr;

    reg  [1:0]  scan_pick;
    reg  [1:0]  scan_try;
    reg         scan_found;
    integer     k;

    always @* begin
        scan_pick  = scan_port;
        scan_found = 1'b0;
        for (k = 1; k <= 4; k = k + 1) begin
            scan_try = scan_port + k[1:0];
            if (!scan_found && ended[scan_try]) begin
                scan_pick  = scan_try;
                scan_found = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        done_pass <= scan_state == SCAN_READ && !rel_b_valid_q && a_we && a_addr == scan_addr;
        if (checking) begin
            done_read <= done_q;
            done_held <= done_pass;
        end
    end

    wire        done_bit = done_read | done_held;

    wire        clearing = scan_state == SCAN_DONE && done_bit;
    wire        picking  = scan_state == SCAN_PICK || (scan_state == SCAN_DONE && !done_bit);
    wire        pop      = clearing && !rel_b_valid_q;

    always @* begin
        b_we      = 1'b0;
        b_din     = 1'b0;
        b_re      = 1'b0;
        b_addr    = scan_addr;
        q_rd_en   = 1'b0;
        q_rd_addr = scan_entry;
        if (scan_state == SCAN_INIT) begin
            b_we   = 1'b1;
            b_addr = init_addr;
        end else if (rel_b_valid_q) begin
            b_we   = 1'b1;
            b_din  = 1'b1;
            b_addr = {rel_b_port_q, rel_b_start_q};
        end else if (clearing) begin
            b_we   = 1'b1;
        end else if (scan_state == SCAN_READ) begin
            b_re    = 1'b1;
            q_rd_en = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            scan_state <= SCAN_INIT;
            checking   <= 1'b0;
            scan_port  <= 2'd0;
            init_addr  <= 11'd0;
            init_end   <= 1'b0;
            ready_init <= 1'b0;
        end else begin
            // Last init address, one cycle ahead
            init_end <= scan_state == SCAN_INIT && init_addr == 11'd2046;
            checking <= scan_state == SCAN_READ && !rel_b_valid_q;
            if (scan_state == SCAN_INIT) begin
                init_addr <= init_addr + 11'd1;
                if (init_end) begin
                    scan_state <= SCAN_PICK;
                    ready_init <= 1'b1;
                end
            end else if (picking) begin
                scan_state <= SCAN_PICK;
                if (scan_found) begin
                    scan_port  <= scan_pick;
                    scan_addr  <= {scan_pick, free_ptr[scan_pick][8:0]};
                    scan_entry <= {scan_pick, q_head[scan_pick][5:0]};
                    scan_state <= SCAN_READ;
                end
            end else if (scan_state == SCAN_READ) begin
                if (!rel_b_valid_q)
                    scan_state <= SCAN_CHECK;
            end else if (scan_state == SCAN_CHECK) begin
                q_end        <= q_rd_data[9:0];
                q_busy_limit <= q_rd_data[19:10];
                q_idle_limit <= q_rd_data[29:20];
                scan_state   <= SCAN_DONE;
            end else if (pop) begin
                scan_state <= SCAN_PICK;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring and cell state update
    // ------------------------------------------------------------------------
    // A port may start a cell when its ring holds at most 508 used words
    // after the edge and its frame queue, drain and init state allow it.
    // The used count never exceeds 512, so the room test is bit 9 of the
    // write pointer minus a limit 508 (port written now) or 509 words past
    // the next free pointer. Each is one subtract of two registers, and the
    // grant and the pop only select among the four results.
    wire        ready_next = ready_init | init_end;
    wire [3:0]  popped;
    wire [3:0]  drain        = discard & rx_valid & rx_last;
    wire [3:0]  discard_next = (discard | cut_hot) & ~drain;
    wire [3:0]  frame_next;
    wire [3:0]  eligible_next;
    wire [3:0]  ended_next;
    wire [3:0]  almost_next;
    wire [3:0]  full_next;
    wire [3:0]  at_cut_next;
    wire [6:0]  held_next [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : space
            /* verilator lint_off UNUSEDSIGNAL */
            wire [9:0] keep_busy = wr_ptr[g] - busy_limit[g];
            wire [9:0] keep_idle = wr_ptr[g] - idle_limit[g];
            wire [9:0] pop_busy  = wr_ptr[g] - q_busy_limit;
            wire [9:0] pop_idle  = wr_ptr[g] - q_idle_limit;
            /* verilator lint_on UNUSEDSIGNAL */

            assign popped[g] = pop && scan_port == g;

            // Frame queue terms for a granted and an idle port
            wire full_busy = port_last[g] ? (popped[g] ? q_full[g] : q_almost[g]) :
                                            (!popped[g] && q_full[g]);
            wire full_idle = !popped[g] && q_full[g];

            wire start_busy = ready_next && !discard_next[g] && (!port_last[g] || !full_busy);
            wire start_idle = ready_next && !discard_next[g] && (in_frame[g] || !full_idle);

            wire room_busy = popped[g] ? pop_busy[9] : keep_busy[9];
            wire room_idle = popped[g] ? pop_idle[9] : keep_idle[9];

            assign eligible_next[g] = grant[g] ? (room_busy && start_busy) || keep_open[g] :
                                                 room_idle && start_idle;
            assign frame_next[g]    = grant[g] ? ~port_last[g] : in_frame[g];
            // The cut word is flagged one word ahead
            assign at_cut_next[g]   = grant[g] ? ~port_last[g] && port_index[g] == MAX_INDEX - 9'd1 :
                                                 at_cut[g];

            // Frame count and its flags
            wire       grow   = grant[g] && port_last[g] && !popped[g];
            wire       shrink = popped[g] && !(grant[g] && port_last[g]);
            assign held_next[g]   = grow ? held[g] + 7'd1 : shrink ? held[g] - 7'd1 : held[g];
            assign ended_next[g]  = grow || (shrink ? held[g] != 7'd1 : ended[g]);
            assign almost_next[g] = grow ? held[g] == QUEUE_FRAMES - 2 : shrink ? q_full[g] : q_almost[g];
            assign full_next[g]   = grow ? q_almost[g] : !shrink && q_full[g];
        end
    endgenerate

    integer p;

    always @(posedge clk) begin
        if (rst) begin
            for (p = 0; p < 4; p = p + 1) begin
                wr_ptr[p]      <= 10'd0;
                free_ptr[p]    <= 10'd0;
                busy_limit[p]  <= BUSY_OFFSET;
                idle_limit[p]  <= IDLE_OFFSET;
                q_head[p]      <= 7'd0;
                q_tail[p]      <= 7'd0;
                held[p]        <= 7'd0;
                word_index[p]  <= 9'd0;
                frame_start[p] <= 9'd0;
            end
            ended      <= 4'd0;
            q_almost   <= 4'd0;
            q_full     <= 4'd0;
            in_frame   <= 4'd0;
            at_cut     <= 4'd0;
            discard    <= 4'd0;
            eligible   <= 4'd0;
            cont       <= 4'd0;
            cell_words <= 2'd0;
            rr_first   <= 2'd0;
        end else begin
            in_frame <= frame_next;
            at_cut   <= at_cut_next;
            discard  <= discard_next;
            eligible <= eligible_next;
            ended    <= ended_next;
            q_almost <= almost_next;
            q_full   <= full_next;
            for (p = 0; p < 4; p = p + 1) begin
                if (grant[p]) begin
                    wr_ptr[p]      <= port_wr1[p];
                    word_index[p]  <= port_last[p] ? 9'd0 : port_next[p];
                    frame_start[p] <= port_last[p] ? port_wr1[p][8:0] : port_start[p];
                    if (port_last[p])
                        q_tail[p] <= q_tail[p] + 7'd1;
                end
                held[p] <= held_next[p];
            end

            // Cell state. The next cell starts its search after the port
            // of the last cell.
            cont <= cont_next;
            if (take)
                cell_words <= cell_more ? cell_words + 2'd1 : 2'd0;
            rr_first <= pick_first[rr_first];

            // Free the head frame
            if (pop) begin
                free_ptr[scan_port]    <= q_end;
                busy_limit[scan_port]  <= q_busy_limit;
                idle_limit[scan_port]  <= q_idle_limit;
                q_head[scan_port]      <= q_head[scan_port] + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer write and snoop
    // ------------------------------------------------------------------------
    reg         end_hold;
    reg         end_hold_error;
    reg         end_hold_trunc;

    // The snoop port and word are reset with the snoop valid, which keeps
    // them apart from the buffer write registers in synthesis. Each copy is
    // then placed beside its own loads.
    always @(posedge clk) begin
        if (rst) begin
            pb_wr_en <= 1'b0;
            sn_valid <= 1'b0;
            sn_port  <= 2'd0;
            sn_data  <= 64'd0;
            end_hold <= 1'b0;
        end else begin
            pb_wr_en <= take;
            sn_valid <= take;
            sn_port  <= sel;
            sn_data  <= word_data;
            end_hold <= last;
        end

        pb_wr_addr <= {sel, wr_at[8:0]};
        pb_wr_data <= word_data;

        sn_first   <= port_first[sel];
        sn_last    <= last;
        sn_index   <= port_index[sel];
        sn_start   <= port_start[sel];
        sn_bytes   <= port_bytes[sel];

        end_hold_error <= port_error[sel];
        end_hold_trunc <= port_trunc[sel];
    end

    // ------------------------------------------------------------------------
    // End event, two cycles after the last snoop word
    // ------------------------------------------------------------------------
    // The parser registers its descriptor one cycle after the last snoop
    // word, and the payload buffer writes each word one cycle after the
    // snoop, so the end event is held back two cycles. The record is then
    // never later than the end event, and every word of the frame is in the
    // block RAM when the end event is seen. The length is formed from the
    // snoop registers. A frame end taken before a reset edge is still
    // reported.
    reg         end_mid_valid;
    reg  [1:0]  end_mid_port;
    reg  [8:0]  end_mid_start;
    reg  [13:0] end_mid_len;
    reg         end_mid_error;
    reg         end_mid_trunc;

    always @(posedge clk) begin
        end_mid_valid <= end_hold;
        end_mid_port  <= sn_port;
        end_mid_start <= sn_start;
        end_mid_len   <= sn_bytes == 3'd0 ? {2'b00, sn_index + 9'd1, 3'b000} :
                                            {2'b00, sn_index, sn_bytes};
        end_mid_error <= end_hold_error;
        end_mid_trunc <= end_hold_trunc;

        end_valid <= end_mid_valid;
        end_port  <= end_mid_port;
        end_start <= end_mid_start;
        end_len   <= end_mid_len;
        end_error <= end_mid_error;
        end_trunc <= end_mid_trunc;
    end

endmodule

