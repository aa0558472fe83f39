// ============================================================================
// beat_serializer.v : wide message to 72-bit beats
// ============================================================================

module beat_serializer #(
    parameter BEATS = 2
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  clear,

    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire [72*BEATS-1:0]   in_data,

    output wire                  out_valid,
    input  wire                  out_ready,
    output wire [71:0]           out_data
);

    localparam COUNT_W = BEATS > 1 ? $clog2(BEATS) : 1;
    /* verilator lint_off WIDTHTRUNC */
    localparam [COUNT_W-1:0] LAST_BEAT = BEATS - 1;
    localparam [COUNT_W-1:0] REST_BEAT = BEATS - 2;
    /* verilator lint_on WIDTHTRUNC */

    reg [72*BEATS-1:0] message;
    reg                busy;
    reg [COUNT_W-1:0]  left;

    // Beat 0 of a message passes straight through while the register is
    // idle, and a new message loads on the last beat of the one before, so
    // a message takes exactly BEATS cycles.
    wire last     = left == 0;
    wire pop      = busy & out_ready;
    wire through  = !busy & in_valid & out_ready;

    assign in_ready  = !clear && (!busy || (last && out_ready));
    assign out_valid = !clear && (busy || in_valid);
    assign out_data  = busy ? message[71:0] : in_data[71:0];

    wire load      = in_valid && in_ready && busy;
    wire load_rest = through;

    always @(posedge clk) begin
        if (load || (in_valid && in_ready && !busy && !out_ready))
            message <= in_data;
        else if (load_rest)
            message <= in_data >> 72;
        else if (pop)
            message <= message >> 72;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy <= 1'b0;
            left <= {COUNT_W{1'b0}};
        end else if (clear) begin
            busy <= 1'b0;
        end else if (in_valid && in_ready) begin
            if (busy || !out_ready) begin
                busy <= 1'b1;
                left <= LAST_BEAT;
            end else begin
                busy <= BEATS > 1;
                left <= REST_BEAT;
            end
        end else if (pop) begin
            if (last)
                busy <= 1'b0;
            else
                left <= left - 1'b1;
        end

endmodule
