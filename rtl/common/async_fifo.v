// ============================================================================
// async_fifo.v : dual-clock first-word-fall-through FIFO
// ============================================================================

module async_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 4,
    parameter RAM_STYLE  = "distributed",
    parameter FAST_READ  = 0
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_active,
    output wire [DEPTH_LOG2:0]   wr_free,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data,
    output wire                  rd_active,
    output wire [DEPTH_LOG2:0]   rd_level
);

    localparam PTR_W = DEPTH_LOG2 + 1;
    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam [PTR_W-1:0] DEPTH_PTR = DEPTH;

    // ------------------------------------------------------------------------
    // Reset crossing
    // ------------------------------------------------------------------------
    // Either reset clears both sides. Assertion is asynchronous on both
    // sides at once, and each side is released by its own synchronizer.
    wire any_rst = wr_rst | rd_rst;
    wire wr_side_rst;
    wire rd_side_rst;

    reset_sync u_wr_reset (
        .clk     (wr_clk),
        .arst_in (any_rst),
        .rst_out (wr_side_rst)
    );

    reset_sync u_rd_reset (
        .clk     (rd_clk),
        .arst_in (any_rst),
        .rst_out (rd_side_rst)
    );

    // Peer out of reset
    reg wr_side_up;
    reg rd_side_up;
    (* async_reg = "true" *) reg [1:0] sync_wr_peer;
    (* async_reg = "true" *) reg [1:0] sync_rd_peer;

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_side_up   <= 1'b0;
            sync_wr_peer <= 2'b00;
        end else begin
            wr_side_up   <= 1'b1;
            sync_wr_peer <= {sync_wr_peer[0], rd_side_up};
        end
    end

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_side_up   <= 1'b0;
            sync_rd_peer <= 2'b00;
        end else begin
            rd_side_up   <= 1'b1;
            sync_rd_peer <= {sync_rd_peer[0], wr_side_up};
        end
    end

    assign wr_active = sync_wr_peer[1];
    assign rd_active = sync_rd_peer[1];

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Gray pointers, each read by the other side
    reg [PTR_W-1:0] wr_gray;
    reg [PTR_W-1:0] rd_gray;

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------
    reg  [DEPTH_LOG2-1:0] wr_addr;
    (* async_reg = "true" *) reg [PTR_W-1:0] sync_rd_gray_meta;
    (* async_reg = "true" *) reg [PTR_W-1:0] sync_rd_gray;

    // Full and empty are registered from the next local pointer and the
    // second synchronizer stage, one cycle late but never optimistic, to keep
    // the pointer compares out of the handshake paths.
    reg              full;
    wire             wr_fire    = wr_valid & wr_ready;
    reg  [PTR_W-1:0] wr_bin_1;
    reg  [PTR_W-1:0] wr_gray_1;
    wire [PTR_W-1:0] wr_bin_2   = wr_bin_1 + 1'b1;
    wire [PTR_W-1:0] rd_gray_far = sync_rd_gray ^ {2'b11, {(PTR_W-2){1'b0}}};
    wire             full_if_write = (wr_gray_1 == rd_gray_far);
    wire             full_if_hold  = (wr_gray == rd_gray_far);

    assign wr_ready = wr_active & ~full;


    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_addr           <= {DEPTH_LOG2{1'b0}};
            wr_gray           <= {PTR_W{1'b0}};
            wr_bin_1          <= {{(PTR_W-1){1'b0}}, 1'b1};
            wr_gray_1         <= {{(PTR_W-1){1'b0}}, 1'b1};
            sync_rd_gray_meta <= {PTR_W{1'b0}};
            sync_rd_gray      <= {PTR_W{1'b0}};
            full              <= 1'b0;
        end else begin
            if (wr_fire) begin
                wr_addr   <= wr_bin_1[DEPTH_LOG2-1:0];
                wr_gray   <= wr_gray_1;
                wr_bin_1  <= wr_bin_2;
                wr_gray_1 <= wr_bin_2 ^ (wr_bin_2 >> 1);
            end
            sync_rd_gray_meta <= rd_gray;
            sync_rd_gray      <= sync_rd_gray_meta;
            full              <= wr_fire ? full_if_write : full_if_hold;
        end
    end

    // Free words seen from the write side, registered. It lags the read
    // pointer, so it never overstates the room.
    reg [PTR_W-1:0] rd_bin_seen;
    reg [PTR_W-1:0] free_q;
    integer free_bit;

    always @(*) begin
        rd_bin_seen[PTR_W-1] = sync_rd_gray[PTR_W-1];
        for (free_bit = PTR_W - 2; free_bit >= 0; free_bit = free_bit - 1)
            rd_bin_seen[free_bit] = rd_bin_seen[free_bit + 1] ^ sync_rd_gray[free_bit];
    end

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst)
            free_q <= {PTR_W{1'b0}};
        else
            free_q <= DEPTH_PTR - (wr_bin_1 - 1'b1 - rd_bin_seen) - {{DEPTH_LOG2{1'b0}}, wr_fire};
    end

    assign wr_free = wr_active ? free_q : {PTR_W{1'b0}};

    // ------------------------------------------------------------------------
    // Read pointer and output stages
    // ------------------------------------------------------------------------
    // The RAM read register feeds a fabric output register, so rd_data and
    // rd_valid leave flip-flops and the slow block RAM clock-to-out ends at
    // a register input. rd_bin counts words taken from the RAM.
    reg  [PTR_W-1:0] rd_bin;
    reg              empty;
    reg              ram_valid;
    reg              out_valid;
    reg  [WIDTH-1:0] ram_data;
    reg  [WIDTH-1:0] out_data;
    (* async_reg = "true" *) reg [PTR_W-1:0] sync_wr_gray_meta;
    (* async_reg = "true" *) reg [PTR_W-1:0] sync_wr_gray;

    // FAST_READ 1 takes the empty test straight from the synchronizer, one
    // cycle less. FAST_READ 2 also lets the RAM read register drive rd_data,
    // one more, for a reader that registers rd_data at once, because the
    // block RAM clock-to-out takes half of a 100 MHz period.
    localparam EMPTY_NOW = FAST_READ >= 1;
    localparam RAM_OUT   = FAST_READ >= 2;

    wire             read_empty = EMPTY_NOW ? (rd_gray == sync_wr_gray) : empty;
    wire             rd_fire    = (RAM_OUT ? ram_valid : out_valid) & rd_ready;
    wire             out_free   = ~out_valid | rd_fire;
    wire             out_load   = RAM_OUT ? 1'b0 : ram_valid & out_free;
    wire             ram_free   = ~ram_valid | (RAM_OUT ? rd_fire : out_load);
    wire             ram_read   = ram_free & ~read_empty & rd_active;
    reg  [PTR_W-1:0] rd_bin_1;
    reg  [PTR_W-1:0] rd_gray_1;
    wire [PTR_W-1:0] rd_bin_2   = rd_bin_1 + 1'b1;
    wire             empty_if_read = (rd_gray_1 == sync_wr_gray);
    wire             empty_if_hold = (rd_gray == sync_wr_gray);

    assign rd_valid = RAM_OUT ? ram_valid : out_valid;
    assign rd_data  = RAM_OUT ? ram_data  : out_data;

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_bin            <= {PTR_W{1'b0}};
            rd_gray           <= {PTR_W{1'b0}};
            rd_bin_1          <= {{(PTR_W-1){1'b0}}, 1'b1};
            rd_gray_1         <= {{(PTR_W-1){1'b0}}, 1'b1};
            sync_wr_gray_meta <= {PTR_W{1'b0}};
            sync_wr_gray      <= {PTR_W{1'b0}};
            empty             <= 1'b1;
            ram_valid         <= 1'b0;
            out_valid         <= 1'b0;
        end else begin
            if (ram_read) begin
                rd_bin    <= rd_bin_1;
                rd_gray   <= rd_gray_1;
                rd_bin_1  <= rd_bin_2;
                rd_gray_1 <= rd_bin_2 ^ (rd_bin_2 >> 1);
            end
            sync_wr_gray_meta <= wr_gray;
            sync_wr_gray      <= sync_wr_gray_meta;
            empty             <= ram_read ? empty_if_read : empty_if_hold;

            if (ram_read)
                ram_valid <= 1'b1;
            else if (RAM_OUT ? rd_fire : out_load)
                ram_valid <= 1'b0;

            if (out_load)
                out_valid <= 1'b1;
            else if (rd_fire)
                out_valid <= 1'b0;
        end
    end

    generate
        if (RAM_STYLE == "block") begin : block_ram
            (* ram_style = "block" *)
            reg [WIDTH-1:0] mem [0:DEPTH-1];

            always @(posedge wr_clk)
                if (wr_fire)
                    mem[wr_addr] <= wr_data;

            always @(posedge rd_clk)
                if (ram_read)
                    ram_data <= mem[rd_bin[DEPTH_LOG2-1:0]];
        end else begin : lut_ram
            reg [WIDTH-1:0] mem [0:DEPTH-1];

            always @(posedge wr_clk)
                if (wr_fire)
                    mem[wr_addr] <= wr_data;

            always @(posedge rd_clk)
                if (ram_read)
                    ram_data <= mem[rd_bin[DEPTH_LOG2-1:0]];
        end
    endgenerate

    always @(posedge rd_clk) begin
        if (out_load)
            out_data <= ram_data;
    end

    // ------------------------------------------------------------------------
    // Read-side fill level
    // ------------------------------------------------------------------------
    // Registered, so it lags the pointers by one cycle.
    reg [PTR_W-1:0] wr_bin_seen;
    reg [PTR_W-1:0] level_q;
    integer bit_index;

    always @(*) begin
        wr_bin_seen[PTR_W-1] = sync_wr_gray[PTR_W-1];
        for (bit_index = PTR_W - 2; bit_index >= 0; bit_index = bit_index - 1)
            wr_bin_seen[bit_index] = wr_bin_seen[bit_index + 1] ^ sync_wr_gray[bit_index];
    end

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst)
            level_q <= {PTR_W{1'b0}};
        else
            level_q <= wr_bin_seen - rd_bin + {{DEPTH_LOG2{1'b0}}, ram_valid} + {{DEPTH_LOG2{1'b0}}, out_valid};
    end

    assign rd_level = level_q;

endmodule
