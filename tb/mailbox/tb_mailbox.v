// ============================================================================
// tb_mailbox.v : mailbox unit testbench
// ============================================================================

`timescale 1ns/1ps
`include "relay_defs.vh"

module tb_mailbox;

    // ========================================================================
    // Clock, reset and results
    // ========================================================================
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer seed;
    integer passed = 0;
    integer failed = 0;
    integer cycle  = 0;
    reg [8*24-1:0] section = "setup";

    always @(posedge clk)
        cycle <= cycle + 1;

    task pass_check;
        input ok;
        input [8*96-1:0] what;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s: %0s (at %0d)", section, what, cycle);
            end
        end
    endtask

    localparam [31:0] RELAY_IPV4 = 32'hC6120001;

    // ========================================================================
    // Frame table
    // ========================================================================
    // Kinds: 0 ARP, 1 neighbour solicitation, 2 IPv6 multicast, 3 IPv4 to
    // the relay, 4 translated, 5 other EtherType
    localparam MAX_FRAMES = 600;

    reg [7:0]  frame_byte [0:MAX_FRAMES*2048-1];
    integer    frame_len   [0:MAX_FRAMES-1];
    integer    frame_pipe  [0:MAX_FRAMES-1];
    integer    frame_on    [0:MAX_FRAMES-1];
    integer    frame_kind  [0:MAX_FRAMES-1];
    reg        frame_error [0:MAX_FRAMES-1];
    reg        frame_trunc [0:MAX_FRAMES-1];
    integer    frames = 0;

    function is_punt_kind;
        input integer kind;
        is_punt_kind = kind <= 3;
    endfunction

    function punted;
        input integer id;
        punted = is_punt_kind(frame_kind[id]) && !frame_error[id] && !frame_trunc[id];
    endfunction

    // Returns the new frame id
    task make_frame;
        input integer pipe;
        input integer port;
        input integer kind;
        input integer length;
        input error;
        input trunc;
        output integer id;
        integer i, base;
        begin
            id   = frames;
            base = id * 2048;
            frames = frames + 1;
            frame_len[id]   = length;
            frame_pipe[id]  = pipe;
            frame_on[id]  = port;
            frame_kind[id]  = kind;
            frame_error[id] = error;
            frame_trunc[id] = trunc;
            for (i = 0; i < length; i = i + 1)
                frame_byte[base + i] = $random(seed);
            for (i = 0; i < 6; i = i + 1)
                frame_byte[base + i] = (kind <= 2 && kind != 1) ? 8'hFF : 8'h02;
            frame_byte[base + 6]  = id[31:24];
            frame_byte[base + 7]  = id[23:16];
            frame_byte[base + 8]  = id[15:8];
            frame_byte[base + 9]  = id[7:0];
            case (kind)
                0: begin frame_byte[base + 12] = 8'h08; frame_byte[base + 13] = 8'h06; end
                5: begin frame_byte[base + 12] = 8'h12; frame_byte[base + 13] = 8'h34; end
                default:
                    if (pipe == 0) begin
                        frame_byte[base + 12] = 8'h86; frame_byte[base + 13] = 8'hDD;
                    end else begin
                        frame_byte[base + 12] = 8'h08; frame_byte[base + 13] = 8'h00;
                    end
            endcase
            if (pipe == 0 && kind != 0 && kind != 5) begin
                frame_byte[base + 20] = kind == 1 ? 8'd58 : 8'd17;
                frame_byte[base + 38] = kind == 2 ? 8'hFF : 8'h20;
                frame_byte[base + 54] = kind == 1 ? 8'd135 : 8'd128;
            end
            if (pipe == 1 && kind != 0 && kind != 5) begin
                frame_byte[base + 30] = kind == 3 ? RELAY_IPV4[31:24] : 8'd10;
                frame_byte[base + 31] = RELAY_IPV4[23:16];
                frame_byte[base + 32] = RELAY_IPV4[15:8];
                frame_byte[base + 33] = RELAY_IPV4[7:0];
            end
        end
    endtask

    // Traffic class and ICMPv6 type and code bits of an upstream record
    function [`PREC_W-1:0] up_fields;
        input integer id;
        integer base;
        begin
            base = id * 2048;
            up_fields = {`PREC_W{1'b0}};
            if (frame_len[id] >= 16)
                up_fields[`PREC_CLASS] = {frame_byte[base + 14][3:0], frame_byte[base + 15][7:4]};
            if (frame_len[id] >= 56 && frame_byte[base + 20] != 8'd44)
                up_fields[`PREC_ICMP] = {frame_byte[base + 54][1:0], frame_byte[base + 55][2:0]};
        end
    endfunction

    // ========================================================================
    // Snoop sources, one per pipeline
    // ========================================================================
    // Each port sends its frames in order. Cells of up to four words are
    // taken round robin from the ports with a frame, as the ingress arbiter
    // does, and the record and end event follow the last word by a cycle.
    reg  [1:0]  sn_valid;
    reg  [3:0]  sn_port;
    reg  [1:0]  sn_first;
    reg  [1:0]  sn_last;
    reg  [17:0] sn_index;
    reg  [127:0] sn_data;
    reg  [1:0]  desc_valid;
    reg  [2*`PREC_W-1:0] desc_data;
    reg  [1:0]  end_valid;
    reg  [3:0]  end_port;
    reg  [27:0] end_len;
    reg  [1:0]  end_error;
    reg  [1:0]  end_trunc;

    localparam QUEUE = 256;
    integer port_queue [0:2*4*QUEUE-1];
    integer port_head  [0:7];
    integer port_tail  [0:7];
    integer port_word  [0:7];
    integer idle_percent = 20;
    reg     source_hold = 1'b0;

    task queue_frame;
        input integer id;
        integer q;
        begin
            q = frame_pipe[id] * 4 + frame_on[id];
            port_queue[q * QUEUE + (port_tail[q] % QUEUE)] = id;
            port_tail[q] = port_tail[q] + 1;
        end
    endtask

    function integer pending_frames;
        input integer dummy;
        integer q;
        begin
            pending_frames = 0;
            for (q = 0; q < 8; q = q + 1)
                pending_frames = pending_frames + port_tail[q] - port_head[q];
        end
    endfunction

    genvar gp;
    generate
        for (gp = 0; gp < 2; gp = gp + 1) begin : source
            integer rr;
            integer cell_port;
            integer cell_left;
            integer k, q, id, word, b;
            reg [63:0] data;

            initial begin
                rr = 0;
                cell_port = -1;
                cell_left = 0;
            end

            always @(posedge clk) begin
                sn_valid[gp]   <= 1'b0;
                desc_valid[gp] <= 1'b0;
                end_valid[gp]  <= 1'b0;

                // record and end event of the word sent in the last cycle
                if (sn_valid[gp] && sn_last[gp]) begin
                    id = port_queue[(gp * 4 + sn_port[gp*2 +: 2]) * QUEUE
                                    + ((port_head[gp * 4 + sn_port[gp*2 +: 2]] - 1) % QUEUE)];
                    desc_valid[gp] <= 1'b1;
                    desc_data[gp*`PREC_W +: `PREC_W] <= {`PREC_W{1'b0}}
                        | (is_punt_kind(frame_kind[id]) ? `V_PUNT :
                           frame_kind[id] == 4 ? `V_TRANSLATE : `DROP_UNSUPPORTED)
                        | ({{(`PREC_W-2){1'b0}}, sn_port[gp*2 +: 2]} << 5)
                        | (gp == 0 ? up_fields(id) : {`PREC_W{1'b0}});
                    end_valid[gp] <= 1'b1;
                    end_port[gp*2 +: 2] <= sn_port[gp*2 +: 2];
                    end_len[gp*14 +: 14] <= frame_len[id];
                    end_error[gp] <= frame_error[id] | frame_trunc[id];
                    end_trunc[gp] <= frame_trunc[id];
                end

                if (!rst && !source_hold && ($unsigned($random(seed)) % 100) >= idle_percent) begin
                    if (cell_left == 0) begin
                        cell_port = -1;
                        for (k = 0; k < 4; k = k + 1)
                            if (cell_port < 0 && port_tail[gp*4 + (rr + k) % 4] != port_head[gp*4 + (rr + k) % 4])
                                cell_port = (rr + k) % 4;
                        if (cell_port >= 0) begin
                            rr = cell_port + 1;
                            cell_left = 4;
                        end
                    end
                    if (cell_left != 0) begin
                        q    = gp * 4 + cell_port;
                        id   = port_queue[q * QUEUE + (port_head[q] % QUEUE)];
                        word = port_word[q];
                        data = 64'd0;
                        for (b = 0; b < 8; b = b + 1)
                            if (word * 8 + b < frame_len[id])
                                data[63 - 8*b -: 8] = frame_byte[id * 2048 + word * 8 + b];
                        sn_valid[gp]            <= 1'b1;
                        sn_port[gp*2 +: 2]      <= cell_port;
                        sn_first[gp]            <= word == 0;
                        sn_last[gp]             <= (word + 1) * 8 >= frame_len[id];
                        sn_index[gp*9 +: 9]     <= word;
                        sn_data[gp*64 +: 64]    <= data;
                        cell_left = cell_left - 1;
                        if ((word + 1) * 8 >= frame_len[id]) begin
                            port_word[q] = 0;
                            port_head[q] = port_head[q] + 1;
                            cell_left = 0;
                        end else begin
                            port_word[q] = word + 1;
                            if ((word + 1) % 4 == 0)
                                cell_left = 0;
                        end
                    end
                end
            end
        end
    endgenerate

    // ========================================================================
    // Admission counter lanes
    // ========================================================================
    // Every record becomes one counter event 3 to 40 cycles later, in any
    // order across ports, with a translated-frame event now and then between.
    reg  [1:0]  adm_valid;
    reg  [23:0] adm_index;
    wire [1:0]  cnt_valid;
    wire [23:0] cnt_index;

    localparam EVENTS = 512;
    integer event_due   [0:2*EVENTS-1];
    integer event_index [0:2*EVENTS-1];
    integer event_count [0:1];
    integer counter_value [0:4095];
    integer punt_sent   [0:1];

    generate
        for (gp = 0; gp < 2; gp = gp + 1) begin : admission
            integer e, pick, reason;
            integer base;

            initial base = 12'h100 + 32 * gp;

            always @(posedge clk) begin
                adm_valid[gp] <= 1'b0;
                if (desc_valid[gp]) begin
                    reason = end_trunc[gp] ? `DROP_TRUNCATED : end_error[gp] ? `DROP_FCS :
                             desc_data[gp*`PREC_W +: 5];
                    event_due[gp*EVENTS + event_count[gp]]   = cycle + 3 + $unsigned($random(seed)) % 38;
                    event_index[gp*EVENTS + event_count[gp]] = base + reason;
                    event_count[gp] = event_count[gp] + 1;
                    if (reason == `V_PUNT)
                        punt_sent[gp] = punt_sent[gp] + 1;
                end
                pick = -1;
                for (e = 0; e < event_count[gp]; e = e + 1)
                    if (pick < 0 && event_due[gp*EVENTS + e] <= cycle)
                        pick = e;
                if (pick >= 0) begin
                    adm_valid[gp] <= 1'b1;
                    adm_index[gp*12 +: 12] <= event_index[gp*EVENTS + pick];
                    for (e = pick; e < event_count[gp] - 1; e = e + 1) begin
                        event_due[gp*EVENTS + e]   = event_due[gp*EVENTS + e + 1];
                        event_index[gp*EVENTS + e] = event_index[gp*EVENTS + e + 1];
                    end
                    event_count[gp] = event_count[gp] - 1;
                end
            end

            always @(posedge clk)
                if (cnt_valid[gp])
                    counter_value[cnt_index[gp*12 +: 12]] = counter_value[cnt_index[gp*12 +: 12]] + 1;
        end
    endgenerate

    // ========================================================================
    // Design under test
    // ========================================================================
    reg          reg_valid = 1'b0;
    reg          reg_write = 1'b0;
    reg  [23:0]  reg_addr  = 24'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire         irq;

    wire [1:0]   frame_valid;
    wire [13:0]  frame_head;
    wire [11:0]  frame_cells;
    wire [23:0]  frame_length;
    wire [3:0]   frame_port;
    wire [9:0]   frame_count;
    wire [1:0]   frame_release;
    wire [1:0]   release_ready;
    wire [1:0]   punt_full;
    wire [1:0]   link_req;
    wire [6:0]   link_addr;
    wire [13:0]  link_data;
    wire [1:0]   read_en;
    wire [8:0]   read_addr;
    wire [127:0] read_data;
    wire [7:0]   inject_valid;
    wire [63:0]  inject_data;
    wire         inject_last;
    wire [2:0]   inject_bytes;
    wire [7:0]   inject_taken;
    wire         inject_sent;

    mailbox dut (
        .clk           (clk),
        .rst           (rst),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .irq           (irq),
        .frame_valid   (frame_valid),
        .frame_head    (frame_head),
        .frame_cells   (frame_cells),
        .frame_length  (frame_length),
        .frame_port    (frame_port),
        .frame_count   (frame_count),
        .frame_release (frame_release),
        .release_ready (release_ready),
        .punt_full     (punt_full),
        .link_req      (link_req),
        .link_addr     (link_addr),
        .link_data     (link_data),
        .read_en       (read_en),
        .read_addr     (read_addr),
        .read_data     (read_data),
        .inject_valid  (inject_valid),
        .inject_data   (inject_data),
        .inject_last   (inject_last),
        .inject_bytes  (inject_bytes),
        .inject_taken  (inject_taken),
        .inject_sent   (inject_sent)
    );

    generate
        for (gp = 0; gp < 2; gp = gp + 1) begin : capture
            mailbox_capture #(.DIRECTION(gp)) unit (
                .clk           (clk),
                .rst           (rst),
                .relay_ipv4    (RELAY_IPV4),
                .sn_valid      (sn_valid[gp]),
                .sn_port       (sn_port[gp*2 +: 2]),
                .sn_first      (sn_first[gp]),
                .sn_index      (sn_index[gp*9 +: 9]),
                .sn_data       (sn_data[gp*64 +: 64]),
                .desc_valid    (desc_valid[gp]),
                .desc_data     (desc_data[gp*`PREC_W +: `PREC_W]),
                .end_valid     (end_valid[gp]),
                .end_port      (end_port[gp*2 +: 2]),
                .end_len       (end_len[gp*14 +: 14]),
                .end_error     (end_error[gp]),
                .end_trunc     (end_trunc[gp]),
                .cnt_in_valid  (adm_valid[gp]),
                .cnt_in_index  (adm_index[gp*12 +: 12]),
                .count_extra   (gp == 0 && inject_sent),
                .cnt_out_valid (cnt_valid[gp]),
                .cnt_out_index (cnt_index[gp*12 +: 12]),
                .punt_full     (punt_full[gp]),
                .frame_valid   (frame_valid[gp]),
                .frame_head    (frame_head[gp*7 +: 7]),
                .frame_cells   (frame_cells[gp*6 +: 6]),
                .frame_length  (frame_length[gp*12 +: 12]),
                .frame_port    (frame_port[gp*2 +: 2]),
                .frame_count   (frame_count[gp*5 +: 5]),
                .frame_release (frame_release[gp]),
                .release_ready (release_ready[gp]),
                .link_req      (link_req[gp]),
                .link_addr     (link_addr),
                .link_data     (link_data[gp*7 +: 7]),
                .read_en       (read_en[gp]),
                .read_addr     (read_addr),
                .read_data     (read_data[gp*64 +: 64])
            );
        end
    endgenerate

    // ========================================================================
    // Egress ports: rebuild models, muxes and sinks
    // ========================================================================
    // A rebuild frame carries {port, frame number, word index} in each word.
    reg  [7:0]   rb_valid;
    wire [7:0]   rb_ready;
    reg  [511:0] rb_data;
    reg  [7:0]   rb_last;
    reg  [7:0]   rb_busy = 8'd0;
    integer      rb_words [0:7];
    integer      rb_frame [0:7];
    integer      rb_word  [0:7];
    integer      rb_gap_percent = 0;

    wire [7:0]   out_valid;
    reg  [7:0]   out_ready;
    wire [511:0] out_data;
    wire [7:0]   out_last;
    wire [23:0]  out_bytes;
    integer      ready_percent = 90;

    reg          inject_expect = 1'b0;
    integer      inject_id = 0;
    integer      inject_port = 0;
    integer      inject_seen = 0;
    integer      inject_words_seen = 0;
    integer      rebuild_done [0:7];
    integer      inject_after_rebuild = 0;
    integer      inject_last_cycle = 0;
    integer      inject_gap_max = 0;

    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : egress
            reg in_inject;
            reg in_rebuild;
            integer expect_frame, expect_word, b;
            reg [63:0] want;

            mailbox_tx_mux mux (
                .clk           (clk),
                .rst           (rst),
                .rebuild_valid (rb_valid[gp]),
                .rebuild_ready (rb_ready[gp]),
                .rebuild_data  (rb_data[gp*64 +: 64]),
                .rebuild_last  (rb_last[gp]),
                .rebuild_bytes (3'd0),
                .rebuild_error (1'b0),
                .inject_valid  (inject_valid[gp]),
                .inject_data   (inject_data),
                .inject_last   (inject_last),
                .inject_bytes  (inject_bytes),
                .inject_taken  (inject_taken[gp]),
                .out_valid     (out_valid[gp]),
                .out_ready     (out_ready[gp]),
                .out_data      (out_data[gp*64 +: 64]),
                .out_last      (out_last[gp]),
                .out_bytes     (out_bytes[gp*3 +: 3]),
                .out_error     ()
            );

            initial begin
                in_inject  = 1'b0;
                in_rebuild = 1'b0;
                rb_valid[gp] = 1'b0;
                rb_frame[gp] = 0;
                rb_word[gp]  = 0;
                rb_words[gp] = 8;
                rebuild_done[gp] = 0;
            end

            // Rebuild source: frames back to back while busy
            always @(posedge clk) begin
                out_ready[gp] <= ($unsigned($random(seed)) % 100) < ready_percent;
                if (rb_valid[gp] && rb_ready[gp]) begin
                    if (rb_word[gp] == rb_words[gp] - 1) begin
                        rb_word[gp]  = 0;
                        rb_frame[gp] = rb_frame[gp] + 1;
                        rb_words[gp] = 4 + $unsigned($random(seed)) % 40;
                    end else
                        rb_word[gp] = rb_word[gp] + 1;
                end
                if (!(rb_valid[gp] && !rb_ready[gp])) begin
                    rb_valid[gp] <= rb_busy[gp] && ($unsigned($random(seed)) % 100) >= rb_gap_percent;
                    rb_data[gp*64 +: 64] <= {8'hB0 + gp[7:0], 24'd0, rb_frame[gp][15:0], rb_word[gp][15:0]};
                    rb_last[gp] <= rb_word[gp] == rb_words[gp] - 1;
                end
            end

            // Sink: whole frames only, rebuild frames in order
            always @(posedge clk)
                if (!rst && out_valid[gp] && out_ready[gp]) begin
                    if (!in_rebuild && !in_inject)
                        in_inject = out_data[gp*64 + 56 +: 8] != 8'hB0 + gp;
                    if (in_inject) begin
                        want = out_data[gp*64 +: 64];
                        for (b = 0; b < 8; b = b + 1)
                            if (inject_words_seen * 8 + b < frame_len[inject_id])
                                want[63 - 8*b -: 8] = frame_byte[inject_id * 2048 + inject_words_seen * 8 + b];
                        pass_check(inject_expect && gp == inject_port, "injected word on the chosen port");
                        pass_check(out_data[gp*64 +: 64] === want, "injected word data");
                        if (out_data[gp*64 +: 64] !== want)
                            $display("  word %0d of %0d bytes: got %h want %h", inject_words_seen,
                                     frame_len[inject_id], out_data[gp*64 +: 64], want);
                        pass_check(out_last[gp] == ((inject_words_seen + 1) * 8 >= frame_len[inject_id]),
                                   "injected last flag");
                        if (out_last[gp])
                            pass_check(out_bytes[gp*3 +: 3] == frame_len[inject_id] % 8, "injected tail bytes");
                        if (inject_words_seen > 0 && ready_percent == 100
                            && cycle - inject_last_cycle > inject_gap_max)
                            inject_gap_max = cycle - inject_last_cycle;
                        inject_last_cycle = cycle;
                        inject_words_seen = inject_words_seen + 1;
                        if (out_last[gp]) begin
                            in_inject = 1'b0;
                            inject_seen = inject_seen + 1;
                            inject_words_seen = 0;
                            inject_after_rebuild = rebuild_done[gp];
                        end
                    end else begin
                        in_rebuild = 1'b1;
                        if (out_data[gp*64 +: 32] != {rebuild_done[gp][15:0], 16'd0} + expect_word) begin
                            pass_check(1'b0, "rebuild word out of order or interleaved");
                            $display("  port %0d got %h, frame %0d word %0d", gp, out_data[gp*64 +: 64],
                                     rebuild_done[gp], expect_word);
                        end
                        expect_word = expect_word + 1;
                        if (out_last[gp]) begin
                            in_rebuild = 1'b0;
                            rebuild_done[gp] = rebuild_done[gp] + 1;
                            expect_word = 0;
                        end
                    end
                end

            initial expect_word = 0;
        end
    endgenerate

    // ========================================================================
    // Register link
    // ========================================================================
    localparam [23:0] MB_STATUS  = 24'h70;
    localparam [23:0] MB_CONTROL = 24'h71;
    localparam [23:0] MB_RX_INFO = 24'h72;
    localparam [23:0] MB_RX_CELL = 24'h73;
    localparam [23:0] MB_RELEASE = 24'h74;
    localparam [23:0] MB_TX_CELL = 24'h75;
    localparam [23:0] MB_TX_SEND = 24'h76;
    localparam [23:0] MB_DATA0   = 24'h78;

    // Read data must appear in exactly the cycle after a read of a mailbox
    // address and be zero in every other cycle
    reg read_last = 1'b0;
    always @(posedge clk) begin
        read_last <= reg_valid && !reg_write && reg_addr[23:4] == 20'h7;
        if (!rst && !read_last && reg_rdata != 32'd0)
            pass_check(1'b0, "reg_rdata not zero outside a read answer");
    end

    // Longest cell load, from the MB_RX_CELL write to rx_loading clear
    integer load_start = -1;
    integer load_longest = 0;
    always @(posedge clk) begin
        if (reg_valid && reg_write && reg_addr == 24'h73)
            load_start <= cycle;
        else if (load_start >= 0 && !dut.loading && cycle > load_start + 1) begin
            if (cycle - load_start > load_longest)
                load_longest = cycle - load_start;
            load_start <= -1;
        end
    end

    task reg_wr;
        input [23:0] addr;
        input [31:0] data;
        begin
            @(negedge clk);
            reg_valid = 1'b1; reg_write = 1'b1; reg_addr = addr; reg_wdata = data;
            @(negedge clk);
            reg_valid = 1'b0; reg_write = 1'b0;
        end
    endtask

    task reg_rd;
        input  [23:0] addr;
        output [31:0] data;
        begin
            @(negedge clk);
            reg_valid = 1'b1; reg_write = 1'b0; reg_addr = addr;
            @(negedge clk);
            reg_valid = 1'b0;
            data = reg_rdata;
        end
    endtask

    task idle;
        input integer count;
        repeat (count) @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Processor: read the current frame as the interface document says
    // ------------------------------------------------------------------------
    integer read_id;
    integer read_pipe;

    reg [31:0] got [0:511];

    task read_frame;
        output integer id;
        reg [31:0] info, status;
        integer length, port, cell_at, j, b, at, ok;
        begin
            reg_rd(MB_RX_INFO, info);
            pass_check(info[31], "MB_RX_INFO valid");
            length = info[11:0];
            port   = info[18:16];
            ok     = 1;
            for (cell_at = 0; cell_at * 32 < length; cell_at = cell_at + 1) begin
                reg_wr(MB_RX_CELL, cell_at);
                idle(126);
                reg_rd(MB_STATUS, status);
                pass_check(!status[1], "cell_at loaded within 128 cycles");
                for (j = 0; j < 8; j = j + 1)
                    reg_rd(MB_DATA0 + j, got[cell_at * 8 + j]);
            end
            id = {got[1][15:0], got[2][31:16]};
            if (id >= 0 && id < frames)
                for (at = 0; at < length && at < frame_len[id]; at = at + 1)
                    if (got[at / 4][31 - 8*(at % 4) -: 8] !== frame_byte[id * 2048 + at])
                        ok = 0;
            if (id < 0 || id >= frames) begin
                pass_check(1'b0, "frame id readable");
                id = -1;
            end else begin
                pass_check(ok, "frame data");
                pass_check(length == frame_len[id], "frame length");
                pass_check(port == frame_pipe[id] * 4 + frame_on[id], "frame ingress port");
                pass_check(punted(id), "frame is a punted frame");
            end
        end
    endtask

    task release_frame;
        reg [31:0] status;
        begin
            reg_wr(MB_RELEASE, 32'd1);
            idle(8);
        end
    endtask

    task wait_quiet;
        input integer limit;
        integer n;
        begin
            n = 0;
            while ((pending_frames(0) != 0 || event_count[0] != 0 || event_count[1] != 0) && n < limit) begin
                @(negedge clk);
                n = n + 1;
            end
            idle(60);
            pass_check(n < limit, "traffic drained");
        end
    endtask

    // Kept frames in verdict order per pipeline, for the order checks
    integer last_read [0:7];
    integer kept      [0:1];

    task read_all;
        input integer expect_count;
        integer got;
        reg [31:0] status;
        begin
            got = 0;
            reg_rd(MB_STATUS, status);
            while (status[0]) begin
                read_frame(read_id);
                if (read_id >= 0) begin
                    read_pipe = frame_pipe[read_id];
                    pass_check(read_id > last_read[read_pipe * 4 + frame_on[read_id]],
                               "frames of a port in verdict order");
                    last_read[read_pipe * 4 + frame_on[read_id]] = read_id;
                    kept[read_pipe] = kept[read_pipe] + 1;
                end
                release_frame;
                got = got + 1;
                reg_rd(MB_STATUS, status);
            end
            if (expect_count >= 0)
                pass_check(got == expect_count, "number of frames read");
        end
    endtask

    task check_counters;
        integer d;
        begin
            for (d = 0; d < 2; d = d + 1) begin
                pass_check(counter_value[12'h100 + 32*d + 31] == kept[d], "punted counter equals frames kept");
                pass_check(counter_value[12'h100 + 32*d + 22] == punt_sent[d] - kept[d],
                           "mailbox_full counter equals punted frames not kept");
            end
        end
    endtask

    // Every cell is back in the pool or in a port's chain, with no trim
    // waiting and no frame held
    task check_cells;
        integer total, q;
        begin
            total = capture[0].unit.free_held + 128 - capture[0].unit.fresh
                  + capture[0].unit.ready_count;
            for (q = 0; q < 4; q = q + 1)
                total = total + capture[0].unit.length[q];
            pass_check(total == 128, "upstream cells all accounted for");
            total = capture[1].unit.free_held + 128 - capture[1].unit.fresh
                  + capture[1].unit.ready_count;
            for (q = 0; q < 4; q = q + 1)
                total = total + capture[1].unit.length[q];
            pass_check(total == 128, "downstream cells all accounted for");
        end
    endtask

    // Trims linked in front of a waiting trim of the same port
    integer joins = 0;
    always @(posedge clk)
        if (capture[0].unit.trim_join)
            joins = joins + 1;

    // ========================================================================
    // Sequences
    // ========================================================================
    integer i, id, n, d, p, length, joins_before;
    reg [31:0] value;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("tb_mailbox seed %0d", seed);
        for (i = 0; i < 8; i = i + 1) begin
            port_head[i] = 0; port_tail[i] = 0; port_word[i] = 0;
        end
        for (i = 0; i < 4096; i = i + 1)
            counter_value[i] = 0;
        event_count[0] = 0; event_count[1] = 0;
        punt_sent[0] = 0; punt_sent[1] = 0;
        for (i = 0; i < 8; i = i + 1) last_read[i] = -1;
        kept[0] = 0; kept[1] = 0;
        sn_valid = 0; desc_valid = 0; end_valid = 0; adm_valid = 0;

        repeat (5) @(negedge clk);
        rst = 1'b0;
        idle(5);

        // --------------------------------------------------------------------
        section = "registers";
        reg_rd(MB_STATUS, value);
        pass_check(value == 32'd0, "MB_STATUS zero after reset");
        reg_wr(MB_CONTROL, 32'h3);
        reg_rd(MB_CONTROL, value);
        pass_check(value == 32'h3, "MB_CONTROL read back");
        reg_wr(MB_TX_CELL, 32'd5);
        reg_rd(MB_TX_CELL, value);
        pass_check(value == 32'd5, "MB_TX_CELL read back");
        reg_rd(24'h77, value);
        pass_check(value == 32'd0, "0x77 reads zero");
        reg_rd(24'h6F, value);
        pass_check(value == 32'd0, "0x6F not answered");
        reg_wr(MB_TX_SEND, 32'd0);
        reg_rd(MB_STATUS, value);
        pass_check(value[4], "zero length sets tx_error");
        reg_wr(MB_STATUS, 32'h10);
        reg_wr(MB_TX_SEND, 32'd2048);
        reg_rd(MB_STATUS, value);
        pass_check(value[4] && !value[2], "length 2,048 refused");
        reg_wr(MB_STATUS, 32'h10);
        reg_rd(MB_STATUS, value);
        pass_check(!value[4], "tx_error cleared by writing 1");
        pass_check(!irq, "no interrupt with nothing held");

        // --------------------------------------------------------------------
        // Punted frames of every kind from both pipelines among translated
        // and dropped frames, errored and truncated punts included
        section = "receive";
        for (n = 0; n < 40; n = n + 1) begin
            d = n % 2;
            p = $unsigned($random(seed)) % 4;
            case ($unsigned($random(seed)) % 8)
                0, 1, 2: i = d == 0 ? ($unsigned($random(seed)) % 3) : (($unsigned($random(seed)) % 2) ? 0 : 3);
                3, 4, 5: i = 4;
                default: i = 5;
            endcase
            length = (i == 4 && ($unsigned($random(seed)) % 2)) ? 64 + $unsigned($random(seed)) % 1470
                                                               : 60 + $unsigned($random(seed)) % 200;
            make_frame(d, p, i, length, ($unsigned($random(seed)) % 10) == 0,
                       ($unsigned($random(seed)) % 12) == 0, id);
            queue_frame(id);
        end
        wait_quiet(200000);
        pass_check(irq, "interrupt with a frame held");
        read_all(-1);
        pass_check(kept[0] + kept[1] == punt_sent[0] + punt_sent[1], "every punted frame kept");
        check_counters;
        reg_rd(MB_STATUS, value);
        pass_check(value[21:16] == 6'd0 && !value[0], "empty after reading");
        pass_check(!irq, "interrupt clear when empty");

        // --------------------------------------------------------------------
        // Both pipelines hold frames: the current frame alternates
        section = "alternation";
        for (n = 0; n < 6; n = n + 1) begin
            make_frame(n % 2, 1, n % 2 ? 3 : 0, 60 + n, 1'b0, 1'b0, id);
            queue_frame(id);
        end
        wait_quiet(20000);
        reg_rd(MB_STATUS, value);
        pass_check(value[21:16] == 6'd6, "six frames held");
        d = -1;
        for (n = 0; n < 6; n = n + 1) begin
            read_frame(id);
            pass_check(id >= 0 && frame_pipe[id] != d, "pipelines take turns");
            d = id >= 0 ? frame_pipe[id] : -1;
            if (id >= 0) begin
                last_read[frame_pipe[id] * 4 + frame_on[id]] = id;
                kept[frame_pipe[id]] = kept[frame_pipe[id]] + 1;
            end
            release_frame;
        end
        check_counters;

        // --------------------------------------------------------------------
        // Sixteen frames per pipeline, then mailbox_full
        section = "full frames";
        for (n = 0; n < 20; n = n + 1) begin
            make_frame(0, n % 4, 0, 60, 1'b0, 1'b0, id);
            queue_frame(id);
        end
        wait_quiet(40000);
        reg_rd(MB_STATUS, value);
        pass_check(value[21:16] == 6'd16, "sixteen frames held");
        pass_check(value[5], "rx_full set");
        read_all(16);
        check_counters;
        reg_wr(MB_STATUS, 32'h20);

        // --------------------------------------------------------------------
        // Three largest frames on one port: the third finds no cell_at
        section = "full cells";
        for (n = 0; n < 3; n = n + 1) begin
            make_frame(1, 2, 3, 1534, 1'b0, 1'b0, id);
            queue_frame(id);
        end
        wait_quiet(40000);
        reg_rd(MB_STATUS, value);
        pass_check(value[21:16] == 6'd2, "two largest frames held");
        pass_check(value[5], "rx_full set");
        // longest walk: cell 47 from the head
        reg_wr(MB_RX_CELL, 32'd0);
        idle(20);
        reg_wr(MB_RX_CELL, 32'd47);
        idle(130);
        read_all(2);
        check_counters;
        // the cells come back: three more fit after reading
        for (n = 0; n < 2; n = n + 1) begin
            make_frame(1, n, 3, 1534, 1'b0, 1'b0, id);
            queue_frame(id);
        end
        wait_quiet(40000);
        read_all(2);
        check_counters;

        // --------------------------------------------------------------------
        // Four long candidates with a bad FCS end together: the walker takes
        // one trim and the other three wait, while the ports' next frames
        // reuse their two cells
        section = "trim queue";
        idle_percent = 0;
        for (p = 0; p < 4; p = p + 1) begin
            make_frame(0, p, 2, 1200, 1'b1, 1'b0, id);
            queue_frame(id);
        end
        wait_quiet(20000);
        for (p = 0; p < 4; p = p + 1) begin
            make_frame(0, p, 2, 700 - 40 * p, 1'b0, 1'b0, id);
            queue_frame(id);
        end
        wait_quiet(20000);
        read_all(4);
        check_counters;
        idle_percent = 20;

        // --------------------------------------------------------------------
        // Long candidates with a bad FCS end on every port, port 3 last. The
        // walker takes the trims of ports 0 to 2 first, and the excess of
        // port 3's next two candidates is linked in front of its waiting
        // trim. Every port is then back to two cells at most, and a 60-byte
        // frame is kept in two cells.
        section = "trim joins";
        idle_percent = 0;
        joins_before = joins;
        for (p = 0; p < 4; p = p + 1) begin
            make_frame(0, p, 0, 1534, 1'b1, 1'b0, id);
            queue_frame(id);
        end
        make_frame(0, 3, 0, 100, 1'b1, 1'b0, id);
        queue_frame(id);
        make_frame(0, 3, 0, 140, 1'b1, 1'b0, id);
        queue_frame(id);
        wait_quiet(20000);
        idle(100);
        $display("trims joined in front of a waiting trim: %0d", joins - joins_before);
        pass_check(joins - joins_before == 2, "two trims joined");
        for (p = 0; p < 4; p = p + 1)
            pass_check(capture[0].unit.length[p] <= 2, "port chain of two cells at most");
        check_cells;
        make_frame(0, 3, 0, 60, 1'b0, 1'b0, id);
        queue_frame(id);
        wait_quiet(20000);
        reg_rd(MB_STATUS, value);
        pass_check(value[0] && capture[0].unit.frame_cells == 6'd2, "60-byte frame kept in two cells");
        read_all(1);
        check_counters;
        idle_percent = 20;

        // --------------------------------------------------------------------
        // Translated traffic on every port at full rate does not fill the
        // buffer, and punted frames among it are kept
        section = "busy";
        idle_percent = 0;
        for (n = 0; n < 160; n = n + 1) begin
            d = n % 2;
            make_frame(d, (n / 2) % 4, (n % 10 == 3) ? (d ? 3 : 1) : 4,
                       (n % 10 == 3) ? 90 + n : 1000 + n, 1'b0, 1'b0, id);
            queue_frame(id);
        end
        wait_quiet(200000);
        read_all(16);
        check_counters;
        idle_percent = 20;

        // --------------------------------------------------------------------
        // Release and cell_at loads out of order
        section = "cell_at order";
        make_frame(0, 3, 2, 700, 1'b0, 1'b0, id);
        queue_frame(id);
        wait_quiet(20000);
        begin : out_of_order
            integer c, j;
            reg [31:0] word;
            reg ok;
            ok = 1'b1;
            for (c = 21; c >= 0; c = c - 3) begin
                reg_wr(MB_RX_CELL, c);
                idle(126);
                for (j = 0; j < 8; j = j + 1) begin
                    reg_rd(MB_DATA0 + j, word);
                    if (c * 32 + j * 4 + 3 < 700
                        && word !== {frame_byte[id*2048 + c*32 + j*4], frame_byte[id*2048 + c*32 + j*4 + 1],
                                     frame_byte[id*2048 + c*32 + j*4 + 2], frame_byte[id*2048 + c*32 + j*4 + 3]})
                        ok = 1'b0;
                end
            end
            pass_check(ok, "cells read backwards");
        end
        kept[0] = kept[0] + 1;
        last_read[3] = id;
        release_frame;
        reg_rd(MB_STATUS, value);
        pass_check(value[21:16] == 6'd0, "released");

        // --------------------------------------------------------------------
        // Injection on a busy port, between two rebuild frames
        section = "transmit";
        for (n = 0; n < 6; n = n + 1) begin
            p = n == 0 ? 5 : $unsigned($random(seed)) % 8;
            length = n == 1 ? 2047 : n == 2 ? 1 : 14 + $unsigned($random(seed)) % 1500;
            make_frame(0, 0, 5, length, 1'b0, 1'b0, id);
            rb_busy = 8'hFF;
            rb_gap_percent = n % 2 ? 30 : 0;
            ready_percent = n == 3 ? 100 : 90;
            idle(100 + $unsigned($random(seed)) % 100);
            reg_wr(MB_TX_CELL, 32'd0);
            for (i = 0; i < (length + 3) / 4; i = i + 1)
                reg_wr(MB_DATA0 + i % 8, {frame_byte[id*2048 + 4*i], frame_byte[id*2048 + 4*i + 1],
                                         frame_byte[id*2048 + 4*i + 2], frame_byte[id*2048 + 4*i + 3]});
            inject_id = id;
            inject_port = p;
            inject_expect = 1'b1;
            i = inject_seen;
            reg_wr(MB_TX_SEND, {13'd0, p[2:0], 4'd0, length[11:0]});
            reg_rd(MB_STATUS, value);
            if (length > 64) begin
                pass_check(value[2], "tx_busy after MB_TX_SEND");
                reg_wr(MB_DATA0, 32'd0);
                reg_wr(MB_TX_SEND, 32'd60);
                reg_rd(MB_STATUS, value);
                pass_check(value[4], "writes while busy set tx_error");
                reg_wr(MB_STATUS, 32'h10);
            end
            begin : wait_sent
                integer t;
                t = 0;
                while (value[2] && t < 5000) begin
                    reg_rd(MB_STATUS, value);
                    t = t + 1;
                end
            end
            pass_check(!value[2] && value[3], "tx_busy clear and tx_done set");
            if (value[2] || !value[3])
                $display("  MB_STATUS %h, %0d bytes on port %0d", value, length, p);
            pass_check(irq, "tx interrupt");
            idle(50);
            pass_check(inject_seen == i + 1, "injected frame seen once");
            pass_check(rebuild_done[p] > 0, "rebuild frames around the injection");
            reg_wr(MB_STATUS, 32'h08);
            inject_expect = 1'b0;
            rb_busy = 8'h00;
            idle(200);
            pass_check(!irq, "interrupt clear");
        end
        pass_check(counter_value[12'h403] == 6, "counter 0x403 counts every injection");
        $display("longest gap between injected words at a ready port %0d cycles", inject_gap_max);
        pass_check(inject_gap_max > 0 && inject_gap_max <= 4, "injected word at least every four cycles");
        ready_percent = 90;

        // every rebuild frame came out whole and in order
        for (p = 0; p < 8; p = p + 1)
            pass_check(rebuild_done[p] == rb_frame[p], "rebuild frames all delivered");

        // --------------------------------------------------------------------
        section = "final";
        check_counters;
        $display("longest cell load %0d cycles", load_longest);
        pass_check(load_longest <= 128, "cell loads within 128 cycles");

        idle(200);
        check_cells;
        $display("RESULT %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #50000000;
        $display("FAIL %0s: time-out", section);
        $display("RESULT %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
