==================================================
lodestone-mapt Border Relay: Microarchitecture
==================================================

1 Structure
===========

``relay_top`` holds the I/O cells, ``clock_reset`` and ``relay_core``.
``relay_core`` instantiates the units and every clock-domain crossing FIFO
between them, so no unit contains a crossing except the MAC FIFOs, the
register-to-unit handshakes listed in 6, and the SRAM capture path. The units,
their files and clock domains are given in the following table.

======================= ================================ =======================
Module                  File                             Domain
======================= ================================ =======================
relay_top               rtl/relay_top.v                  all
clock_reset             rtl/clock_reset.v                all
relay_core              rtl/relay_core.v                 all
rgmii_mac (x8)          rtl/mac/rgmii_mac.v              rx_clk[p], tx_clk, core
ingress_arbiter (x2)    rtl/core/ingress_arbiter.v       core
payload_buffer (x2)     rtl/core/payload_buffer.v        core
header_parser (x2)      rtl/core/header_parser.v         core
fragment_tracker (x2)   rtl/core/fragment_tracker.v      core
admission (x2)          rtl/core/admission.v             core
frame_rebuild (x2)      rtl/core/frame_rebuild.v         core
reply_queue             rtl/core/reply_queue.v           core
token_bucket            rtl/core/token_bucket.v          core
lookup_pipeline (x2)    rtl/lookup/lookup_pipeline.v     lookup (mgmt writes in core)
commit_control          rtl/lookup/commit_control.v      core, lookup
trie_engine (x2)        rtl/lookup/trie_engine.v         lookup
address_shifter (x2)    rtl/lookup/address_shifter.v     lookup
exception_table         rtl/sram/exception_table.v       sram, sram_capture
register_bus            rtl/mgmt/register_bus.v          core
port_mac_registers (x4) rtl/mgmt/port_mac_registers.v    core
exception_registers     rtl/mgmt/exception_registers.v   core
table_write_port (x2)   rtl/mgmt/table_write_port.v      core
register_link           rtl/mgmt/register_link.v         core
register_return         rtl/mgmt/register_return.v       core
flash_updater           rtl/mgmt/flash_updater.v         core
mailbox                 rtl/mgmt/mailbox.v               core
mailbox_capture (x2)    rtl/mgmt/mailbox_capture.v       core
mailbox_tx_mux (x8)     rtl/mgmt/mailbox_tx_mux.v        core
async_fifo              rtl/common/async_fifo.v          two
reset_sync, sync_bit    rtl/common/                      one
======================= ================================ =======================

Because the MACs sit at the left and right edges and each pipeline spans the
die between them, ``relay_core`` puts a registered stream slice
(``stream_slice``, valid and ready both registered) between every MAC and its
pipeline, gives every unit its own copy of the core reset released beside it,
and re-registers the static configuration at each pipeline.

Every module includes ``relay_defs.vh``. A parameter ``DIRECTION`` selects
upstream (0, IPv6 in, IPv4 out) or downstream (1, IPv4 in, IPv6 out).

2 Conventions
=============

Resets are active high, asserted asynchronously and released synchronously by
``reset_sync`` in ``clock_reset``, one per domain. Streams use valid and ready;
a word moves on a rising edge where both are high, and valid must not depend on
ready. Frame streams carry the frame from the destination MAC address to the
end of the payload, FCS removed, first byte in bits 63:56. A stream word is
``{error, bytes[2:0], last, data[63:0]}`` (``FS_*`` in ``relay_defs.vh``):
``bytes`` gives the valid bytes of the last word (0 means 8) and ``error`` on the
last word marks a bad FCS, an RX error or a truncation. Arrays of per-port
signals are flattened with port 0 in the low bits.

3 Async FIFO
============

``async_fifo #(WIDTH, DEPTH_LOG2)`` is a first-word-fall-through FIFO with
Gray-coded pointers and two-flop synchronizers. Each side's reset is passed to
the other side, so both sides are reset when either is, and each side holds its
ready or valid low until both sides are out of reset. Its ports are given in the
following table.

=============== ===== ======== ================================================
Port            Dir   Width    Function
=============== ===== ======== ================================================
wr_clk, wr_rst  in    1        write domain
wr_valid        in    1
wr_ready        out   1        not full and both sides out of reset
wr_data         in    WIDTH
rd_clk, rd_rst  in    1        read domain
rd_valid        out   1        not empty and both sides out of reset
rd_ready        in    1
rd_data         out   WIDTH
wr_active       out   1        both sides out of reset, seen from the write side
rd_active       out   1        both sides out of reset, seen from the read side
rd_level        out   D+1      words held, seen from the read side
=============== ===== ======== ================================================

3.1 Free count and read paths
-----------------------------

``wr_free`` is the number of free words seen from the write side. It is
registered and lags the reads by the synchronizer, so it never overstates the
room, and it reads zero while ``wr_active`` is low. ``RAM_STYLE`` "block"
places the storage in block RAM. ``FAST_READ`` shortens the read path:
with 1 the empty test is taken straight from the synchronized write pointer
(one cycle less), and with 2 the RAM read register also drives ``rd_data``
(two cycles less), which suits a reader that registers ``rd_data`` at once.
The request FIFOs use 2, the result FIFOs 1.

3.2 Stale-result filter
-----------------------

