// ============================================================================
// tb_corein.v : testbench for arbiter, payload buffer and parser
// ============================================================================

`timescale 1ns/1ps
`include "relay_defs.vh"

module tb_corein;

    parameter DIRECTION = 0;

    localparam MAX_WORDS   = 262144;
    localparam MAX_FRAMES  = 8192;
    localparam SLOTS       = 256;
    localparam QUIET       = 3000;
    localparam STALL_MAX   = 40;
    localparam INIT_CYCLES = 2048;
    localparam HS_QUEUE    = 64;

    // ------------------------------------------------------------------------
    // Clock, reset and case files
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst = 1'b1;
    reg          enable = 1'b1;
    reg  [191:0] port_mac;
    reg  [31:0]  relay_ipv4;
    reg  [127:0] dmr;
    reg  [7:0]   dmr_len;

    reg  [69:0]  rx_mem  [0:4*MAX_WORDS-1];
    reg  [439:0] exp_mem [0:4*MAX_FRAMES-1];
    reg  [47:0]  cfg_mem [0:17];
    integer      n_words  [0:3];
    integer      n_frames [0:3];
    integer      frame_pos[0:4*MAX_FRAMES-1];

    reg [1023:0] case_dir;
    reg [1023:0] file_name;
    integer      seed;
    integer      errors = 0;
    integer      cycle = 0;

    task fail;
        input [2047:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, text);
            if (errors == 20) begin
                $display("FAIL tb_corein direction %0d: stopped after 20 errors", DIRECTION);
                $finish;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg  [3:0]   rx_valid;
    wire [3:0]   rx_ready;
    reg  [255:0] rx_data;
    reg  [3:0]   rx_last;
    reg  [11:0]  rx_bytes;
    reg  [3:0]   rx_error;
    reg  [3:0]   rx_trunc;

    wire         pb_wr_en;
    wire [10:0]  pb_wr_addr;
    wire [63:0]  pb_wr_data;
    reg          pb_rd_en;
    reg  [10:0]  pb_rd_addr;
    wire [63:0]  pb_rd_data;

    wire         sn_valid, sn_first, sn_last;
    wire [1:0]   sn_port;
    wire [8:0]   sn_index, sn_start;
    wire [63:0]  sn_data;
    wire [2:0]   sn_bytes;

    wire         end_valid, end_error, end_trunc;
    wire [1:0]   end_port;
    wire [8:0]   end_start;
    wire [13:0]  end_len;

    reg          rel_a_valid, rel_b_valid;
    reg  [1:0]   rel_a_port, rel_b_port;
    reg  [8:0]   rel_a_start, rel_b_start;

    wire               desc_valid;
    wire [`PREC_W-1:0] desc_data;
    wire [`FKEY_W-1:0] key_data;
    wire               sum_valid;
    wire [1:0]         sum_port;
    wire [15:0]        l4_sum;
    wire               hs_wr_en;
    wire [7:0]         hs_wr_addr;
    wire [63:0]        hs_wr_data;

    ingress_arbiter #(.DIRECTION(DIRECTION)) arbiter (
        .clk(clk), .rst(rst),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
        .rx_last(rx_last), .rx_bytes(rx_bytes), .rx_error(rx_error),
        .rx_trunc(rx_trunc),
        .pb_wr_en(pb_wr_en), .pb_wr_addr(pb_wr_addr), .pb_wr_data(pb_wr_data),
        .sn_valid(sn_valid), .sn_port(sn_port), .sn_first(sn_first),
        .sn_last(sn_last), .sn_index(sn_index), .sn_start(sn_start),
        .sn_data(sn_data), .sn_bytes(sn_bytes),
        .end_valid(end_valid), .end_port(end_port), .end_start(end_start),
        .end_len(end_len), .end_error(end_error), .end_trunc(end_trunc),
        .rel_a_valid(rel_a_valid), .rel_a_port(rel_a_port), .rel_a_start(rel_a_start),
        .rel_b_valid(rel_b_valid), .rel_b_port(rel_b_port), .rel_b_start(rel_b_start)
    );

    payload_buffer #(.DIRECTION(DIRECTION)) buffer (
        .clk(clk),
        .wr_en(pb_wr_en), .wr_addr(pb_wr_addr), .wr_data(pb_wr_data),
        .rd_en(pb_rd_en), .rd_addr(pb_rd_addr), .rd_data(pb_rd_data)
    );

    header_parser #(.DIRECTION(DIRECTION)) parser (
        .clk(clk), .rst(rst), .enable(enable),
        .port_mac(port_mac), .relay_ipv4(relay_ipv4), .mtu(11'd1500), .dmr(dmr), .dmr_len(dmr_len),
        .sn_valid(sn_valid), .sn_port(sn_port), .sn_first(sn_first),
        .sn_last(sn_last), .sn_index(sn_index), .sn_start(sn_start),
        .sn_data(sn_data), .sn_bytes(sn_bytes),
        .desc_valid(desc_valid), .desc_data(desc_data), .key_data(key_data),
        .hs_wr_en(hs_wr_en), .hs_wr_addr(hs_wr_addr), .hs_wr_data(hs_wr_data),
        .sum_valid(sum_valid), .sum_port(sum_port), .l4_sum(l4_sum)
    );

    // ------------------------------------------------------------------------
    // Stimulus state
    // ------------------------------------------------------------------------
    integer rx_pos   [0:3];
    integer rx_rate  [0:3];
    reg     rx_hold;
    integer rel_rate;
    integer read_rate;

    // Expected write position per port
    integer exp_frame[0:3];
    integer exp_word [0:3];
    integer exp_pos  [0:3];

    // Ring model: frames of each port in arrival order
    reg  [9:0] m_wr     [0:3];
    integer    m_head   [0:3];
    integer    m_tail   [0:3];
    reg  [9:0] fr_start [0:4*SLOTS-1];
    integer    fr_words [0:4*SLOTS-1];
    integer    fr_frame [0:4*SLOTS-1];
    integer    fr_state [0:4*SLOTS-1];

    localparam FS_WRITING  = 0;
    localparam FS_ENDED    = 1;
    localparam FS_CHECKED  = 2;
    localparam FS_RELEASED = 3;

    // Frames waiting for read-back and for release
    integer read_list [0:4*SLOTS-1];
    integer read_n;
    integer rel_list  [0:4*SLOTS-1];
    integer rel_n;

    // Coverage and liveness
    integer stall    [0:3];
    integer full_cycles [0:3];
    integer queue_full_cycles;
    integer last_release;
    integer resets_done;
    integer abandoned;
    integer checked_words;
    integer last_write = 0;
    integer desc_count;
    integer verdict_count [0:31];
    integer level_count [0:2];
    integer hs_writes;
    integer keys_rebuilt;
    integer fragment_keys;
    integer class_checks;
    integer icmp_checks;
    reg [1:0] frag_kind;

    // Header store model. Every snoop word 0 to 7 is queued per port and
    // must reach the store in order, in one slot per frame, and never in a
    // slot still held by one of the last seven frames that needed a lookup.
    reg  [63:0] hs_mem     [0:255];
    integer     hq_frame   [0:4*HS_QUEUE-1];
    integer     hq_index   [0:4*HS_QUEUE-1];
    reg  [63:0] hq_data    [0:4*HS_QUEUE-1];
    integer     hq_head    [0:3];
    integer     hq_tail    [0:3];
    integer     frame_slot [0:4*MAX_FRAMES-1];
    integer     slot_now   [0:3];
    integer     held_slot  [0:4*8-1];
    integer     held_count [0:3];

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------
    function [9:0] model_free;
        input integer port;
        begin
            if (m_head[port] == m_tail[port])
                model_free = m_wr[port];
            else
                model_free = fr_start[port*SLOTS + (m_head[port] % SLOTS)];
        end
    endfunction

    function integer model_used;
        input integer port;
        reg [9:0] diff;
        begin
            diff = m_wr[port] - model_free(port);
            model_used = diff;
        end
    endfunction

    function integer random_below;
        input integer limit;
        integer value;
        begin
            value = $random(seed);
            if (value < 0)
                value = -value;
            random_below = (limit <= 0) ? 0 : value % limit;
        end
    endfunction

    task advance_free;
        input integer port;
        begin
            while (m_head[port] != m_tail[port] &&
                   fr_state[port*SLOTS + (m_head[port] % SLOTS)] == FS_RELEASED)
                m_head[port] = m_head[port] + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // RX stream drivers
    // ------------------------------------------------------------------------
    reg [69:0] word;

    task present;
        input integer port;
        begin
            word = rx_mem[port*MAX_WORDS + rx_pos[port]];
            rx_data[64*port +: 64] <= word[63:0];
            rx_last[port]          <= word[64];
            rx_bytes[3*port +: 3]  <= word[67:65];
            rx_error[port]         <= word[68];
            rx_trunc[port]         <= word[69];
        end
    endtask

    // ------------------------------------------------------------------------
    // Per-cycle checks
    // ------------------------------------------------------------------------
    integer    port, slot, frame, index, words, level, expect_verdict, k;
    reg [439:0] want;
    reg [69:0] stream;
    reg [8:0]  start;
    reg [2047:0] text;

    // Frame end seen on the snoop, checked on the next cycle
    reg         pend_valid;
    reg         pend_enable;
    integer     pend_port;
    integer     pend_frame;
    reg [8:0]   pend_start;
    reg [439:0] pend_want;
    integer     pend_slot;

    reg         rec_valid;
    reg         rec_enable;
    integer     rec_port;
    integer     rec_frame;
    reg [8:0]   rec_start;
    reg [439:0] rec_want;
    integer     rec_slot;

    // Header words of a frame and the addresses realigned from them
    integer     hs_base, hs_word, byte_index;
    reg [63:0]  stored;
    reg [63:0]  address_word [0:3];
    reg [255:0] addresses;
    reg [79:0]  flow_key;
    reg [7:0]   flow_hash;
    reg [8:0]   record_slot;

    // End event, one cycle after the record: the frame becomes readable
    task check_end_event;
        begin
            if (end_port !== rec_port[1:0] || end_start !== rec_start ||
                end_len !== rec_want[335:322] || end_error !== rec_want[336] ||
                end_trunc !== rec_want[337]) begin
                $sformat(text, "port %0d frame %0d end len %0d err %b trunc %b expected %0d %b %b",
                         rec_port, rec_frame, end_len, end_error, end_trunc,
                         rec_want[335:322], rec_want[336], rec_want[337]);
                fail(text);
            end
            fr_state[rec_slot] = FS_ENDED;
            read_list[read_n] = rec_slot;
            read_n = read_n + 1;
        end
    endtask

    task check_end;
        begin
            level = rec_want[339:338];
            expect_verdict = rec_enable ? rec_want[277:273] : `DROP_NO_RULE;
            desc_count = desc_count + 1;
            verdict_count[desc_data[`PREC_VERDICT]] = verdict_count[desc_data[`PREC_VERDICT]] + 1;
            level_count[level] = level_count[level] + 1;
            if (desc_data[`PREC_VERDICT] !== expect_verdict[4:0] ||
                desc_data[`PREC_PORT] !== rec_port[1:0] ||
                desc_data[`PREC_START] !== rec_start) begin
                $sformat(text, "port %0d frame %0d verdict %0d expected %0d (port %0d start %0d)",
                         rec_port, rec_frame, desc_data[`PREC_VERDICT], expect_verdict,
                         desc_data[`PREC_PORT], desc_data[`PREC_START]);
                fail(text);
            end
            if (level >= 1 &&
                ({desc_data[`PREC_FIRST_FRAG], desc_data[`PREC_FRAG], desc_data[`PREC_L4_OFFSET],
                  desc_data[`PREC_PROTO]} !== rec_want[305:289] ||
                 l4_sum !== rec_want[321:306] || sum_port !== rec_port[1:0])) begin
                $sformat(text, "port %0d frame %0d fields %h sum %h expected %h %h",
                         rec_port, rec_frame, desc_data[32:16], l4_sum,
                         rec_want[305:289], rec_want[321:306]);
                fail(text);
            end

            // Fragment key: the kind that the tracker takes from the flags
            // and the verdict, and the hash and last flag of a tracked one
            frag_kind = `FK_NONE;
            if (key_data[`FKEY_FRAG] === 1'b1 && key_data[`FKEY_FIRST] === 1'b1
                && key_data[`FKEY_LAST] === 1'b0
                && (desc_data[`PREC_VERDICT] == `V_TRANSLATE || desc_data[`PREC_VERDICT] == `DROP_HOP_LIMIT
                    || desc_data[`PREC_VERDICT] == `DROP_FRAG_ICMP || desc_data[`PREC_VERDICT] == `DROP_FRAG_TINY
                    || desc_data[`PREC_VERDICT] == `DROP_FRAG_ZERO_UDP))
                frag_kind = `FK_FIRST;
            if (key_data[`FKEY_FRAG] === 1'b1 && key_data[`FKEY_FIRST] === 1'b0
                && desc_data[`PREC_VERDICT] == `V_TRANSLATE)
                frag_kind = `FK_FOLLOW;
            if (frag_kind !== (rec_enable ? rec_want[367:366] : 2'd0) ||
                (frag_kind != `FK_NONE &&
                 ({key_data[`FKEY_TAG], key_data[`FKEY_INDEX]} !== rec_want[420:369] ||
                  key_data[`FKEY_LAST] !== rec_want[368]))) begin
                $sformat(text, "port %0d frame %0d fragment kind %0d last %b hash %h expected %0d %b %h",
                         rec_port, rec_frame, frag_kind, key_data[`FKEY_LAST],
                         {key_data[`FKEY_TAG], key_data[`FKEY_INDEX]}, rec_want[367:366],
                         rec_want[368], rec_want[420:369]);
                fail(text);
            end
            if (frag_kind != `FK_NONE)
                fragment_keys = fragment_keys + 1;

            // Traffic class and ICMPv6 type and code, where the frame holds them
            if ((rec_want[434] && desc_data[`PREC_CLASS] !== rec_want[428:421]) ||
                (rec_want[435] && desc_data[`PREC_ICMP] !== rec_want[433:429])) begin
                $sformat(text, "port %0d frame %0d class %h icmp %h expected %h %h (checked %b %b)",
                         rec_port, rec_frame, desc_data[`PREC_CLASS], desc_data[`PREC_ICMP],
                         rec_want[428:421], rec_want[433:429], rec_want[434], rec_want[435]);
                fail(text);
            end
            class_checks = class_checks + rec_want[434];
            icmp_checks  = icmp_checks + rec_want[435];

            // A record that appears while the parser is in reset belongs to
            // a frame that ended at the reset edge. Its slot is the reset
            // value and the admission behind it is in reset too, so the
            // slot and header store checks apply only outside reset.
            if (rst !== 1'b1) begin
                // Slot rule: the slot advances after each frame that needs a
                // lookup. The first slot after a reset is taken as found.
                record_slot = desc_data[`PREC_SLOT];
                if (slot_now[rec_port] < 0)
                    slot_now[rec_port] = record_slot;
                if (record_slot !== slot_now[rec_port] ||
                    record_slot !== frame_slot[rec_port*MAX_FRAMES + rec_frame]) begin
                    $sformat(text, "port %0d frame %0d slot %0d, expected %0d, header words written to %0d",
                             rec_port, rec_frame, record_slot, slot_now[rec_port],
                             frame_slot[rec_port*MAX_FRAMES + rec_frame]);
                    fail(text);
                end
                if (desc_data[`PREC_VERDICT] === `V_TRANSLATE) begin
                    held_slot[rec_port*8 + held_count[rec_port] % 8] = record_slot;
                    held_count[rec_port] = held_count[rec_port] + 1;
                    slot_now[rec_port] = (slot_now[rec_port] + 1) % 8;
                end

                // The store holds words 0 to 7 of the frame when its record appears
                if (hq_head[rec_port] != hq_tail[rec_port] &&
                    hq_frame[rec_port*HS_QUEUE + hq_head[rec_port] % HS_QUEUE] == rec_frame) begin
                    $sformat(text, "port %0d frame %0d header word %0d not written by its record",
                             rec_port, rec_frame, hq_index[rec_port*HS_QUEUE + hq_head[rec_port] % HS_QUEUE]);
                    fail(text);
                end
                hs_base = {rec_port[1:0], record_slot[2:0], 3'b000};
                words = rec_want[352:340];
                for (hs_word = 0; hs_word < 8 && hs_word < words; hs_word = hs_word + 1) begin
                    stream = rx_mem[rec_port*MAX_WORDS + frame_pos[rec_port*MAX_FRAMES + rec_frame] + hs_word];
                    if (hs_mem[hs_base + hs_word] !== stream[63:0]) begin
                        $sformat(text, "port %0d frame %0d header store word %0d %h expected %h",
                                 rec_port, rec_frame, hs_word, hs_mem[hs_base + hs_word], stream[63:0]);
                        fail(text);
                    end
                end

                // Addresses, lookup port and flow hash, against the former key
                if (level == 2) begin
                    keys_rebuilt = keys_rebuilt + 1;
                    addresses = 256'd0;
                    if (DIRECTION == 0) begin
                        for (k = 0; k < 4; k = k + 1)
                            address_word[k] = {hs_mem[hs_base + k + 2][15:0], hs_mem[hs_base + k + 3][63:16]};
                        addresses = {address_word[2], address_word[3], address_word[0], address_word[1]};
                        flow_key  = {rec_want[127:64], rec_want[271:256]};
                    end else begin
                        address_word[0] = {hs_mem[hs_base + 3][47:0], hs_mem[hs_base + 4][63:48]};
                        addresses[63:0] = address_word[0];
                        flow_key  = {rec_want[63:0], rec_want[79:64]};
                    end
                    flow_hash = 8'd0;
                    for (byte_index = 0; byte_index < 10; byte_index = byte_index + 1)
                        flow_hash = flow_hash ^ flow_key[8*byte_index +: 8];
                    if (DIRECTION == 0 ? addresses !== rec_want[255:0] : addresses[63:0] !== rec_want[63:0]) begin
                        $sformat(text, "port %0d frame %0d addresses from the header store %h expected %h",
                                 rec_port, rec_frame, addresses, DIRECTION == 0 ? rec_want[255:0] : rec_want[63:0]);
                        fail(text);
                    end
                    if (expect_verdict == `V_TRANSLATE &&
                        (desc_data[`PREC_LOOKUP_PORT] !== (DIRECTION == 0 ? rec_want[271:256] : rec_want[79:64]) ||
                         desc_data[`PREC_PORT_CHECK] !== 1'b1 ||
                         desc_data[`PREC_FLOW] !== flow_hash)) begin
                        $sformat(text, "port %0d frame %0d lookup port %h check %b flow %h expected %h 1 %h",
                                 rec_port, rec_frame, desc_data[`PREC_LOOKUP_PORT],
                                 desc_data[`PREC_PORT_CHECK], desc_data[`PREC_FLOW],
                                 DIRECTION == 0 ? rec_want[271:256] : rec_want[79:64], flow_hash);
                        fail(text);
                    end
                end
            end
        end
    endtask

    // Header store writes, matched to the queued snoop words of their port
    integer     write_port, write_slot, entry;

    task check_header_write;
        begin
            if (hs_wr_en === 1'b1) begin
                hs_writes = hs_writes + 1;
                hs_mem[hs_wr_addr] = hs_wr_data;
                write_port = hs_wr_addr[7:6];
                write_slot = hs_wr_addr[5:3];
                if (hq_head[write_port] == hq_tail[write_port]) begin
                    if (!rst) begin
                        $sformat(text, "header store write %h with no header word of port %0d due",
                                 hs_wr_addr, write_port);
                        fail(text);
                    end
                end else begin
                    entry = write_port*HS_QUEUE + hq_head[write_port] % HS_QUEUE;
                    frame = hq_frame[entry];
                    if (hs_wr_addr[2:0] !== hq_index[entry] || hs_wr_data !== hq_data[entry]) begin
                        $sformat(text, "port %0d frame %0d header store write word %0d %h expected word %0d %h",
                                 write_port, frame, hs_wr_addr[2:0], hs_wr_data, hq_index[entry],
                                 hq_data[entry]);
                        fail(text);
                    end
                    if (frame_slot[write_port*MAX_FRAMES + frame] < 0)
                        frame_slot[write_port*MAX_FRAMES + frame] = write_slot;
                    else if (frame_slot[write_port*MAX_FRAMES + frame] != write_slot) begin
                        $sformat(text, "port %0d frame %0d header words split over slots %0d and %0d",
                                 write_port, frame, frame_slot[write_port*MAX_FRAMES + frame], write_slot);
                        fail(text);
                    end
                    for (k = 0; k < 7 && k < held_count[write_port]; k = k + 1)
                        if (held_slot[write_port*8 + (held_count[write_port] - 1 - k) % 8] == write_slot) begin
                            $sformat(text, "port %0d frame %0d header written over slot %0d, held by a frame waiting for its lookup",
                                     write_port, frame, write_slot);
                            fail(text);
                        end
                    hq_head[write_port] = hq_head[write_port] + 1;
                end
            end
        end
    endtask

    task check_cycle;
        begin
            // Descriptor and sum one cycle after the last snoop word, the
            // end event one cycle later
            if (end_valid !== rec_valid)
                fail("end event not two cycles after the last snoop word");
            if (rec_valid === 1'b1)
                check_end_event;
            if (desc_valid !== pend_valid)
                fail("desc_valid not one cycle after the last snoop word");
            if (sum_valid !== pend_valid)
                fail("sum_valid not one cycle after the last snoop word");
            rec_valid  = pend_valid;
            rec_enable = pend_enable;
            rec_port   = pend_port;
            rec_frame  = pend_frame;
            rec_start  = pend_start;
            rec_want   = pend_want;
            rec_slot   = pend_slot;
            pend_valid = sn_valid && sn_last;

            if (pb_wr_en !== sn_valid)
                fail("snoop and buffer write differ");

            if (pb_wr_en === 1'b1) begin
                port  = pb_wr_addr[10:9];
                frame = exp_frame[port];
                want = exp_mem[port*MAX_FRAMES + frame];
                words = want[352:340];
                stream = rx_mem[port*MAX_WORDS + exp_pos[port]];
                checked_words = checked_words + 1;

                if (frame >= n_frames[port])
                    fail("write beyond the last frame");
                if (sn_port !== port[1:0] || sn_data !== pb_wr_data)
                    fail("snoop does not match the buffer write");
                last_write = cycle;
                if (pb_wr_data !== stream[63:0]) begin
                    $sformat(text, "port %0d frame %0d word %0d data %h expected %h",
                             port, frame, exp_word[port], pb_wr_data, stream[63:0]);
                    fail(text);
                end
                if (pb_wr_addr[8:0] !== m_wr[port][8:0]) begin
                    $sformat(text, "port %0d ring address %0d expected %0d",
                             port, pb_wr_addr[8:0], m_wr[port][8:0]);
                    fail(text);
                end
                if (model_used(port) >= 512) begin
                    $sformat(text, "port %0d wrote over a live frame", port);
                    fail(text);
                end

                // New frame into the ring model. The model frees frames no
                // later than the arbiter, so 64 held frames here are at least
                // 64 in the arbiter.
                if (exp_word[port] == 0 && m_tail[port] - m_head[port] >= 64) begin
                    $sformat(text, "port %0d started a frame with its frame queue full", port);
                    fail(text);
                end
                if (exp_word[port] == 0) begin
                    slot = port*SLOTS + (m_tail[port] % SLOTS);
                    fr_start[slot] = m_wr[port];
                    fr_words[slot] = words;
                    fr_frame[slot] = frame;
                    fr_state[slot] = FS_WRITING;
                    m_tail[port] = m_tail[port] + 1;
                end
                slot = port*SLOTS + ((m_tail[port] - 1) % SLOTS);
                start = fr_start[slot][8:0];

                if (sn_first !== (exp_word[port] == 0) || sn_index !== exp_word[port] ||
                    sn_start !== start || sn_last !== (exp_word[port] == words - 1)) begin
                    $sformat(text, "port %0d frame %0d snoop flags first %b last %b index %0d start %0d",
                             port, frame, sn_first, sn_last, sn_index, sn_start);
                    fail(text);
                end

                // Header word due in the store
                if (exp_word[port] < 8) begin
                    if (exp_word[port] == 0)
                        frame_slot[port*MAX_FRAMES + frame] = -1;
                    if (hq_tail[port] - hq_head[port] >= HS_QUEUE)
                        fail("header store writes more than a queue behind the snoop");
                    hq_frame[port*HS_QUEUE + hq_tail[port] % HS_QUEUE] = frame;
                    hq_index[port*HS_QUEUE + hq_tail[port] % HS_QUEUE] = exp_word[port];
                    hq_data [port*HS_QUEUE + hq_tail[port] % HS_QUEUE] = stream[63:0];
                    hq_tail[port] = hq_tail[port] + 1;
                end

                if (sn_last === 1'b1) begin
                    if (sn_bytes !== want[324:322])
                        fail("snoop byte count");
                    pend_enable = enable;
                    pend_port   = port;
                    pend_frame  = frame;
                    pend_start  = start;
                    pend_want   = want;
                    pend_slot   = slot;
                    exp_frame[port] = frame + 1;
                    exp_word[port] = 0;
                    exp_pos[port] = frame_pos[port*MAX_FRAMES + frame + 1];
                end else begin
                    exp_word[port] = exp_word[port] + 1;
                    exp_pos[port] = exp_pos[port] + 1;
                end
                m_wr[port] = m_wr[port] + 10'd1;
            end

            check_header_write;
            if (rec_valid === 1'b1)
                check_end;
        end
    endtask

    // ------------------------------------------------------------------------
    // Payload buffer read-back and release
    // ------------------------------------------------------------------------
    integer read_slot;
    integer read_word;
    integer pipe_slot [0:2];
    integer pipe_word [0:2];
    reg     pipe_valid [0:2];

    task read_back;
        begin
            // Data of the read issued three edges ago
            if (pipe_valid[2]) begin
                slot = pipe_slot[2];
                port = slot / SLOTS;
                stream = rx_mem[port*MAX_WORDS + frame_pos[port*MAX_FRAMES + fr_frame[slot]] +
                                pipe_word[2]];
                if (pb_rd_data !== stream[63:0]) begin
                    $sformat(text, "read-back port %0d frame %0d word %0d %h expected %h",
                             port, fr_frame[slot], pipe_word[2], pb_rd_data, stream[63:0]);
                    fail(text);
                end
                if (pipe_word[2] == fr_words[slot] - 1) begin
                    fr_state[slot] = FS_CHECKED;
                    rel_list[rel_n] = slot;
                    rel_n = rel_n + 1;
                end
            end
            pipe_valid[2] = pipe_valid[1];
            pipe_slot[2]  = pipe_slot[1];
            pipe_word[2]  = pipe_word[1];
            pipe_valid[1] = pipe_valid[0];
            pipe_slot[1]  = pipe_slot[0];
            pipe_word[1]  = pipe_word[0];
            pipe_valid[0] = 1'b0;

            // Next read
            if (read_slot < 0 && read_n > 0 && random_below(100) < read_rate) begin
                k = random_below(read_n);
                read_slot = read_list[k];
                read_list[k] = read_list[read_n - 1];
                read_n = read_n - 1;
                read_word = 0;
            end
            pb_rd_en <= 1'b0;
            if (read_slot >= 0) begin
                port = read_slot / SLOTS;
                pb_rd_en      <= 1'b1;
                pb_rd_addr    <= {port[1:0], fr_start[read_slot][8:0] + read_word[8:0]};
                pipe_valid[0] = 1'b1;
                pipe_slot[0]  = read_slot;
                pipe_word[0]  = read_word;
                read_word = read_word + 1;
                if (read_word == fr_words[read_slot])
                    read_slot = -1;
            end
        end
    endtask

    reg use_a;

    task release_frames;
        begin
            rel_a_valid <= 1'b0;
            rel_b_valid <= 1'b0;
            if (rel_n > 0 && random_below(100) < rel_rate) begin
                k = random_below(rel_n);
                slot = rel_list[k];
                rel_list[k] = rel_list[rel_n - 1];
                rel_n = rel_n - 1;
                port = slot / SLOTS;
                fr_state[slot] = FS_RELEASED;
                last_release = cycle;
                use_a = random_below(2);
                if (use_a) begin
                    rel_a_valid <= 1'b1;
                    rel_a_port  <= port[1:0];
                    rel_a_start <= fr_start[slot][8:0];
                end else begin
                    rel_b_valid <= 1'b1;
                    rel_b_port  <= port[1:0];
                    rel_b_start <= fr_start[slot][8:0];
                end
                advance_free(port);

                // Second release on the other channel in the same cycle
                if (rel_n > 0 && random_below(4) == 0) begin
                    k = random_below(rel_n);
                    slot = rel_list[k];
                    rel_list[k] = rel_list[rel_n - 1];
                    rel_n = rel_n - 1;
                    port = slot / SLOTS;
                    fr_state[slot] = FS_RELEASED;
                    if (use_a) begin
                        rel_b_valid <= 1'b1;
                        rel_b_port  <= port[1:0];
                        rel_b_start <= fr_start[slot][8:0];
                    end else begin
                        rel_a_valid <= 1'b1;
                        rel_a_port  <= port[1:0];
                        rel_a_start <= fr_start[slot][8:0];
                    end
                    advance_free(port);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Liveness and back-pressure
    // ------------------------------------------------------------------------
    integer used;
    reg     in_frame;
    integer held;
    integer reset_at;
    integer reset_release;
    integer init_end;

    task check_service;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                used = model_used(port);
                in_frame = exp_word[port] != 0;
                held = m_tail[port] - m_head[port] - (in_frame ? 1 : 0);
                if (rx_valid[port] && used > 508)
                    full_cycles[port] = full_cycles[port] + 1;
                if (rx_valid[port] && !in_frame && held >= 64)
                    queue_full_cycles = queue_full_cycles + 1;
                if (rx_valid[port] && !rx_ready[port] && used <= 508 &&
                    (in_frame || held < 64) && cycle - last_release > QUIET &&
                    cycle > init_end + QUIET)
                    stall[port] = stall[port] + 1;
                else
                    stall[port] = 0;
                if (stall[port] > STALL_MAX) begin
                    $sformat(text, "port %0d refused with room in its ring", port);
                    fail(text);
                    stall[port] = 0;
                end

                // Ring accounting once the free scan has caught up
                if (cycle - last_release > QUIET && cycle > init_end + QUIET &&
                    (arbiter.free_ptr[port] !== model_free(port) ||
                     arbiter.held[port] !== held)) begin
                    $sformat(text, "port %0d free pointer %0d held %0d, model %0d held %0d",
                             port, arbiter.free_ptr[port], arbiter.held[port],
                             model_free(port), held);
                    fail(text);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Main clocked process
    // ------------------------------------------------------------------------
    integer phase_end;
    integer phase_count = 0;
    integer total_frames;
    reg     done;

    task new_phase;
        begin
            phase_end = cycle + 2000 + random_below(18000);
            rel_rate  = random_below(5) == 0 ? 0 : 5 + random_below(96);
            read_rate = 20 + random_below(81);
            for (port = 0; port < 4; port = port + 1)
                case (random_below(5))
                    0: rx_rate[port] = 2;
                    1: rx_rate[port] = 10;
                    2: rx_rate[port] = 30;
                    3: rx_rate[port] = 60;
                    default: rx_rate[port] = 100;
                endcase
            // Every fourth phase runs with the relay disabled
            phase_count = phase_count + 1;
            enable <= phase_count % 4 != 3;

            // The first phase holds every release at full rate, so the short
            // frames at the head of one port fill its frame queue.
            if (phase_count == 1) begin
                phase_end = cycle + INIT_CYCLES + 20000;
                rel_rate = 0;
                for (port = 0; port < 4; port = port + 1)
                    rx_rate[port] = 100;
            end
        end
    endtask

    task model_reset;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                if (exp_word[port] != 0) begin
                    abandoned = abandoned + 1;
                    exp_frame[port] = exp_frame[port] + 1;
                    exp_word[port] = 0;
                end
                exp_pos[port] = frame_pos[port*MAX_FRAMES + exp_frame[port]];
                rx_pos[port] = exp_pos[port];
                m_wr[port] = 10'd0;
                m_head[port] = 0;
                m_tail[port] = 0;
                hq_head[port] = 0;
                hq_tail[port] = 0;
                slot_now[port] = -1;
                held_count[port] = 0;
            end
            read_n = 0;
            rel_n = 0;
            read_slot = -1;
            pipe_valid[0] = 1'b0;
            pipe_valid[1] = 1'b0;
            pipe_valid[2] = 1'b0;
        end
    endtask

    integer frames_done;

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (rst) begin
            // No transfer while in reset. Words accepted before the reset
            // edge are still checked.
            if (rx_ready !== 4'b0000)
                fail("rx_ready asserted during reset");
            check_cycle;
            if (cycle == reset_at + 1)
                model_reset;
            if (cycle == reset_release)
                rst <= 1'b0;
            rel_a_valid <= 1'b0;
            rel_b_valid <= 1'b0;
            pb_rd_en    <= 1'b0;
            for (port = 0; port < 4; port = port + 1) begin
                rx_valid[port] <= exp_frame[port] < n_frames[port];
                present(port);
            end
        end else begin
            // Nothing is accepted while the release map clears
            if (cycle <= init_end && rx_ready !== 4'b0000)
                fail("rx_ready asserted while the release map clears");
            check_cycle;
            check_service;
            read_back;
            release_frames;

            // Mid-traffic reset
            if (cycle == reset_at) begin
                rst <= 1'b1;
                reset_release = cycle + 6;
                init_end = reset_release + INIT_CYCLES;
                resets_done = resets_done + 1;
            end

            if (cycle >= phase_end)
                new_phase;

            // Stream handshakes and next valid
            for (port = 0; port < 4; port = port + 1) begin
                if (rx_valid[port] && rx_ready[port])
                    rx_pos[port] = rx_pos[port] + 1;
                if (!rx_valid[port] || rx_ready[port])
                    rx_valid[port] <= rx_pos[port] < n_words[port] &&
                                      random_below(100) < rx_rate[port];
                present(port);
            end
        end

        if (!rst && cycle - last_write > 100000 && !done) begin
            fail("no buffer write for 100000 cycles");
            $display("FAIL tb_corein direction %0d: no progress", DIRECTION);
            $finish;
        end

        if (cycle % 100000 == 0)
            $display("cycle %0d: frames %0d %0d %0d %0d of %0d %0d %0d %0d, read %0d release %0d",
                     cycle, exp_frame[0], exp_frame[1], exp_frame[2], exp_frame[3],
                     n_frames[0], n_frames[1], n_frames[2], n_frames[3], read_n, rel_n);

        // Completion
        frames_done = 1;
        for (port = 0; port < 4; port = port + 1)
            if (exp_frame[port] < n_frames[port])
                frames_done = 0;
        if (frames_done && !done) begin
            done = 1'b1;
            rel_rate = 100;
            read_rate = 100;
            phase_end = 32'h7fffffff;
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    integer limit;
    integer v;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("dir=%s", case_dir)) begin
            $display("ERROR: +dir=CASE_DIR missing");
            $finish;
        end
        for (port = 0; port < 4; port = port + 1) begin
            $sformat(file_name, "%0s/rx_p%0d.hex", case_dir, port);
            $readmemh(file_name, rx_mem, port*MAX_WORDS);
            $sformat(file_name, "%0s/exp_p%0d.hex", case_dir, port);
            $readmemh(file_name, exp_mem, port*MAX_FRAMES);
        end
        $sformat(file_name, "%0s/cfg.hex", case_dir);
        $readmemh(file_name, cfg_mem);
        relay_ipv4 = cfg_mem[0][31:0];
        dmr = {cfg_mem[13][31:0], cfg_mem[14][31:0], cfg_mem[15][31:0], cfg_mem[16][31:0]};
        dmr_len = cfg_mem[17][7:0];
        port_mac = {cfg_mem[4], cfg_mem[3], cfg_mem[2], cfg_mem[1]};
        total_frames = 0;
        for (port = 0; port < 4; port = port + 1) begin
            n_words[port] = cfg_mem[5 + port];
            n_frames[port] = cfg_mem[9 + port];
            if (n_words[port] > MAX_WORDS || n_frames[port] >= MAX_FRAMES || n_frames[port] == 0) begin
                $display("ERROR: case size out of range");
                $finish;
            end
            total_frames = total_frames + n_frames[port];
            frame_pos[port*MAX_FRAMES] = 0;
            for (k = 0; k < n_frames[port]; k = k + 1) begin
                want = exp_mem[port*MAX_FRAMES + k];
                if (^want === 1'bx) begin
                    $display("ERROR: expected result %0d of port %0d unreadable", k, port);
                    $finish;
                end
                frame_pos[port*MAX_FRAMES + k + 1] = frame_pos[port*MAX_FRAMES + k] + want[365:353];
            end
            if (frame_pos[port*MAX_FRAMES + n_frames[port]] != n_words[port]) begin
                $display("ERROR: port %0d stream has %0d words, frames need %0d", port,
                         n_words[port], frame_pos[port*MAX_FRAMES + n_frames[port]]);
                $finish;
            end
        end

        for (port = 0; port < 4; port = port + 1) begin
            rx_pos[port] = 0;
            exp_frame[port] = 0;
            exp_word[port] = 0;
            exp_pos[port] = 0;
            m_wr[port] = 10'd0;
            m_head[port] = 0;
            m_tail[port] = 0;
            stall[port] = 0;
            full_cycles[port] = 0;
            hq_head[port] = 0;
            hq_tail[port] = 0;
            slot_now[port] = -1;
            held_count[port] = 0;
        end
        hs_writes = 0;
        keys_rebuilt = 0;
        fragment_keys = 0;
        class_checks = 0;
        icmp_checks = 0;
        for (v = 0; v < 32; v = v + 1)
            verdict_count[v] = 0;
        for (v = 0; v < 3; v = v + 1)
            level_count[v] = 0;
        rx_valid = 4'b1111;
        for (port = 0; port < 4; port = port + 1)
            present(port);
        rel_a_valid = 1'b0;
        rel_b_valid = 1'b0;
        rel_a_port = 2'd0; rel_a_start = 9'd0;
        rel_b_port = 2'd0; rel_b_start = 9'd0;
        pb_rd_en = 1'b0;
        pb_rd_addr = 11'd0;
        read_n = 0;
        rel_n = 0;
        read_slot = -1;
        pipe_valid[0] = 1'b0;
        pipe_valid[1] = 1'b0;
        pipe_valid[2] = 1'b0;
        queue_full_cycles = 0;
        last_release = 0;
        resets_done = 0;
        abandoned = 0;
        checked_words = 0;
        desc_count = 0;
        done = 1'b0;
        reset_release = 8;
        init_end = reset_release + INIT_CYCLES;
        reset_at = 0;
        new_phase;

        // Reset in mid-traffic at about two fifths of the case
        limit = 0;
        while (!done && limit < 20000000) begin
            @(posedge clk);
            limit = limit + 1;
            if (reset_at == 0 && cycle > init_end &&
                exp_frame[0] + exp_frame[1] + exp_frame[2] + exp_frame[3] > (2 * total_frames) / 5)
                reset_at = cycle + 1 + random_below(50);
        end
        if (!done)
            fail("time-out before every frame was seen");

        // Release everything, then the rings must be empty
        limit = 0;
        while ((read_n != 0 || rel_n != 0 || read_slot >= 0) && limit < 200000) begin
            @(posedge clk);
            limit = limit + 1;
        end
        repeat (QUIET) @(posedge clk);
        if (read_n != 0 || rel_n != 0 || read_slot >= 0)
            fail("frames left unreleased at the end");
        for (port = 0; port < 4; port = port + 1) begin
            if (arbiter.free_ptr[port] !== arbiter.wr_ptr[port] ||
                arbiter.q_head[port] !== arbiter.q_tail[port]) begin
                $sformat(text, "port %0d ring not empty after all releases", port);
                fail(text);
            end
            if (full_cycles[port] == 0) begin
                $sformat(text, "port %0d never ran with a full ring", port);
                fail(text);
            end
        end
        if (verdict_count[`DROP_NO_RULE] == 0)
            fail("no frame seen with the relay disabled");
        if (queue_full_cycles == 0)
            fail("frame queue never full");
        if (resets_done != 1)
            fail("mid-traffic reset not applied");
        if (keys_rebuilt < 100)
            fail("too few keys rebuilt from the header store");
        if (fragment_keys < 20)
            fail("too few fragment keys");
        if (class_checks < desc_count / 2 || icmp_checks < desc_count / 4)
            fail("too few records with their class and ICMPv6 fields checked");

        $display("direction %0d: %0d frames, %0d descriptors, %0d words checked, %0d cycles",
                 DIRECTION, total_frames, desc_count, checked_words, cycle);
        $display("levels verdict/l4/key %0d/%0d/%0d, frames cut by reset %0d",
                 level_count[0], level_count[1], level_count[2], abandoned);
        $display("header store writes %0d, keys rebuilt from the store %0d, fragment keys %0d",
                 hs_writes, keys_rebuilt, fragment_keys);
        $display("records with the traffic class checked %0d, with the ICMPv6 type and code %0d",
                 class_checks, icmp_checks);
        $display("full-ring cycles %0d %0d %0d %0d, full-queue cycles %0d",
                 full_cycles[0], full_cycles[1], full_cycles[2], full_cycles[3],
                 queue_full_cycles);
        for (v = 0; v < 32; v = v + 1)
            if (verdict_count[v] != 0)
                $display("  verdict %2d: %0d", v, verdict_count[v]);
        if (errors == 0)
            $display("PASS tb_corein direction %0d", DIRECTION);
        else
            $display("FAIL tb_corein direction %0d: %0d errors", DIRECTION, errors);
        $finish;
    end

endmodule
