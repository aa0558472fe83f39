// ============================================================================
// tb_beat_link.v : beat serializer and deserializer random testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_beat_link;

    integer seed;
    integer cycles;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 60000;
        $display("seed %0d cycles %0d", seed, cycles);
    end

    // ------------------------------------------------------------------------
    // Links under test
    // ------------------------------------------------------------------------
    link_direct   #(.BEATS(2)) direct_2   ();
    link_direct   #(.BEATS(5)) direct_5   ();
    link_crossing #(.BEATS(2)) crossing_2 ();
    link_crossing #(.BEATS(5)) crossing_5 ();

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    integer errors;

    initial begin
        #1;
        wait (direct_2.finished && direct_5.finished && crossing_2.finished && crossing_5.finished);
        errors = direct_2.errors + direct_5.errors + crossing_2.errors + crossing_5.errors;
        if (errors == 0)
            $display("PASS tb_beat_link");
        else
            $display("FAIL tb_beat_link: %0d errors", errors);
        $finish;
    end

endmodule

// ============================================================================
// Message content
// ============================================================================
// Every beat carries {id, beat index, check bits}, so a message joined from
// the beats of two, a beat out of place or a flipped bit is seen at the sink.
module beat_pattern;

    function [71:0] beat;
        input [31:0] id;
        input [3:0]  index;
        reg   [63:0] mix;
        begin
            mix  = {id, ~id} * 64'h9E3779B97F4A7C15 + {60'd0, index} * 64'hC2B2AE3D27D4EB4F;
            beat = {id, index, mix[63:28]};
        end
    endfunction

endmodule