A reset on one side of a crossing pair empties both FIFOs, while the server on
the other side (a lookup pipeline or the exception table) still owes results
for requests that it took before. Those results would pair with the next
requests, because results return in request order and carry no check.
``stale_filter`` sits between the server's result output and the result
FIFO. It counts the requests the server takes (``request_taken``) and the
results that leave the server, and counts both in the cycle they happen.
``active`` is high while both FIFOs of the pair are active as seen from the
server (the request FIFO's ``rd_active`` and the result FIFO's
``wr_active``), and the server's request join is held clear while it is low,
so the server takes requests only while ``active`` is high. While it is low,
every result is discarded and the number still owed after that cycle is
latched as stale. When ``active`` returns, that many results are discarded
before the next one passes, so every result that reaches the FIFO answers a
request taken after the link came back. Results pass in the cycle they are
offered. The count is 7 bits at the lookup pipelines (32 contexts and the
output stage) and 6 bits at the exception table (8 results per index and its
pipeline), both above the most results a server can owe, and ``rst`` (the
server's reset) clears both counts. Its ports are given in the following
table.

=============== ===== ======== ================================================
Port            Dir   Width    Function
=============== ===== ======== ================================================
clk, rst        in    1        server domain
active          in    1        link active, seen from the server side
request_taken   in    1        the server took a request in this cycle
in_valid        in    1        result offered by the server
in_ready        out   1        high while discarding, else ``out_ready``
out_valid       out   1        result passed to the FIFO
out_ready       in    1
=============== ===== ======== ================================================

4 Unit Ports
============

4.1 rgmii_mac
-------------

One instance per port. The RX side strips preamble, SFD and FCS, checks the
FCS and writes a 4 KB RX FIFO. The TX side pads to 60 bytes, adds preamble and
FCS, and starts a frame when it is whole in the TX FIFOs or 32 bytes of it
are there. The ports are given in the following table.

================= ===== ====== ==================================================
Port              Dir   Width  Function
================= ===== ====== ==================================================
rgmii_rxc         in    1      RX clock from its pin (module-internal buffer)
rgmii_rx_ctl      in    1
rgmii_rxd         in    4
rx_rst            in    1      RX domain reset, synchronous to rgmii_rxc
rx_clk_out        out   1      buffered RX clock, for clock_reset
tx_clk, tx_clk_90 in    1
tx_rst            in    1      TX domain reset, may assert at any instant
rgmii_txc         out   1
rgmii_tx_ctl      out   1
rgmii_txd         out   4
core_clk          in    1
core_rst          in    1
rx_valid          out   1      RX stream, core domain
rx_ready          in    1
rx_data           out   64
rx_last           out   1
rx_bytes          out   3
rx_error          out   1
rx_trunc          out   1      with rx_error: truncated (overflow or reset)
tx_valid          in    1      TX stream, core domain
tx_ready          out   1
tx_data           in    64
tx_last           in    1
tx_bytes          in    3
tx_error          in    1      abort the frame (sent with a bad FCS)
tx_reset_drop     out   1      pulse per frame lost in a TX domain reset
cnt_valid         out   1      port counter event, core domain
cnt_counter       out   3      counter c = 0 to 7 of the event, see interface 6
cnt_amount        out   16     amount added to the counter
cnt_taken         in    1      the counter bank has taken the last event
================= ===== ====== ==================================================

4.1.1 Transmit path
~~~~~~~~~~~~~~~~~~~

A word from the TX stream goes into the 4 KB TX FIFO (block RAM, ``core_clk``)
or, while that FIFO is empty, straight into the 16-word crossing FIFO (LUT
RAM), which moves it to ``tx_clk``. Words go into the block RAM only once the
crossing FIFO is full, and the bypass opens again only when the block RAM FIFO
has drained, so the order is kept. The crossing FIFO reads with
``FAST_READ = 2``, and its output register holds the word that the
transmitter is sending. The transmitter picks each byte from that register,
reads the word out in its last byte cycle (a last word one cycle after it),
and the next word is in the register for the byte after.

A frame starts when the word at the head of the crossing FIFO is the start of
a frame and one of the following holds: the frame is whole in the TX FIFOs,
the head word is its last word, or the crossing FIFO holds the head word and
four more (the start rule of the specification, 32 bytes behind the head).
The level and the frame count lag a read by up to three cycles, so a start
also waits two cycles after any read, which only matters after a discarded
underrun frame. A word that is not there at the end of the word before it is
an underrun: the frame ends at once with an inverted FCS and TX_ER, and the
rest of it is read out and thrown away.

The stage from the first word that the rebuild offers on an idle port to the
first preamble nibble at the pins is given cycle by cycle in the following
table, for words that follow at one per ``core_clk`` cycle and a ``tx_clk``
edge 1 ns after a ``core_clk`` edge. It comes from a simulation of the two
register slices and ``rgmii_mac`` alone (working tree, Verilator).

========================================================= ========= =========
Step                                                      Before    After
                                                          (ns)      (ns)
========================================================= ========= =========
two register slices in ``relay_core``                     20        20
TX FIFO write, block RAM read and output register         30        0
further words before the start rule holds, one per cycle  30        40
write pointer to the next ``tx_clk`` edge                 2         6
second synchronizer stage                                 8         8
level register                                            8         8
registered level test                                     8         0
``T_IDLE`` to ``T_PREAMBLE``                               8         0
first preamble byte into the output byte register         8         8
TX byte register (FCS insertion stage)                    8         8
output DDR register                                       8         8
TXC a quarter cycle later (``tx_clk_90``)                  2         2
total                                                     140       108
========================================================= ========= =========

Before the change the level counted the word that was moving into the
transmitter's own prefetch register, so the start could come with four words
known instead of five, which is why the further words take 30 ns in that
column. The start rule itself is unchanged. The first preamble byte now
leaves from ``T_IDLE`` and the inter-frame gap counts its 12 bytes in
``T_GAP``.

4.1.2 Completions and TX reset drops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter gives one completion per frame with its kind (sent,
underrun, aborted) and length. The completion flag is loaded at the edge where
the last FCS byte enters the TX byte register, and the toggle takes it at the
next edge, where the output DDR register takes that byte. It crosses to
``core_clk`` as a toggle with the kind and length held beside it, and the core
side captures the held value when the synchronized toggle changes.
Completions are at least 84 ``tx_clk`` cycles apart (a minimum frame with
preamble and gap), and the capture takes four ``core_clk`` cycles. The toggle
is reset by the core reset alone, so a completion in flight survives a TX
reset.

A frame counts as sent exactly when its last byte leaves the pins whole. To
make this hold for a TX reset at any instant, ``tx_rst`` passes through a
two-flop synchronizer and one register (``tx_domain_rst``), and every TX part
of the MAC takes that register: the transmitter, the read side of the
crossing FIFO, the TX FIFO and the frame counts. The core reset presets the
three flip-flops asynchronously, which covers a board reset and a lost PLL.
The TX_EN and TX_ER registers and the completion flag take
``tx_domain_rst`` as a synchronous reset, so they all see it at one edge.
The output DDR register does not take it, so the byte it holds leaves whole,
and the pins are idle from the next edge. The DDR register is reset by the core reset alone. A TX
reset thus acts three or four ``tx_clk`` cycles after ``tx_rst`` rises.

The MAC testbench asserts ``tx_rst`` at 128 instants 0.5 ns apart, over
eight ``tx_clk`` cycles at the end of a 60-byte frame. At each one it checks
that the frame is either whole on the pins and counted as sent, or cut and
given one ``tx_reset_drop``.

The core side counts the frames that it has started and that have neither
completed nor been counted as dropped. Eight cycles after the TX FIFO reopens
after a TX reset, every such frame started before the reopen is counted as a
drop, and one ``tx_reset_drop`` pulse follows for each.

4.1.3 Port counter events
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight port counters has a small register of recent increments.
One counter per cycle in turn moves its recent increments, with the increment
of that cycle, into its 16-bit pending amount in an 8 x 16 LUT RAM. In the
same step a nonzero amount is sent as an event when the lane to the counter
bank is free, and its RAM word is cleared. Turns go round robin from the
counter after the last one sent, events are at least 32 cycles apart and one
is outstanding at a time. The widths are given in the following table.

=== ============== ================ =========================================
c   Counter        Recent register  Most in eight cycles
=== ============== ================ =========================================
0   RX frames      4 bits           8
1   RX bytes       7 bits           64
2   RX FCS errors  4 bits           8
3   RX truncated   12 bits          1,023 after an RX reset, plus 8
4   TX frames      flag             1 (completions are 84 ``tx_clk`` apart)
5   TX bytes       flag             the held completion length, 2,047
6   TX underruns   flag             1
7   TX reset drops 4 bits           8
=== ============== ================ =========================================

A counter with an amount waits at most for seven other events of at most 40
cycles (32 cycles of gap and up to 8 to reach its turn), so every increment
reaches the bank within about 330 cycles, and 16 bits hold 330 cycles of any
increment. The MAC testbench fails any increment that has not reached its
bank model after 336 cycles. The earlier scan sent the counter at the same
scan position after every gap of 32 cycles, so a busy counter could hold the
others back. In the MAC testbench on 8647350 (seed 1) one of them waited
3,359 cycles.

The data of a truncation end marker on the RX stream is not defined. Only its
flags (``rx_trunc``, ``rx_error``, ``rx_last``, zero ``rx_bytes``) count.

4.1.4 Size
~~~~~~~~~~

The cells of ``rgmii_mac`` synthesized alone with ``synth_ecp5 -noflatten``
(Yosys, every submodule counted on its own, so outputs that the MAC leaves
unused still count) are given in the following table, for commit 8647350 and
the working tree on it. LUTs count a CCU2C as two and a TRELLIS_DPR16X4 as
six.

============================== ================== ==================
Submodule                      8647350            working tree
                               LUTs / FF          LUTs / FF
============================== ================== ==================
``rgmii_mac`` own logic        714 / 383          464 / 281
``rgmii_tx``                   291 / 246          218 / 90
``rgmii_rx``                   210 / 169          103 / 169
RX FIFO (``async_fifo``)       221 / 216          221 / 216
TX crossing FIFO               212 / 214          199 / 143
completion FIFO                127 / 102          \-
``tx_fifo``                    73 / 102           62 / 94
``count_sync`` (3)             104 / 137          104 / 137
CRC, DDR and reset cells       106 / 68           106 / 65
total                          2,058 / 1,637      1,477 / 1,195
============================== ================== ==================

The total falls by 28% in LUTs and 27% in flip-flops. Flattened, as
``make ooc-mac`` synthesizes it, the MAC falls from 1,677 LUTs and 1,607 FF to
1,292 LUTs and 1,177 FF (23% and 27%). In the whole design (``make synth``
and ``make full-resources``), the eight MACs with their stream slices and
injection muxes in ``relay_core`` take 13,564 LUTs and 14,901 FF, against
16,769 and 18,365 at 8647350 (19% less of each).

4.2 ingress_arbiter and payload_buffer
--------------------------------------

The arbiter moves 32-byte cells (four words) round-robin from the four RX
streams into the payload buffer, where port *p* owns words 512p to 512p + 511.
It pulls a cell from a port only when its ring has room. It keeps the start of
each frame of a ring in arrival order and advances the free pointer over frames
that have been released, in any order. The ports are given in the following
table.

================= ===== ====== ==================================================
Port              Dir   Width  Function
================= ===== ====== ==================================================
rx_*              \-    4x     the four RX streams (valid, ready, data, last,
                               bytes, error, trunc)
pb_wr_en          out   1      payload buffer write
pb_wr_addr        out   11     {port, word}
pb_wr_data        out   64
sn_valid          out   1      snoop of every word written
sn_port           out   2
sn_first          out   1      first word of a frame
sn_last           out   1
sn_index          out   9      word index within the frame
sn_start          out   9      ring word of the frame's first word
sn_data           out   64
sn_bytes          out   3
end_valid         out   1      frame end event, two cycles after the last word
end_port          out   2
end_start         out   9
end_len           out   14     frame length in bytes, FCS removed
end_error         out   1
end_trunc         out   1
rel_a_valid       in    1      release from admission (dropped frame)
rel_a_port        in    2
rel_a_start       in    9
rel_b_valid       in    1      release from frame_rebuild (sent frame)
rel_b_port        in    2
rel_b_start       in    9
================= ===== ====== ==================================================

``payload_buffer`` is 2048 x 64 in block RAM with one write port
(``wr_en, wr_addr[10:0], wr_data[63:0]``) and one read port
(``rd_en, rd_addr[10:0], rd_data[63:0]``) whose data appear two cycles after
the address.

The word index and the ring start of the next word of every port are held
per port and advanced at its grant, so the snoop fields are taken from
registers through the port select. The snoop port and word are reset with
``sn_valid``, which keeps them apart from the buffer write registers in
synthesis, so that each copy is placed beside its own loads.

4.3 header_parser
-----------------

The parser follows the snoop stream with one context per ingress port. It
writes words 0 to 7 of every frame into the header store (4.9.1) and emits
exactly one descriptor record (4.9.2) per frame, in frame order per port, one
cycle after the frame's last snoop word. The arbiter delays its end event by
two cycles, so the record is never later than the end event, and the payload
buffer, which writes each word one cycle after the snoop from a register
beside each byte-lane block RAM, holds every word of the frame when the end
event is seen.

Its other ports are ``sn_*`` (in), ``desc_valid``, ``desc_data[72:0]`` and
``key_data[54:0]`` (out, no ready: the tracker takes one per cycle, 4.11),
``hs_wr_en``,
``hs_wr_addr[7:0]`` and ``hs_wr_data[63:0]`` (out, header store write),
``port_mac[191:0]`` (own MAC of the four ingress ports), ``relay_ipv4[31:0]``,
``mtu[10:0]`` (IPV6_MTU, downstream only),
``dmr[127:0]`` and ``dmr_len[7:0]`` (upstream only) and ``enable``. With each
record it also emits ``sum_valid``, ``sum_port[1:0]`` and ``l4_sum[15:0]``,
the ones' complement sum of the L4 segment (from the L4 offset to the end of
the IP packet, Ethernet padding excluded), used for UDP with a zero checksum
and for ICMP messages.

An ICMP error is checked against the rules of the specification (ICMP
errors) as its quote passes, and its record describes the quoted packet
(4.9.2). The L4 sum restarts at the start of the word that holds the inner
L4 header (byte 56 downstream, 96 or 104 upstream), so the byte mask is not
changed, and the rebuild takes the six header bytes of that word off again.
Downstream the sum stops at the cut of the message (byte 1,254, or 1,246 with
an inner fragment). The lookup port is the inner port,
from word 7 or 8 downstream and word 13 or 14 upstream. Upstream the outer
IPv6 source (words 2 to 4) is kept per port in a 16 x 64 LUT RAM and read back
for words 10 to 12, which hold the inner destination at the same byte
offsets, and the inner source (words 8 to 10) is compared with the DMR
prefix. Both compares run one cycle behind the snoop word, from the
registered word (``hs_wr_data``). A frame whose last word follows word 12 in
the next cycle has its verdict formed before the last compare, so that
compare is applied to the registered record, where a mismatch replaces the
verdict with ``DROP_MALFORMED`` (``late_*``).

The running sum of a port is cleared where it is stored, after the first word
of a frame and after the word ahead of a restart, and the restart is decided
one word early, so the word loop reads the stored pair without a clear.
Downstream the pair after word 3 is kept apart for the IPv4 header check,
which is made for every port ahead of the port select and, like the late
compare, is applied to the registered record. The word compares of the byte
mask and of the IP length test for the next word of a port are made one word
ahead and kept per port. Downstream the end mark is written at word 2, so the
flags for word 3 are taken from the total length there. The record carries
the address part of the flow hash, and the port bytes are folded in behind
the record register.

4.4 admission
-------------

The admission takes the records, sums and end events from the fragment
tracker (4.11), four cycles after the parser and the arbiter. It keeps a
descriptor queue per ingress port, issues the lookup
requests with a tag and the reset epoch, pairs each result with its frame
(results return in request order), waits for the frame end, and then either
drops the frame (counted, ring released) or places a job in the queue of its
egress port. Egress is the paired port while it is in service, otherwise a
flow hash over the ports in service. A job for a full egress queue is dropped
as egress-congested. When ``lookup_epoch_bump`` pulses (the lookup or SRAM
domain was reset), every frame waiting for a result is dropped as lookup-lost
and results with an old epoch are discarded. The job layout is given in the
following table (``JOB_*``).

