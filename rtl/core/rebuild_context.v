// ============================================================================
// rebuild_context.v : one egress context of the frame rebuild
// ============================================================================

`include "relay_defs.vh"

module rebuild_context #(
    parameter DIRECTION = 0
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               job_valid,
    input  wire [`JOB_W-1:0]  job_data,
    input  wire [15:0]        job_sum,
    input  wire [47:0]        own_mac,
    input  wire [47:0]        next_hop_mac,

    // frame lengths from the shared length unit, loaded once per frame
    input  wire               size_load,
    input  wire [15:0]        size_l4_length,
    input  wire [15:0]        size_ip_total,
    input  wire [2:0]         size_out_bytes,
    input  wire [7:0]         size_out_last,
    input  wire [7:0]         size_cur_limit,
    input  wire [7:0]         size_read_limit,
    input  wire [7:0]         size_head_need,
    input  wire [7:0]         size_message_need,
    input  wire               size_too_short,
    input  wire               size_oversize,
    input  wire               size_split,
    input  wire [7:0]         size_piece,
    input  wire               size_short_tcp,

    output wire               read_want,
    output wire               read_more,
    output reg                read_head,
    output reg                read_lead,
    output reg                read_final,
    output wire [10:0]        read_addr,
    output wire [7:0]         read_index,
    input  wire               read_grant,

    input  wire               ret_valid,
    input  wire               ret_body,
    input  wire [63:0]        ret_data,
    output wire [3:0]         job_class,
    output wire               l4_editing,

    // header fields picked out once on the shared return path, and the
    // field loads of this context's returned word
    input  wire [9:0]         field_load,
    input  wire [15:0]        field_check,
    input  wire [7:0]         field_hop,
    input  wire [1:0]         field_echo,
    input  wire [15:0]        field_payload,
    input  wire [15:0]        fold_value,

    // ICMP error fields from the shared return path: type and code, then
    // the parameter field and inner IPv4 source upstream, the parameter
    // field, MTU and inner IPv6 destination downstream
    input  wire               map_valid,
    input  wire [7:0]         map_type,
    input  wire [7:0]         map_code,
    input  wire [31:0]        map_word,
    input  wire               source_valid,
    input  wire [31:0]        source_value,
    input  wire               header_valid,
    input  wire [15:0]        header_check,
    input  wire [4:0]         map_rest,
    input  wire               map_mtu,
    input  wire               mtu_valid,
    input  wire [10:0]        mtu_value,
    input  wire               embed_valid,
    input  wire [127:0]       embed_address,

    // ICMP error sums of one returned word, from the shared return path:
    // inner L4 sum and message sum
    input  wire               error_valid,
    input  wire [17:0]        error_l4,
    input  wire [17:0]        error_sum,

    output reg                tx_valid,
    input  wire               tx_ready,
    output reg  [63:0]        tx_data,
    output reg                tx_last,
    output reg  [2:0]         tx_bytes,

    output wire               done_request,
    input  wire               done_grant,
    output reg  [4:0]         done_reason,
    output wire [7:0]         done_rule,
    output wire [1:0]         done_port,
    output wire [8:0]         done_start,
    output wire               done_later,
    output reg  [1:0]         done_extra
);

    // ------------------------------------------------------------------------
    // Frame geometry
    // ------------------------------------------------------------------------
    localparam [6:0] L4_IN      = DIRECTION ? 7'd34 : 7'd54;
    localparam [7:0] MIX_WORD   = DIRECTION ? 8'd6 : 8'd4;
    localparam [7:0] CHECK_WORD = DIRECTION ? 8'd7 : 8'd3;
    localparam [7:0] ICMP_PROTO = DIRECTION ? 8'd1 : 8'd58;

    localparam S_IDLE   = 3'd0;
    localparam S_HEAD   = 3'd1;
    localparam S_STREAM = 3'd2;
    localparam S_DRAIN  = 3'd3;
    localparam S_DONE   = 3'd4;
    localparam S_NEXT   = 3'd5;

    reg [2:0] state;

    // ------------------------------------------------------------------------
    // Job fields
    // ------------------------------------------------------------------------
    wire [1:0]   job_port  = job_data[`JOB_PORT];
    wire [8:0]   job_start = job_data[`JOB_START];
    wire [7:0]   job_proto = job_data[`JOB_PROTO];
    wire [6:0]   job_l4    = job_data[`JOB_L4_OFFSET];
    wire         job_frag  = job_data[`JOB_FRAG];
    wire         job_later = job_frag && !job_data[`JOB_FIRST_FRAG];
    wire [31:0]  src4      = job_data[`JOB_SRC4];
    wire [31:0]  dst4      = job_data[`JOB_DST4];
    wire [127:0] src6      = job_data[`JOB_SRC6];
    wire [127:0] dst6      = job_data[`JOB_DST6];
    wire [15:0]  job_l4sum = job_data[`JOB_L4_SUM];

    assign done_rule  = job_data[`JOB_RULE];
    assign done_port  = job_port;
    assign done_start = job_start;

    // protocol class, registered when the job is taken
    reg is_tcp, is_udp, is_icmp;
    reg l4_edit;

    // upstream fragment, L4 data one word later behind the Fragment header
    reg fragment_up;

    // ICMP error: job protocol, L4 offset and fragment flags are those of
    // the inner packet, and the inner L4 data keep their word alignment, 40
    // bytes further on downstream and 40 bytes back upstream (48 with an
    // inner Fragment header).
    reg is_error;
    wire inner_fragment = job_frag;
    wire job_error = DIRECTION ? job_l4 == 7'd62 : job_l4 == 7'd102 || job_l4 == 7'd110;

    // ------------------------------------------------------------------------
    // Header capture
    // ------------------------------------------------------------------------
    localparam LOAD_CLASS    = 0;
    localparam LOAD_HOP      = 1;
    localparam LOAD_OLD_HIGH = 2;
    localparam LOAD_OLD_LOW  = 3;
    localparam LOAD_TYPE     = 4;
    localparam LOAD_CHECK    = 5;
    localparam LOAD_INNER_A  = 6;
    localparam LOAD_INNER_B  = 7;
    localparam LOAD_INNER_C  = 8;
    localparam LOAD_FRAGMENT = 9;

    reg  [7:0]  class_read;
    reg         ip_df;
    reg         echo_type, echo_request;
    reg  [15:0] l4_check;
    reg  [63:0] old_address;
    reg  [7:0]  returned, returned_up;
    reg  [15:0] ip_ident;
    reg         ip_more;
    reg  [12:0] ip_offset;
    reg  [7:0]  hop_new;

    assign job_class = {is_error, is_tcp, is_udp, is_icmp};

    always @(posedge clk) begin
        if (field_load[LOAD_CLASS])
            class_read <= DIRECTION ? ret_data[7:0] : ret_data[11:4];
        if (field_load[LOAD_HOP]) begin
            hop_new <= field_hop;
            ip_df   <= !DIRECTION || ret_data[30];
        end
        if (field_load[LOAD_OLD_HIGH])
            old_address[63:16] <= ret_data[47:0];
        if (field_load[LOAD_OLD_LOW])
            old_address[15:0] <= ret_data[63:48];
        if (field_load[LOAD_TYPE])
            {echo_type, echo_request} <= field_echo;
        if (field_load[LOAD_CHECK])
            l4_check <= field_check;
    end

    // the job holds the traffic class of an upstream error
    wire [7:0] ip_class = !DIRECTION && is_error ? job_data[`JOB_CLASS] : class_read;

    // IPv4 fragment fields, downstream only
    always @(posedge clk)
        if (DIRECTION && field_load[LOAD_HOP]) begin
            ip_ident  <= ret_data[47:32];
            ip_more   <= ret_data[29];
            ip_offset <= ret_data[28:16];
        end

    // a later IPv4 fragment, which is never answered with an ICMP error
    assign done_later = DIRECTION && ip_offset != 13'd0;

    // ------------------------------------------------------------------------
    // Inner header of an ICMP error
    // ------------------------------------------------------------------------
    reg  [7:0]   inner_class, inner_hop;
    reg  [15:0]  inner_ident;
    reg          inner_more;
    reg  [12:0]  inner_offset;
    reg  [31:0]  inner_peer4;
    reg  [7:0]   error_type, error_code;
    reg  [4:0]   error_rest;
    reg          error_mtu;
    reg  [10:0]  error_mtu_value;
    reg  [127:0] inner_dst6;
    reg  [31:0]  error_word32;

    // inner_payload comes worked out from the return path
    reg  [15:0] inner_payload;

    always @(posedge clk) begin
        if (DIRECTION) begin
            if (field_load[LOAD_INNER_A]) begin
                inner_class   <= ret_data[39:32];
                inner_ident   <= ret_data[15:0];
                inner_payload <= field_payload;
            end
            if (field_load[LOAD_INNER_B]) begin
                inner_more   <= ret_data[61];
                inner_offset <= ret_data[60:48];
                inner_hop    <= ret_data[47:40];
            end
            if (field_load[LOAD_INNER_C])
                inner_peer4 <= ret_data[47:16];
        end else begin
            if (field_load[LOAD_INNER_A])
                inner_class <= ret_data[11:4];
            if (field_load[LOAD_INNER_B]) begin
                inner_hop     <= ret_data[23:16];
                inner_payload <= field_payload;
            end
            if (field_load[LOAD_INNER_C]) begin
                inner_more   <= ret_data[48];
                inner_offset <= ret_data[63:51];
                inner_ident  <= ret_data[31:16];
            end
        end
        if (source_valid)
            inner_peer4 <= source_value;
        if (map_valid) begin
            error_type <= map_type;
            error_code <= map_code;
            error_rest <= map_rest;
            error_mtu  <= map_mtu;
            error_word32 <= map_word;
        end
        if (mtu_valid)
            error_mtu_value <= mtu_value;
        if (embed_valid)
            inner_dst6 <= embed_address;
    end

    // derived fields, registered from the captures
    reg  [15:0] error_rest16;
    reg  [7:0]  inner_next;
    wire [7:0]  inner_proto = is_icmp ? 8'd58 : job_proto;

    // Upstream, inner_peer4 holds the inner IPv4 source and inner_payload
    // the inner IPv4 total length. The inner destination is the outer IPv4
    // source (src4).
    reg  [15:0] inner_flags;
    wire [7:0]  inner_proto4 = is_icmp ? 8'd1 : job_proto;

    always @(posedge clk) begin
        inner_next    <= !DIRECTION ? inner_proto4 : inner_fragment ? 8'd44 : inner_proto;
        inner_flags   <= inner_fragment ? {2'b00, inner_more, inner_offset} : 16'h4000;
        error_rest16  <= error_mtu ? {5'd0, error_mtu_value} : {11'd0, error_rest};
    end

    // ------------------------------------------------------------------------
    // Lengths and checks
    // ------------------------------------------------------------------------
    reg  [15:0] l4_length, ip_total;
    reg  [2:0]  out_bytes;
    reg  [7:0]  read_limit, head_need, message_need, stream_need;
    reg         length_ready, shape_bad, too_short, oversize;

    wire icmp_echo = echo_type;

    // Fragments are translated fragment by fragment. An ICMP fragment never
    // gets here (frag_icmp), and is refused if it does.
    always @(posedge clk)
        if (is_error)
            shape_bad <= !(is_tcp || is_udp || is_icmp);
        else if (DIRECTION)
            shape_bad <= job_l4 != L4_IN || !(is_tcp || is_udp || is_icmp)
                         || (is_icmp && (job_frag || !icmp_echo));
        else
            shape_bad <= job_l4 != (job_frag ? L4_IN + 7'd8 : L4_IN)
                         || !(is_tcp || is_udp || is_icmp)
                         || (is_icmp && (job_frag || !icmp_echo));

    // RFC 7915 Section 5.1: DF only above 1,260 bytes, and an identification
    // from a per-context counter for the packets that may be fragmented
    reg  [15:0] id_counter;

    always @(posedge clk or posedge rst) begin
        if (rst)
            id_counter <= 16'd0;
        else if (size_load && !fragment_up)
            id_counter <= id_counter + 16'd1;
    end

    // Upstream identification and flags word. A fragment takes the low half
    // of its identification, its M flag and offset from word 7, with DF
    // clear (Section 5.1.1).
    reg  [15:0] id_field, flag_field;
    wire        big_packet = size_ip_total > 16'd1260;

    always @(posedge clk)
        if (size_load && !fragment_up) begin
            id_field   <= big_packet ? 16'd0 : id_counter;
            flag_field <= {1'b0, big_packet, 14'd0};
        end else if (field_load[LOAD_FRAGMENT]) begin
            id_field   <= ret_data[31:16];
            flag_field <= {2'b00, ret_data[48], ret_data[63:51]};
        end

    always @(posedge clk)
        if (size_load) begin
            l4_length  <= size_l4_length;
            ip_total   <= size_ip_total;
            head_need  <= size_head_need;
            // an upstream error streams once its message words are in
            message_need <= size_message_need;
            stream_need  <= !DIRECTION && is_error ? size_message_need : size_head_need;
            too_short  <= size_too_short;
            oversize   <= size_oversize;
        end

    // ------------------------------------------------------------------------
    // IPv6 fragments (downstream)
    // ------------------------------------------------------------------------
    // A split frame leaves as fragments of chunk bytes of L4 data and a last
    // one with the rest. Every fragment keeps the half-word realignment of
    // the unsplit frame, because its Fragment header is one whole word.
    // The bases below step by one chunk per fragment, and the values of the
    // next fragment are registered from them two cycles later.
    reg         split_frame;
    wire        split = DIRECTION && split_frame;
    reg  [7:0]  chunk_words;
    wire [10:0] chunk = {chunk_words, 3'b000};
    reg  [15:0] remaining;
    reg  [12:0] piece_offset;
    reg  [7:0]  last_base, need_base;
    reg  [2:0]  final_bytes;
    reg         piece_final;
    reg  [7:0]  last_load;
    reg  [2:0]  bytes_load;
    reg  [15:0] payload_field;
    reg  [7:0]  next_field;
    reg  [47:0] insert_field;

    wire [7:0] proto_out = DIRECTION ? (is_icmp || is_error ? 8'd58 : job_proto)
                                     : (is_icmp || is_error ? 8'd1 : job_proto);

    always @(posedge clk) begin
        piece_final   <= remaining <= {5'd0, chunk};
        last_load     <= piece_final ? last_base : chunk_words + 8'd7;
        bytes_load    <= piece_final ? final_bytes : 3'd6;
        payload_field <= !split ? l4_length
                       : piece_final ? remaining + 16'd8 : {5'd0, chunk} + 16'd8;
        next_field    <= split ? 8'd44 : proto_out;
        insert_field  <= split ? {piece_offset, 2'b00, !piece_final || ip_more, 16'd0, ip_ident}
                       : is_error && !DIRECTION ? {inner_peer4[15:0], src4}
                       : is_error && inner_fragment ? {inner_offset, 2'b00, inner_more, 16'd0, inner_ident}
                       : is_error ? inner_dst6[47:0] : DIRECTION ? dst6[47:0] : {dst4[15:0], 32'd0};
    end

    reg [4:0] head_reason;
    always @* begin
        if (shape_bad)
            head_reason = `DROP_NOT_BUILT;
        else if (too_short)
            head_reason = `DROP_MALFORMED;
        else if (oversize && ip_df)
            head_reason = `DROP_TOO_BIG;
        else
            head_reason = `V_TRANSLATE;
    end

    // ------------------------------------------------------------------------
    // Read requests and input buffer
    // ------------------------------------------------------------------------
    reg  [7:0]  read_next;
    reg  [2:0]  inflight;
    reg  [63:0] buffer [0:15];
    reg  [4:0]  buffer_wr, buffer_rd, stock;
    wire [63:0] buffer_head = buffer[buffer_rd[3:0]];
    wire        buffer_any  = stock != 5'd0;
    wire        buffer_two  = stock[4:1] != 4'd0;
    wire        buffer_put  = ret_valid && ret_body;

    // read_more and read_want are registered to keep the arbiter off the
    // length arithmetic. Both outcomes of this cycle's grant are formed from
    // registers, so the grant only selects between them.
    reg        more, room;
    wire       reading    = state == S_HEAD || state == S_STREAM || (DIRECTION && state == S_NEXT);
    wire [5:0] held       = {1'b0, stock} + {3'b000, inflight};

    // Word 0 is never read, because no output word takes the destination
    // MAC. An upstream error also skips word 1 and words 3 to 6, because the
    // job brings its traffic class and ICMPv6 type and code, and only a
    // translated frame needs the outer addresses for its L4 checksum.
    localparam [7:0] FIRST_READ = 8'd1;
    wire       up_error_job = !DIRECTION && job_error;
    wire       skip_outer   = !DIRECTION && is_error && read_next == 8'd2;
    wire [7:0] read_after   = skip_outer ? 8'd7 : read_next + 8'd1;
    wire [7:0] read_first   = up_error_job ? 8'd2 : FIRST_READ;
    wire [7:0] read_skips   = up_error_job ? 8'd6 : FIRST_READ;

    // Before its lengths are known a context reads up to word 4, and an
    // upstream error up to word 13, which every translated error holds.
    wire [7:0] first_limit = !DIRECTION && job_error ? 8'd14 : 8'd5;

    wire       more_kept  = reading && read_after < read_limit;
    wire       more_idle  = reading && read_next < read_limit;
    assign read_more = more;
    assign read_want = more && room;

    // Reads of the header words go ahead of the body reads of the other
    // contexts, because a frame waits for its header before its first word.
    // An upstream error reads its inner L4 header with the body unless it
    // edits it, and only an inner TCP checksum lies in word 14.
    localparam [7:0] HEAD_READS = DIRECTION ? 8'd7 : 8'd9;
    wire       [7:0] head_reads = HEAD_READS + {7'd0, fragment_up}
                              + (!is_error ? 8'd0 : DIRECTION ? 8'd3
                                 : 8'd4 + {7'd0, inner_fragment} + (l4_edit ? 8'd1 + {7'd0, is_tcp} : 8'd0));

    // The header of an upstream error leads with the words of its message
    // sum, and the inner L4 words of an edit follow behind the message
    // words of the other contexts, because the first five words that the
    // MAC waits for need only the message sum.
    wire [7:0] message_words = 8'd13 + {7'd0, inner_fragment} + {7'd0, is_udp && l4_edit};
    wire [7:0] lead_reads    = !DIRECTION && is_error ? message_words : head_reads;
    wire [7:0] read_coming = read_grant ? read_after : read_next;

    // An upstream error streams once its message words are in, and its
    // inner L4 words keep their header turn while it streams.
    wire header_reading = state == S_HEAD || (!DIRECTION && is_error && state == S_STREAM);

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_head <= 1'b0;
            read_lead <= 1'b0;
        end else begin
            read_head <= state == S_IDLE ? job_valid : header_reading && read_coming < head_reads;
            read_lead <= state == S_IDLE ? job_valid : state == S_HEAD && read_coming < lead_reads;
        end

    // The burst of the last header read ends with it, so that the header of
    // the next context is not held behind body reads, and so does the burst
    // of the last lead read.
    always @(posedge clk or posedge rst)
        if (rst)
            read_final <= 1'b0;
        else
            read_final <= header_reading && (read_coming == head_reads - 8'd1
                                             || read_coming == lead_reads - 8'd1);

    always @(posedge clk or posedge rst)
        if (rst) begin
            more <= 1'b0;
            room <= 1'b0;
        end else begin
            // the first cell is wanted in the cycle the job is taken
            more <= read_grant ? more_kept : more_idle || (state == S_IDLE && job_valid);
            room <= read_grant ? held <= 6'd6 : held <= 6'd7;
        end

    assign read_addr  = {job_port, job_start + {1'b0, read_next}};
    assign read_index = read_next;

    always @(posedge clk)
        if (buffer_put)
            buffer[buffer_wr[3:0]] <= ret_data;

    // ------------------------------------------------------------------------
    // Checksums: L4 and IPv4 header, for an upstream error also the ICMPv4
    // message (its inner IPv4 header checksum comes from the return path)
    // ------------------------------------------------------------------------
    reg  [18:0] l4_acc, ip_acc, icmp_acc;
    reg  [17:0] icmp_addend;
    reg  [4:0]  calc_step;
    reg  [7:0]  step_hot;
    reg  [2:0]  settle;
    reg  [17:0] l4_addend, ip_addend;
    reg         udp_zero;
    reg         calc_done, message_done;

    always @(posedge clk)
        udp_zero <= is_udp && l4_check == 16'd0;

    // the downstream terms are chosen from the check word itself, which is
    // in by the time the last header word is
    wire zero_now = is_udp && l4_check == 16'd0;

    // the inner L4 header of an error is edited (first fragment, checksum
    // present and not a zero UDP checksum)
    wire inner_edit = l4_edit && !udp_zero;
    assign l4_editing = l4_edit;

    // Downstream, an edited inner L4 header changes the message by its new
    // checksum less its old one, and by the new echo type less the old. The
    // old checksum, the echo type and the payload length are added in step 5
    // as one term. The new checksum is the complement of the inner sum,
    // which is taken unfolded in step 6 (low half) and step 7 (its carries),
    // so that it need not wait for the carries to be folded back.
    wire [15:0] echo_term = DIRECTION ? (echo_request ? 16'h7800 : 16'h8100)
                                      : (echo_request ? 16'h87FF : 16'h7EFF);
    reg  [16:0] edit_fixed;
    reg  [17:0] error_fixed;
    reg  [2:0]  inner_carry;
    wire        error_edit = is_error && inner_edit;

    always @(posedge clk) begin
        edit_fixed  <= {1'b0, ~l4_check} + {1'b0, is_icmp ? echo_term : 16'd0};
        error_fixed <= (error_edit ? {1'b0, edit_fixed} : 18'd0) + (DIRECTION ? {2'b00, l4_length} : 18'd0);
    end

    wire [17:0] edit_down = {18{step_hot[5] && is_error}} & error_fixed
                          | {18{step_hot[6] && error_edit}} & {2'b00, ~l4_acc[15:0]}
                          | {18{step_hot[7] && error_edit}} & {2'b00, 13'h1FFF, ~inner_carry};

    // Upstream, the return path adds the pseudo-header change of an edit to
    // the message sum as the words pass, because the new inner checksum less
    // the old one is the old pseudo-header sum less the new, and the echo
    // type changes both sums alike. A zero UDP checksum is found only later
    // and stays as it is, so the context adds the inner sum back in steps 6
    // and 7, which cancels that change.
    // edit_undo is registered beside udp_zero from the same check word. It
    // is read only in steps 6 and 7, long after is_error and l4_edit last
    // changed (at the take and with the lengths), so it equals
    // is_error && l4_edit && udp_zero there; the check at the end of the
    // module holds the simulation to that.
    reg         edit_undo;
    always @(posedge clk)
        edit_undo <= is_error && l4_edit && is_udp && l4_check == 16'd0;
    wire [17:0] edit_up   = {18{step_hot[6] && edit_undo}} & {2'b00, l4_acc[15:0]}
                          | {18{step_hot[7] && edit_undo}} & {15'd0, inner_carry};
    wire [17:0] edit_term = DIRECTION ? edit_down : edit_up;

    reg [15:0] l4_term, ip_term, icmp_term;
    always @* begin
        l4_term    = 16'd0;
        ip_term    = 16'd0;
        icmp_term  = 16'd0;
        if (DIRECTION && is_error) begin
            // The sums of an error arrive from the return path in S_HEAD.
        end else if (DIRECTION) begin
            if (zero_now)
                case (calc_step[3:0])
                    4'd0: l4_term = job_l4sum;
                    4'd1: l4_term = job_sum;
                    4'd2: l4_term = l4_length;
                    4'd3: l4_term = 16'h0011;
                    default: ;
                endcase
            else if (is_icmp)
                case (calc_step[3:0])
                    4'd0: l4_term = ~l4_check;
                    4'd1: l4_term = job_sum;
                    4'd2: l4_term = l4_length;
                    4'd3: l4_term = 16'h003A;
                    4'd4: l4_term = echo_term;
                    default: ;
                endcase
            else
                case (calc_step[3:0])
                    4'd0: l4_term = ~l4_check;
                    4'd1: l4_term = ~old_address[63:48];
                    4'd2: l4_term = ~old_address[47:32];
                    4'd3: l4_term = ~old_address[31:16];
                    4'd4: l4_term = ~old_address[15:0];
                    4'd5: l4_term = job_sum;
                    default: ;
                endcase
        end else begin
            // Old source and destination were summed while they were read.
            // Steps 0 to 3 run before the last header words are in, so the
            // check word, echo type, identification and flags come later.
            if (!is_error && is_icmp)
                case (calc_step[3:0])
                    4'd0: l4_term = ~l4_length;
                    4'd1: l4_term = 16'hFFC5;
                    4'd4: l4_term = ~l4_check;
                    4'd5: l4_term = echo_term;
                    default: ;
                endcase
            else if (!is_error)
                case (calc_step[3:0])
                    4'd0: l4_term = job_sum;
                    4'd4: l4_term = ~l4_check;
                    default: ;
                endcase
            case (calc_step[3:0])
                4'd0: ip_term = {8'h45, ip_class};
                4'd1: ip_term = ip_total;
                4'd2: ip_term = {hop_new, proto_out};
                4'd3: ip_term = job_sum;
                4'd4: ip_term = id_field;
                4'd5: ip_term = flag_field;
                default: ;
            endcase
        end
    end

    // Checksum results and new header fields are registered ahead of the mux.
    // The sums are final once calc_done is set, so the results are valid from
    // the next cycle, and the check words wait for that cycle through go.
    reg  [15:0] l4_new, ip_new, inner_new, icmp_new;
    reg  [7:0]  type_new;
    wire [15:0] l4_folded = ~l4_acc[15:0];

    always @(posedge clk) begin
        l4_new   <= ((!DIRECTION || is_error) && udp_zero) ? 16'h0000 :
                    (is_udp && l4_folded == 16'h0000) ? 16'hFFFF : l4_folded;
        ip_new   <= ~ip_acc[15:0];
        if (header_valid)
            inner_new <= header_check;
        icmp_new <= ~icmp_acc[15:0];
        type_new <= DIRECTION ? {7'b1000000, !echo_request} : {4'd0, echo_request, 3'd0};
    end

    // ------------------------------------------------------------------------
    // Output words
    // ------------------------------------------------------------------------
    reg  [8:0]  phase;
    reg         primed;
    reg  [31:0] previous;

    // phase is the output word in one-hot form over the header words.
    // need_cur (the word takes the upper half of a new input word),
    // last_word, body and early follow it as registers, chosen by emit.
    reg         need_cur, last_word, body, early;

    // fragment_word marks the Fragment header word, sent between phases 5
    // and 6 without advancing the phase. The last word of a fragment that
    // is not the final one keeps its input word, whose lower half starts
    // the next fragment (tail_keep).
    reg         fragment_flag, tail_keep;
    wire        fragment_word = fragment_flag;
    wire        l4_fields = l4_edit;
    wire [31:0] cur_high  = need_cur ? buffer_head[63:32] : 32'd0;
    wire [31:0] cur_low   = need_cur ? buffer_head[31:0] : 32'd0;
    wire [63:0] moved     = is_error ? {cur_high, cur_low} : {previous, cur_high};

    // The headers of an error go out as extra words in place of a Fragment
    // header word: downstream between phases 5 and 6, from the ICMPv6 header
    // to the inner destination, upstream between phases 3 and 4, from the
    // ICMPv4 header to the inner source. The next phase carries the last
    // bytes of the inner addresses or inner Fragment header (insert_field).
    reg  [2:0]  extra_left;
    reg  [6:0]  extra_select;
    wire        extra_more = extra_left != 3'd1;
    // Downstream, the slices of the job's destination are added with the
    // header phases that carry the same slices (dst_low, dst_high, dst_mid).
    wire [63:0] error_down = {64{extra_select[0]}} & {48'd0, error_type, error_code}
                           | {64{extra_select[1]}} & {ip_new, 16'd0, error_rest16, 4'h6, inner_class, 4'h0}
                           | {64{extra_select[2]}} & {16'h0000, inner_payload, inner_next, inner_hop, 16'd0}
                           | {64{extra_select[4]}} & {48'd0, inner_dst6[127:112]}
                           | {64{extra_select[5]}} & inner_dst6[111:48]
                           | {64{extra_select[6]}} & {inner_dst6[47:0], inner_proto, 8'h00};
    wire        dst_low    = fragment_word && (!is_error || extra_select[0] || extra_select[4]);
    wire        dst_high   = phase[4] || (fragment_word && is_error && extra_select[2]);
    wire        dst_mid    = phase[5] || (fragment_word && is_error && extra_select[3]);
    wire [63:0] error_up   = {64{extra_select[0]}} & {dst4[15:0], error_type, error_code, icmp_new,
                                                      error_word32[31:16]}
                           | {64{extra_select[1]}} & {error_word32[15:0], 8'h45, inner_class,
                                                      inner_payload, inner_fragment ? inner_ident : 16'd0}
                           | {64{extra_select[2]}} & {inner_flags, inner_hop, inner_proto4, inner_new,
                                                      inner_peer4[31:16]};
    // an upstream extra word is always one of an error
    wire [63:0] extra_word = !DIRECTION ? error_up : !is_error ? {48'd0, proto_out, 8'h00} : error_down;

    // Region masks of the next word are registered on emit, so the output
    // mux sees registered selects. The regions are the 16 and 8-bit fields
    // that a header word can take from the moved payload or replace.
    // An upstream error places its inner L4 header as a downstream frame
    // places its L4 header, two phases earlier, so it takes that shape.
    function [9:0] shape_of;
        input [8:0] phase_in;
        input       icmp, udp, tcp;
        reg         head;
        reg  [8:0]  p;
        begin
            p = !DIRECTION && is_error ? {phase_in[6:0], 2'b00} : phase_in;
            if (DIRECTION || is_error) begin
                head = |p[5:0];
                shape_of = {!(head || p[6]) && !(p[7] && icmp),
                            !(head || p[6]),
                            !(head || p[6]) && !(p[7] && udp),
                            !head && !(p[6] && icmp) && !(p[8] && tcp),
                            !head && !(p[8] && tcp),
                            p[6], p[6] && icmp, p[7] && icmp, p[7] && udp, p[8] && tcp};
            end else begin
                head = |p[3:0];
                shape_of = {!(head || p[4]) && !(p[5] && udp),
                            !head && !(p[4] && icmp) && !(p[6] && tcp),
                            !head && !(p[6] && tcp),
                            !head && !(p[4] && icmp),
                            !head,
                            p[4], p[4] && icmp, p[5] && udp, p[6] && tcp, 1'b0};
            end
        end
    endfunction

    // Upstream, the regions of both shapes are merged into one set, so that
    // the output mux is the same for an error and an ordinary frame: keep
    // 63:48, 47:40, 39:32, 31:16, 15:8 and 7:0; pick the insert field at
    // 63:16, l4_new at 63:48, type_new at 47:40, l4_new at 47:32 and 31:16,
    // type_new at 15:8 and l4_new at 15:0.
    function [12:0] layout;
        input [9:0] shape;
        reg   [4:0] k, p;
        begin
            {k, p} = shape;
            if (DIRECTION)
                layout = {1'b0, k, 2'b00, p};
            else if (is_error)
                layout = {k[4], k[3], k[3], k[2], k[1], k[0], p[4], p[2], 2'b00, p[1], p[3], p[0]};
            else
                layout = {k[4], k[3], k[2], k[1], k[0], k[0], p[4], p[2], p[3], p[1], p[3], 2'b00};
        end
    endfunction

    reg  [5:0]  keep;
    reg  [6:0]  pick;
    reg  [63:0] head_word, out_word;

    always @* begin
        if (DIRECTION) begin
            head_word = {64{phase[0]}} & {next_hop_mac, own_mac[47:32]}
                      | {64{phase[1]}} & {own_mac[31:0], 16'h86DD, 4'h6, ip_class, 4'h0}
                      | {64{phase[2]}} & {16'h0000, payload_field, next_field, hop_new, src6[127:112]}
                      | {64{phase[3]}} & src6[111:48]
                      | {64{phase[4]}} & {src6[47:0], 16'd0}
                      | {64{dst_low}} & {dst6[47:0], 16'd0}
                      | {64{dst_high}} & {48'd0, dst6[127:112]}
                      | {64{dst_mid}} & dst6[111:48]
                      | {64{fragment_word}} & extra_word;
            out_word[63:48] = moved[63:48] & {16{keep[4]}} | head_word[63:48]
                            | {16{pick[4]}} & insert_field[47:32] | {16{pick[2]}} & l4_new;
            out_word[47:32] = moved[47:32] & {16{keep[3]}} | head_word[47:32]
                            | {16{pick[4]}} & insert_field[31:16];
            out_word[31:16] = moved[31:16] & {16{keep[2]}} | head_word[31:16]
                            | {16{pick[4]}} & insert_field[15:0] | {16{pick[1]}} & l4_new;
            out_word[15:8]  = moved[15:8] & {8{keep[1]}} | head_word[15:8]
                            | {8{pick[3]}} & type_new | {8{pick[0]}} & l4_new[15:8];
            out_word[7:0]   = moved[7:0] & {8{keep[0]}} | head_word[7:0]
                            | {8{pick[0]}} & l4_new[7:0];
        end else begin
            head_word = {64{phase[0]}} & {next_hop_mac, own_mac[47:32]}
                      | {64{phase[1]}} & {own_mac[31:0], 16'h0800, 8'h45, ip_class}
                      | {64{phase[2]}} & {ip_total, id_field, flag_field, hop_new, proto_out}
                      | {64{phase[3]}} & {ip_new, src4, dst4[31:16]}
                      | {64{fragment_word}} & extra_word;
            out_word[63:48] = moved[63:48] & {16{keep[5]}} | head_word[63:48]
                            | {16{pick[6]}} & insert_field[47:32] | {16{pick[5]}} & l4_new;
            out_word[47:40] = moved[47:40] & {8{keep[4]}} | head_word[47:40]
                            | {8{pick[6]}} & insert_field[31:24] | {8{pick[4]}} & type_new
                            | {8{pick[3]}} & l4_new[15:8];
            out_word[39:32] = moved[39:32] & {8{keep[3]}} | head_word[39:32]
                            | {8{pick[6]}} & insert_field[23:16] | {8{pick[3]}} & l4_new[7:0];
            out_word[31:16] = moved[31:16] & {16{keep[2]}} | head_word[31:16]
                            | {16{pick[6]}} & insert_field[15:0] | {16{pick[2]}} & l4_new;
            out_word[15:8]  = moved[15:8] & {8{keep[1]}} | head_word[15:8]
                            | {8{pick[1]}} & type_new | {8{pick[0]}} & l4_new[15:8];
            out_word[7:0]   = moved[7:0] & {8{keep[0]}} | head_word[7:0]
                            | {8{pick[0]}} & l4_new[7:0];
        end
    end

    // go says the current word can be sent. It is registered from both
    // outcomes of this cycle's emit, so tx_ready only selects between them.
    reg  go;
    wire emit  = go && (!tx_valid || tx_ready);
    wire prime = state == S_STREAM && !primed && buffer_any;
    wire pop   = prime || (emit && body && need_cur && !tail_keep);

    // next word state for both outcomes, from the phase and two counters
    // of the words left up to cur_limit and out_last
    reg  [7:0] need_left, last_left;
    wire primed_next = primed || prime;
    wire early_step  = |phase[CHECK_WORD-2:0];
    wire next_header = ((DIRECTION && split) || is_error) && phase[MIX_WORD-1];
    wire body_step   = !(|phase[MIX_WORD-2:0]) && !next_header;
    wire need_step   = need_left[7:1] != 7'd0;
    wire need_hold   = need_left != 8'd0;
    wire last_step   = last_left == 8'd1;
    wire last_hold   = last_left == 8'd0;

    // buffer left after this cycle, without and with the body pop
    wire any_hold = buffer_put ? buffer_any || !prime : (prime ? buffer_two : buffer_any);
    wire any_step = body && need_cur ? (buffer_put ? buffer_any : buffer_two) : any_hold;

    // The IPv4 header word and the extra words of an upstream error also go
    // once its message sum is final (message_done, only ever set upstream)
    wire head_ready = calc_done || message_done;
    wire hold_ready = phase[3] || (phase[4] && fragment_word) ? head_ready : calc_done;
    wire step_ready = phase[2] || phase[3] ? head_ready : calc_done;
    wire go_hold = (early || hold_ready)
                   && (!body || (primed_next && (!need_hold || any_hold)));
    wire go_step = !last_word && (early_step || step_ready)
                   && (!body_step || (primed_next && (!need_step || any_step)));
    wire go_fragment = primed_next && (!need_hold || any_hold);

    // fragment bases, stepped by one chunk at the end of each fragment
    wire piece_end = DIRECTION && state == S_STREAM && emit && last_word && split && !piece_final;

    always @(posedge clk)
        if (size_load) begin
            split_frame  <= size_split;
            chunk_words  <= size_piece;
            remaining    <= size_l4_length;
            last_base    <= size_out_last + 8'd1;
            need_base    <= size_cur_limit;
            final_bytes  <= size_out_bytes;
            piece_offset <= ip_offset;
        end else if (piece_end) begin
            remaining    <= remaining - {5'd0, chunk};
            last_base    <= last_base - chunk_words;
            need_base    <= need_base - chunk_words;
            piece_offset <= piece_offset + {5'd0, chunk_words};
        end

    // the next fragment starts once its values have settled
    reg  [1:0] next_wait;
    wire       next_go = DIRECTION && state == S_NEXT && next_wait == 2'd0;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    assign done_request = state == S_DONE;

    // The old-address sum trails the last header word by three cycles.
    // head_in is registered, so the settle count is one less.
    reg  head_in;
    wire head_settled = state == S_HEAD && head_in && settle == 3'd1;
    wire stream_start = head_settled && head_reason == `V_TRANSLATE;

    // The sums start in S_HEAD, so that they are final by the first check
    // word. Upstream, steps 0 to 3 of a translated frame need only the
    // lengths and words 1 and 2, and the later steps every header word.
    // head_full is registered from the count that this cycle's return
    // gives, a cycle ahead of head_in.
    reg  head_full;
    wire calc_open = !is_error && (!DIRECTION && |step_hot[3:0] ? length_ready : head_full);

    // The terms of an error's own steps 5 to 7 go to the adders of the sums
    // of its returned words, which trail the last header word by up to six
    // cycles (five upstream). Its steps 0 to 4 need only the lengths.
    // Downstream, step 5 waits for the cycle after the last word's sum, so
    // that step 6 finds the whole inner sum in the accumulator.
    localparam TRAIL = DIRECTION ? 4 : 3;
    localparam SUMS_IN = DIRECTION ? TRAIL : TRAIL + 1;
    reg  [4:0] head_trail;

    // Upstream, the message sum of an error is complete once the sums of
    // the words up to the inner addresses are in (up to the UDP checksum of
    // an edit, which decides whether the edit is undone). message_done is
    // set four cycles after the last of them and lets out the IPv4 header
    // word and the extra words. Step 6 waits for every header word only to
    // undo an edit, and step 8 always, so that calc_done still marks the
    // inner sum final. The undo terms of steps 6 and 7 are in the message
    // sum in the cycle after step 8 and their carry is folded in the next,
    // ahead of the extra word that carries the checksum. message_need, the
    // count of those words, comes from the length unit.
    reg        message_full;
    reg  [5:0] message_trail;
    wire       error_wait    = DIRECTION ? step_hot[5] && !head_trail[TRAIL]
                             : (step_hot[6] && !(edit_undo ? head_trail[SUMS_IN] : message_trail[0]))
                               || (calc_step == 5'd8 && !head_trail[SUMS_IN]);
    wire       calc_run      = !calc_done && (is_error ? (state == S_HEAD || state == S_STREAM) && length_ready
                                                         && !error_wait
                                                       : state == S_STREAM || (state == S_HEAD && calc_open));
    wire summing   = !calc_done && (state == S_STREAM || state == S_HEAD);

    // The old-address words of the fold land in l4_acc beside the terms.
    // fold_value is zero but for a fold word of this context, which comes
    // only in S_HEAD (checked in the frame rebuild).
    wire [15:0] fold_in = !DIRECTION ? fold_value : 16'd0;

    // a split frame takes the sizes of its first fragment at the start
    wire piece_load = (stream_start && split) || next_go;

    always @(posedge clk)
        if (size_load)
            out_bytes <= size_out_bytes;
        else if (piece_load)
            out_bytes <= bytes_load;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= S_IDLE;
            read_next    <= FIRST_READ;
            inflight     <= 3'd0;
            buffer_wr    <= 5'd0;
            buffer_rd    <= 5'd0;
            stock        <= 5'd0;
            returned     <= 8'd0;
            returned_up  <= 8'd1;
            length_ready <= 1'b0;
            head_in      <= 1'b0;
            head_full    <= 1'b0;
            head_trail   <= 5'd0;
            message_full <= 1'b0;
            message_trail <= 6'd0;
            message_done <= 1'b0;
            inner_carry  <= 3'd0;
            read_limit   <= 8'd5;
            need_left    <= 8'd0;
            last_left    <= 8'd0;
            settle       <= 3'd0;
            calc_step    <= 5'd0;
            step_hot     <= 8'd1;
            calc_done    <= 1'b0;
            l4_acc       <= 19'd0;
            ip_acc       <= 19'd0;
            icmp_acc     <= 19'd0;
            l4_addend    <= 18'd0;
            ip_addend    <= 18'd0;
            icmp_addend  <= 18'd0;
            is_tcp       <= 1'b0;
            is_udp       <= 1'b0;
            is_icmp      <= 1'b0;
            fragment_up  <= 1'b0;
            phase        <= 9'd1;
            keep         <= 6'd0;
            pick         <= 7'd0;
            need_cur     <= 1'b0;
            last_word    <= 1'b0;
            body         <= 1'b0;
            early        <= 1'b1;
            fragment_flag <= 1'b0;
            tail_keep    <= 1'b0;
            l4_edit      <= 1'b1;
            is_error     <= 1'b0;
            extra_left   <= 3'd1;
            extra_select <= 7'd1;
            next_wait    <= 2'd0;
            done_extra   <= 2'd0;
            go           <= 1'b0;
            primed       <= 1'b0;
            previous     <= 32'd0;
            done_reason  <= 5'd0;
            tx_valid     <= 1'b0;
            tx_data      <= 64'd0;
            tx_last      <= 1'b0;
            tx_bytes     <= 3'd0;
        end else begin
            inflight <= inflight + read_grant - ret_valid;
            if (read_grant)
                read_next <= read_after;
            if (size_load) begin
                length_ready <= 1'b1;
                if (size_short_tcp)
                    l4_edit  <= 1'b0;
                read_limit   <= size_read_limit;
                need_left    <= size_cur_limit;
                last_left    <= size_out_last;
            end
            if (stream_start && split)
                last_left    <= last_load;
            if (ret_valid) begin
                returned    <= returned + 8'd1;
                returned_up <= returned_up + 8'd1;
                if (ret_body)
                    buffer_wr <= buffer_wr + 5'd1;
            end
            stock <= stock + {4'd0, buffer_put} - {4'd0, pop};
            head_in <= length_ready && returned >= stream_need;
            head_full <= state != S_IDLE && length_ready
                         && (ret_valid ? returned_up >= head_need : returned >= head_need);
            head_trail <= state == S_IDLE ? 5'd0 : {head_trail[3:0], head_full};
            message_full  <= !DIRECTION && is_error && state != S_IDLE && length_ready
                             && (ret_valid ? returned_up >= message_need : returned >= message_need);
            message_trail <= state == S_IDLE ? 6'd0 : {message_trail[4:0], message_full};
            if (!DIRECTION && is_error && message_trail[5] && calc_step >= 5'd8)
                message_done <= 1'b1;
            if (pop) begin
                buffer_rd <= buffer_rd + 5'd1;
                previous  <= buffer_head[31:0];
            end

            // Terms pass a register before the add, so the sums trail by one
            // step. The addends are cleared in a cycle without a step, and
            // the carries are folded back in every cycle.
            if (calc_run) begin
                calc_step <= calc_step + 5'd1;
                step_hot  <= {step_hot[6:0], 1'b0};
                calc_done <= calc_step == (!is_error ? 5'd8 : 5'd10);
                if (step_hot[6])
                    inner_carry <= l4_acc[18:16];
            end
            if (summing) begin
                l4_addend   <= (calc_run ? {2'b00, l4_term} : 18'd0) | (error_valid ? error_l4 : 18'd0);
                ip_addend   <= (calc_run ? {2'b00, ip_term} | (DIRECTION ? edit_term : 18'd0) : 18'd0)
                             | (DIRECTION && error_valid ? error_sum : 18'd0);
                icmp_addend <= (calc_run ? {2'b00, icmp_term} | (!DIRECTION ? edit_term : 18'd0) : 18'd0)
                             | (!DIRECTION && error_valid ? error_sum : 18'd0);
                l4_acc      <= {3'b000, l4_acc[15:0]} + {1'b0, l4_addend} + {3'b000, fold_in}
                               + {16'd0, l4_acc[18:16]};
                ip_acc      <= {3'b000, ip_acc[15:0]} + {1'b0, ip_addend} + {16'd0, ip_acc[18:16]};
                icmp_acc    <= {3'b000, icmp_acc[15:0]} + {1'b0, icmp_addend} + {16'd0, icmp_acc[18:16]};

            end

            need_cur  <= emit && !fragment_word ? need_step : need_hold;
            last_word <= emit ? last_step : last_hold;
            tail_keep <= DIRECTION && (emit ? last_step : last_hold) && split && !piece_final;
            if (state == S_STREAM)
                go <= emit ? (fragment_word ? (extra_more ? head_ready : go_fragment) : go_step)
                           : go_hold;
            else if (state == S_NEXT)
                go <= next_go;
            else
                go <= stream_start;
            if (tx_valid && tx_ready)
                tx_valid <= 1'b0;
            if (emit) begin
                tx_valid  <= 1'b1;
                tx_data   <= out_word;
                tx_last   <= last_word;
                tx_bytes  <= last_word ? out_bytes : 3'd0;
                last_left <= last_left - 8'd1;
                if (fragment_word && extra_more) begin
                    extra_left    <= extra_left - 3'd1;
                    extra_select  <= {extra_select[5:0], 1'b0};
                    early         <= 1'b0;
                end else if (fragment_word) begin
                    fragment_flag <= 1'b0;
                    {keep, pick}  <= layout(shape_of(phase, is_icmp && l4_fields, is_udp && l4_fields,
                                                     is_tcp && l4_fields));
                    early         <= 1'b1;
                    body          <= 1'b1;
                end else begin
                    fragment_flag <= next_header;
                    extra_left    <= !is_error ? 3'd1 : !DIRECTION ? 3'd3 : inner_fragment ? 3'd7 : 3'd6;
                    extra_select  <= 7'd1;
                    phase         <= {phase[7:0], 1'b0};
                    {keep, pick}  <= next_header ? 13'd0
                                   : layout(shape_of({phase[7:0], 1'b0}, is_icmp && l4_fields,
                                                     is_udp && l4_fields, is_tcp && l4_fields));
                    if (need_hold)
                        need_left <= need_left - 8'd1;
                    early         <= early_step;
                    body          <= body_step;
                end
            end
            if (prime)
                primed <= 1'b1;

            case (state)
                S_IDLE:
                    if (job_valid) begin
                        state        <= S_HEAD;
                        read_next    <= read_first;
                        returned     <= read_skips;
                        returned_up  <= read_skips + 8'd1;
                        length_ready <= 1'b0;
                        head_in      <= 1'b0;
                        read_limit   <= first_limit;
                        settle       <= 3'd0;
                        calc_step    <= 5'd0;
                        step_hot     <= 8'd1;
                        calc_done    <= 1'b0;
                        message_done <= 1'b0;
                        l4_acc       <= 19'd0;
                        ip_acc       <= 19'd0;
                        icmp_acc     <= 19'd0;
                                    l4_addend    <= 18'd0;
                        ip_addend    <= 18'd0;
                        icmp_addend  <= 18'd0;
                        phase        <= 9'd1;
                        keep         <= 6'd0;
                        pick         <= 7'd0;
                        early        <= 1'b1;
                        body         <= 1'b0;
                        primed       <= 1'b0;
                        fragment_flag <= 1'b0;
                        l4_edit      <= !job_later;
                        done_extra   <= 2'd0;
                        is_tcp       <= job_proto == 8'd6;
                        is_udp       <= job_proto == 8'd17;
                        is_icmp      <= job_proto == ICMP_PROTO;
                        fragment_up  <= !DIRECTION && job_frag && !job_error;
                        is_error     <= job_error;
                    end
                S_HEAD:
                    if (head_in) begin
                        settle <= settle + 3'd1;
                        if (head_settled) begin
                            done_reason <= head_reason;
                            state <= stream_start ? S_STREAM : S_DRAIN;
                        end
                    end
                S_STREAM:
                    if (piece_end) begin
                        state      <= S_NEXT;
                        next_wait  <= 2'd2;
                        l4_edit    <= 1'b0;
                        done_extra <= done_extra + 2'd1;
                    end else if (emit && last_word)
                        state <= S_DONE;
                S_NEXT:
                    if (next_go) begin
                        state         <= S_STREAM;
                        last_left     <= last_load;
                        need_left     <= need_base;
                        phase         <= 9'd1;
                        keep          <= 6'd0;
                        pick          <= 7'd0;
                        early         <= 1'b1;
                        body          <= 1'b0;
                        last_word     <= 1'b0;
                        tail_keep     <= 1'b0;
                    end else
                        next_wait <= next_wait - 2'd1;
                // A read granted in the first cycle here still lands, so the
                // buffer is cleared only once it has returned.
                S_DRAIN:
                    if (inflight == 3'd0 && !ret_valid && !read_grant) begin
                        buffer_wr <= 5'd0;
                        buffer_rd <= 5'd0;
                        stock     <= 5'd0;
                        state     <= S_DONE;
                    end
                S_DONE:
                    if (done_grant)
                        state <= S_IDLE;
                default:
                    state <= S_IDLE;
            endcase
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && (step_hot[6] || step_hot[7]) && edit_undo != (is_error && l4_edit && udp_zero))
            $display("ERROR rebuild_context: edit_undo differs from its inputs in step %0d at %0t",
                     calc_step, $time);

    // A context must leave a frame with its buffer empty and no read granted
    // or in flight, because the next frame would take the stale words
    always @(posedge clk)
        if (!rst && state == S_IDLE && job_valid
            && (stock != 5'd0 || inflight != 3'd0 || ret_valid || read_grant))
            $display("ERROR rebuild_context: job taken with %0d words in the buffer and %0d reads in flight at %0t",
                     stock, inflight + {2'd0, read_grant}, $time);
`endif

endmodule
