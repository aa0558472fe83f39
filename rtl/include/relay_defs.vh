// ============================================================================
// relay_defs.vh : shared field layouts, codes and register addresses
// ============================================================================

`ifndef RELAY_DEFS_VH
`define RELAY_DEFS_VH

// ---------------------------------------------------------------------------
// Frame verdicts and drop reasons
// ---------------------------------------------------------------------------
`define V_TRANSLATE            5'd0
`define DROP_FCS               5'd1
`define DROP_TRUNCATED         5'd2
`define DROP_UNSUPPORTED       5'd3
`define DROP_MALFORMED         5'd4
`define DROP_HOP_LIMIT         5'd5
`define DROP_NO_RULE           5'd6
`define DROP_DMR_MISMATCH      5'd7
`define DROP_SRC_MISMATCH      5'd8
`define DROP_PORT_SET          5'd9
`define DROP_EXCEPTION_DENY    5'd10
`define DROP_FRAG_ZERO_UDP     5'd11
`define DROP_FRAG_ICMP         5'd12
`define DROP_FRAG_TINY         5'd13
`define DROP_FRAG_NO_ENTRY     5'd14
`define DROP_FRAG_FOLLOW       5'd15
`define DROP_EGRESS_CONGESTED  5'd16
`define DROP_LOOKUP_LOST       5'd17
`define DROP_TX_RESET          5'd18
`define DROP_TOO_BIG           5'd19
`define DROP_ICMP_UNSUPPORTED  5'd20
`define DROP_MAC_FILTER        5'd21
`define DROP_MAILBOX_FULL      5'd22
`define DROP_NO_EGRESS         5'd23
`define DROP_TX_UNDERRUN       5'd24
`define DROP_NOT_BUILT         5'd25
`define V_PUNT                 5'd31

// ---------------------------------------------------------------------------
// Upstream lookup request and result (core <-> lookup)
// ---------------------------------------------------------------------------
`define UPREQ_SRC6             127:0
`define UPREQ_DST6             255:128
`define UPREQ_PORT             271:256
`define UPREQ_PORT_CHECK       272
`define UPREQ_TAG              280:273
`define UPREQ_EPOCH            284:281
`define UPREQ_W                285

`define UPRES_VERDICT          4:0
`define UPRES_RULE             12:5
`define UPRES_SRC4             44:13
`define UPRES_DST4             76:45
`define UPRES_TAG              84:77
`define UPRES_EPOCH            88:85
`define UPRES_EXC_HIT          89
`define UPRES_W                90

// ---------------------------------------------------------------------------
// Downstream lookup request and result (core <-> lookup)
// ---------------------------------------------------------------------------
`define DNREQ_DST4             31:0
`define DNREQ_SRC4             63:32
`define DNREQ_PORT             79:64
`define DNREQ_PORT_CHECK       80
`define DNREQ_TAG              88:81
`define DNREQ_EPOCH            92:89
`define DNREQ_W                93

`define DNRES_VERDICT          4:0
`define DNRES_RULE             12:5
`define DNRES_SRC6             140:13
`define DNRES_DST6             268:141
`define DNRES_TAG              276:269
`define DNRES_EPOCH            280:277
`define DNRES_EXC_HIT          281
`define DNRES_W                282

// ---------------------------------------------------------------------------
// Exception request and result (lookup <-> sram)
// ---------------------------------------------------------------------------
`define EXREQ_KEY              75:0
`define EXREQ_INDEX            76
`define EXREQ_TAG              84:77
`define EXREQ_W                85

`define EXRES_HIT              0
`define EXRES_DENY             1
`define EXRES_DATA             65:2
`define EXRES_TAG              73:66
`define EXRES_TAG_LO           66
`define EXRES_W                74

`define INDEX_PREFIX           1'b0
`define INDEX_ADDRESS          1'b1

// ---------------------------------------------------------------------------
// Trie node word (72 bits)
// ---------------------------------------------------------------------------
`define NODE_EXT               15:0
`define NODE_INT               30:16
`define NODE_CHILD             38:31
`define NODE_RESULT            46:39
`define NODE_W                 72

// ---------------------------------------------------------------------------
// Rule entry (144 bits)
// ---------------------------------------------------------------------------
`define RULE_V6_PREFIX         63:0
`define RULE_V6_LEN            70:64
`define RULE_V4_PREFIX         102:71
`define RULE_V4_LEN            108:103
`define RULE_EA_LEN            114:109
`define RULE_PSID_OFFSET       118:115
`define RULE_PSID_LEN          123:119
`define RULE_EPOCH             127:124
`define RULE_ID                135:128
`define RULE_MODE              137:136
`define RULE_VALID             138
`define RULE_W                 144

// ---------------------------------------------------------------------------
// Exception bucket (four 36-bit words, bucket bit = 36 * word + bit)
// ---------------------------------------------------------------------------
`define BKT_VALID              0
`define BKT_DENY               1
`define BKT_PKEY               77:2
`define BKT_PV4                109:78
`define BKT_PPSID              125:110
`define BKT_AKEY               61:2
`define BKT_AEU                125:62
`define BKT_DISP               137:126
`define BKT_GROUP              138
`define BKT_W                  144

