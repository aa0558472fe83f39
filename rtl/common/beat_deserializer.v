// ============================================================================
// beat_deserializer.v : 72-bit beats to wide message
// ============================================================================

module beat_deserializer #(
    parameter BEATS = 2
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  clear,

    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire [71:0]           in_data,

    output wire                  out_valid,
    input  wire                  out_ready,
    output wire [72*BEATS-1:0]   out_data
);

    localparam COUNT_W = BEATS > 1 ? $clog2(BEATS) : 1;
    /* verilator lint_off WIDTHTRUNC */
    localparam [COUNT_W-1:0] LAST_BEAT = BEATS - 1;
    /* verilator lint_on WIDTHTRUNC */

    reg [72*BEATS-1:0] message;
    reg                full;
    reg [COUNT_W-1:0]  count;

    // A beat of the next message may enter in the cycle the full one is
    // taken, because the taken message is read before the edge.
    wire push = in_valid & in_ready;
    wire last = count == LAST_BEAT;
    wire take = full & out_ready;

    assign in_ready  = !clear && (!full || out_ready);
    assign out_valid = full;
    assign out_data  = message;

    // Beats enter at the top and shift down, so beat 0 ends in bits 71:0
    always @(posedge clk)
        if (push)
            message <= {in_data, message[72*BEATS-1:72]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            full  <= 1'b0;
            count <= {COUNT_W{1'b0}};
        end else if (clear) begin
            full  <= 1'b0;
            count <= {COUNT_W{1'b0}};
        end else begin
            if (push)
                count <= last ? {COUNT_W{1'b0}} : count + 1'b1;
            if (push && last)
                full <= 1'b1;
            else if (take)
                full <= 1'b0;
        end

endmodule