========== ====================================================================
Bits       Field
========== ====================================================================
1:0        ingress port
10:2       ring start word
24:11      frame length in bytes
32:25      L4 protocol (inner protocol of an ICMP error)
39:33      L4 offset (inner L4 offset of an ICMP error, 62 downstream, 102 or
           110 upstream, which marks the job as an error)
40         fragment (inner packet of an ICMP error)
41         first fragment (inner packet of an ICMP error)
49:42      rule_id
305:50     upstream: ``{dst4, src4}`` in bits 113:50; downstream: ``{dst6, src6}``
321:306    L4 segment sum from the parser
329:322    upstream ICMP error: traffic class of the outer IPv6 header; zero
           downstream
334:330    upstream ICMP error: bits 1:0 of the ICMPv6 type in 334:333 and bits
           2:0 of the ICMPv6 code in 332:330; zero downstream
========== ====================================================================

The ``JOB`` word is assembled in the rebuild from the job beats (4.9.6).

4.4.1 Ports
~~~~~~~~~~~

The admission has the parameters ``DIRECTION`` and ``QUEUE_DEPTH`` (jobs per
egress queue, 1 to 3, default 3). Its ports are given in the following table.

====================== ===== ========= =========================================
Port                   Dir   Width     Function
====================== ===== ========= =========================================
clk, rst               in    1         ``core_clk`` and the unit's reset copy
desc_valid, desc_data  in    1, 86     descriptor record (4.9.2), no ready
end_*                  in    \-        frame end event (valid, port, start,
                                       len, error, trunc)
sum_*                  in    \-        L4 segment sum (valid, port, l4_sum)
hs_rd_en, hs_rd_addr   out   1, 8      header store read, address
                                       ``{port, slot, word}``, registered
hs_rd_data             in    64        header store word, one cycle after
                                       ``hs_rd_en``
req_valid, req_data    out   1, 72     request beats, registered
req_ready              in    1         request FIFO ``wr_ready``
req_free               in    10        request FIFO ``wr_free``
req_active             in    1         request FIFO ``wr_active``
res_valid, res_data    in    1, 72     result beats from the result FIFO
res_ready              out   1         registered
res_active             in    1         result FIFO ``rd_active``
lookup_epoch_bump      in    1         pulse after a lookup or SRAM reset
port_service           in    4         egress ports of the other side in
                                       service
job_valid, job_egress, out   1, 2, 72  job beats, registered, no ready
job_data
job_done               in    4         pulse per head when its frame is done
rel_a_*                out   \-        release of a dropped frame
cnt_valid, cnt_index   out   1, 12     counter event
upd_valid, upd_index,  out   1, 9, 5,  first fragment's decision, registered
upd_reason, upd_egress       2
upd_ready              in    1         tracker has room for an update
qry_valid, qry_port,   out   1, 2, 9,  follow query of a later fragment,
qry_index, qry_free,         1, 8      registered
qry_check
ans_*                  in    \-        follow answer (valid, port, pending,
                                       verdict, egress)
====================== ===== ========= =========================================

4.4.2 Requests
~~~~~~~~~~~~~~

A record with the verdict ``V_TRANSLATE`` is issued when it arrives, with the
tag ``{port, seq}`` and the epoch, if the command queue (eight commands) has
room and ``req_free`` is at least 64. An inactive FIFO reports no free beats,
so a frame whose record arrives while the lookup side is in reset, or before
its FIFO is active again, is not issued. A record that is not issued is marked
lost, and its frame is dropped as lookup_lost when it is decided.

The builder starts a command only while ``req_active`` is high and reads one
header store word per cycle, ``w[2]`` to ``w[6]`` upstream and ``w[3]`` and
``w[4]`` downstream, so back-to-back commands take five and two cycles. Each
word is registered once behind the block RAM before it is realigned. The
builder does not wait for ``req_ready``, because the issue rule leaves at least
62 free beats for the at most 36 beats that the queue and the message in
progress owe, so the FIFO never fills while it is active. While ``req_active`` is low the FIFO is empty, so no
message is started and the remaining beats of a message in progress are not
written. The lookup side never receives part of a message.

The command queue is a 16-row LUT RAM that holds at most eight commands, so
the row at the write pointer is never queued and is written on every cycle,
and only the pointer waits for the issue test. A command is queued without
its epoch. Every command left in the queue belongs to the current epoch
(4.4.3), so the builder joins the epoch register to it at the read.

A record is written into its descriptor queue a cycle after it arrives, from
registers, and the decision counts the row from the following cycle. A
frame with a lookup result is decided after the result, which takes longer,
so only a frame decided without one (no lookup, or lookup lost) is decided a
cycle later. The full flag of
the arriving record's port is selected into the input register from the
flags as they will be, so the queue and issue logic start from registers.

4.4.3 Lookup loss
~~~~~~~~~~~~~~~~~

``lookup_epoch_bump`` advances the epoch. Every queued command that the
builder has not started is dropped, except one issued in the bump cycle,
which already carries the new epoch. A message that is being written is
completed, and its result returns with the old epoch and is discarded. A frame
whose record carries an old epoch is dropped as lookup_lost when it is decided,
unless its port holds or is taking a result. The crossing FIFOs are reset only
with the admission or with the lookup side, and a lookup or SRAM reset always
bumps the epoch, so the frame of a message cut by a FIFO reset is dropped by
that bump.

Commands already queued wait while the request FIFO is not active, until the
bump that comes with the reset drops them. As a guard, a command
must be read before the parser reuses its header store slot, which happens no
sooner than 40 cycles after its record reaches the admission (4.9.1). When commands have waited 32
cycles for an inactive FIFO, the admission advances its own epoch exactly as
for ``lookup_epoch_bump``, so their frames are dropped as lookup_lost and a
later result of theirs is discarded.

4.4.4 Results
~~~~~~~~~~~~~

``res_ready`` is registered and is low only while a header of the current
epoch waits, either for its port, whose park still holds a result, or for one
cycle when no address slot was free in the cycle before. A header of an old
epoch is taken in the cycle it is offered, and its address beats are consumed
and dropped, so an old result never waits behind a parked one. A header in the
cycle of an epoch bump counts as old, and a result whose last beat has not
arrived at a bump is cut: its port and slot are given back and its remaining
beats are consumed unstored, so a result is paired only when all its beats
arrived in one epoch. A current header
sets its port busy when it is taken, a translated result takes the lowest free
slot of the address store, and the park holds the verdict, rule_id, tag and
epoch from the last beat on. The sixteen slots cover the four parks and twelve
queued jobs (``QUEUE_DEPTH`` 3). If the result FIFO stops being active inside
a result, its port and slot are given back.

4.4.5 Jobs
~~~~~~~~~~

A queue entry holds job beat 0 and the address slot. One job is sent at a
time. The loader picks the lowest egress queue that holds a job and whose head
is free, reads the entry and then one address word per cycle, and registers
each word once behind the block RAM. The next job is picked so that its first
beat follows the last beat of the job before, so jobs leave every two cycles
upstream and every five downstream. A head is counted busy from its pick, two
cycles before the first beat, until ``job_done``. An entry counts in the fill
of its queue until its last address word has been read, and its slot is
released then.

4.4.6 Latency
~~~~~~~~~~~~~

The latencies in ``core_clk`` cycles with an idle builder and loader are given
in the following table. They are counted from the register stages.

========================================================== ======== ========
Path                                                       Up       Down
========================================================== ======== ========
record at ``desc_valid`` to the last request beat written  10       7
last result beat taken to its park                         1        1
last result beat to the first job beat, frame end present  7 to 10  7 to 10
========================================================== ======== ========

The range of the last row is the wait for the decision rotation over the four
ingress ports.

4.4.7 Fragments
~~~~~~~~~~~~~~~

A record whose tracker action is ``TRK_FIRST`` is decided only while
``upd_ready`` is high, and its decision is sent as an update with the drop
reason (``V_TRANSLATE`` for a translated frame) and the egress queue. A queued
first fragment whose record has the too-big bit set (4.9.2) is sent as
``DROP_TOO_BIG``, because the rebuild drops it after the update. A first
fragment dropped at a full descriptor queue is sent with its overflow reason
when ``upd_ready`` is high in that cycle, and otherwise its entry stays
pending until the tracker's idle timeout.

A record whose action is ``TRK_FOLLOW`` or ``TRK_FOLLOW_FREE`` is decided only
with a final follow answer for its port. When it is the head of its port and
its own result is parked or lost, the admission sends a query from the
snapshot stage with the record's entry index and check byte, and sets the
port's query flag, so each port has at most one query outstanding. A final
answer is kept for the port until its decision. A pending answer clears the
flag, so the next turn of the port asks again, and the 20th pending answer
is taken as ``DROP_FRAG_NO_ENTRY``. The decision of a follow record takes its
egress from the answer, and its drop reason comes after fcs and truncated and
the record's own verdict, as the answer's verdict when that is a drop,
otherwise ``DROP_FRAG_FOLLOW`` when its own lookup did not translate.

4.5 frame_rebuild
-----------------

The rebuild takes the head job of any egress queue whose context is free,
reads the frame from the payload buffer, writes the new Ethernet and IP header,
fixes the checksums, realigns the payload and streams the frame to the TX
stream of that egress port, interleaving cells of the four egress contexts. Its
ports are ``job_valid``, ``job_egress[1:0]``, ``job_data[71:0]`` (in, job
beats), ``job_done[3:0]`` (out, one pulse when the frame of a head is
finished), ``pb_rd_en``, ``pb_rd_addr``, ``pb_rd_data``,
``tx_*`` for four ports, ``rel_b_*`` (out), ``own_mac[191:0]`` and
``next_hop_mac[191:0]`` of the egress ports, ``mtu[10:0]``, ``dmr[127:0]``
and ``dmr_len[7:0]``, and
``cnt_valid[1:0]``, ``cnt_index[23:0]`` (slot 0 translated or the drop reason,
slot 1 translated by rule). Slot 1 also carries the counters 0x400 to 0x402,
each from a small count of pending events that is sent in a cycle without a
per-rule event. The ports of the reply path are given in the following table.
The downstream instance drives the quote and request ports, the upstream
instance takes the relay frames, and the other ports are tied off.

==================== ===== ====== ==================================================
Port                 Dir   Width  Function
==================== ===== ====== ==================================================
quote_valid          out   1      header word 1 to 5 of a frame on the rebuild's
                                  return path, no ready
