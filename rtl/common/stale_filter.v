// ============================================================================
// stale_filter.v : discard results owed across a link reset
// ============================================================================

module stale_filter #(
    parameter COUNT_W = 6
) (
    input  wire  clk,
    input  wire  rst,
    input  wire  active,

    // requests taken by the server
    input  wire  request_taken,

    input  wire  in_valid,
    output wire  in_ready,
    output wire  out_valid,
    input  wire  out_ready
);

    // Results for requests taken before the link went inactive belong to
    // the peer's previous life. They are counted while the link is down and
    // discarded as they leave the server, so results stay paired in order.
    reg  [COUNT_W-1:0] owed;
    reg  [COUNT_W-1:0] stale;

    wire discarding = !active || stale != 0;
    wire leaving    = in_valid && in_ready;

    assign in_ready  = discarding || out_ready;
    assign out_valid = in_valid && !discarding;

    wire [COUNT_W-1:0] owed_next = owed + {{(COUNT_W-1){1'b0}}, request_taken}
                                        - {{(COUNT_W-1){1'b0}}, leaving};

    always @(posedge clk or posedge rst)
        if (rst) begin
            owed  <= {COUNT_W{1'b0}};
            stale <= {COUNT_W{1'b0}};
        end else begin
            owed <= owed_next;
            if (!active)
                stale <= owed_next;
            else if (leaving && stale != 0)
                stale <= stale - 1'b1;
        end

endmodule
