// ============================================================================
// register_bus.v : SPI registers, configuration and counters
// ============================================================================

`include "relay_defs.vh"

module register_bus (
    input  wire          clk,
    input  wire          rst,

    // SPI register port
    input  wire          spi_sck,
    input  wire          spi_cs_n,
    input  wire          spi_mosi,
    output wire          spi_miso,
    output wire          irq_n,

    // Configuration
    output reg           relay_enable,
    output reg  [127:0]  dmr,
    output reg  [7:0]    dmr_len,
    output reg  [31:0]   relay_ipv4,
    output reg  [10:0]   ipv6_mtu,
    output reg  [15:0]   icmp_rate,
    output reg  [7:0]    port_service,
    output wire [383:0]  own_mac,
    output wire [383:0]  next_hop_mac,
    output reg  [10:0]   soft_reset,
    input  wire          plls_locked,

    // Rule tables
    output reg           up_mgmt_we,
    output reg           dn_mgmt_we,
    output reg  [19:0]   mgmt_addr,
    output reg  [31:0]   mgmt_wdata,
    output reg           commit_req,
    input  wire          commit_pending,
    input  wire          active_gen,

    // Exception table
    output reg           exc_op_start,
    output reg  [31:0]   exc_op_word,
    output wire [143:0]  exc_stage,
    input  wire          exc_busy,
    input  wire          exc_cut,
    input  wire [143:0]  exc_read_data,
    output reg           barrier_start,
    input  wire          barrier_done,

    // Counters
    input  wire [5:0]    cnt_valid,
    input  wire [71:0]   cnt_index,
    input  wire [7:0]    tx_reset_drop,
    input  wire [7:0]    port_cnt_valid,
    input  wire [23:0]   port_cnt_counter,
    input  wire [127:0]  port_cnt_amount,
    output wire [7:0]    port_cnt_taken,
    output wire          counters_clearing,

    // MDIO
    output reg           access_mdc,
    output reg           access_mdio_out,
    output reg           access_mdio_oe,
    input  wire          access_mdio_in,
    output reg           core_mdc,
    output reg           core_mdio_out,
    output reg           core_mdio_oe,
    input  wire          core_mdio_in
);

    // ------------------------------------------------------------------------
    // SPI target
    // ------------------------------------------------------------------------
    wire        wr_valid;
    wire [23:0] wr_addr;
    wire [31:0] wr_data;
    wire        rd_valid;
    wire [23:0] rd_addr;
    reg  [31:0] rd_data;

    spi_target spi (
        .clk      (clk),
        .rst      (rst),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .wr_valid (wr_valid),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data),
        .rd_valid (rd_valid),
        .rd_addr  (rd_addr),
        .rd_data  (rd_data)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    reg         irq_enable;
    reg         commit_error;
    reg         exc_error;
    reg  [31:0] stage [0:4];
    reg  [47:0] mac_own  [0:7];
    reg  [47:0] mac_next [0:7];
    reg         latch_req;
    reg  [11:0] latch_index;
    reg  [47:0] counter_latch;

    wire        latch_valid;
    wire [47:0] latch_value;
    wire        event_overflow;

    assign exc_stage = {stage[4][15:0], stage[3], stage[2], stage[1], stage[0]};

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_mac
            assign own_mac[port*48 +: 48]      = mac_own[port];
            assign next_hop_mac[port*48 +: 48] = mac_next[port];
        end
    endgenerate

    reg         counter_overflow;

    wire [31:0] status = {23'd0, counter_overflow, exc_error, plls_locked, barrier_done, exc_cut,
                          exc_busy, commit_error, active_gen, commit_pending};

    wire trie_space = (wr_addr[23:20] == 4'h1);
    wire up_space   = (wr_addr[19:16] == 4'h0) || (wr_addr[19:15] == 5'b00100);
    wire dn_space   = (wr_addr[19:16] == 4'h1) || (wr_addr[19:15] == 5'b00101);

    integer i;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            relay_enable    <= 1'b0;
            irq_enable      <= 1'b0;
            dmr             <= 128'd0;
            dmr_len         <= 8'd96;
            relay_ipv4      <= 32'd0;
            ipv6_mtu        <= 11'd1500;
            icmp_rate       <= 16'd100;
            port_service    <= 8'hFF;
            soft_reset      <= 11'd0;
            up_mgmt_we      <= 1'b0;
            dn_mgmt_we      <= 1'b0;
            mgmt_addr       <= 20'd0;
            mgmt_wdata      <= 32'd0;
            commit_req      <= 1'b0;
            commit_error    <= 1'b0;
            counter_overflow <= 1'b0;
            exc_op_start    <= 1'b0;
            exc_op_word     <= 32'd0;
            exc_error       <= 1'b0;
            barrier_start   <= 1'b0;
            latch_req       <= 1'b0;
            latch_index     <= 12'd0;
            counter_latch   <= 48'd0;
            access_mdc      <= 1'b0;
            access_mdio_out <= 1'b0;
            access_mdio_oe  <= 1'b0;
            core_mdc        <= 1'b0;
            core_mdio_out   <= 1'b0;
            core_mdio_oe    <= 1'b0;
            for (i = 0; i < 5; i = i + 1)
                stage[i] <= 32'd0;
            for (i = 0; i < 8; i = i + 1) begin
                mac_own[i]  <= 48'd0;
                mac_next[i] <= 48'd0;
            end
        end else begin
            soft_reset    <= 11'd0;
            up_mgmt_we    <= 1'b0;
            dn_mgmt_we    <= 1'b0;
            commit_req    <= 1'b0;
            exc_op_start  <= 1'b0;
            barrier_start <= 1'b0;
            latch_req     <= 1'b0;

            if (event_overflow)
                counter_overflow <= 1'b1;

            // Counter latch
            if (latch_valid)
                counter_latch <= latch_value;

            if (wr_valid) begin
                if (trie_space) begin
                    mgmt_addr  <= wr_addr[19:0];
                    mgmt_wdata <= wr_data;
                    up_mgmt_we <= up_space;
                    dn_mgmt_we <= dn_space;
                end

                case (wr_addr)
                    `REG_CONTROL: begin
                        relay_enable <= wr_data[0];
                        irq_enable   <= wr_data[1];
                    end
                    `REG_STATUS: begin
                        if (wr_data[2]) commit_error <= 1'b0;
                        if (wr_data[7]) exc_error    <= 1'b0;
                        if (wr_data[8]) counter_overflow <= 1'b0;
                    end
                    `REG_COMMIT:
                        if (wr_data[0]) begin
                            if (commit_pending)
                                commit_error <= 1'b1;
                            else
                                commit_req <= 1'b1;
                        end
                    `REG_BARRIER:
                        if (wr_data[0])
                            barrier_start <= 1'b1;
                    `REG_SOFT_RESET:
                        soft_reset <= wr_data[10:0];
                    `REG_DMR0:          dmr[127:96] <= wr_data;
                    `REG_DMR0 + 24'd1:  dmr[95:64]  <= wr_data;
                    `REG_DMR0 + 24'd2:  dmr[63:32]  <= wr_data;
                    `REG_DMR0 + 24'd3:  dmr[31:0]   <= wr_data;
                    `REG_DMR_LEN:       dmr_len     <= wr_data[7:0];
                    `REG_RELAY_IPV4:    relay_ipv4  <= wr_data;
                    `REG_IPV6_MTU:      ipv6_mtu    <= wr_data[10:0];
                    `REG_ICMP_RATE:     icmp_rate   <= wr_data[15:0];
                    `REG_PORT_SERVICE:  port_service <= wr_data[7:0];
                    `REG_EXC_OP:
                        if (exc_busy) begin
                            exc_error <= 1'b1;
                        end else begin
                            exc_op_word  <= wr_data;
                            exc_op_start <= 1'b1;
                        end
                    `REG_MDIO: begin
                        access_mdc      <= wr_data[0];
                        access_mdio_out <= wr_data[1];
                        access_mdio_oe  <= wr_data[2];
                        core_mdc        <= wr_data[4];
                        core_mdio_out   <= wr_data[5];
                        core_mdio_oe    <= wr_data[6];
                    end
                    `REG_COUNTER_SELECT: begin
                        latch_req   <= 1'b1;
                        latch_index <= wr_data[11:0];
                    end
                    default: ;
                endcase

                // Staging is frozen while an operation uses it
                if (wr_addr >= `REG_EXC_STAGE0 && wr_addr < `REG_EXC_STAGE0 + 24'd5 && !exc_busy)
                    stage[wr_addr[2:0]] <= wr_data;

                if (wr_addr[23:5] == 19'd1) begin
                    case (wr_addr[1:0])
                        2'd0: mac_own[wr_addr[4:2]][47:32]  <= wr_data[15:0];
                        2'd1: mac_own[wr_addr[4:2]][31:0]   <= wr_data;
                        2'd2: mac_next[wr_addr[4:2]][47:32] <= wr_data[15:0];
                        2'd3: mac_next[wr_addr[4:2]][31:0]  <= wr_data;
                    endcase
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------
    wire [143:0] read_back = exc_read_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_data <= 32'd0;
        end else if (rd_valid) begin
            rd_data <= 32'd0;
            case (rd_addr)
                `REG_ID:             rd_data <= `RELAY_ID;
                `REG_VERSION:        rd_data <= `RELAY_VERSION;
                `REG_CONTROL:        rd_data <= {30'd0, irq_enable, relay_enable};
                `REG_STATUS:         rd_data <= status;
                `REG_DMR0:           rd_data <= dmr[127:96];
                `REG_DMR0 + 24'd1:   rd_data <= dmr[95:64];
                `REG_DMR0 + 24'd2:   rd_data <= dmr[63:32];
                `REG_DMR0 + 24'd3:   rd_data <= dmr[31:0];
                `REG_DMR_LEN:        rd_data <= {24'd0, dmr_len};
                `REG_RELAY_IPV4:     rd_data <= relay_ipv4;
                `REG_IPV6_MTU:       rd_data <= {21'd0, ipv6_mtu};
                `REG_ICMP_RATE:      rd_data <= {16'd0, icmp_rate};
                `REG_PORT_SERVICE:   rd_data <= {24'd0, port_service};
                `REG_EXC_READ0:          rd_data <= read_back[31:0];
                `REG_EXC_READ0 + 24'd1:  rd_data <= read_back[63:32];
                `REG_EXC_READ0 + 24'd2:  rd_data <= read_back[95:64];
                `REG_EXC_READ0 + 24'd3:  rd_data <= read_back[127:96];
                `REG_EXC_READ0 + 24'd4:  rd_data <= {16'd0, read_back[143:128]};
                `REG_MDIO:           rd_data <= {22'd0, core_mdio_in, access_mdio_in,
                                                 1'b0, core_mdio_oe, core_mdio_out, core_mdc,
                                                 1'b0, access_mdio_oe, access_mdio_out, access_mdc};
                `REG_COUNTER_LO:     rd_data <= counter_latch[31:0];
                `REG_COUNTER_HI:     rd_data <= {16'd0, counter_latch[47:32]};
                default: begin
                    if (rd_addr >= `REG_EXC_STAGE0 && rd_addr < `REG_EXC_STAGE0 + 24'd4)
                        rd_data <= stage[rd_addr[2:0]];
                    if (rd_addr == `REG_EXC_STAGE0 + 24'd4)
                        rd_data <= {16'd0, stage[4][15:0]};
                    if (rd_addr[23:5] == 19'd1) begin
                        case (rd_addr[1:0])
                            2'd0: rd_data <= {16'd0, mac_own[rd_addr[4:2]][47:32]};
                            2'd1: rd_data <= mac_own[rd_addr[4:2]][31:0];
                            2'd2: rd_data <= {16'd0, mac_next[rd_addr[4:2]][47:32]};
                            2'd3: rd_data <= mac_next[rd_addr[4:2]][31:0];
                        endcase
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Counter bank
    // ------------------------------------------------------------------------
    // TX reset drops count against the direction whose egress the port is
    wire [95:0] tx_reset_index;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_tx_reset
            assign tx_reset_index[port*12 +: 12] =
                12'h100 + (port < 4 ? 12'd32 : 12'd0) + {7'd0, `DROP_TX_RESET};
        end
    endgenerate

    counter_bank #(.QUEUED(6), .FIXED(8), .PORTS(8)) counters (
        .clk            (clk),
        .rst            (rst),
        .event_valid    (cnt_valid),
        .event_index    (cnt_index),
        .fixed_valid    (tx_reset_drop),
        .fixed_index    (tx_reset_index),
        .port_valid     (port_cnt_valid),
        .port_counter   (port_cnt_counter),
        .port_amount    (port_cnt_amount),
        .port_taken     (port_cnt_taken),
        .event_overflow (event_overflow),
        .clearing       (counters_clearing),
        .latch_req      (latch_req),
        .latch_index    (latch_index),
        .latch_valid    (latch_valid),
        .latch_value    (latch_value)
    );

    assign irq_n = ~(irq_enable & (commit_error | exc_cut | exc_error | counter_overflow));

endmodule