quote_context        out   2      egress context that reads the word
quote_index          out   3      word index within the frame
quote_data           out   64
reply_valid          out   1      fragmentation-needed request, held until taken
reply_context        out   2      context of the too_big frame
reply_port           out   2      its ingress port
reply_taken          in    1      pulse: the request is finished
reply_dropped        in    1      with ``reply_taken``: dropped (no token or room)
inject_valid/ready   \-    1      relay frame stream, valid and ready
inject_port          in    2      egress port, held for the whole frame
inject_data          in    64
inject_last          in    1
inject_bytes         in    3      as ``tx_bytes``
==================== ===== ====== ==================================================

4.5.1 Fragments
~~~~~~~~~~~~~~~

The length step marks a downstream frame as split when it is a fragment or
its IPv6 result exceeds the MTU, and carries the fragment payload size in
words, ``(mtu >> 3) - 6``, with the frame, so that an MTU write cannot change
it midway. Every fragment keeps the half-word realignment of the unsplit
frame, because the Fragment header is one whole word. It is sent between
header phases 5 and 6 (``fragment_word``), and phase 6 then takes the last
six bytes of the Fragment header in place of the low destination bytes. The
last word of a fragment that is not the final one keeps its input word, whose
lower bytes start the next fragment (``tail_keep``). The context then steps
its bases (bytes left, offset, output and input word counts) by one fragment,
waits 3 cycles in ``S_NEXT`` for the registered values of the next fragment
and starts again at phase 0 without new reads. L4 fields are edited only in
the first fragment of a frame whose offset is zero. ``done_extra`` counts the
fragments after the first.

Upstream, a fragment (job bit 40) is never split. It is read and realigned as
an unfragmented frame whose L4 data start one word later, behind the Fragment
header. The return register copy of its context counts body words from word
7 instead of 6, so the Fragment header word never enters the input buffer.
The changes in the length step and the context are given in the following
table.

======================== ================================ ==================
Value                    Unfragmented                     Fragment
======================== ================================ ==================
L4 length                payload length                   payload length - 8
IPv4 total length        payload length + 20              payload length + 12
output frame length      payload length + 34              payload length + 26
words taking a new       input words - 3                  input words - 4
input word
header words awaited     9                                10
UDP, TCP checksum word   7, 8                             8, 9
identification, flags    counter and DF (above 1,260      word 7: low 16 bits
                         bytes)                           of the identification,
                                                          M flag and offset
======================== ================================ ==================

The identification and the flags word (``id_field``, ``flag_field``) are
loaded with the frame lengths for an unfragmented frame and from word 7 for a
fragment, and the flags word enters the header checksum as a term of its own.
The identification counter does not advance for a fragment. The L4 fields are
edited only when the job is not a later fragment (job bits 40 and 41).

4.5.2 Fragmentation-needed requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context whose frame is dropped as too_big holds its finished frame, and the
ring release, until the reply queue has taken the request, because the next
job of the context would overwrite its quote words in the reply queue. One
request is offered at a time, the lowest waiting context first. A too_big
later fragment (``done_later``, a nonzero offset in the IPv4 header of the
context) is dropped without a request and does not hold its context.

4.5.3 Relay frames
~~~~~~~~~~~~~~~~~~

The upstream instance tracks, per egress port, whether a frame of its context
is between its first and last word. A relay frame for the port takes the
port only outside a frame and in a cycle in which the context moves no word,
and gives it back after its last word. While the relay frame owns the port the
context's ``tx_ready`` is held low, so its next word waits. A relay frame is
counted (0x401) when its last word is taken.

4.5.4 ICMP errors
~~~~~~~~~~~~~~~~~