// ============================================================================
// Serializer to deserializer on one clock, clear on both sides together
// ============================================================================
module link_direct #(
    parameter BEATS = 2
);

    localparam HISTORY = 1 << 16;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // Clear is held with the reset, as it is on a crossing where the reset
    // also empties the FIFO
    reg rst   = 1'b1;
    reg clear = 1'b1;

    beat_pattern pattern ();

    // Source
    reg                   in_valid = 1'b0;
    wire                  in_ready;
    reg  [72*BEATS-1:0]   in_data;

    // Link with random stalls
    wire                  link_valid;
    wire                  link_ready;
    wire [71:0]           link_data;
    reg                   link_open = 1'b0;
    wire                  des_ready;

    // Sink
    wire                  out_valid;
    reg                   out_ready = 1'b0;
    wire [72*BEATS-1:0]   out_data;

    beat_serializer #(.BEATS(BEATS)) serializer (
        .clk       (clk),
        .rst       (rst),
        .clear     (clear),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .out_valid (link_valid),
        .out_ready (link_ready),
        .out_data  (link_data)
    );

    assign link_ready = des_ready & link_open;

    beat_deserializer #(.BEATS(BEATS)) deserializer (
        .clk       (clk),
        .rst       (rst),
        .clear     (clear),
        .in_valid  (link_valid & link_open),
        .in_ready  (des_ready),
        .in_data   (link_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    // ------------------------------------------------------------------------
    // Checker state
    // ------------------------------------------------------------------------
    integer errors = 0;
    reg     finished = 1'b0;
    integer cycle = 0;
    integer clears = 0;
    integer clears_mid = 0;
    integer clears_held = 0;
    integer accepted = 0;
    integer delivered = 0;
    integer lost = 0;
    integer stall_cycles = 0;
    integer next_id = 0;
    integer expect_id = 0;
    integer link_beats = 0;
    integer accept_clears [0:HISTORY-1];
    reg     traffic = 1'b1;
    reg     clearing = 1'b1;
    integer mode_valid = 0;
    integer mode_ready = 0;
    integer mode_link = 0;
    integer b, id, skipped;
    reg [71:0] beat;

    task error;
        input [1023:0] text;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR direct beats %0d cycle %0d: %0s", BEATS, cycle, text);
        end
    endtask

    task load_message;
        begin
            for (b = 0; b < BEATS; b = b + 1)
                in_data[72*b +: 72] = pattern.beat(next_id, b);
        end
    endtask

    function chance;
        input integer mode;
        begin
            case (mode)
                0:       chance = $urandom % 2 == 0;
                1:       chance = $urandom % 8 != 0;
                2:       chance = $urandom % 8 == 0;
                default: chance = 1'b1;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Clocked checks and stimulus
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        cycle = cycle + 1;

        // Reset and clear never accept
        if ((rst || clear) && (in_ready || des_ready))
            error("ready high during reset or clear");

        // Source side
        if (in_valid && in_ready) begin
            accept_clears[next_id % HISTORY] = clears;
            accepted   = accepted + 1;
            next_id    = next_id + 1;
            link_beats = 0;
        end
        if (link_valid && link_ready)
            link_beats = link_beats + 1;
        if (link_valid && !link_ready)
            stall_cycles = stall_cycles + 1;

        // Sink side: one message, whole and in order
        if (out_valid && out_ready) begin
            id = out_data[71:40];
            for (b = 0; b < BEATS; b = b + 1) begin
                beat = out_data[72*b +: 72];
                if (beat !== pattern.beat(id, b)) begin
                    error("message joined from two or damaged");
                    $display("  beat %0d %h, expected %h", b, beat, pattern.beat(id, b));
                end
            end
            if (id < expect_id) begin
                error("message out of order or repeated");
                $display("  id %0d, expected %0d or later", id, expect_id);
            end else begin
                for (skipped = expect_id; skipped < id; skipped = skipped + 1)
                    if (accept_clears[skipped % HISTORY] == clears) begin
                        error("message lost without a clear");
                        $display("  id %0d missing before %0d", skipped, id);
                    end
                lost = lost + id - expect_id;
                if (id >= next_id || accept_clears[id % HISTORY] != clears) begin
                    error("message delivered across a clear");
                    $display("  id %0d", id);
                end
                expect_id = id + 1;
            end
            delivered = delivered + 1;
        end

        // Clear accounting at the edge where it is sampled
        if (clear) begin
            clears = clears + 1;
            if (link_beats > 0 && link_beats < BEATS)
                clears_mid = clears_mid + 1;
            if (out_valid && !out_ready)
                clears_held = clears_held + 1;
            link_beats = 0;
        end

        // Next cycle
        if ($urandom % 1024 == 0) mode_valid = $urandom % 4;
        if ($urandom % 1024 == 0) mode_ready = $urandom % 4;
        if ($urandom % 1024 == 0) mode_link  = $urandom % 4;
        if (!in_valid || in_ready) begin
            in_valid <= traffic && chance(mode_valid);
            load_message;
        end
        out_ready <= !traffic || chance(mode_ready);
        link_open <= !traffic || chance(mode_link);
        clear     <= rst || (clearing && (clear ? $urandom % 3 == 0 : $urandom % 97 == 0));
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        load_message;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        wait (tb_beat_link.cycles > 0);
        repeat (tb_beat_link.cycles) @(posedge clk);

        // Drain with no clear: every message accepted since the last one
        // must arrive
        clearing = 1'b0;
        repeat (4) @(posedge clk);
        traffic = 1'b0;
        repeat (200) @(posedge clk);
        if (in_valid || link_valid || out_valid)
            error("link not empty after the drain");
        if (expect_id != next_id)
            error("last messages not delivered");
        if (clears_mid < 20 || clears_held < 5 || delivered < 1000)
            error("too few clears in mid-message or messages");
        $display("direct beats %0d: %0d messages accepted, %0d delivered, %0d lost in %0d clears, %0d in mid-message, %0d with a message held, %0d stalled beats",
                 BEATS, accepted, delivered, lost, clears, clears_mid, clears_held, stall_cycles);
        finished = 1'b1;
    end

endmodule

// ============================================================================
// Serializer, block-RAM async FIFO and deserializer, as on a crossing
// ============================================================================
// Each side clears its beat count while the FIFO is not active, as the
// pipelines do, and either side is reset in mid-traffic.
module link_crossing #(
    parameter BEATS = 2
);

    localparam HISTORY = 1 << 16;

    integer seed;
    reg [31:0] mixed;
    real    wr_half = 5.0;
    real    rd_half = 5.0;
    reg     wr_clk = 1'b0;
    reg     rd_clk = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        mixed   = (seed * 7 + BEATS) * 32'h9E3779B1;
        wr_half = 1.5 + (mixed[31:16] % 8500) / 1000.0;
        rd_half = 1.5 + (mixed[15:0] % 8500) / 1000.0;
        $display("crossing beats %0d: wr period %0.3f ns rd period %0.3f ns",
                 BEATS, 2.0 * wr_half, 2.0 * rd_half);
    end

    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    reg wr_rst = 1'b1;
    reg rd_rst = 1'b1;

    beat_pattern pattern ();

    // Write side
    reg                   in_valid = 1'b0;
    wire                  in_ready;
    reg  [72*BEATS-1:0]   in_data;
    wire                  fifo_wr_valid;
    wire                  fifo_wr_ready;
    wire [71:0]           fifo_wr_data;
    wire                  wr_active;
    wire [9:0]            wr_free;

    // Read side
    wire                  fifo_rd_valid;
    wire                  fifo_rd_ready;
    wire [71:0]           fifo_rd_data;
    wire                  rd_active;
    reg                   link_open = 1'b0;
    wire                  des_ready;
    wire                  out_valid;
    reg                   out_ready = 1'b0;
    wire [72*BEATS-1:0]   out_data;

    beat_serializer #(.BEATS(BEATS)) serializer (
        .clk       (wr_clk),
        .rst       (wr_rst),
        .clear     (!wr_active),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .out_valid (fifo_wr_valid),
        .out_ready (fifo_wr_ready),
        .out_data  (fifo_wr_data)
    );

    async_fifo #(.WIDTH(72), .DEPTH_LOG2(9), .RAM_STYLE("block")) fifo (
        .wr_clk    (wr_clk),
        .wr_rst    (wr_rst),
        .wr_valid  (fifo_wr_valid),
        .wr_ready  (fifo_wr_ready),
        .wr_data   (fifo_wr_data),
        .wr_active (wr_active),
        .wr_free   (wr_free),
        .rd_clk    (rd_clk),
        .rd_rst    (rd_rst),
        .rd_valid  (fifo_rd_valid),
        .rd_ready  (fifo_rd_ready),
        .rd_data   (fifo_rd_data),
        .rd_active (rd_active),
        .rd_level  ()
    );

    assign fifo_rd_ready = des_ready & link_open;

    beat_deserializer #(.BEATS(BEATS)) deserializer (
        .clk       (rd_clk),
        .rst       (rd_rst),
        .clear     (!rd_active),
        .in_valid  (fifo_rd_valid & link_open),
        .in_ready  (des_ready),
        .in_data   (fifo_rd_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    // ------------------------------------------------------------------------
    // Checker state
    // ------------------------------------------------------------------------
    integer errors = 0;
    reg     finished = 1'b0;
    integer epoch = 0;
    integer resets = 0;
    integer resets_mid_write = 0;
    integer resets_mid_read = 0;
    integer accepted = 0;
    integer delivered = 0;
    integer lost = 0;
    integer next_id = 0;
    integer expect_id = 0;
    integer wr_beats = 0;
    integer rd_beats = 0;
    integer accept_epoch [0:HISTORY-1];
    reg     grace = 1'b0;
    reg     traffic = 1'b1;
    integer mode_valid = 0;
    integer mode_ready = 0;
    integer mode_link = 0;
    integer b, id, skipped;
    reg [71:0] beat;

    task error;
        input [1023:0] text;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR crossing beats %0d at %t: %0s", BEATS, $time, text);
        end
    endtask

    task load_message;
        begin
            for (b = 0; b < BEATS; b = b + 1)
                in_data[72*b +: 72] = pattern.beat(next_id, b);
        end
    endtask

    function chance;
        input integer mode;
        begin
            case (mode)
                0:       chance = $urandom % 2 == 0;
                1:       chance = $urandom % 8 != 0;
                2:       chance = $urandom % 16 == 0;
                default: chance = 1'b1;
            endcase
        end
    endfunction

    // A reset bumps the epoch as it is asserted. Resets change just after an
    // edge of their own clock.
    task reset_side;
        input integer side;
        input integer length;
        integer n;
        begin
            resets = resets + 1;
            if (wr_beats % BEATS != 0)
                resets_mid_write = resets_mid_write + 1;
            if (rd_beats % BEATS != 0)
                resets_mid_read = resets_mid_read + 1;
            if (side == 0) begin
                @(posedge wr_clk) #0.1;
                wr_rst = 1'b1;
                epoch  = epoch + 1;
                grace  = 1'b1;
                for (n = 0; n < length; n = n + 1) @(posedge wr_clk);
                #0.1 wr_rst = 1'b0;
            end else begin
                @(posedge rd_clk) #0.1;
                rd_rst = 1'b1;
                epoch  = epoch + 1;
                grace  = 1'b1;
                for (n = 0; n < length; n = n + 1) @(posedge rd_clk);
                #0.1 rd_rst = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    // The source keeps its message offered through resets, so the first
    // cycle after each release is an access.
    always @(posedge wr_clk) begin
        if (in_ready && (wr_rst || rd_rst || !wr_active))
            error("message accepted while a side is in reset");
        if (in_valid && in_ready) begin
            accept_epoch[next_id % HISTORY] = epoch;
            accepted = accepted + 1;
            next_id  = next_id + 1;
        end
        if (!wr_active)
            wr_beats = 0;
        else if (fifo_wr_valid && fifo_wr_ready)
            wr_beats = wr_beats + 1;

        if ($urandom % 2048 == 0) mode_valid = $urandom % 4;
        if (!in_valid || in_ready) begin
            in_valid <= traffic && chance(mode_valid);
            load_message;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    always @(posedge rd_clk) begin
        if (out_valid && rd_rst)
            error("message offered during read-side reset");
        if (!rd_active)
            rd_beats = 0;
        else if (fifo_rd_valid && fifo_rd_ready)
            rd_beats = rd_beats + 1;

        if (out_valid && out_ready) begin
            id = out_data[71:40];
            for (b = 0; b < BEATS; b = b + 1) begin
                beat = out_data[72*b +: 72];
                if (beat !== pattern.beat(id, b)) begin
                    error("message joined from two or damaged");
                    $display("  beat %0d %h, expected %h", b, beat, pattern.beat(id, b));
                end
            end
            if (id < expect_id) begin
                error("message out of order or repeated");
                $display("  id %0d, expected %0d or later", id, expect_id);
            end else begin
                for (skipped = expect_id; skipped < id; skipped = skipped + 1)
                    if (accept_epoch[skipped % HISTORY] == epoch) begin
                        error("message lost without a reset");
                        $display("  id %0d missing before %0d", skipped, id);
                    end
                lost = lost + id - expect_id;
                // A whole message held at the output may still leave at the
                // first read edge after a reset was asserted
                if (id >= next_id || (accept_epoch[id % HISTORY] != epoch &&
                                      !(grace && accept_epoch[id % HISTORY] == epoch - 1))) begin
                    error("message delivered across a reset");
                    $display("  id %0d epoch %0d now %0d", id, accept_epoch[id % HISTORY], epoch);
                end
                expect_id = id + 1;
            end
            delivered = delivered + 1;
        end
        grace = 1'b0;

        if ($urandom % 2048 == 0) mode_ready = $urandom % 4;
        if ($urandom % 2048 == 0) mode_link  = $urandom % 4;
        out_ready <= !traffic || chance(mode_ready);
        link_open <= !traffic || chance(mode_link);
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    integer round;

    initial begin
        load_message;
        #0.02;
        repeat (10) @(posedge wr_clk);
        @(posedge wr_clk) #0.1 wr_rst = 1'b0;
        @(posedge rd_clk) #0.1 rd_rst = 1'b0;
        for (round = 0; round < 30; round = round + 1) begin
            repeat (tb_beat_link.cycles / 40 + $urandom % (tb_beat_link.cycles / 40)) @(posedge wr_clk);
            reset_side($urandom % 2, 1 + $urandom % 6);
        end

        // Drain
        repeat (500) @(posedge wr_clk);
        traffic = 1'b0;
        repeat (2000) @(posedge rd_clk);
        repeat (2000) @(posedge wr_clk);
        if (in_valid || fifo_wr_valid || fifo_rd_valid || out_valid)
            error("link not empty after the drain");
        if (expect_id != next_id)
            error("last messages not delivered");
        if (resets_mid_write < 3 || resets_mid_read < 3 || delivered < 1000)
            error("too few resets in mid-message or messages");
        $display("crossing beats %0d: %0d messages accepted, %0d delivered, %0d lost in %0d resets, %0d mid-write, %0d mid-read",
                 BEATS, accepted, delivered, lost, resets, resets_mid_write, resets_mid_read);
        finished = 1'b1;
    end

endmodule
