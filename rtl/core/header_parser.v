// ============================================================================
// header_parser.v : per-port header classification and L4 sum
// ============================================================================

`include "relay_defs.vh"

module header_parser #(
    parameter DIRECTION = 0
) (
    input  wire                   clk,
    // Only the header store slots are reset. Every other context field is
    // written by the first words of its frame.
    input  wire                   rst,
    input  wire                   enable,
    input  wire [191:0]           port_mac,
    input  wire [31:0]            relay_ipv4,
    // IPv6 link MTU of the too_big test; unused upstream
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]            mtu,
    /* verilator lint_on UNUSEDSIGNAL */
    // DMR of an upstream error's inner source; unused downstream
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]           dmr,
    input  wire [7:0]             dmr_len,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire                   sn_valid,
    input  wire [1:0]             sn_port,
    input  wire                   sn_first,
    input  wire                   sn_last,
    input  wire [8:0]             sn_index,
    input  wire [8:0]             sn_start,
    input  wire [63:0]            sn_data,
    input  wire [2:0]             sn_bytes,

    output reg                    desc_valid,
    output wire [`PREC_W-1:0]     desc_data,
    output reg  [`FKEY_W-1:0]     key_data,
    output reg                    sum_valid,
    output reg  [1:0]             sum_port,
    output wire [15:0]            l4_sum,

    output reg                    hs_wr_en,
    output reg  [`HS_ADDR_W-1:0]  hs_wr_addr,
    output reg  [63:0]            hs_wr_data
);

    localparam UP = DIRECTION == 0;

    localparam [15:0] ETYPE_IP   = UP ? 16'h86DD : 16'h0800;
    localparam [15:0] ETYPE_VLAN = 16'h8100;
    localparam [15:0] ETYPE_ARP  = 16'h0806;

    // Byte offset of the end of the fixed IP header
    localparam [6:0]  IP_HDR_END = UP ? 7'd54 : 7'd34;

    wire [1:0]  p = sn_port;
    wire [63:0] w = sn_data;

    wire        at0 = sn_first;
    wire        at1 = sn_index == 9'd1;
    wire        at2 = sn_index == 9'd2;
    wire        at3 = sn_index == 9'd3;
    wire        at4 = sn_index == 9'd4;
    wire        at5 = sn_index == 9'd5;
    wire        at6 = sn_index == 9'd6;
    wire        at7 = sn_index == 9'd7;
    wire        at8 = sn_index == 9'd8;
    wire        at9 = sn_index == 9'd9;
    wire        at10 = sn_index == 9'd10;
    wire        at11 = sn_index == 9'd11;
    wire        at12 = sn_index == 9'd12;
    wire        at13 = sn_index == 9'd13;
    wire        at14 = sn_index == 9'd14;

    // ------------------------------------------------------------------------
    // Context per port
    // ------------------------------------------------------------------------
    reg         mac_ok     [0:3];
    reg         mac_group  [0:3];
    reg  [1:0]  etype      [0:3];
    reg         ver_ok     [0:3];
    reg         ihl_ok     [0:3];
    reg         ihl_low    [0:3];
    reg         df_big     [0:3];
    reg         csum_ok    [0:3];
    (* ram_style = "logic" *)
    reg  [16:0] end_mark   [0:3];
    reg         ip_short   [0:3];
    reg         l4_short   [0:3];
    reg         hop_low    [0:3];
    reg         frag       [0:3];
    reg         first_frag [0:3];
    reg         more_frag  [0:3];
    reg         frag_tiny  [0:3];
    reg         room_8     [0:3];
    reg         room_20    [0:3];
    reg  [51:0] key_hash   [0:3];
    reg  [7:0]  proto      [0:3];
    reg         proto_ok   [0:3];
    reg         proto_icmp [0:3];
    reg         proto_udp  [0:3];
    reg         icmp_echo  [0:3];
    reg         icmp_punt  [0:3];
    reg         icmp_error [0:3];
    reg         dst_punt   [0:3];
    reg         udp_room   [0:3];
    reg         udp_zero   [0:3];
    reg  [15:0] l4_port    [0:3];
    reg  [7:0]  flow_part  [0:3];
    reg  [`HS_SLOTS_LOG2-1:0] slot [0:3];
    (* ram_style = "logic" *)
    reg  [15:0] acc_sum    [0:3];
    (* ram_style = "logic" *)
    reg  [15:0] acc_carry  [0:3];
    (* ram_style = "logic" *)
    reg  [16:0] ip_last    [0:3];
    (* ram_style = "logic" *)
    reg  [7:0]  sum_mask   [0:3];

    // ICMP error with its inner header
    reg         error_code  [0:3];
    reg         error_room  [0:3];
    reg         quote_cut   [0:3];
    reg         quote_cut_frag [0:3];
    reg         inner_v45   [0:3];
    reg         inner_ok    [0:3];
    reg         inner_icmp  [0:3];
    reg         inner_frag  [0:3];
    reg         inner_first [0:3];
    reg         inner_echo  [0:3];
    reg         inner_same  [0:3];
    reg  [15:0] dst_high    [0:3];
    reg  [15:0] dst_low     [0:3];
    reg         code_ok     [0:3];
    reg         code_pointer[0:3];
    reg         room_56     [0:3];
    reg         room_64     [0:3];
    reg         inner_nh44  [0:3];
    reg         inner_dmr   [0:3];

    localparam ET_OTHER = 2'd0;
    localparam ET_VLAN  = 2'd1;
    localparam ET_ARP   = 2'd2;
    localparam ET_IP    = 2'd3;

    // ------------------------------------------------------------------------
    // Field decode from the current word
    // ------------------------------------------------------------------------
    wire [15:0] w_etype  = w[31:16];
    wire [1:0]  etype_w  = w_etype == ETYPE_IP   ? ET_IP   :
                           w_etype == ETYPE_VLAN ? ET_VLAN :
                           w_etype == ETYPE_ARP  ? ET_ARP  : ET_OTHER;

    // destination against every own address, ahead of the port select
    genvar g;
    wire [3:0]  mac_match;
    generate
        for (g = 0; g < 4; g = g + 1) begin : mac_compare
            assign mac_match[g] = w[56] | (w[63:16] == port_mac[48*g +: 48]);
        end
    endgenerate

    // Upstream word 2: payload length, next header, hop limit
    wire [15:0] w_plen   = w[47:32];
    wire [7:0]  w_nh     = w[31:24];
    wire        nh_frag  = w_nh == 8'd44;
    wire        nh_icmp  = w_nh == 8'd58;
    wire        nh_ok    = w_nh == 8'd6 || w_nh == 8'd17 || nh_icmp;
    wire [4:0]  nh_hlen  = w_nh == 8'd6 ? 5'd20 : 5'd8;
    wire        up_short = nh_frag ? w_plen < 16'd8 : w_plen < {11'd0, nh_hlen};

    // Upstream word 6: next header behind a Fragment header, or ICMPv6 type
    wire [7:0]  w_b54    = w[15:8];
    wire        nh2_icmp = w_b54 == 8'd58;
    wire        nh2_ok   = w_b54 == 8'd6 || w_b54 == 8'd17 || nh2_icmp;
    wire        v6_echo  = w_b54 == 8'd128 || w_b54 == 8'd129;
    wire        v6_punt  = w_b54 >= 8'd133 && w_b54 <= 8'd137;
    wire        v6_error = w_b54 >= 8'd1 && w_b54 <= 8'd4;

    // RFC 7915, Section 5.2: the ICMPv6 codes that are translated. A
    // parameter problem of code 0 also needs a pointer of Figure 6, which
    // word 7 brings.
    wire [7:0]  w_code6  = w[7:0];
    wire        v6_code  = (w_b54 == 8'd1 && w_code6 <= 8'd4) || w_b54 == 8'd2
                           || (w_b54 == 8'd3 && w_code6 <= 8'd1) || (w_b54 == 8'd4 && w_code6 == 8'd1);
    wire        v6_pointer = w_b54 == 8'd4 && w_code6 == 8'd0;
    wire [31:0] w_rest6  = w[47:16];
    wire        rest_pointer = w_rest6 <= 32'd39 && w_rest6 != 32'd2 && w_rest6 != 32'd3;

    // Upstream word 8, inner next header; word 12, next header behind an
    // inner Fragment header
    wire [7:0]  w_inner_nh = w[31:24];
    wire [7:0]  w_b102   = w[15:8];
    wire        b102_ok  = w_b102 == 8'd6 || w_b102 == 8'd17 || w_b102 == 8'd58;
    wire        b102_echo = w_b102 == 8'd128 || w_b102 == 8'd129;
    wire [15:0] inner_port = inner_icmp[p] ? w[47:32] : w[63:48];

    // Downstream word 2: total length, fragment field, TTL, protocol
    wire [15:0] w_tlen   = w[63:48];
    wire        w_mf     = w[29];
    wire [12:0] w_offset = w[28:16];
    wire [7:0]  w_proto  = w[7:0];
    wire        pr_icmp  = w_proto == 8'd1;
    wire        pr_udp   = w_proto == 8'd17;
    wire        pr_ok    = w_proto == 8'd6 || pr_udp || pr_icmp;
    wire [4:0]  pr_hlen  = w_proto == 8'd6 ? 5'd20 : 5'd8;
    wire        dn_short = w_tlen < {11'd0, pr_hlen} + 16'd20;

    // A fragment with DF set whose IPv6 result, Fragment header included,
    // exceeds the MTU is dropped as too_big in the rebuild. The admission
    // reports a first fragment's drop to the tracker from this flag. The
    // limit is taken from a register to keep the adder off the snoop word.
    reg  [16:0] mtu_room;
    always @(posedge clk)
        mtu_room <= {6'd0, mtu} - 17'd28;

    wire        w_df_big = w[30] && (w_mf || w_offset != 13'd0)
                           && (mtu_room[16] || w_tlen > mtu_room[15:0]);

    // Downstream word 4: ICMP type at byte 34
    wire [7:0]  w_b34    = w[47:40];
    wire        v4_echo  = w_b34 == 8'd8 || w_b34 == 8'd0;
    wire        v4_error = w_b34 == 8'd3 || w_b34 == 8'd11 || w_b34 == 8'd12;

    // RFC 7915, Section 4.2: the codes that are translated, and the
    // parameter problem pointers of Figure 3
    wire [7:0]  w_code   = w[39:32];
    wire [7:0]  w_pointer = w[15:8];
    wire        pointer_ok = w_pointer <= 8'd3 || w_pointer == 8'd8 || w_pointer == 8'd9
                             || (w_pointer >= 8'd12 && w_pointer <= 8'd19);
    wire        v4_code  = w_b34 == 8'd3  ? w_code <= 8'd15 && w_code != 8'd14 :
                           w_b34 == 8'd11 ? w_code <= 8'd1 :
                           (w_code == 8'd0 || w_code == 8'd2) && pointer_ok;

    // Downstream word 6: inner flags, fragment offset and protocol
    wire        w_inner_frag = w[61] || w[60:48] != 13'd0;
    wire [7:0]  w_inner_proto = w[39:32];

    // UDP checksum, upstream in word 7 (word 8 behind a Fragment header),
    // downstream in word 5
    wire        zero_at  = UP ? (frag[p] ? at8 : at7) : at5;
    wire        zero_w   = UP ? w[31:16] == 16'd0 : w[63:48] == 16'd0;

    // ------------------------------------------------------------------------
    // Fragment key hash
    // ------------------------------------------------------------------------
    // The key (addresses, protocol and identification) is folded into 52
    // bits as its words pass: the low 9 bits index the tracker table and the
    // rest is the tag kept in the entry. The identification sits in the low
    // bits, so the datagrams of one address pair spread over the table.
    function [51:0] fold_up;
        input [295:0] k;
        fold_up = k[51:0] ^ k[103:52] ^ k[155:104] ^ k[207:156] ^ k[259:208]
                  ^ {16'd0, k[295:260]};
    endfunction

    function [51:0] fold_dn;
        input [87:0] k;
        fold_dn = k[51:0] ^ {16'd0, k[87:52]};
    endfunction

    // key bits {dst, src, protocol, identification} carried by this word,
    // decoded from the low index bits to keep the word select shallow
    wire       head_word = sn_index[8:3] == 6'd0;
    reg [51:0] key_part;
    always @* begin
        key_part = 52'd0;
        if (UP)
            case (sn_index[2:0])
                3'd2: key_part = fold_up({128'd0, w[15:0], 152'd0});
                3'd3: key_part = fold_up({144'd0, w, 88'd0});
                3'd4: key_part = fold_up({w[15:0], 192'd0, w[63:16], 40'd0});
                3'd5: key_part = fold_up({16'd0, w, 216'd0});
                3'd6: key_part = fold_up({80'd0, w[63:16], 128'd0, w[15:8], 32'd0});
                3'd7: key_part = fold_up({264'd0, w[47:16]});
                default: ;
            endcase
        else
            case (sn_index[2:0])
                3'd2: key_part = fold_dn({64'd0, w[7:0], w[47:32]});
                3'd3: key_part = fold_dn({w[15:0], 16'd0, w[47:16], 24'd0});
                3'd4: key_part = fold_dn({16'd0, w[63:48], 56'd0});
                default: ;
            endcase
        if (!head_word)
            key_part = 52'd0;
    end

    wire [51:0] key_next = (sn_first ? 52'd0 : key_hash[p]) ^ key_part;

    // ------------------------------------------------------------------------
    // Ones' complement lane sum
    // ------------------------------------------------------------------------
    // The pair is cleared where it is stored, after the first word of a
    // frame and after the word ahead of a restart, so the word loop reads it
    // without a clear. The first word's own lanes are dropped with it, and
    // its mask needs no reset.
    wire [7:0]  mask = sum_mask[p];
    wire [63:0] byte_mask;
    generate
        for (g = 0; g < 8; g = g + 1) begin : mask_bytes
            assign byte_mask[63-8*g -: 8] = {8{mask[g]}};
        end
    endgenerate

    wire [63:0] masked   = w & byte_mask;
    wire [15:0] acc_s    = acc_sum[p];
    wire [15:0] acc_c    = acc_carry[p];

    // Carry-save tree in ones' complement. A carry out of bit 15 weighs 2^16,
    // which is 1 modulo 0xFFFF, so every carry vector is rotated into bit 0
    // and no level grows past 16 bits.
    function [31:0] csa;
        input [15:0] a, b, c;
        reg   [15:0] carry;
        begin
            carry = (a & b) | (a & c) | (b & c);
            csa   = {carry[14:0], carry[15], a ^ b ^ c};
        end
    endfunction

    // The running sum stays in carry-save form, so the word loop holds no
    // carry chain. The lanes and the stored pair enter the first level side
    // by side.
    wire [31:0] csa_1    = csa(masked[63:48], masked[47:32], masked[31:16]);
    wire [31:0] csa_2    = csa(masked[15:0], acc_s, acc_c);
    wire [31:0] csa_3    = csa(csa_1[15:0], csa_1[31:16], csa_2[15:0]);
    wire [31:0] csa_4    = csa(csa_3[15:0], csa_3[31:16], csa_2[31:16]);

    // The L4 sum of an IPv4 frame restarts at word 4, and the header pair of
    // word 3 is kept apart for the checksum test (hdr_sum). An ICMP
    // error restarts it again at the word of its inner L4 header (byte 56,
    // upstream 96 or 104), because the rebuild builds every header in front
    // of it afresh. The six header bytes in that word are taken off in the
    // rebuild, which keeps the byte mask off this path.
    reg         error_kind  [0:3];
    reg  [15:0] error_port  [0:3];

    // upstream traffic class and ICMPv6 type and code, so that the rebuild
    // of an error need not read words 1 and 6
    reg  [7:0]  up_class    [0:3];
    reg  [4:0]  up_icmp     [0:3];
    wire        error_frame  = error_kind[p];

    // The restart is decided at the word before the one whose pair is
    // cleared (inner_before) and kept per port, so the clear is a flop.
    reg  [3:0]  restart_due;
    wire        inner_before  = UP ? (inner_nh44[p] ? at11 : at10) : at5;
    wire        restart_ahead = (!UP && at2) || (inner_before && error_frame);
    wire        sum_clear     = sn_first || restart_due[p];

    // IPv4 header check: the last header lane must complete the sum to zero
    // in ones' complement. The pair sums to 0xFFFF exactly when one is the
    // complement of the other, and to 0x1FFFE when both are 0xFFFF.
    reg  [15:0] hdr_sum   [0:3];
    reg  [15:0] hdr_carry [0:3];
    wire [31:0] hdr_pair = csa(w[63:48], hdr_sum[p], hdr_carry[p]);
    wire [15:0] hdr_s    = hdr_pair[15:0];
    wire [15:0] hdr_c    = hdr_pair[31:16];
    wire        csum_w   = (hdr_s == ~hdr_c) || (&hdr_s && &hdr_c);

    // Byte mask for the next word of this port. The end mark holds the IP end
    // less one word. Its word compares for the next word are made a word
    // ahead and kept per port (end_before, end_at), so the mask only selects
    // them. Downstream the end mark is written at word 2, so the flags for
    // word 3 are taken from the total length there.
    reg  [3:0]  end_before, end_at;
    wire [13:0] index_next = {5'd0, sn_index} + 14'd1;

    generate
        for (g = 0; g < 4; g = g + 1) begin : end_compare
            always @(posedge clk)
                if (sn_valid && p == g) begin
                    if (!UP && at2) begin
                        end_before[g] <= w_tlen >= 16'd26;
                        end_at[g]     <= w_tlen >= 16'd18 && w_tlen < 16'd26;
                    end else begin
                        end_before[g] <= index_next < end_mark[g][16:3];
                        end_at[g]     <= index_next == end_mark[g][16:3];
                    end
                end
        end
    endgenerate

    wire        before_end = end_before[p];
    wire        at_end     = end_at[p];
    wire [2:0]  end_byte   = end_mark[p][2:0];

    // The L4 header starts at byte 6 of word 6 or 7 upstream and at byte 2
    // of word 4 downstream. Both words are compared before the fragment
    // flag selects one, so no compare waits for the port select.
    wire [6:0]  l4_off     = UP ? (frag[p] ? 7'd62 : 7'd54) : 7'd34;
    wire [2:0]  start_byte = UP ? 3'd6 : 3'd2;
    wire        past_start = UP ? (frag[p] ? sn_index >= 9'd7 : sn_index >= 9'd6) : sn_index >= 9'd4;
    wire        at_start   = UP ? (frag[p] ? sn_index == 9'd6 : sn_index == 9'd5) : sn_index == 9'd3;
    wire [7:0]  from_start = past_start ? 8'hFF : at_start ? 8'hFF << start_byte : 8'h00;
    wire [7:0]  until_end  = before_end ? 8'hFF : at_end ? ~(8'hFF << end_byte) : 8'h00;
    wire [7:0]  mask_l4    = from_start & until_end;

    wire [7:0]  mask_next = !UP && (sn_index == 9'd1 || sn_index == 9'd2) ? 8'hFF :
                            !UP && sn_index == 9'd0                    ? 8'hC0 :
                            sn_index >= 9'd3                           ? mask_l4 : 8'h00;

    // ------------------------------------------------------------------------
    // Inner addresses of an ICMPv6 error (upstream)
    // ------------------------------------------------------------------------
    // The outer source (words 2 to 4) is kept per port in LUT RAM and read
    // back for words 10 to 12, where the inner destination lies at the same
    // byte offsets. The compares run one cycle behind the snoop word, from
    // registers, and the inner source is checked against the DMR prefix in
    // the same way (words 8 to 10).
    (* ram_style = "distributed" *)
    reg  [63:0]  source_store [0:15];
    wire [3:0]   store_addr = {p, sn_index[1:0] - 2'd2};

    // written a cycle late from the registered word, to keep the snoop
    // word's load down
    reg          store_we;
    reg  [3:0]   store_waddr;

    always @(posedge clk) begin
        store_we    <= UP && sn_valid && (at2 || at3 || at4);
        store_waddr <= store_addr;
        if (store_we)
            source_store[store_waddr] <= hs_wr_data;
    end

    wire [127:0] u_octet = dmr_len == 8'd96 ? 128'd0 : {64'd0, 8'hFF, 56'd0};
    reg  [127:0] dmr_prefix, dmr_mask;
    reg          dmr_known;

    always @(posedge clk) begin
        dmr_prefix <= dmr & ~u_octet;
        dmr_mask   <= ~({128{1'b1}} >> dmr_len) | u_octet;
        dmr_known  <= dmr_len == 8'd32 || dmr_len == 8'd40 || dmr_len == 8'd48
                      || dmr_len == 8'd56 || dmr_len == 8'd64 || dmr_len == 8'd96;
    end

    reg         check_valid;
    reg  [1:0]  check_port;
    reg  [4:0]  check_word;
    reg  [63:0] check_source;

    always @(posedge clk or posedge rst)
        if (rst)
            check_valid <= 1'b0;
        else
            check_valid <= UP && sn_valid && error_frame && sn_index >= 9'd8 && sn_index <= 9'd12;

    always @(posedge clk) begin
        check_port   <= p;
        check_word   <= {at12, at11, at10, at9, at8};
        check_source <= source_store[store_addr];
    end

    // hs_wr_data is the snoop word of the cycle before
    wire [63:0] check_data = hs_wr_data;
    wire        same_10  = check_data[15:0] == check_source[15:0];
    wire        same_11  = check_data == check_source;
    wire        same_12  = check_data[63:16] == check_source[63:16];
    wire        check_same = check_word[2] ? same_10 : check_word[3] ? same_11 : same_12;
    wire        dmr_8    = ((check_data[15:0] ^ dmr_prefix[127:112]) & dmr_mask[127:112]) == 16'd0;
    wire        dmr_9    = ((check_data ^ dmr_prefix[111:48]) & dmr_mask[111:48]) == 64'd0;
    wire        dmr_10   = ((check_data[63:16] ^ dmr_prefix[47:0]) & dmr_mask[47:0]) == 48'd0;

    // A frame that ends right after word 12 has its verdict formed before
    // the last compare, so that compare is applied to the record one cycle
    // later (late_*), as the mismatch that it is.
    reg         late_check, late_fail;

    always @(posedge clk) begin
        late_check <= UP && check_valid && check_word[4] && sn_valid && sn_last && p == check_port;
        late_fail  <= !same_12;
    end

    // The message kept for the IPv6 error ends 1,240 bytes after its ICMP
    // header (byte 1,254 of the frame, 1,246 with an inner Fragment header),
    // so the inner sum stops there. The end mark is cut a cycle after word
    // 6, from registers. The next word of the port is word 7, far below
    // either end, and the port's next end mark write is at word 2.
    reg         cut_valid, cut_frag;
    reg  [1:0]  cut_port;

    always @(posedge clk or posedge rst)
        if (rst)
            cut_valid <= 1'b0;
        else
            cut_valid <= !UP && sn_valid && at6 && error_frame
                         && (w_inner_frag ? quote_cut_frag[p] : quote_cut[p]);

    always @(posedge clk) begin
        cut_port <= p;
        cut_frag <= w_inner_frag;
    end

    // ------------------------------------------------------------------------
    // Context capture
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (sn_valid) begin
            key_hash[p]    <= key_next;
            sum_mask[p]    <= mask_next;
            restart_due[p] <= restart_ahead;
            acc_sum[p]     <= sum_clear ? 16'd0 : csa_4[15:0];
            acc_carry[p]   <= sum_clear ? 16'd0 : csa_4[31:16];
            if (!UP && at3) begin
                hdr_sum[p]   <= csa_4[15:0];
                hdr_carry[p] <= csa_4[31:16];
            end
        end

        if (sn_valid) begin
            if (at0) begin
                mac_ok[p]    <= mac_match[p];
                mac_group[p] <= w[56];
            end
            if (at1)
                etype[p] <= etype_w;

            if (UP) begin
                if (at1) begin
                    ver_ok[p]   <= w[15:12] == 4'd6;
                    up_class[p] <= w[11:4];
                end
                if (at2) begin
                    end_mark[p]   <= {1'b0, w_plen} + 17'd46;
                    ip_last[p]    <= {1'b0, w_plen} + 17'd45;
                    hop_low[p]    <= w[23:16] <= 8'd1;
                    frag[p]       <= nh_frag;
                    first_frag[p] <= 1'b0;
                    more_frag[p]  <= 1'b0;
                    room_8[p]     <= w_plen >= 16'd16;
                    room_20[p]    <= w_plen >= 16'd28;
                    error_room[p] <= w_plen >= 16'd48;
                    room_56[p]    <= w_plen >= 16'd56;
                    room_64[p]    <= w_plen >= 16'd64;
                    error_kind[p] <= 1'b0;
                    proto[p]      <= w_nh;
                    proto_ok[p]   <= nh_ok;
                    proto_icmp[p] <= nh_icmp;
                    proto_udp[p]  <= w_nh == 8'd17;
                    l4_short[p]   <= up_short;
                    flow_part[p]  <= w[15:8] ^ w[7:0];
                end
                if (at3)
                    flow_part[p] <= flow_part[p] ^ w[63:56] ^ w[55:48] ^ w[47:40]
                                                 ^ w[39:32] ^ w[31:24] ^ w[23:16];
                if (at4)
                    dst_punt[p] <= w[15:8] == 8'hFF;
                if (at6) begin
                    if (frag[p]) begin
                        proto[p]      <= w_b54;
                        proto_ok[p]   <= nh2_ok;
                        proto_icmp[p] <= nh2_icmp;
                        proto_udp[p]  <= w_b54 == 8'd17;
                        frag_tiny[p]  <= w_b54 == 8'd6 ? !room_20[p] : !room_8[p];
                    end else begin
                        icmp_echo[p]  <= v6_echo;
                        icmp_punt[p]  <= v6_punt;
                        icmp_error[p] <= v6_error;
                        l4_port[p]    <= w[15:0];
                        code_ok[p]    <= v6_code;
                        code_pointer[p] <= v6_pointer;
                        up_icmp[p]    <= {w_b54[1:0], w_code6[2:0]};
                        error_kind[p] <= proto_icmp[p] && v6_error;
                    end
                end
                if (at7) begin
                    if (frag[p]) begin
                        first_frag[p] <= w[63:51] == 13'd0;
                        more_frag[p]  <= w[48];
                        l4_port[p]    <= w[15:0];
                    end else if (proto_icmp[p]) begin
                        l4_port[p]    <= w[47:32];
                    end
                end
                if (at8 && frag[p] && proto_icmp[p])
                    l4_port[p] <= w[47:32];
                if (zero_at)
                    udp_zero[p] <= zero_w;

                // inner header of an ICMPv6 error
                if (at7 && error_frame) begin
                    error_code[p] <= code_ok[p] || (code_pointer[p] && rest_pointer);
                    inner_v45[p]  <= w[15:12] == 4'd6;
                end
                if (at8 && error_frame) begin
                    inner_nh44[p] <= w_inner_nh == 8'd44;
                    inner_ok[p]   <= w_inner_nh == 8'd6 || w_inner_nh == 8'd17 || w_inner_nh == 8'd58;
                    inner_icmp[p] <= w_inner_nh == 8'd58;
                    proto[p]      <= w_inner_nh;
                end
                // A Fragment header is taken only when the packet holds it
                // whole, otherwise next header 44 is not translated.
                if (at12 && error_frame) begin
                    inner_frag[p] <= inner_nh44[p] && room_56[p];
                    if (inner_nh44[p] && room_56[p]) begin
                        inner_ok[p]   <= b102_ok;
                        inner_icmp[p] <= w_b102 == 8'd58;
                        proto[p]      <= w_b102;
                    end else
                        inner_echo[p] <= b102_echo;
                end
                if (at13 && error_frame && inner_frag[p]) begin
                    inner_first[p] <= w[63:51] == 13'd0;
                    inner_echo[p]  <= b102_echo;
                end
                // kept apart from l4_port, whose write data are deep already
                if ((at13 && !inner_frag[p]) || (at14 && inner_frag[p]))
                    error_port[p] <= inner_port;
            end else begin
                if (at1) begin
                    ver_ok[p]  <= w[15:12] == 4'd4;
                    ihl_ok[p]  <= w[11:8] == 4'd5;
                    ihl_low[p] <= w[11:8] < 4'd5;
                end
                if (at2) begin
                    end_mark[p]   <= {1'b0, w_tlen} + 17'd6;
                    ip_last[p]    <= {1'b0, w_tlen} + 17'd5;
                    ip_short[p]   <= w_tlen < 16'd20;
                    l4_short[p]   <= dn_short;
                    hop_low[p]    <= w[15:8] <= 8'd1;
                    frag[p]       <= w_mf || w_offset != 13'd0;
                    first_frag[p] <= w_offset == 13'd0;
                    more_frag[p]  <= w_mf;
                    df_big[p]     <= w_df_big;
                    proto[p]      <= w_proto;
                    proto_ok[p]   <= pr_ok;
                    proto_icmp[p] <= pr_icmp;
                    proto_udp[p]  <= pr_udp;
                    udp_room[p]   <= w_tlen >= 16'd28;
                    error_room[p] <= w_tlen >= 16'd56;
                    quote_cut[p] <= w_tlen > 16'd1240;
                    error_kind[p] <= 1'b0;
                    quote_cut_frag[p] <= w_tlen > 16'd1232;
                end
                if (at3) begin
                    flow_part[p] <= w[47:40] ^ w[39:32] ^ w[31:24] ^ w[23:16] ^ w[15:8] ^ w[7:0];
                    dst_punt[p]  <= w[15:0] == relay_ipv4[31:16];
                    dst_high[p]  <= w[15:0];
                end
                if (at4) begin
                    flow_part[p]      <= flow_part[p] ^ w[63:56] ^ w[55:48];
                    dst_punt[p]       <= dst_punt[p] && w[63:48] == relay_ipv4[15:0];
                    csum_ok[p]        <= csum_w;
                    icmp_echo[p]      <= v4_echo;
                    icmp_error[p]     <= v4_error;
                    l4_port[p]        <= proto_icmp[p] ? w[15:0] : w[31:16];
                    error_code[p]     <= v4_code;
                    dst_low[p]        <= w[63:48];
                    error_kind[p]     <= proto_icmp[p] && v4_error && !frag[p];
                end
                if (zero_at)
                    udp_zero[p] <= zero_w;
                if (at5)
                    inner_v45[p] <= w[47:40] == 8'h45;

                if (at6 && error_frame) begin
                    proto[p]       <= w_inner_proto;
                    inner_ok[p]    <= w_inner_proto == 8'd1 || w_inner_proto == 8'd6
                                      || w_inner_proto == 8'd17;
                    inner_icmp[p]  <= w_inner_proto == 8'd1;
                    inner_frag[p]  <= w_inner_frag;
                    inner_first[p] <= w[60:48] == 13'd0;
                    inner_same[p]  <= w[15:0] == dst_high[p];
                end
                if (at7 && error_frame) begin
                    inner_same[p] <= inner_same[p] && w[63:48] == dst_low[p];
                    inner_echo[p] <= w[15:8] == 8'd8 || w[15:8] == 8'd0;
                    if (!inner_icmp[p])
                        l4_port[p] <= w[15:0];
                end
                if (at8 && error_frame && inner_icmp[p])
                    l4_port[p] <= w[47:32];
            end
        end

        if (cut_valid)
            end_mark[cut_port] <= cut_frag ? 17'd1238 : 17'd1246;

        if (UP && check_valid) begin
            if (check_word[0])
                inner_dmr[check_port] <= dmr_known && dmr_8;
            if (check_word[1])
                inner_dmr[check_port] <= inner_dmr[check_port] && dmr_9;
            if (check_word[2]) begin
                inner_dmr[check_port]  <= inner_dmr[check_port] && dmr_10;
                inner_same[check_port] <= same_10;
            end
            if (check_word[3] || check_word[4])
                inner_same[check_port] <= inner_same[check_port] && check_same;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict at the last word
    // ------------------------------------------------------------------------
    // Frame length minus one is the index and the last byte position, so the
    // length tests need no adder.
    wire [2:0]  last_byte = sn_bytes - 3'd1;
    wire [11:0] len_less  = {sn_index, last_byte};

    wire [1:0]  etype_n   = at1 ? etype_w : etype[p];

    // IP end against the frame length. The word compare is made one word
    // ahead, since ip_last holds the IP end less one word, and kept per port
    // (ip_below, ip_at), so only the byte compare is left for the last word.
    // The flags are valid from word 4 on, and no frame reaches this test
    // with fewer words.
    reg  [3:0]  ip_below, ip_at;
    wire [3:0]  long_port;
    generate
        for (g = 0; g < 4; g = g + 1) begin : length_compare
            assign long_port[g] = ip_below[g] || (ip_at[g] && last_byte < ip_last[g][2:0]);

            always @(posedge clk)
                if (sn_valid && p == g) begin
                    ip_below[g] <= {5'd0, sn_index} < ip_last[g][16:3];
                    ip_at[g]    <= {5'd0, sn_index} == ip_last[g][16:3];
                end
        end
    endgenerate
    wire        too_long  = long_port[p];

    // Fields that a short last word can still carry
    wire        csum_ok_n = at4 ? csum_w : csum_ok[p];
    wire        relay_n   = at4 ? dst_punt[p] && w[63:48] == relay_ipv4[15:0] : dst_punt[p];
    wire        zero_n    = zero_at ? zero_w : udp_zero[p];

    // Upstream fragment fields that a last word 7 still carries
    wire        first_n   = UP && at7 ? w[63:51] == 13'd0 : first_frag[p];
    wire        more_n    = UP && at7 ? w[48] : more_frag[p];

    // IPv6 forbids a zero UDP checksum. It is tested in an unfragmented
    // packet and in a first fragment that holds the UDP header.
    wire        zero_bad  = proto_udp[p] && zero_n && (frag[p] ? first_n && room_8[p] : !l4_short[p]);

    // A frame to a group address keeps only the verdicts ranked above
    // unsupported (other group address), and is dropped as unsupported
    // otherwise.
    wire [4:0]  group_up  = l4_short[p] && (frag[p] || proto_ok[p])     ? `DROP_MALFORMED :
                            !frag[p] && proto_icmp[p] && icmp_punt[p]   ? `V_PUNT         :
                                                                          `DROP_UNSUPPORTED;
    wire [4:0]  group_dn  = proto_ok[p] && !frag[p] && l4_short[p]      ? `DROP_MALFORMED :
                                                                          `DROP_UNSUPPORTED;

    reg  [4:0]  verdict;
    reg         csum_gate;
    reg         zero_gate;

    // An error frame past the checks ahead of the address compare ends
    // with one of the verdicts in late_verdict, and only those give way to
    // a late compare. The gate takes no part of the verdict chain.
    wire        late_gate = UP && error_frame && error_code[p] && error_room[p] && inner_v45[p]
                            && inner_ok[p];

    always @* begin
        csum_gate = 1'b0;
        zero_gate = 1'b0;
        if (len_less < 12'd13)
            verdict = `DROP_MALFORMED;
        else if (!mac_ok[p])
            verdict = `DROP_MAC_FILTER;
        else if (etype_n == ET_VLAN)
            verdict = `DROP_UNSUPPORTED;
        else if (etype_n == ET_ARP)
            verdict = `V_PUNT;
        else if (etype_n != ET_IP)
            verdict = `DROP_UNSUPPORTED;
        else if (len_less < {5'd0, IP_HDR_END} - 12'd1)
            verdict = `DROP_MALFORMED;
        else if (!ver_ok[p])
            verdict = `DROP_MALFORMED;
        else if (UP) begin
            zero_gate = !too_long && (mac_group[p] || !dst_punt[p]);
            if (too_long)
                verdict = `DROP_MALFORMED;
            else if (mac_group[p])
                verdict = group_up;
            else if (dst_punt[p])
                verdict = `V_PUNT;
            else if (hop_low[p])
                verdict = `DROP_HOP_LIMIT;
            else if (frag[p])
                verdict = l4_short[p]   ? `DROP_MALFORMED   :
                          !proto_ok[p]  ? `DROP_UNSUPPORTED :
                          !first_n      ? `V_TRANSLATE      :
                          proto_icmp[p] ? `DROP_FRAG_ICMP   :
                          frag_tiny[p]  ? `DROP_FRAG_TINY   : `V_TRANSLATE;
            else if (!proto_ok[p])
                verdict = `DROP_UNSUPPORTED;
            else if (l4_short[p])
                verdict = `DROP_MALFORMED;
            else if (proto_icmp[p] && icmp_error[p]) begin
                verdict = !error_code[p]                   ? `DROP_ICMP_UNSUPPORTED :
                          !error_room[p] || !inner_v45[p]  ? `DROP_MALFORMED        :
                          !inner_ok[p]                     ? `DROP_ICMP_UNSUPPORTED :
                          !inner_same[p] || !(inner_frag[p] ? room_64[p] : room_56[p])
                                                           ? `DROP_MALFORMED        :
                          !inner_dmr[p]                    ? `DROP_DMR_MISMATCH     :
                          inner_icmp[p] && !inner_echo[p]  ? `DROP_ICMP_UNSUPPORTED : `V_TRANSLATE;
            end else if (proto_icmp[p])
                verdict = icmp_echo[p]  ? `V_TRANSLATE    :
                          icmp_punt[p]  ? `V_PUNT         : `DROP_ICMP_UNSUPPORTED;
            else
                verdict = `V_TRANSLATE;
        end else begin
            csum_gate = ihl_ok[p];
            if (ihl_low[p])
                verdict = `DROP_MALFORMED;
            else if (!ihl_ok[p])
                verdict = `DROP_UNSUPPORTED;
            else if (ip_short[p] || too_long)
                verdict = `DROP_MALFORMED;
            else if (relay_n)
                verdict = `V_PUNT;
            else if (mac_group[p])
                verdict = group_dn;
            else if (hop_low[p])
                verdict = `DROP_HOP_LIMIT;
            else if (!proto_ok[p])
                verdict = `DROP_UNSUPPORTED;
            else if (frag[p])
                verdict = !first_frag[p] ? `V_TRANSLATE        :
                          proto_icmp[p]  ? `DROP_FRAG_ICMP     :
                          l4_short[p]    ? `DROP_FRAG_TINY     :
                          proto_udp[p] && udp_room[p] && zero_n ?
                                           `DROP_FRAG_ZERO_UDP : `V_TRANSLATE;
            else if (l4_short[p])
                verdict = `DROP_MALFORMED;
            else if (proto_icmp[p] && icmp_echo[p])
                verdict = `V_TRANSLATE;
            else if (proto_icmp[p] && icmp_error[p])
                verdict = !error_code[p]                 ? `DROP_ICMP_UNSUPPORTED :
                          !error_room[p] || !inner_v45[p] ? `DROP_MALFORMED        :
                          !inner_ok[p]                   ? `DROP_ICMP_UNSUPPORTED :
                          !inner_same[p]                 ? `DROP_MALFORMED        :
                          inner_icmp[p] && !inner_echo[p] ? `DROP_ICMP_UNSUPPORTED : `V_TRANSLATE;
            else if (proto_icmp[p])
                verdict = `DROP_ICMP_UNSUPPORTED;
            else
                verdict = `V_TRANSLATE;
        end

        if (!enable)
            verdict = `DROP_NO_RULE;
    end

    // The header check of a frame that ends at word 4 arrives late, so it is
    // registered beside the record and applied to it there. It overrides
    // only the verdicts behind it, and not DROP_NO_RULE.
    wire        csum_bad = !UP && enable && csum_gate && !csum_ok_n;

    // The zero checksum test needs the checksum field of the last word, so it
    // is registered beside the record like the header check and applied
    // there. Every verdict formed behind zero_gate ranks below it.
    wire        zero_cut = UP && enable && zero_gate && zero_bad;

    // ------------------------------------------------------------------------
    // Header store slots and write
    // ------------------------------------------------------------------------
    // A port moves to its next slot after a frame that needs a lookup. The
    // slot advances from the registered record, which keeps the verdict off
    // the slot enables. The next frame of the port can start in that cycle,
    // so its first word takes the advanced slot through a bypass.
    wire       advance      = desc_valid && desc_data[`PREC_VERDICT] == `V_TRANSLATE;
    wire [1:0] advance_port = desc_data[`PREC_PORT];

    wire [`HS_SLOTS_LOG2-1:0] slot_now [0:3];
    generate
        for (g = 0; g < 4; g = g + 1) begin : slot_bypass
            assign slot_now[g] = slot[g] + {{(`HS_SLOTS_LOG2-1){1'b0}}, advance && advance_port == g};
        end
    endgenerate

    integer i;
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (i = 0; i < 4; i = i + 1)
                slot[i] <= {`HS_SLOTS_LOG2{1'b0}};
        end else if (advance) begin
            slot[advance_port] <= slot_now[advance_port];
        end

    always @(posedge clk) begin
        hs_wr_en   <= sn_valid && sn_index[8:3] == 6'd0;
        hs_wr_addr <= {p, slot_now[p], sn_index[2:0]};
        hs_wr_data <= w;
    end

    // ------------------------------------------------------------------------
    // Descriptor record
    // ------------------------------------------------------------------------
    // Protocol, L4 offset, fragment flags and L4 sum are defined once the L4
    // header has been placed (translate, fragment and ICMP verdicts), and the
    // lookup port and flow hash for translated frames only. Other verdicts
    // carry whatever the context holds.
    wire [15:0] port_n  = UP && at7 && !frag[p] && proto_icmp[p] ? w[47:32] :
                          UP && at7 && frag[p]                   ? w[15:0]  :
                          UP && at8 && frag[p] && proto_icmp[p]  ? w[47:32] :
                          UP && error_frame && (inner_frag[p] ? at14 : at13) ? inner_port :
                          UP && error_frame                      ? error_port[p] :
                          !UP && at8 && error_frame && inner_icmp[p]  ? w[47:32] : l4_port[p];

    // An ICMP error is described by its inner header: protocol, L4 offset
    // and fragment flags are those of the inner packet.
    wire [6:0]  error_l4     = UP ? (inner_frag[p] ? 7'd110 : 7'd102) : 7'd62;
    wire [6:0]  record_l4    = error_frame ? error_l4 : l4_off;
    wire        record_frag  = error_frame ? inner_frag[p] : frag[p];
    wire        record_first = error_frame ? inner_frag[p] & inner_first[p] : frag[p] & first_n;

    reg  [`PREC_W-1:0] record;
    always @* begin
        record = {`PREC_W{1'b0}};
        record[`PREC_VERDICT]     = verdict;
        record[`PREC_PORT]        = p;
        record[`PREC_START]       = sn_start;
        record[`PREC_PROTO]       = proto[p];
        record[`PREC_L4_OFFSET]   = record_l4;
        record[`PREC_FRAG]        = record_frag;
        record[`PREC_FIRST_FRAG]  = record_first;
        record[`PREC_SLOT]        = slot_now[p];
        record[`PREC_LOOKUP_PORT] = port_n;
        record[`PREC_PORT_CHECK]  = 1'b1;
        record[`PREC_FLOW]        = flow_part[p];
        record[`PREC_TOO_BIG]     = !UP && df_big[p];
        record[`PREC_CLASS]       = !UP ? 8'd0 : at1 ? w[11:4] : up_class[p];
        record[`PREC_ICMP]        = !UP ? 5'd0 : at6 && !frag[p] ? {w_b54[1:0], w_code6[2:0]} : up_icmp[p];
    end

    // The flags go to the tracker as they stand, and the tracker takes the
    // fragment's kind from them and the verdict, off this cycle's path.
    reg  [`FKEY_W-1:0] key;
    always @* begin
        key = {`FKEY_W{1'b0}};
        key[`FKEY_FRAG]  = frag[p];
        key[`FKEY_FIRST] = first_n;
        key[`FKEY_LAST]  = !more_n;
        key[`FKEY_INDEX] = key_next[8:0];
        key[`FKEY_TAG]   = key_next[51:9];
    end

    // ------------------------------------------------------------------------
    // Registered outputs, one cycle after the last snoop word
    // ------------------------------------------------------------------------
    reg  [15:0] final_sum;
    reg  [15:0] final_carry;

    reg  [`PREC_W-1:0] record_q;
    reg                late_gate_q;
    reg                csum_bad_q;
    reg                zero_cut_q;

    always @(posedge clk) begin
        desc_valid  <= sn_valid & sn_last;
        record_q    <= record;
        late_gate_q <= late_gate;
        csum_bad_q  <= csum_bad;
        zero_cut_q  <= zero_cut;
        key_data    <= key;
        sum_valid   <= sn_valid & sn_last;
        sum_port    <= p;
        final_sum   <= sn_first ? 16'd0 : csa_4[15:0];
        final_carry <= sn_first ? 16'd0 : csa_4[31:16];
    end

    // The record holds the flow part of the addresses, and the port bytes
    // are folded in behind the register to keep the XOR off the port select.
    wire [15:0] port_q       = record_q[`PREC_LOOKUP_PORT];
    wire [7:0]  flow_n       = record_q[`PREC_FLOW] ^ port_q[15:8] ^ port_q[7:0];

    wire [4:0]  late_verdict = record_q[`PREC_VERDICT];
    wire        late_open    = late_verdict == `V_TRANSLATE || late_verdict == `DROP_DMR_MISMATCH
                               || late_verdict == `DROP_ICMP_UNSUPPORTED;
    wire [4:0]  verdict_out  = csum_bad_q || zero_cut_q                            ? `DROP_MALFORMED :
                               late_gate_q && late_check && late_fail && late_open ? `DROP_MALFORMED
                                                                                   : late_verdict;

    reg  [`PREC_W-1:0] record_out;
    always @* begin
        record_out                = record_q;
        record_out[`PREC_FLOW]    = flow_n;
        record_out[`PREC_VERDICT] = verdict_out;
    end
    assign desc_data = record_out;

    // End-around carry of the final add, by carry select. It runs from
    // registers straight to the output.
    wire [16:0] add_0    = {1'b0, final_sum} + {1'b0, final_carry};
    wire [15:0] add_1    = final_sum + final_carry + 16'd1;
    assign l4_sum        = add_0[16] ? add_1 : add_0[15:0];

endmodule
