// ============================================================================
// tb_stale_filter.v : stale-result filter testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_stale_filter;

    parameter COUNT_W = 6;

    localparam OUTSTANDING = 60;
    localparam QUEUE       = 64;
    localparam DRAIN_LIMIT = 5000;

    // ------------------------------------------------------------------------
    // Clock and run length
    // ------------------------------------------------------------------------
    integer seed_arg;
    integer seed;
    integer cycles;
    reg     clk = 1'b0;

    always #5 clk = ~clk;

    function integer pick;
        input integer low;
        input integer high;
        begin
            pick = low + ({$random(seed)} % (high - low + 1));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg  rst           = 1'b1;
    reg  active        = 1'b0;
    reg  request_taken = 1'b0;
    reg  in_valid      = 1'b0;
    wire in_ready;
    wire out_valid;
    reg  out_ready     = 1'b0;

    stale_filter #(.COUNT_W(COUNT_W)) dut (
        .clk           (clk),
        .rst           (rst),
        .active        (active),
        .request_taken (request_taken),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .out_valid     (out_valid),
        .out_ready     (out_ready)
    );

    // ------------------------------------------------------------------------
    // Server model
    // ------------------------------------------------------------------------
    // Each entry holds the sequence number of its request, the link epoch it
    // was taken in and the cycle from which its result is offered. The epoch
    // advances with every inactive period and every reset, and only a result
    // of the current epoch may pass.
    integer queue_seq   [0:QUEUE-1];
    integer queue_epoch [0:QUEUE-1];
    integer queue_ready [0:QUEUE-1];
    integer head       = 0;
    integer held       = 0;
    integer next_seq   = 0;
    integer epoch      = 0;
    integer last_ready = 0;
    integer cycle      = 0;

    integer owed       = 0;
    integer stale      = 0;
    integer slot;
    integer ready_cycle;

    // ------------------------------------------------------------------------
    // Results and errors
    // ------------------------------------------------------------------------
    integer errors       = 0;
    integer taken        = 0;
    integer delivered    = 0;
    integer discarded    = 0;
    integer flushed      = 0;
    integer last_seq     = -1;
    integer inactive     = 0;
    integer resets       = 0;

    task error;
        input [1023:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s (seq %0d, epoch %0d, held %0d, stale %0d, active %b, in_valid %b, in_ready %b, out_valid %b, out_ready %b)",
                         cycle, text, held > 0 ? queue_seq[head] : -1, epoch, held, stale,
                         active, in_valid, in_ready, out_valid, out_ready);
        end
    endtask

    // ------------------------------------------------------------------------
    // Coverage
    // ------------------------------------------------------------------------
    integer cover_drop_on_request    = 0;
    integer cover_drop_on_result     = 0;
    integer cover_drop_after_pass    = 0;
    integer cover_drop_discarding    = 0;
    integer cover_gap_one            = 0;
    integer cover_discard_active     = 0;
    integer cover_discard_stalled    = 0;
    integer cover_pass_after_discard = 0;
    integer cover_full               = 0;
    integer cover_first_after_rst    = 0;
    integer stale_peak               = 0;

    // ------------------------------------------------------------------------
    // Stimulus modes
    // ------------------------------------------------------------------------
    // Request rate, result acceptance and latency change together every few
    // hundred cycles, so the server both fills to its limit and runs empty.
    integer mode_left     = 0;
    integer request_rate  = 50;
    integer ready_rate    = 50;
    integer latency_high  = 40;
    integer phase_left    = 0;
    integer active_length = 0;
    integer reset_left    = 0;
    integer settle_left   = 0;
    reg     draining      = 1'b0;
    reg     was_taken     = 1'b0;
    reg     was_passed    = 1'b0;
    reg     was_discarded = 1'b0;
    reg     after_reset   = 1'b0;
    reg     passed;

    task new_mode;
        begin
            mode_left = pick(20, 400);
            case (pick(0, 4))
                0: request_rate = 95;
                1: request_rate = 50;
                2: request_rate = 10;
                3: request_rate = 1;
                default: request_rate = pick(0, 100);
            endcase
            case (pick(0, 4))
                0: ready_rate = 100;
                1: ready_rate = 60;
                2: ready_rate = 15;
                3: ready_rate = 0;
                default: ready_rate = pick(0, 100);
            endcase
            latency_high = pick(0, 2) == 0 ? 3 : 40;
        end
    endtask

    // Active periods are mostly long, but a share of one to three cycles
    // gives inactive periods back to back while stale results are owed.
    task next_phase;
        begin
            if (active) begin
                if (held > owed)
                    cover_drop_discarding = cover_drop_discarding + 1;
                active     = 1'b0;
                epoch      = epoch + 1;
                owed       = 0;
                inactive   = inactive + 1;
                phase_left = pick(0, 3) == 0 ? pick(1, 3) : pick(1, 50);
                if (was_taken)
                    cover_drop_on_request = cover_drop_on_request + 1;
                if (was_passed)
                    cover_drop_after_pass = cover_drop_after_pass + 1;
                if (held > 0 && queue_ready[head] <= cycle)
                    cover_drop_on_result = cover_drop_on_result + 1;
                if (active_length == 1)
                    cover_gap_one = cover_gap_one + 1;
            end else begin
                active = 1'b1;
                case (pick(0, 3))
                    0: phase_left = pick(1, 3);
                    1: phase_left = pick(4, 100);
                    default: phase_left = pick(100, 600);
                endcase
                active_length = phase_left;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cycle loop
    // ------------------------------------------------------------------------
    // Inputs change 1 ns after the rising edge and the outputs are checked
    // 7 ns after it, so every check sees settled values of one cycle.
    initial begin
        if (!$value$plusargs("seed=%d", seed_arg))
            seed_arg = 1;
        seed = seed_arg;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200000;
        $display("seed %0d cycles %0d COUNT_W %0d", seed_arg, cycles, COUNT_W);

        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        settle_left = pick(1, 3);

        while (!draining || held > 0) begin
            @(posedge clk);
            #1;
            cycle = cycle + 1;

            // Reset, with the server flushed and the link down
            if (reset_left > 0) begin
                reset_left = reset_left - 1;
                if (reset_left == 0) begin
                    rst         = 1'b0;
                    settle_left = pick(1, 3);
                    after_reset = 1'b1;
                end
            end else if (!draining && pick(0, 4999) == 0) begin
                rst        = 1'b1;
                active     = 1'b0;
                epoch      = epoch + 1;
                resets     = resets + 1;
                reset_left = pick(1, 5);
                flushed    = flushed + held;
                held       = 0;
                owed       = 0;
                last_ready = 0;
            end

            // Link activity
            if (rst) begin
                active = 1'b0;
            end else if (settle_left > 0) begin
                settle_left = settle_left - 1;
                if (settle_left == 0) begin
                    active        = 1'b1;
                    phase_left    = pick(1, 600);
                    active_length = phase_left;
                end
            end else if (draining) begin
                if (!active)
                    next_phase;
                phase_left = 1;
            end else begin
                if (phase_left == 0)
                    next_phase;
                phase_left = phase_left - 1;
            end

            // Requests, taken only while the link is active
            if (mode_left == 0)
                new_mode;
            mode_left = mode_left - 1;
            request_taken = !rst && active && !draining && held < OUTSTANDING &&
                            (after_reset || pick(1, 100) <= request_rate);
            out_ready = draining || pick(1, 100) <= ready_rate;
            in_valid  = !rst && held > 0 && queue_ready[head] <= cycle;

            // Check and score
            #6;
            stale = held - owed;
            if (stale > stale_peak)
                stale_peak = stale;
            if (held == OUTSTANDING)
                cover_full = cover_full + 1;

            if (^{in_ready, out_valid} === 1'bx) begin
                error("unknown output");
            end else if (!rst) begin
                if (!active) begin
                    if (!in_ready)
                        error("in_ready low while inactive");
                    if (out_valid)
                        error("result passed while inactive");
                end else if (stale > 0) begin
                    if (!in_ready)
                        error("in_ready low while stale results are owed");
                    if (out_valid)
                        error("result passed while stale results are owed");
                end else begin
                    if (out_valid !== in_valid)
                        error("out_valid differs from in_valid with nothing stale");
                    if (in_ready !== out_ready)
                        error("in_ready differs from out_ready with nothing stale");
                end
            end

            passed = 1'b0;
            if (out_valid && out_ready && !(in_valid && in_ready))
                error("result passed without one taken from the server");
            if (in_valid && in_ready) begin
                if (out_valid && out_ready) begin
                    passed = 1'b1;
                    if (!active || queue_epoch[head] != epoch)
                        error("result of a request taken before the last inactive period passed");
                    if (queue_seq[head] <= last_seq)
                        error("result passed out of order");
                    last_seq  = queue_seq[head];
                    delivered = delivered + 1;
                    if (was_discarded && active)
                        cover_pass_after_discard = cover_pass_after_discard + 1;
                end else begin
                    if (active && queue_epoch[head] == epoch)
                        error("result of a current request discarded");
                    discarded = discarded + 1;
                    if (active)
                        cover_discard_active = cover_discard_active + 1;
                    if (active && !out_ready)
                        cover_discard_stalled = cover_discard_stalled + 1;
                end
                if (queue_epoch[head] == epoch)
                    owed = owed - 1;
                head = (head + 1) % QUEUE;
                held = held - 1;
            end
            was_discarded = in_valid && in_ready && !passed;
            was_passed    = passed;

            if (request_taken) begin
                slot = (head + held) % QUEUE;
                ready_cycle = cycle + pick(1, latency_high);
                if (ready_cycle > last_ready)
                    last_ready = ready_cycle;
                queue_seq[slot]   = next_seq;
                queue_epoch[slot] = epoch;
                queue_ready[slot] = last_ready;
                next_seq = next_seq + 1;
                taken    = taken + 1;
                held     = held + 1;
                owed     = owed + 1;
                if (after_reset)
                    cover_first_after_rst = cover_first_after_rst + 1;
            end
            was_taken   = request_taken;
            after_reset = 1'b0;

            if (cycle >= cycles)
                draining = 1'b1;
            if (cycle >= cycles + DRAIN_LIMIT) begin
                error("results still owed after the drain");
                held = 0;
            end
        end

        @(posedge clk);
        #1 request_taken = 1'b0;
        in_valid = 1'b0;
        report;
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    task report;
        begin
            if (taken != delivered + discarded + flushed)
                error("requests taken differ from results delivered, discarded and flushed");
            $display("requests %0d delivered %0d discarded %0d flushed %0d inactive %0d resets %0d",
                     taken, delivered, discarded, flushed, inactive, resets);
            $display("coverage: drop on request %0d, on offered result %0d, after pass %0d, while discarding %0d, one-cycle gap %0d",
                     cover_drop_on_request, cover_drop_on_result, cover_drop_after_pass,
                     cover_drop_discarding, cover_gap_one);
            $display("coverage: discards active %0d, stalled %0d, pass after discard %0d, full %0d, first after reset %0d, stale peak %0d",
                     cover_discard_active, cover_discard_stalled, cover_pass_after_discard,
                     cover_full, cover_first_after_rst, stale_peak);

            if (cover_drop_on_request == 0 || cover_drop_on_result == 0 || cover_drop_after_pass == 0 ||
                cover_drop_discarding == 0 || cover_gap_one == 0 || cover_discard_active == 0 ||
                cover_discard_stalled == 0 || cover_pass_after_discard == 0 || cover_full == 0 ||
                cover_first_after_rst == 0 || stale_peak < OUTSTANDING / 2)
                error("a coverage point was not reached");

            if (errors == 0)
                $display("PASS tb_stale_filter seed %0d: delivered %0d discarded %0d inactive %0d",
                         seed_arg, delivered, discarded, inactive);
            else
                $display("FAIL tb_stale_filter seed %0d: %0d errors", seed_arg, errors);
            $finish;
        end
    endtask

endmodule