A job whose L4 offset is that of an inner L4 header (job bits 39:33) is an
ICMP error, and its protocol and fragment bits are those of the inner
packet. The return path works out what every context needs once, as the
header words pass: the mapped type, code and parameter field (words 4 and 5
downstream, the job's type and code with word 7 upstream) and the inner peer
address in or out of the
DMR format with its sum (word 7 downstream, words 9 and 10 upstream).
Upstream it also sums the inner IPv4 header checksum per context as the
fields pass (words 7, 8, 10 and 13), and the address fold takes the inner
addresses (words 8 to 12) in place of the outer ones. Downstream, the head
assembly also sums the destination half of the job addresses, the inner
source, for the error sums below.

The context sends the error's own headers as extra words between two header
phases, in place of a Fragment header word, without advancing the phase:
six downstream between phases 5 and 6 (seven with an inner Fragment header),
from the ICMPv6 header to the inner destination, and three upstream between
phases 3 and 4, from the ICMPv4 header to the inner IPv4 source. The next
phase carries the last bytes of the inner destination or inner Fragment
header downstream, and of the inner IPv4 addresses upstream, beside the first
two bytes of the inner L4 header. The inner L4 data keep their word
alignment, so ``moved`` takes whole input words, and the input buffer starts
one word ahead of them (word 6 downstream, 11 or 12 upstream), which the
priming pop takes. Upstream the inner L4 header then lies as a downstream L4
header lies two phases later, so it takes the downstream field shapes.

No context reads word 0, because no output word takes the destination MAC.
An upstream error also skips word 1 and words 3 to 6, because its job brings
the traffic class and the ICMPv6 type and code (4.9.2), and only a
translated frame needs the outer addresses for its L4 checksum. Before its
lengths are loaded a context reads up to word 4, and an upstream error up to
word 13, which every translated error holds. Header reads go ahead of the
body reads of the other contexts (``read_head``), and the burst of a context
ends with its last header read (``read_final``), so that the header of the
next context is not held behind body reads.

The header of an upstream error ends at the inner addresses (word 12, or 13
behind an inner Fragment header) when its inner L4 header is left as it is
(a later fragment, or TCP cut before its checksum), and otherwise at the
inner check word, one word later for UDP and echo and two for TCP. Its
message words, defined below, lead: their reads go ahead of every other
header read (``read_lead``), and a burst also ends with the last of them. The
error starts streaming once its message words are in, and its remaining
header reads keep their place ahead of body reads while it streams. The
changes against an ordinary frame are given in the following table.

======================== ============================ ==============================
Value                    Downstream error             Upstream error
======================== ============================ ==============================
output frame length      total length + 54 (+ 8 with  payload length + 14 (- 8 with
                         a Fragment header), at most  an inner Fragment header)
                         1,294
input words read         1 to byte 1,254 (1,246) at   all but 0, 1 and 3 to 6
                         most
header words awaited     10                           message words to stream,
                                                      header words for the later
                                                      words: 15 (16) for a TCP
                                                      edit, 14 (15) for a UDP or
                                                      echo edit, else 13 (14)
words taking a new       input words - 1              input words - 8 (- 9)
input word
checksum steps           11                           11
checksums                inner L4; ICMPv6 with its    outer IPv4 header; inner L4;
                         pseudo-header                ICMPv4
======================== ============================ ==============================

The outer ICMP checksum is formed from the parser's sum, less the six
header bytes at its start, and the new header fields. An inner TCP, UDP or
echo checksum edit keeps the sum of its segment and pseudo-header, so the
edit changes the message sum by the difference of the two pseudo-headers
only, and the inner IPv4 header with its own checksum sums to zero, which
removes every term that would wait for another checksum. The inner L4 fields
are edited only when the job is not a later inner fragment and, for TCP,
when the quote holds the checksum (18 bytes, ``size_short_tcp``).

The terms that come from the header words and the job are summed once on the
return path rather than in every context. Each header word of an error is
followed for three cycles, until the values worked out from it are in
(embedded address sum and MTU downstream, mapped fields and inner source
upstream), and then gives up to four terms to each of two sums of its
context: the inner L4 sum and the message sum (ICMPv6 downstream, ICMPv4
upstream). The sum of each word goes to the context's checksum adders in
``S_HEAD`` or in the first two steps of ``S_STREAM``, in which an error has
no terms of its own. The first beat of a job flushes the words of its
context from this path, because the words of a dropped frame can still be
on their way when the next job starts.

Downstream, the message sum holds the terms of an unedited inner L4 header.
An edit changes the message by the new inner checksum less the old one and
by the new echo type less the old, so the context adds the complement of
its folded inner L4 sum, the complemented old check word and, for an echo,
the type term, in steps 5 to 7 when it edits the inner L4 header. The
payload length term is added in step 5 with the old check word, and
``calc_done`` is set at step 10.

Upstream, the return path adds the change of an edit to the message sum
itself, as the old pseudo-header less the new: the complements of the inner
L4 terms of words 8 and 10, and the old inner addresses from the fold of
words 8 to 12 in the last lane, which no message term of those words uses.
The echo type changes the inner sum and the message sum alike, and the old
and new inner checksums drop out, so the message sum needs no word after the
inner word (12, or 13 behind an inner Fragment header). These terms are
added only for a context that edits (``l4_editing``), which is final once
the lengths are loaded, before word 8 returns. A zero UDP checksum, which
stays as it is, is found only in word 13, so for a zero UDP checksum the
context adds its inner sum back in steps 6 and 7, after every header word,
and the edit cancels. The upstream steps of an error are given in the
following table.

========== ======================================= ==================================
Steps      Upstream error terms                    Run when
========== ======================================= ==================================
0 to 5     IPv4 header: version and class, total   the frame lengths are loaded
           length, TTL and protocol, address sum,
           identification, flags
6 and 7    message: inner L4 sum (low half, then   the message words are in, or every
           carries) to undo a zero UDP checksum    header word to undo
8 to 10    none, carries only                      step 8 once the sums of every
                                                   header word are in
========== ======================================= ==================================

The message words are those up to the inner word, and for a UDP edit up to
the UDP checksum (word 13, or 14 behind an inner Fragment header), because
that checksum decides whether the edit is undone. ``message_done`` is set
four cycles after the sum of the last message word, at step 8 at the
earliest, when the IPv4 header and message sums are final, and lets out
word 3 and the three extra words of every upstream error. The undo terms of
steps 6 and 7 are in the message sum one cycle after step 8 starts, and
their carry is folded back in the next cycle, before the first extra word,
which holds the ICMPv4 checksum, is formed. ``calc_done`` is set at step 10
and lets out the later words, which carry the new inner L4 checksum.

The length unit gives the count of message words with the other lengths
(``size_message_need``, at most the read limit), so that a context compares
its count of returned words with registers only. The count with this cycle's
return is a select between two compares, of ``returned`` and of a register
that holds ``returned`` + 1. The undo decision (``edit_undo``) is registered
from the check word beside ``udp_zero``; it is read only in steps 6 and 7,
long after the job's flags last changed, and a simulation check compares it
there with its inputs.

4.5.5 Checksum steps
~~~~~~~~~~~~~~~~~~~~

A context sums its checksums one term per cycle into each of its
accumulators (L4, IPv4 header, and the ICMPv4 message of an upstream error).
Every term passes a register before its add and the carries are folded back
in every cycle. ``calc_done`` is set at step 8 of a translated frame, two
steps after the last term is added, when no carry is left. The header words
ahead of the first word with a new checksum (word 3 upstream, 7 downstream)
are sent without waiting for ``calc_done``.

The steps of a translated frame run in ``S_HEAD`` as soon as the values they
read are in, so that the sums are final by the time the first checksum word
is due. Downstream every step waits until every header word is in
(``head_full``). The upstream steps and their conditions are given in the
following table.

========== ======================================= ==================================
Steps      Upstream terms                          Run when
========== ======================================= ==================================
0 to 3     IPv4 header: version and class, total   the frame lengths are loaded, so
           length, TTL and protocol, address sum.  words 0 to 2 are in
           L4: address sum, or ICMP length and
           0xFFC5
4 and 5    IPv4 header: identification, flags.     every header word is in
           L4: check word, echo type
6 to 8     none, carries only                      every header word is in
========== ======================================= ==================================

With header words read back to back, ``head_full`` is true one cycle after
the last header word returns and streaming starts three cycles after that.
Upstream, ``calc_done`` is then set in the sixth cycle after the last header
word returns, in time for word 3 in the fourth streaming cycle, so the MAC
gets its four start words without a gap. Downstream, the terms choose between
the zero-checksum UDP case and the others from the captured check word
itself, because the registered ``udp_zero`` would come a cycle too late. The
words of the old-address fold land in the upstream L4 sum as a third operand
beside the step's term, and all of them arrive in ``S_HEAD``. The address sum
gives each context a fold word register of its own, zero but for that
context's words, so the fold enters the add without a select.

An ICMP error runs its steps in ``S_HEAD`` and ``S_STREAM`` as given in
4.5.4, steps 0 to 4 as soon as its lengths are loaded. Downstream, step 5
waits for the cycle after the sum of the last header word, so that step 6
finds the whole inner sum in the accumulator. In simulation,
``frame_rebuild`` reports a context that sums before its job and address sum
are complete, that takes a fold word outside ``S_HEAD``, or that takes an
error sum after its inner sum was taken in step 6. Upstream it also reports
an error sum after step 8, a message term after ``message_done`` and an
edit term of word 8 or 10 before the lengths are loaded.

4.5.6 Header field loads
~~~~~~~~~~~~~~~~~~~~~~~~

The work on a returned header word that is the same for every context is
done once on the shared return path. The copy of the return register of each
context carries, beside the word, the field loads decoded from the tag (word
index, and the class, error and fragment bits of the context that reads the
word). A context loads its header registers from its copy of the word, or
from a field worked out on the path: the L4 checksum (``field_check``), the
hop limit or TTL less one (``field_hop``), the echo flags (``field_echo``)
and the inner payload length (``field_payload``). The loads are given in the
following table, with the words of an error in parentheses.

============= ================ ================ ===================================
Load          Downstream word  Upstream word    Fields
============= ================ ================ ===================================
class         1                1 (none, from    traffic class or type of service
                               the job)
hop           2                2                hop limit or TTL, DF; downstream
                                                also identification, M flag and
                                                offset
old address   3 and 4          none             old IPv4 source and destination
type          4 (7)            6 (12, 13)       echo request and echo flags
check         4 to 6 (8, 9)    7 to 9 (13 to    L4 checksum
                               15)
inner A       5                7                inner class; downstream also
                                                identification, payload length
inner B       6                8                inner hop limit or TTL; downstream
                                                M flag and offset, upstream
                                                payload length
inner C       7                13               downstream inner peer address;
                                                upstream M flag, offset and
                                                identification
fragment      none             7                identification and flags of an
                                                upstream fragment
============= ================ ================ ===================================

4.6 lookup_pipeline
-------------------

The lookup pipeline chains ``trie_engine``, the rule table and
``address_shifter``, sends the exception request, holds each lookup's context
in order until its exception result returns, and completes the check or
address build. It accepts one request per ``lookup_clk`` cycle. Its ports are
given in the following table.

================= ===== ======== ================================================
Port              Dir   Width    Function
================= ===== ======== ================================================
clk, rst          in    1        lookup_clk and its reset
req_valid/ready   \-    1        request stream (``UPREQ`` or ``DNREQ``)
req_data          in    REQ_W
res_valid/ready   \-    1        result stream (``UPRES`` or ``DNRES``)
res_data          out   RES_W
exq_valid/ready   \-    1        exception request stream (``EXREQ``)
exq_data          out   85
exr_valid/ready   \-    1        exception result stream (``EXRES``)
exr_data          in    74
mgmt_clk          in    1        core_clk
mgmt_rst          in    1
mgmt_we           in    1        trie or rule register write, core domain
mgmt_addr         in    20       word address bits 19:0
mgmt_wdata        in    32
target_gen        in    1        core-domain level, active generation (writes
                                 go to the other)
commit_gen        in    1        ``lookup_clk`` level from ``commit_control``
drained_gen       out   1        ``lookup_clk`` level, generation whose lookups
                                 have all left with their results
dmr               in    128      core-domain registers, loaded at commit
dmr_len           in    8
================= ===== ======== ================================================

``commit_control`` holds the target generation for both pipelines, takes
``commit_req`` (a core-domain pulse, ignored while commit_pending is set),
passes the target through the one synchronizer that feeds ``commit_gen`` of
both pipelines, and brings their ``drained_gen`` back to ``core_clk`` for
``commit_pending`` and ``active_gen`` (clock and reset plan, 4.4).

4.6.1 Walk and exception request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trie_engine`` walks one stride-4 level in two ``lookup_clk`` cycles. In the
address cycle the child address is formed from the node word held by the
level above, and in the capture cycle the node word is registered, the base of
the nibble's group is picked, and the pending match of the level above is
settled into the best match. The root address depends only on the
generation, so the root is read with ``root_gen``, the generation that the
request registers take at the same edge, and level 0 starts from the request
registers. The last level holds only full-length prefixes (int bit 0), so its
node word is registered straight into the result register beside the settled
match, and the result leaves that register combinationally to the rule memory
address. The walk therefore takes 2L - 1 cycles after the request register
for L levels.

The exception key is formed in shifter stage S1 and leaves from there, one
cycle ahead of the context that is written into the context FIFO. Its tag
counts the contexts written so far, including one written in the same cycle,
so it equals the sequence number of its own context. A key that finds the
exception request FIFO empty goes to the crossing in the cycle it is formed
and is stored only if the crossing does not take it at once. The latencies in
``lookup_clk`` cycles are given in the following table. The totals are those
of ``make test-lookup`` on the working tree based on d1aa9e9 (first exception
request after the first acceptance), whose downstream case of seed 1 counts
one cycle more.

=================================================== ======== ========
Step                                                Up       Down
=================================================== ======== ========
acceptance to the request registers                 1        1
walk, 2L - 1                                        33       17
rule read                                           1        1
shifter stages R and S1, exception request out      2        2
acceptance to the exception request                 37       21
=================================================== ======== ========

4.7 exception_table
-------------------

``exception_table`` serves both pipelines' exception requests from the SRAM and
the stash, and carries out the management operations between lookups. Its
ports are ``clk`` (``sram_clk``), ``capture_clk``, ``rst``, ``up_req_*``,
``up_res_*``, ``dn_req_*``, ``dn_res_*`` (streams in the SRAM domain), the core
domain management side ``mgmt_clk``, ``mgmt_rst``, ``op_start`` (pulse),
``op_word[31:0]``, ``stage[143:0]``, ``op_busy``, ``op_cut``,
``read_data[143:0]``, ``barrier_start`` (pulse), ``barrier_done``, and the SRAM
pins ``sram_ck``, ``sram_addr``, ``sram_dq`` (as ``dq_out``, ``dq_oe``,
``dq_in``), ``sram_we_n``, ``sram_bw_n``, ``sram_ce_n``, ``sram_adv_ld_n``,
``sram_oe_n``, ``sram_cke_n``.

4.8 register_bus
----------------

``register_bus`` holds the SPI target, the global registers, the counter bank
and the head of the register link. Every other register sits in a register
client beside the logic that it configures, so no register path is wide or
spans the die. The SPI target turns each data word into one request on the
link, and each client decodes its own addresses. The clients are given in the
following table.

======================== ========================= ===================== ========================
Client                   Module                    Addresses             Placed beside
======================== ========================= ===================== ========================
global registers         ``register_bus``          0x00 to 0x10, 0x50,   SPI target, counter bank
                                                   0x60 to 0x62
egress MACs (x2)         ``port_mac_registers``    PORT_MAC of the       ``frame_rebuild``
                                                   egress ports, read
                                                   back of the next-hop
                                                   words
ingress MACs (x2)        ``port_mac_registers``    own MAC words of      ``header_parser``
                                                   the ingress ports
exception registers      ``exception_registers``   0x40 to 0x4A          ``exception_table``
table writes (x2)        ``table_write_port``      trie and rule space   ``lookup_pipeline``
                                                   of one direction
mailbox, flash updater   input ports               0x70 to 0x7F,         \-
                                                   0x80 to 0x8F
======================== ========================= ===================== ========================

Each own MAC is held twice, at the ingress of one pipeline and at the egress
of the other. Both copies take the same writes. The ingress copy answers reads
of the own MAC words and the egress copy reads of the next-hop words, so each
read multiplexer selects one of eight words. The exception registers freeze the staging register while
``exc_busy`` is set, and pulse ``exc_error_set`` for an EXC_OP write while
busy, which sets the sticky STATUS bit in ``register_bus``. A table write port
passes a write of its own direction to ``mgmt_we``, ``mgmt_addr`` and
``mgmt_wdata`` of its pipeline and answers no reads.

4.8.1 Register link
~~~~~~~~~~~~~~~~~~~

A request is ``{valid, write, addr[23:0], wdata[31:0]}``. It leaves the SPI
target registered and passes through two ``register_link`` stages before it
reaches any client. The first stage is taken once per region (each pipeline,
the exception table and ``register_bus`` itself), and the second once per
client. ``register_link`` is kept as its own module, so synthesis cannot merge
the copies back into one register with a die-wide fan-out. Every client
presents its read data in the cycle after the request and drives zero in every
other cycle. The read data come back through one ``register_return`` stage per
region, which ORs the clients of that region, and a last stage in
``register_bus`` that ORs the regions. The read latency is fixed, as given in
the following table, and the SPI target takes the data into its prefetch
register in cycle 5.

===== ============================================================
Cycle Register
===== ============================================================
0     request in the SPI target (``link_*``)
1     region stage (``register_link``)
2     client stage (``reg_*`` at the client)
3     client read data (``reg_rdata``)
4     region return stage (``register_return``)
5     last return stage in ``register_bus``
===== ============================================================

The prefetch register holds the data within 9 ``core_clk`` cycles (90 ns) of
the SCK rising edge that completes the address or a read word: two
synchronizer stages, the request register and the six cycles of the table. The
interface leaves the eight SCK periods of the dummy byte (640 ns at 12.5 MHz)
before the first read word is shifted out, and 32 SCK periods in a burst.

The SPI target reads one register ahead in a burst, so the last read request
of a burst names a word that the master never clocks out. A read must
therefore have no side effect. A client that needs one (a pop, for example)
takes it from an explicit write.

4.8.2 Ports
~~~~~~~~~~~

The register link and client ports of ``register_bus`` are given in the
following table. The mailbox and the flash updater connect to ``reg_*``,
which are timed as a client stage, and return their read data on
``mailbox_rdata`` and ``flash_rdata``. Both inputs are tied to zero until
those clients are connected. Every client module has the same port.

================= ===== ===== ===================================================
Port              Dir   Width Meaning
================= ===== ===== ===================================================
link_valid        out   1     request in cycle 0, to the region stages
link_write        out   1     1 write, 0 read
link_addr         out   24    word address
link_wdata        out   32    write data
link_rdata        in    32    OR of the region return stages (cycle 4)
reg_valid         out   1     request at the client stage (cycle 2)
reg_write         out   1     1 write, 0 read
reg_addr          out   24    word address
reg_wdata         out   32    write data
mailbox_rdata     in    32    mailbox read data in cycle 3, zero otherwise
flash_rdata       in    32    flash updater read data in cycle 3, zero otherwise
exc_error_set     in    1     EXC_OP refused while busy, from the exception
                              registers
================= ===== ===== ===================================================

The other ports carry the configuration (``relay_enable``, ``dmr``,
``dmr_len``, ``relay_ipv4``, ``ipv6_mtu``, ``icmp_rate``, ``port_service``,
``soft_reset``), the commit and barrier handshakes, the STATUS inputs, the MDIO
pins, and the counter events. Counter events enter through ``cnt_valid[5:0]``
and ``cnt_index[71:0]``, TX reset drops through ``tx_reset_drop[7:0]``, and the
MAC port counters through ``port_cnt_valid``, ``port_cnt_counter``,
``port_cnt_amount`` and ``port_cnt_taken``.

4.8.3 Resets
~~~~~~~~~~~~

Each client and link stage takes its own ``reset_sync`` copy of the core reset,
released beside it, and every register still resets to the value that the
interface document gives. Only ``valid`` of a link stage is reset, because it
qualifies the other fields. The return stages have no reset, because every
client drives zero while it is in reset and the stages are flushed before the
reset ends.

The mailbox is attached through the register link of the following table.
The bus turns every SPI data word into one request and ORs ``reg_rdata`` into
the read data that the SPI target takes one cycle after its read request. The
bus ORs ``mailbox_irq`` into the interrupt condition of ``irq_n``.

=============== ===== ======== ================================================
Port            Dir   Width    Function
=============== ===== ======== ================================================
reg_valid       out   1        one request, one per SPI data word
reg_write       out   1        1 write, 0 read
reg_addr        out   24       word address
reg_wdata       out   32       write data
reg_rdata       in    32       read data in the cycle after a read request of
                               an address the client owns, zero otherwise
mailbox_irq     in    1        mailbox interrupt request
=============== ===== ======== ================================================

4.9 Beat links
--------------

Every per-packet path between the units of a pipeline, and every crossing
between ``core_clk``, ``lookup_clk`` and ``sram_clk``, moves a packet's
fields in beats of at most 72 bits. Addresses never travel as one wide word
between units. A message is a fixed number of beats for its type and
direction, sent in consecutive order without gaps on links with no ready, and
in order with valid and ready on FIFO links. The beat counts per packet are
held against the cycles per packet in the specification (Rates). The messages
are given in the following table.

=============================== ========= ============ ==========================
Message                         Clock     Beats up/dn  Link
=============================== ========= ============ ==========================
header store write              core      1 per word   parser to header store
descriptor record               core      1            parser to tracker, tracker
                                                       to admission
fragment key                    core      1            parser to tracker
tracker update or query         core      1            admission to tracker
tracker answer                  core      1            tracker to admission
lookup request                  core      4 / 2        admission to request FIFO
lookup result                   lookup    2 / 5        lookup to result FIFO
exception request               lookup    2            lookup to exception FIFO
exception result                sram      2            exception table to FIFO
job                             core      2 / 5        admission to rebuild
quote word                      core      5 / frame    downstream rebuild to
                                                       reply queue
reply request                   core      1 / error    downstream rebuild to
                                                       reply queue
reply frame                     core      9 / error    reply queue to upstream
                                                       rebuild
=============================== ========= ============ ==========================

The eight crossing FIFOs are ``async_fifo`` instances 72 bits wide and 512
beats deep in two DP16KD each. Each side of a crossing clears its beat count
while its FIFO is not active (``wr_active`` or ``rd_active`` low), because a
reset on either side empties the FIFO, so a message is never joined from the
beats of two.

The address field of a packet is kept in the ``JOB`` order (upstream
``{dst4, src4}``, 64 bits; downstream ``{dst6, src6}``, 256 bits) and moves as
address words of 64 bits, word 0 holding bits 63:0. Upstream has one address
word and downstream four. Unused high bits of a beat are zero.

4.9.1 Header store
~~~~~~~~~~~~~~~~~~

Each pipeline has a header store of 256 words of 64 bits in block RAM,
addressed ``{port[1:0], slot[2:0], word[2:0]}``. The parser writes snoop words
0 to 7 of every frame into the row of its port's current slot. The slot of a
port advances after each frame whose verdict is ``V_TRANSLATE``, later
fragments included, because they take a lookup as well, so the words
of a frame that needs a lookup stay in place until seven more translated
frames of the same port have been written. The admission reads the store to
build the lookup request. Translated frames are at least 6 words long
downstream and 8 upstream, so the words that the request builder reads are
overwritten no sooner than 44 cycles (downstream) and 58 cycles (upstream)
after the record, 40 and 54 cycles after it reaches the admission through the
tracker (4.11). A command waits at most for the three commands ahead of it,
at 5 cycles each (2 downstream), before its own reads, 25 cycles upstream.

4.9.2 Descriptor record
~~~~~~~~~~~~~~~~~~~~~~~

The parser emits one record per frame, one cycle after the frame's last snoop
word, in place of the former wide descriptor, and the tracker passes it on to
the admission four cycles later with the fields of its fragment decision. The flow hash is the XOR of the
ten bytes of the flow key (upstream the high 64 bits of the source address and
the source port, downstream the source address, destination address and
destination port), which equals the former ``fold8`` of the key. The layout is
given in the following table (``PREC_*``).

========== ====================================================================
Bits       Field
========== ====================================================================
4:0        verdict: ``V_TRANSLATE`` (needs a lookup), a drop reason or ``V_PUNT``
6:5        ingress port
15:7       ring start word
23:16      L4 protocol as received; of the inner packet for an ICMP error
30:24      L4 offset in bytes from the frame start; of the inner L4 header for
           an ICMP error
31         fragment; inner packet for an ICMP error
32         first fragment (offset zero); inner packet for an ICMP error
35:33      header store slot of the frame
51:36      lookup port: upstream source port or echo identifier, downstream
           destination port or echo identifier
52         port check (always 1 from the parser)
60:53      flow hash; in a follow record from the tracker, the allocation
           number of its entry
62:61      tracker action: ``TRK_NONE``, ``TRK_FIRST`` (report the decision),
           ``TRK_FOLLOW``, ``TRK_FOLLOW_FREE`` (query, and free the entry);
           zero from the parser
71:63      tracker entry index; zero from the parser
72         too big: downstream fragment with DF set whose IPv6 result, Fragment
           header included, exceeds IPV6_MTU (the rebuild drops it as
           too_big); zero upstream
80:73      upstream: traffic class (word 1, bits 11:4); zero downstream
85:81      upstream: bits 1:0 of the ICMPv6 type in 85:84 and bits 2:0 of the
           ICMPv6 code in 83:81 (word 6), when the frame is not a fragment;
           zero downstream
========== ====================================================================

The last two fields serve only the rebuild of an upstream ICMP error, which
then reads neither word 1 nor word 6. A field whose word the frame does not
reach, and the ICMPv6 field of a fragment, hold the value of an earlier frame
of the port. Bits 1:0 of the type and 2:0 of the
code tell apart every type and code that the parser lets through as
translatable (RFC 7915, Section 5.2), with type 4 as 0.

4.9.3 Lookup request
~~~~~~~~~~~~~~~~~~~~

The admission issues a request when the record arrives (as before) and queues
a command ``{port, slot, tag, epoch, lookup port, port check}`` for its
request builder. The builder reads the header store words that hold the
addresses, one per cycle, realigns them to address words and writes the beats
into the request FIFO. Upstream the addresses start at byte 22, so address
word ``k`` (0 to 3, source address bits 127:64 and 63:0, then destination
address bits 127:64 and 63:0) is ``{w[k+2][15:0], w[k+3][63:16]}`` for header
words ``w[2]`` to ``w[6]``. Downstream the addresses start at byte 26, so the
address word ``{src4, dst4}`` is ``{w[3][47:0], w[4][63:48]}``.

The request header ``H`` holds the tag in bits 7:0, the epoch in 11:8, the
lookup port in 27:12 and the port check in 28. Upstream the request is the
four address words with byte ``k`` of ``H`` in bits 71:64 of word ``k``, so it
takes four beats and the lookup sees the high source bits first. Downstream
the request is ``H`` in beat 0 followed by the address word in beat 1
(``DNREQ`` bits 63:0).

The builder holds at least four commands, because four ports can end frames
in four consecutive cycles while it serves one request in at most six cycles
(upstream, three downstream). A request is issued only while the command queue
has room and the FIFO's free count (``req_free``, which lags the reads and
never overstates the room) is at least 64 beats, which covers the beats owed
by every queued command, or while the FIFO is empty after a reset (4.4.2).
Otherwise the frame is dropped as lookup-lost when it is decided. The lookup
side rebuilds the ``UPREQ`` or ``DNREQ`` word from the beats.

