// ============================================================================
// payload_buffer.v : 2048 x 64 frame ring memory
// ============================================================================

`include "relay_defs.vh"

// DIRECTION is kept so that both pipelines instantiate every unit alike.
/* verilator lint_off UNUSEDPARAM */
module payload_buffer #(
    parameter DIRECTION = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire        clk,

    input  wire        wr_en,
    input  wire [10:0] wr_addr,
    input  wire [63:0] wr_data,

    input  wire        rd_en,
    input  wire [10:0] rd_addr,
    output reg  [63:0] rd_data
);

    // One byte lane per block RAM in 2048 x 9 mode, so the read needs no
    // depth multiplexer behind the block RAM output. A read of the word
    // written in the same cycle is never made, because the rebuild reads
    // only cells of frames whose end has passed, so no bypass is built.
    reg [63:0] rd_word;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : byte_lane
            (* ram_style = "block", no_rw_check *)
            reg [7:0] mem [0:2047];

            always @(posedge clk)
                if (wr_en)
                    mem[wr_addr] <= wr_data[8*lane +: 8];

            always @(posedge clk)
                if (rd_en)
                    rd_word[8*lane +: 8] <= mem[rd_addr];
        end
    endgenerate

    always @(posedge clk)
        rd_data <= rd_word;

endmodule
