// ============================================================================
// header_store.v : 256 x 64 store of the first header words
// ============================================================================

`include "relay_defs.vh"

module header_store (
    input  wire                   clk,

    input  wire                   wr_en,
    input  wire [`HS_ADDR_W-1:0]  wr_addr,
    input  wire [63:0]            wr_data,

    input  wire                   rd_en,
    input  wire [`HS_ADDR_W-1:0]  rd_addr,
    output reg  [63:0]            rd_data
);

    // A read of the word written in the same cycle is left undefined, so no
    // bypass is built around the block RAM. The admission reads a slot only
    // after the record of its frame.
    (* no_rw_check *)
    reg [63:0] mem [0:(1 << `HS_ADDR_W) - 1];

    always @(posedge clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always @(posedge clk)
        if (rd_en)
            rd_data <= mem[rd_addr];

endmodule