4.9.4 Lookup result
~~~~~~~~~~~~~~~~~~~

The lookup side splits its ``UPRES`` or ``DNRES`` word into a header beat and
the address words, and every result carries all its beats whatever the
verdict. The admission takes the header beat, picks a free address slot for a
translated result and writes the address words into its address store, 64 rows
of 64 bits in block RAM addressed ``{slot[3:0], word[1:0]}``. A result is
paired with its frame when its last beat has been stored.

====== ========================================================================
Beat   Bits
====== ========================================================================
0      4:0 verdict, 12:5 rule_id, 20:13 tag, 24:21 epoch, 25 exception hit
1 to N address word 0 to N - 1 in 63:0 (N = 1 up, 4 down)
====== ========================================================================

4.9.5 Exception request and result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``EXREQ`` (85 bits) and ``EXRES`` (74 bits) words are sent in two beats,
beat 0 holding bits 71:0 and beat 1 the rest from bit 0. The lookup pipeline
and the exception table keep their word interfaces, and the beat split and
join sit beside each of them in ``relay_core``.

4.9.6 Job
~~~~~~~~~

The admission sends a job as a header beat and the address words read from its
address store, on consecutive cycles, with the egress port beside each beat
(``job_egress[1:0]``) and no ready. It sends a job only to an egress port whose
head register in the rebuild is free: the rebuild pulses ``job_done[e]`` when
it has finished the frame of head ``e``, and the admission counts a head busy
from the first beat of a job until that pulse. The rebuild assembles the
``JOB`` word in the head register of the egress port, forms the ones'
complement sum of the 16-bit halves of the address field (``job_sum``) and
starts the frame when both are complete.