`define BUCKET_BITS            19
`define DISP_BITS              12
`define STASH_ENTRIES          16

// ---------------------------------------------------------------------------
// Frame stream word
// ---------------------------------------------------------------------------
`define FS_DATA                63:0
`define FS_LAST                64
`define FS_BYTES               67:65
`define FS_ERROR               68
`define FS_W                   69

// ---------------------------------------------------------------------------
// Parser descriptor and egress job
// ---------------------------------------------------------------------------
// Descriptor record (parser to admission)
`define PREC_VERDICT           4:0
`define PREC_PORT              6:5
`define PREC_START             15:7
`define PREC_PROTO             23:16
`define PREC_L4_OFFSET         30:24
`define PREC_FRAG              31
`define PREC_FIRST_FRAG        32
`define PREC_SLOT              35:33
`define PREC_LOOKUP_PORT       51:36
`define PREC_PORT_CHECK        52
`define PREC_FLOW              60:53
`define PREC_TRACK             62:61
`define PREC_TRACK_INDEX       71:63
`define PREC_TOO_BIG           72
`define PREC_CLASS             80:73
`define PREC_ICMP              85:81
`define PREC_W                 86

// Tracker actions in the record (tracker to admission)
`define TRK_NONE               2'd0
`define TRK_FIRST              2'd1
`define TRK_FOLLOW             2'd2
`define TRK_FOLLOW_FREE        2'd3

// Fragment key (parser to tracker), valid with the record
`define FKEY_FRAG              0
`define FKEY_FIRST             1
`define FKEY_LAST              2
`define FKEY_INDEX             11:3
`define FKEY_TAG               54:12
`define FKEY_W                 55

// Fragment kinds, taken by the tracker from the key flags and the verdict
`define FK_NONE                2'd0
`define FK_FIRST               2'd1
`define FK_FOLLOW              2'd2

// Lookup key and egress job
`define PDESC_KEY              272:0
`define PDESC_VERDICT          277:273
`define PDESC_PORT             279:278
`define PDESC_START            288:280
`define PDESC_PROTO            296:289
`define PDESC_L4_OFFSET        303:297
`define PDESC_FRAG             304
`define PDESC_FIRST_FRAG       305
`define PDESC_W                306

`define JOB_PORT               1:0
`define JOB_START              10:2
`define JOB_LEN                24:11
`define JOB_PROTO              32:25
`define JOB_L4_OFFSET          39:33
`define JOB_FRAG               40
`define JOB_FIRST_FRAG         41
`define JOB_RULE               49:42
`define JOB_SRC4               81:50
`define JOB_DST4               113:82
`define JOB_SRC6               177:50
`define JOB_DST6               305:178
`define JOB_L4_SUM             321:306
`define JOB_CLASS              329:322
`define JOB_ICMP               334:330
`define JOB_W                  335

// ---------------------------------------------------------------------------
// Beat links
// ---------------------------------------------------------------------------
`define BEAT_W                 72
`define ADDR_WORD_W            64

`define REQB_TAG               7:0
`define REQB_EPOCH             11:8
`define REQB_PORT              27:12
`define REQB_PORT_CHECK        28

`define RESB_VERDICT           4:0
`define RESB_RULE              12:5
`define RESB_TAG               20:13
`define RESB_EPOCH             24:21
`define RESB_EXC_HIT           25

`define JOBB_HEAD              49:0
`define JOBB_L4_SUM            65:50
`define JOBB_ICMP              70:66
`define JOBB_CLASS             71:64

`define UP_REQ_BEATS           4
`define DN_REQ_BEATS           2
`define UP_RES_BEATS           2
`define DN_RES_BEATS           5
`define UP_JOB_BEATS           2
`define DN_JOB_BEATS           5
`define EX_BEATS               2

// Header store row {port, slot, word}
`define HS_ADDR_W              8
`define HS_SLOTS_LOG2          3

// ---------------------------------------------------------------------------
// Register addresses (32-bit words, 24-bit address)
// ---------------------------------------------------------------------------
`define REG_ID                 24'h000000
`define REG_VERSION            24'h000001
`define REG_CONTROL            24'h000002
`define REG_STATUS             24'h000003
`define REG_COMMIT             24'h000004
`define REG_BARRIER            24'h000005
`define REG_SOFT_RESET         24'h000006
`define REG_DMR0               24'h000008
`define REG_DMR_LEN            24'h00000C
`define REG_RELAY_IPV4         24'h00000D
`define REG_IPV6_MTU           24'h00000E
`define REG_ICMP_RATE          24'h00000F
`define REG_PORT_SERVICE       24'h000010
`define REG_PORT_MAC0          24'h000020
`define REG_EXC_STAGE0         24'h000040
`define REG_EXC_OP             24'h000045
`define REG_EXC_READ0          24'h000046
`define REG_MDIO               24'h000050
`define REG_COUNTER_SELECT     24'h000060
`define REG_COUNTER_LO         24'h000061
`define REG_COUNTER_HI         24'h000062
`define REG_MAILBOX            24'h000070
`define REG_FLASH              24'h000080
`define REG_UP_TRIE            24'h100000
`define REG_DN_TRIE            24'h110000
`define REG_UP_RULE            24'h120000
`define REG_DN_RULE            24'h128000

`define RELAY_ID               32'h4D415054
`define RELAY_VERSION          32'h00010000

`endif
