// ============================================================================
// tb_async_fifo_block.v : block-RAM async FIFO and free count testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_async_fifo_block;

    parameter FAST_READ = 0;

    localparam DEPTH_LOG2 = 9;
    localparam DEPTH      = 1 << DEPTH_LOG2;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    integer seed;
    integer rounds;
    reg [31:0] mixed;
    real    wr_half = 5.0;
    real    rd_half = 5.0;
    reg     wr_clk = 1'b0;
    reg     rd_clk = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 24;
        $display("seed %0d", seed);
        mixed   = seed * 32'h9E3779B1;
        wr_half = 1.5 + (mixed[31:16] % 8500) / 1000.0;
        rd_half = 1.5 + (mixed[15:0] % 8500) / 1000.0;
        mixed   = $urandom(seed);
        $display("wr period %0.3f ns rd period %0.3f ns", 2.0 * wr_half, 2.0 * rd_half);
    end

    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg                 wr_rst = 1'b1;
    reg                 rd_rst = 1'b1;
    reg                 wr_valid = 1'b0;
    wire                wr_ready;
    reg  [71:0]         wr_data = 72'd0;
    wire                wr_active;
    wire [DEPTH_LOG2:0] wr_free;
    wire                rd_valid;
    reg                 rd_ready = 1'b0;
    wire [71:0]         rd_data;
    wire                rd_active;
    wire [DEPTH_LOG2:0] rd_level;

    async_fifo #(.WIDTH(72), .DEPTH_LOG2(DEPTH_LOG2), .RAM_STYLE("block"), .FAST_READ(FAST_READ)) dut (
        .wr_clk    (wr_clk),
        .wr_rst    (wr_rst),
        .wr_valid  (wr_valid),
        .wr_ready  (wr_ready),
        .wr_data   (wr_data),
        .wr_active (wr_active),
        .wr_free   (wr_free),
        .rd_clk    (rd_clk),
        .rd_rst    (rd_rst),
        .rd_valid  (rd_valid),
        .rd_ready  (rd_ready),
        .rd_data   (rd_data),
        .rd_active (rd_active),
        .rd_level  (rd_level)
    );

    // ------------------------------------------------------------------------
    // Word content
    // ------------------------------------------------------------------------
    // {epoch, sequence, check bits}; the sequence restarts at each epoch
    function [71:0] word;
        input [7:0]  epoch_of;
        input [23:0] position;
        reg   [63:0] mix;
        begin
            mix  = {epoch_of, position, ~position, epoch_of} * 64'h9E3779B97F4A7C15;
            word = {epoch_of, position, mix[63:24]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // A reset bumps the epoch as it is asserted, so every word accepted
    // afterwards carries the new epoch. Resets change just after an edge of
    // their own clock.
    reg [7:0] epoch = 8'd0;
    integer   resets = 0;
    integer   resets_full = 0;
    integer   errors = 0;
    integer   written = 0;
    integer   taken = 0;
    reg [7:0]  rd_epoch = 8'd0;
    reg [23:0] rd_seq = 24'd0;

    task error;
        input [1023:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at %t: %0s", $time, text);
        end
    endtask

    task reset_side;
        input integer side;
        input integer length;
        integer n;
        begin
            resets = resets + 1;
            if (written - taken > DEPTH - 8)
                resets_full = resets_full + 1;
            if (side == 0) begin
                @(posedge wr_clk) #0.1;
                wr_rst = 1'b1;
                epoch  = epoch + 1'b1;
                for (n = 0; n < length; n = n + 1) @(posedge wr_clk);
                #0.1 wr_rst = 1'b0;
            end else begin
                @(posedge rd_clk) #0.1;
                rd_rst = 1'b1;
                epoch  = epoch + 1'b1;
                for (n = 0; n < length; n = n + 1) @(posedge rd_clk);
                #0.1 rd_rst = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------
    // Besides random valid, the writer runs credit bursts as a message
    // sender does: it reads wr_free and then writes that many words on
    // consecutive cycles, each of which must be accepted.
    reg     traffic = 1'b1;
    reg [7:0]  wr_epoch = 8'd0;
    reg [23:0] wr_seq = 24'd0;
    integer burst_mode = 0;
    integer credit = 0;
    reg [7:0] credit_epoch = 8'd0;
    integer credit_words = 0;
    integer free_full_cycles = 0;
    integer free_zero_cycles = 0;
    integer quiet = 0;
    integer first_after_reset = 0;
    reg     was_reset = 1'b1;
    reg     fire;
    integer free_now;
    integer held;

    always @(posedge wr_clk) begin
        fire = wr_valid && wr_ready;
        if (wr_ready && (wr_rst || rd_rst))
            error("wr_ready high during reset");
        if (wr_free != 0 && !wr_active)
            error("wr_free nonzero while not active");
        if (wr_free > DEPTH)
            error("wr_free above the depth");

        // Room never overstated
        if (wr_valid && wr_free != 0 && !wr_ready) begin
            error("write refused with wr_free nonzero");
            $display("  wr_free %0d", wr_free);
        end
        if (wr_valid && credit > 0 && !wr_ready && credit_epoch == epoch)
            error("write refused inside a wr_free credit");
        free_now = wr_free;
        held     = written - taken;
        if (wr_epoch == epoch && rd_epoch == epoch && free_now + held > DEPTH + 2) begin
            error("wr_free above the room left by the words held");
            $display("  wr_free %0d held %0d", free_now, held);
        end

        // The count must recover the full depth once the FIFO is drained
        if (written == taken && !wr_valid && wr_active)
            quiet = quiet + 1;
        else
            quiet = 0;
        if (quiet > 40 && wr_free != DEPTH) begin
            error("wr_free short of the depth with the FIFO empty");
            $display("  wr_free %0d", wr_free);
            quiet = 0;
        end
        if (wr_free == DEPTH)
            free_full_cycles = free_full_cycles + 1;
        if (wr_free == 0 && wr_active)
            free_zero_cycles = free_zero_cycles + 1;

        if (fire) begin
            if (wr_data[71:64] != epoch)
                error("word accepted across a reset");
            if (was_reset)
                first_after_reset = first_after_reset + 1;
            was_reset = 1'b0;
            written = written + 1;
            wr_seq  = wr_seq + 1'b1;
            if (credit > 0)
                credit_words = credit_words + 1;
        end
        if (wr_rst || rd_rst || !wr_active)
            credit = 0;
        else if (credit > 0)
            credit = credit - 1;
        if (wr_epoch != epoch) begin
            wr_epoch  = epoch;
            wr_seq    = 24'd0;
            written   = 0;
            was_reset = 1'b1;
        end

        if ($urandom % 1024 == 0)
            burst_mode = $urandom % 4;
        // The sampled count does not yet hold a write of this edge
        if (burst_mode == 3 && credit == 0 && wr_free > fire && $urandom % 4 == 0) begin
            credit       = wr_free - fire;
            credit_epoch = epoch;
        end

        // Valid is held through every reset, so the first cycle after each
        // release is an access
        wr_valid <= traffic && (credit > 0 || wr_rst || rd_rst || !wr_active ? 1'b1 :
                                burst_mode == 0 ? ($urandom % 2 == 0) :
                                burst_mode == 1 ? ($urandom % 8 != 0) :
                                burst_mode == 2 ? ($urandom % 8 == 0) : 1'b0);
        wr_data  <= word(wr_epoch, wr_seq);
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------
    integer    ready_mode = 0;
    reg        drained = 1'b0;
    integer    level_high = 0;

    always @(posedge rd_clk) begin
        if (rd_valid && (wr_rst || rd_rst))
            error("rd_valid high during reset");
        if (rd_level > DEPTH + 2)
            error("rd_level above the depth and output stages");
        if (rd_level > DEPTH - 4)
            level_high = level_high + 1;

        if (rd_valid && rd_ready) begin
            if (rd_data !== word(rd_data[71:64], rd_data[63:40]))
                error("word damaged");
            if (rd_data[71:64] != rd_epoch) begin
                if (rd_data[71:64] != epoch || rd_data[63:40] != 24'd0) begin
                    error("word of an old epoch or a lost first word");
                    $display("  got %h, epoch %0d seq %0d expected", rd_data, rd_epoch, rd_seq);
                end
                rd_epoch = rd_data[71:64];
                rd_seq   = rd_data[63:40] + 1'b1;
                taken    = 1;
            end else if (rd_data[63:40] != rd_seq) begin
                error("word out of order or lost");
                $display("  got seq %0d, expected %0d (epoch %0d)", rd_data[63:40], rd_seq, rd_epoch);
                rd_seq = rd_data[63:40] + 1'b1;
                taken  = taken + 1;
            end else begin
                rd_seq = rd_seq + 1'b1;
                taken  = taken + 1;
            end
        end
        if (rd_epoch != epoch) begin
            rd_epoch = epoch;
            rd_seq   = 24'd0;
            taken    = 0;
        end

        if ($urandom % 1024 == 0)
            ready_mode = $urandom % 4;
        rd_ready <= !traffic || (ready_mode == 0 ? ($urandom % 2 == 0) :
                                 ready_mode == 1 ? ($urandom % 8 != 0) :
                                 ready_mode == 2 ? ($urandom % 16 == 0) : 1'b0);
        drained <= !traffic && !rd_valid && rd_epoch == wr_epoch && rd_seq == wr_seq;
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    integer round;

    initial begin
        repeat (20) @(posedge wr_clk);
        @(posedge wr_clk) #0.1 wr_rst = 1'b0;
        @(posedge rd_clk) #0.1 rd_rst = 1'b0;
        for (round = 0; round < rounds; round = round + 1) begin
            repeat (500 + $urandom % 4000) @(posedge wr_clk);
            reset_side($urandom % 2, 1 + $urandom % 6);
        end

        // Drain
        repeat (500) @(posedge wr_clk);
        traffic = 1'b0;
        repeat (3000) @(posedge rd_clk);
        repeat (100) @(posedge wr_clk);
        if (!drained)
            error("FIFO not drained, or words lost after the last reset");
        if (wr_free != DEPTH)
            error("wr_free short of the depth after the drain");
        if (free_zero_cycles == 0 || level_high == 0 || resets_full == 0)
            error("FIFO never ran full, or never reset while full");
        if (credit_words < 1000 || first_after_reset < rounds / 2)
            error("too few credit bursts or accesses right after a reset");
        if (errors == 0)
            $display("PASS resets %0d (%0d while full), %0d credit words, full %0d cycles, first access after reset %0d",
                     resets, resets_full, credit_words, free_zero_cycles, first_after_reset);
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