====== ========================================================================
Beat   Bits
====== ========================================================================
0      ``JOB`` bits 49:0 in 49:0, L4 segment sum in 65:50, ``JOB`` bits 334:330
       (ICMPv6 type and code of an upstream error) in 70:66
1 to N address word 0 to N - 1 in 63:0 (N = 1 up, 4 down), ``JOB`` bits
       329:322 (traffic class of an upstream error) in 71:64
====== ========================================================================

4.10 reply_queue
----------------

``reply_queue`` builds the ICMPv4 fragmentation-needed errors of the
downstream pipeline and sends them to the upstream rebuild. It keeps the
quote words of each downstream context (the first two quoted bytes of word 1
in registers, words 2 to 5 in a 16 x 64 LUT RAM), and on a request checks the
token bucket and the queue. A request without a token or room is answered at
once with ``request_dropped``. Otherwise it takes a token and copies the
quote, one 32-bit unit per cycle, into the queue entry in block RAM, and
answers 9 cycles after the request. The queue holds 16 entries of eight
36-bit units in one DP16KD. Unit 0 holds the ingress port in bits 33:32 and
the first two quoted bytes, units 1 to 6 the next 24 bytes and unit 7 the last
two, so each unit lands whole in the frame. The sender reads the head entry
once into registers while it sums both checksums, then sends the 70-byte frame
as nine words through a ``stream_slice`` in ``relay_core`` to the upstream
rebuild. IPV6_MTU, RELAY_IPV4 and the MAC addresses of the port are taken for
the last time while the entry loads, so a register write while the reply
waits at its port cannot leave a checksum or an address half old. ``token_bucket`` fills the bucket to ICMP_RATE every 100,000 cycles
(``TICK_CYCLES``, 1 ms) and when ICMP_RATE changes, and restarts the count
then. Its ports are given in the following table.

==================== ===== ====== ==================================================
Port                 Dir   Width  Function
==================== ===== ====== ==================================================
clk, rst             in    1      ``core_clk`` and the unit's reset copy
quote_*              in    \-     quote words from the downstream rebuild
request_valid        in    1      request, held until taken
request_context      in    2
request_port         in    2
request_taken        out   1      pulse, registered
request_dropped      out   1      with ``request_taken``
relay_ipv4           in    32     RELAY_IPV4
mtu                  in    11     IPV6_MTU
icmp_rate            in    16     ICMP_RATE
own_mac              in    192    own MAC addresses of core ports 4 to 7
next_hop_mac         in    192    next-hop MAC addresses of core ports 4 to 7
out_valid/ready      \-    1      reply frame stream
out_port             out   2      core port 0 to 3 of the upstream rebuild
out_data             out   64
out_last             out   1
out_bytes            out   3      6 on the last word
==================== ===== ====== ==================================================

4.11 fragment_tracker
---------------------

The tracker sits between the parser and the admission of each pipeline on
``core_clk`` and holds the table of the specification (Fragment tracker) in
two DP16KD, 512 entries of 72 bits. It delays every record, sum and end event
by four cycles, so their order is kept, and rewrites the records of
fragments. The ports are given in the following table.

================= ===== ====== ==================================================
Port              Dir   Width  Function
================= ===== ====== ==================================================
clk, rst          in    1      ``core_clk`` and the admission's reset copy
in_desc_*         in    1, 86  record from the parser
in_key            in    55     fragment key, valid with the record
in_sum_*          in    \-     L4 sum from the parser
in_end_*          in    \-     frame end event from the arbiter
desc_*, sum_*,    out   \-     the same four cycles later, to the admission,
end_*                          the record rewritten
upd_valid         in    1      first fragment's decision
upd_ready         out   1      room for two more updates
upd_index         in    9
upd_reason        in    5      ``V_TRANSLATE`` or the drop reason
upd_egress        in    2
qry_valid         in    1      follow query, at most one per port outstanding
qry_port          in    2
qry_index         in    9
qry_free          in    1      free the entry with a final answer
qry_check         in    8      allocation number of the entry the record found
ans_valid         out   1      answer, six cycles after ``qry_valid``
ans_port          out   2
ans_pending       out   1      the first fragment is not decided yet
ans_verdict       out   5      ``V_TRANSLATE``, ``DROP_FRAG_ICMP``,
                               ``DROP_FRAG_FOLLOW`` or ``DROP_FRAG_NO_ENTRY``
ans_egress        out   2      egress queue of a translated first fragment
================= ===== ====== ==================================================

The fragment key (``FKEY_*``) is given in the following table.

========== ====================================================================
Bits       Field
========== ====================================================================
0          fragment: IPv6 Fragment header, or IPv4 MF set or offset not zero
1          first fragment (offset zero)
2          last fragment (more-fragments flag clear)
11:3       entry index, hash bits 8:0
54:12      tag, hash bits 51:9
========== ====================================================================

The hash is the XOR of the 52-bit chunks of the key ``{dst, src, protocol,
identification}``, 296 bits upstream (IPv6 addresses, next header behind the
Fragment header, 32-bit identification) and 88 bits downstream, with the
identification in the low bits. The parser folds it as the header words pass
(words 2 to 7 upstream, 2 to 4 downstream), so the key never leaves the
parser. The flags are taken as they stand at the last word, and the tracker
decides the kind of the record from them and the verdict: a first fragment
that is not the last one and whose verdict is ``V_TRANSLATE``,
``DROP_HOP_LIMIT``, ``DROP_FRAG_ICMP``, ``DROP_FRAG_TINY`` or
``DROP_FRAG_ZERO_UDP`` opens an entry, and a later fragment whose verdict is
``V_TRANSLATE`` follows one. The entry is given in the following table.

========== ====================================================================
Bits       Field
========== ====================================================================
2:0        state: free, pending, translated, dropped as frag_icmp, dropped
4:3        egress queue of a translated first fragment
20:5       lookup port of the first fragment
28:21      stamp, in ticks of 1,024 cycles
36:29      allocation number, from a counter that advances with every entry
           opened
71:37      tag, hash bits 43:9 with bits 51:44 XORed onto its low eight
========== ====================================================================

Updates and queries wait in queues of four, and the next of them, an update
first, waits in a register. One operation enters stage 0 per cycle: a
fragment's record, else the waiting update or query, else a step of the idle
sweep (one entry in 128 cycles, so every entry is visited every 655 us and no
stamp is older than its 2.62 ms wrap). The table address is thus a choice
between three registers.
Stage 0 reads the table, stage 2 has the word, and stage 3 decides and
registers the write, which lands a cycle later. An operation misses the four
writes ahead of it, the one being registered and the three before, and takes
them from the write register and a three-deep history instead. The index and
tag compares against them are made in stage 2, one stage early. A written
entry carries a fresh stamp, so only the word read from the block RAM needs
the idle compare, which is also made in stage 2. After a reset the table is
cleared in 512 cycles, while records pass with no entry made or found and
``upd_ready`` is low.

A follow record carries its entry index and allocation number, and a query
names both, so an entry freed and opened again while a fragment waits answers
``DROP_FRAG_NO_ENTRY``. The number of an entry opened by the operation just
ahead is compared with the counter, which that operation advances. Freed
entries therefore need no grace time.

4.12 mailbox
------------

The mailbox is three units. A ``mailbox_capture`` beside each pipeline copies
punted frames from the snoop stream, ``mailbox`` holds the registers, the
current frame and the transmit buffer, and a ``mailbox_tx_mux`` in front of
each egress port's TX register slices lets an injected frame into the stream
between two frames of the rebuild. Neither the admission nor the payload
buffer is involved.

4.12.1 Capture
~~~~~~~~~~~~~~

The receive buffer of a capture is 512 words of 64 bits in block RAM, split
into 128 cells of four words. Every cell has a 7-bit link in a link table in
LUT RAM, and free cells sit in a 128-entry FIFO, also in LUT RAM. Cells are
first handed out in order after a reset, then from the FIFO, through two
ready registers, so a cell can be taken in every cycle.

Each ingress port owns a chain of cells (head, length). Word *k* of a frame
goes to word *k* mod 4 of the frame's cell *k* / 4, which is cell *k* / 4 of the
chain while the chain is long enough and otherwise a ready cell linked behind
the tail. The first word of the next frame starts again at the head. The
snoop word and a new link are written one cycle later from registers. The link
of the cell that a port enters is read into a register of the port in the next
cycle, because the port enters its next cell four words later at the
earliest. A frame is no longer written from the word after one that fails a
test of the following table, and from the word that finds no cell (no ready
cell, or more than 48 cells).

========== ======== ===========================================================
Direction  Word     Frame dropped from the capture when
========== ======== ===========================================================
both       1        the EtherType is neither ARP nor the pipeline's IP type
upstream   4        not ARP, destination byte 38 not 0xFF, next header not 58
upstream   6        not ARP or multicast, ICMPv6 type (byte 54) not 133 to 137
downstream 3, 4     not ARP, destination address not RELAY_IPV4
========== ======== ===========================================================

The filter only has to pass every frame that the parser punts, because the
record decides. At the record (one cycle after the last word, with the end
event) the frame is kept when the verdict is ``V_PUNT``, end_error and
end_trunc are clear, the frame was written whole and fewer than 16 frames are
held. A kept frame takes the port's whole chain into the frame queue (head,
cells, length, port), which leaves the port with an empty chain. A frame that
is not kept leaves the chain with the port, cut back to two cells. The cells
past the second become the port's trim (first cell, count), and a walker
returns them to the free FIFO one per cycle by following the links. Released
frames are walked the same way, ahead of trims, and waiting trims are taken
round robin. A port whose trim still waits when its next excess comes links
the new excess in front of it. The last cell of the new excess gets a link to
the first cell of the waiting trim. It is written from a register of the
port in the first cycle without an append, and the walker leaves that trim
until then. No trim is refused, so a port keeps at most two cells
between frames. Translated frames therefore reuse their port's two cells and
take nothing from the pool.

