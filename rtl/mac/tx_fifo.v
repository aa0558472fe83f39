// ============================================================================
// tx_fifo.v : single-clock block RAM FIFO for transmit frames
// ============================================================================

module tx_fifo #(
    parameter WIDTH      = 69,
    parameter DEPTH_LOG2 = 9
) (
    input  wire              clk,
    input  wire              arst,

    input  wire              wr_valid,
    output wire              wr_ready,
    input  wire [WIDTH-1:0]  wr_data,
    output reg               active,
    output wire              idle,

    output wire              rd_valid,
    input  wire              rd_ready,
    output wire [WIDTH-1:0]  rd_data
);

    localparam PTR_W = DEPTH_LOG2 + 1;
    localparam [PTR_W-1:0] DEPTH = 1 << DEPTH_LOG2;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    // arst may come from another clock domain. It clears the FIFO at once,
    // and active rises one cycle after the local release.
    wire rst;

    reset_sync u_reset (
        .clk     (clk),
        .arst_in (arst),
        .rst_out (rst)
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            active <= 1'b0;
        else
            active <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Pointers and flags
    // ------------------------------------------------------------------------
    // The pointers carry one bit above the address. Full and empty are
    // registered, and both compares are formed from the pointers alone, so
    // the handshakes only select between them. A word is read from the RAM
    // one cycle after its write at the earliest, so a read never meets a
    // write to the same word.
    reg  [PTR_W-1:0]      wr_ptr;
    reg  [PTR_W-1:0]      rd_ptr;
    reg                   full;
    reg                   empty;

    reg                   ram_valid;
    reg                   out_valid;
    reg  [WIDTH-1:0]      ram_data;
    reg  [WIDTH-1:0]      out_data;

    wire                  wr_fire   = wr_valid & wr_ready;
    wire                  rd_fire   = out_valid & rd_ready;
    wire                  out_free  = ~out_valid | rd_fire;
    wire                  out_load  = ram_valid & out_free;
    wire                  ram_free  = ~ram_valid | out_load;
    wire                  ram_read  = ram_free & ~empty & active;
    wire [PTR_W-1:0]      wr_ptr_1  = wr_ptr + 1'b1;
    wire [PTR_W-1:0]      rd_ptr_1  = rd_ptr + 1'b1;
    wire                  fill_up   = (wr_ptr_1 == (rd_ptr ^ DEPTH));
    wire                  drain_out = (wr_ptr == rd_ptr_1);

    assign wr_ready = active & ~full;
    assign idle     = empty & ~ram_valid & ~out_valid;
    assign rd_valid = out_valid;
    assign rd_data  = out_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr    <= {PTR_W{1'b0}};
            rd_ptr    <= {PTR_W{1'b0}};
            full      <= 1'b0;
            empty     <= 1'b1;
            ram_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (wr_fire)
                wr_ptr <= wr_ptr_1;
            if (ram_read)
                rd_ptr <= rd_ptr_1;
            if (wr_fire && !ram_read) begin
                full  <= fill_up;
                empty <= 1'b0;
            end else if (ram_read && !wr_fire) begin
                full  <= 1'b0;
                empty <= drain_out;
            end

            if (ram_read)
                ram_valid <= 1'b1;
            else if (out_load)
                ram_valid <= 1'b0;

            if (out_load)
                out_valid <= 1'b1;
            else if (rd_fire)
                out_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Storage and output stages
    // ------------------------------------------------------------------------
    // The block RAM read register feeds a fabric register, so the block RAM
    // clock-to-out ends at a flip-flop.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1 << DEPTH_LOG2)-1];

    always @(posedge clk) begin
        if (wr_fire)
            mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
        if (ram_read)
            ram_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];
    end

    always @(posedge clk) begin
        if (out_load)
            out_data <= ram_data;
    end

endmodule