A record and the first word of the same port's next frame can fall in one
cycle. The word then sees the chain length that the record leaves.

The admission counts every punted frame as punted. The capture passes the
admission's counter lane through one register and changes a punted event into
mailbox_full while it owes such events, one for each punted frame that it
did not keep. It decides at the record, at least two cycles before the
admission can count the same frame. On the upstream lane it also inserts the
injection count (0x403) in a cycle without an admission event.

4.12.2 Reader and transmit buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The current frame is the head of one capture's frame queue. A release clears
it, pops that queue and hands the chain to the capture's walker, and the next
current frame is picked from the other capture first. An MB_RX_CELL write walks
the chain to the cell, two cycles per link, from the last loaded cell when the
new one lies after it, then reads its four words into a 4 x 64 staging RAM
behind MB_DATA0..7. The longest walk is 47 links, and a load of cell 47 from
the head takes 103 cycles (``make test-mailbox``, working tree). The reader has
the capture's link port before the walker.

The transmit buffer is 512 x 32 in one block RAM, written by MB_DATA writes at
``{MB_TX_CELL, j}``. The sender reads two entries per stream word and keeps one
word ahead. It presents a word to all eight muxes with ``inject_valid`` set for
the egress port and holds it until ``inject_taken`` returns.

4.12.3 Injection
~~~~~~~~~~~~~~~~

The mux passes the rebuild stream unchanged and holds the rebuild with
``rebuild_ready`` low while an injected frame passes. It switches only when
neither frame is open, and the injection goes first when it waits and either
the rebuild does not offer a word or the last frame through was a rebuilt one.
Every signal from the mailbox is a register, and ``inject_taken`` is
registered in the mux, so the path across the die carries no logic. The
mailbox still shows a taken word in the cycle after it was taken, and the mux
ignores it in that cycle, so a word moves at most every two cycles.

4.12.4 Ports
~~~~~~~~~~~~

The ports of ``mailbox_capture`` are given in the following table. The
capture has the parameter ``DIRECTION``.

=============== ===== ======== ================================================
Port            Dir   Width    Function
=============== ===== ======== ================================================
clk, rst        in    1        ``core_clk`` and the unit's reset copy
relay_ipv4      in    32       RELAY_IPV4, registered at the pipeline
sn_*            in    \-       snoop stream (valid, port, first, index, data)
desc_valid,     in    1, 86    descriptor record
desc_data
end_*           in    \-       frame end event (valid, port, len, error, trunc)
cnt_in_valid,   in    1, 12    admission counter lane
cnt_in_index
count_extra     in    1        injection sent, counted as 0x403
cnt_out_valid,  out   1, 12    counter lane to the register bus, registered
cnt_out_index
punt_full       out   1        pulse per punted frame not kept
frame_valid     out   1        a kept frame is held
frame_head,     out   7, 6     head cell and cell count of the oldest kept
frame_cells                    frame
frame_length,   out   12, 2    its length in bytes and ingress port
frame_port
frame_count     out   5        kept frames held
frame_release   in    1        pop the oldest frame and free its cells
release_ready   out   1        the walker can take a released chain
link_req,       in    1, 7     link table read for the reader
link_addr
link_data       out   7        link of ``link_addr``, the cycle after
read_en,        in    1, 9     receive buffer read
read_addr
read_data       out   64       receive buffer word, the cycle after
=============== ===== ======== ================================================

The ports of ``mailbox`` are the register link of 4.8 (``reg_*``), ``irq``
(to ``mailbox_irq``), the capture side of the table above for both captures
(upstream in the low bits, ``link_addr`` and ``read_addr`` shared), and the
injection ports of the following table, which also gives the ports of
``mailbox_tx_mux``.

=============== ===== ======== ================================================
Port            Dir   Width    Function
=============== ===== ======== ================================================
inject_valid    out   8        word offered to the egress port, registered
inject_data     out   64       word, shared by the eight ports
inject_last     out   1
inject_bytes    out   3        valid bytes of the last word (0 means 8)
inject_taken    in    8        the mux took the word in the cycle before
inject_sent     out   1        pulse when the last word was taken
=============== ===== ======== ================================================

``mailbox_tx_mux`` has ``clk`` and ``rst``, the rebuild stream
(``rebuild_valid``, ``rebuild_ready``, ``rebuild_data``, ``rebuild_last``,
``rebuild_bytes``, ``rebuild_error``), one bit of the injection ports above
(``inject_valid``, ``inject_taken``) with the shared word, and the stream
toward the TX slices (``out_*``).

4.12.5 Size and timing
~~~~~~~~~~~~~~~~~~~~~~

The cells that the mailbox adds to the whole design are given in the following
table, from ``make synth`` on the working tree against the same run at
b379b3f without the mailbox.

=================== ========== ========== ==========
Cell                b379b3f    with       added
                               mailbox
=================== ========== ========== ==========
LUT4                37,252     39,520     2,268
CCU2C               4,043      4,164      121
TRELLIS_DPR16X4     989        1,123      134
TRELLIS_FF          44,947     45,936     989
DP16KD              146        151        5
=================== ========== ========== ==========

Each unit meets 133 MHz out of context (``make ooc-mailbox`` with seed 1, and
its netlists placed again with seeds 2 and 3, working tree), as given in the
following table.

=================== ======== ====== ====== ======== ====================
Unit                LUT4     CCU2C  FF     DP16KD   Fmax, seeds 1/2/3
                                                    (MHz)
=================== ======== ====== ====== ======== ====================
mailbox             477      30     338    1        143.0 / 144.3 / 143.1
mailbox_capture, up 770      52     378    2        137.7 / 144.7 / 146.3
mailbox_capture, dn 713      44     374    2        141.0 / 140.7 / 151.8
mailbox_tx_mux      94       0      4      0        360.0
=================== ======== ====== ====== ======== ====================

5 Latency Budget
================

The budget is derived in the specification. The per-unit latencies that it
uses are given in the following table and must be held by the units.

=========================== ===================================
Stage                       Latency
=========================== ===================================
trie_engine                 2L - 1 lookup cycles for L levels,
                            after the request register
rule read and shifter       3 lookup cycles to the exception
                            request
exception table             at most 24 sram cycles, idle SRAM
ingress arbiter             at most 3 cells behind other ports
=========================== ===================================

6 Flash Updater
===============

``flash_updater`` drives the configuration flash after configuration. It sits
on the register link of ``register_bus`` and has its own copy of the core
reset. Its ports are given in the following table.

=============== ===== ====== ===================================================
Port            Dir   Width  Function
=============== ===== ====== ===================================================
reg_valid       in    1      register request, one per SPI data word
reg_write       in    1      1 write, 0 read
reg_addr        in    24     word address
reg_wdata       in    32     write data
reg_rdata       out   32     read data in the cycle after a read of its
                             addresses, zero otherwise
flash_mclk      out   1      flash clock, to ``USRMCLK`` in ``relay_top``
flash_cs_n      out   1      flash select
flash_mosi      out   1      flash data out
flash_miso      in    1      flash data in, sampled when MCLK rises
reconfig_n      out   1      PROGRAMN pulse
=============== ===== ====== ===================================================

The updater has three parts. The register block decodes FLASH_STATUS to
FLASH_REBOOT, refuses commands outside the upgrade slot before they start,
and counts the refusals. The command sequencer runs the transfers of each op
(interface document, Flash updater) and ends a command on the last status
poll, an abort or the 2^29-cycle timer. The shifter makes one SPI transfer at
a time, eight ``core_clk`` cycles per bit. In each bit, cycle 0 drives MCLK low
and MOSI, and cycle 4 drives MCLK high and samples MISO. ``flash_cs_n`` falls
four cycles before the first bit and rises three cycles (30 ns) after the last
falling edge, and a transfer is followed by eight cycles with ``flash_cs_n``
high.

The page buffer and the read buffer are each a 64 x 32 block RAM with one
write and one read port. The register side writes FLASH_PAGE and reads
FLASH_READ, and the shifter reads the page and fills the read buffer. The
shifter addresses the page word of the next byte for a whole byte, and the
word is registered twice after the block RAM, so the block RAM output never
feeds the byte mux directly. The FLASH_READ word leaves the block RAM output
register in the cycle after the request and is gated to zero in every other
cycle.

The refusal compares address bits 23:21 of the command word with 001 in the
cycle of the write, so no erase, program or read outside the upgrade slot
reaches the sequencer. The status register write command (0x01) has no path
to the shifter. A flag is set by the core reset and when the main transfer of
an erase or program ends whole, and cleared by a status poll that reads bit 0
clear. FLASH_REBOOT is refused while it is set, so no configuration starts
while the flash still erases or programs after an abort, a timeout or a core
reset. An abort is taken at the start of the byte after the one it came in,
and the transfer ends one bit into that byte, so an abort in the last byte
lets the transfer finish.

In ``relay_top``, ``flash_mclk`` drives the ``USRMCLK`` primitive (input
``USRMCLKI``, ``USRMCLKTS`` tied low), and ``flash_wp_n`` and
``flash_hold_n`` are tied low and high. ``USRMCLK`` is instantiated for
synthesis only, so simulations see ``flash_mclk``. nextpnr-ecp5 sets the
configuration clock mode to USRMCLK for it (``CCLK.MODE USRMCLK`` in the
routed configuration, checked by ``make test-flash-boot``).

The unit testbenches (``make test-flash``) run the updater against a model of
an SPI NOR flash with the status, write enable, page program, block erase and
read commands, busy times, block protection of the lowest 2 MB and the
status register lock, once on the register link and once through the SPI
register port. The results are given in the following table, from
the working tree based on b379b3f.

=================================================== ============================
Check                                               Result
=================================================== ============================
update of two blocks, 15 pages read back            pass
24 commands outside the slot, with the flash's own  every one refused and counted,
protection off, and one while busy                  none sent to the flash
reset at byte 100 of a page, then recovery          155 of 256 bytes differ from
                                                    the image, page correct
                                                    after erase and program
reset during an erase, then a page read             read waits for the erase
abort in a page and in an erase address             neither executed
golden slot and jump page after the run             unchanged
timeout (timer cut to 2^12 cycles)                  timeout set, busy cleared
page through the SPI register port and the link     64 words read back in one
adapter of ``register_bus``                         burst, prefetch word zero
eight planted faults of ``tb/flash/faults.txt``     all caught
=================================================== ============================

Synthesized alone (``synth_ecp5 -abc9``, same tree) the updater takes 495
LUT4, 50 CCU2C, 295 flip-flops and 2 DP16KD. Routed with the SPI target on
the relay's pins (``make test-flash-boot``, seed 1) it reaches 142.8 MHz
against a 133 MHz target. Only seed 1 was run.
