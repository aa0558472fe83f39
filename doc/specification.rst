==============================================
lodestone-mapt Border Relay: Specification
==============================================

1 Product
=========

The relay is a stateless MAP-T border relay (RFC 7599) on one LFE5U-85F,
speed grade 7, in the CABGA554 package. Ports 0 to 3 are access ports that
carry IPv6, and ports 4 to 7 are core ports that carry IPv4. Every port is a
1000BASE-T PHY behind RGMII. The upstream pipeline translates IPv6 from the
access ports to IPv4 on the core ports, and the downstream pipeline translates
IPv4 from the core ports to IPv6 on the access ports. A management processor
configures the relay through the SPI register port of the interface document.
The pins, registers, counters and field layouts are given in the interface
document, and this document gives the behaviour behind them.

Access port *i* is paired with core port 4 + *i*. A frame that is translated
leaves on the paired port of the other side while that port is in service
(PORT_SERVICE). If the paired port is out of service, the egress is chosen by
a hash of the flow (addresses, protocol and ports) over the ports of the other
side that are in service, and if none is in service the frame is dropped as
no_egress.

2 Frame Handling
================

2.1 Frame classes
-----------------

Every frame received with a good FCS is classified by its header. The relay
accepts untagged Ethernet II frames addressed to the port's own MAC address,
to broadcast or to multicast. The handling of each class is given in the following
table. A frame that is dropped is counted once, under the drop reason given.
A broadcast or multicast frame is punted when it is ARP or unfragmented
neighbour discovery and dropped as unsupported otherwise. A neighbour
discovery message that carries a Fragment header is therefore dropped, as
RFC 6980, Section 5 has a node silently ignore it.

==================================================== ================================= ================
Frame                                                Action                            Drop reason
==================================================== ================================= ================
IPv6 TCP, UDP or ICMPv6 from a matched, valid source translated to IPv4                \-
IPv4 TCP, UDP or ICMPv4 to a matched destination     translated to IPv6                \-
ICMP error (unreachable, too big, time exceeded,     translated with its inner header  see 2.4
parameter problem)                                   (RFC 7915, Sections 4.3 and 5.3)  
ICMP type or code that RFC 7915 does not translate   dropped                           icmp_unsupported
hop limit or TTL of 1 or less                        dropped                           hop_limit
non-first fragment                                   follows its first fragment        see 4.1
tiny or overlapping first fragment                   dropped                           frag_tiny
fragmented ICMP message                              dropped                           frag_icmp
fragmented IPv4 UDP with zero checksum               dropped                           frag_zero_udp
unfragmented IPv4 UDP with zero checksum             checksum computed over payload    \-
IPv6 result larger than the IPv6 link MTU            fragmented, or ICMPv4 error       see 4.3
ARP, neighbour discovery, frames to the relay itself passed to the mailbox             \-
VLAN tag, IPv4 options, IPv6 extension header other  dropped                           unsupported
than Fragment, other EtherType or L4 protocol                                  
unicast to another MAC address                       dropped                           mac_filter
bad FCS or RX error                                  dropped                           fcs
==================================================== ================================= ================

An IPv4 header with an IHL below 5, a bad header checksum or a total length
below 20 bytes is dropped as malformed, and so is a packet whose IPv4 total
length or IPv6 payload length exceeds the frame. An IPv6 UDP packet with a
zero checksum, or a first fragment that holds such a UDP header, is dropped
as malformed too. Bytes after the IP packet are padding and are ignored
whatever the frame length.

2.2 Translation
---------------

Headers are translated as in RFC 7915, Sections 4 and 5, with these settings.
The Traffic Class and Type of Service octets are copied. The IPv6 flow label
is zero. The hop limit or TTL is decremented by one. An unfragmented IPv6
packet becomes an IPv4 packet with DF clear and an identification from the
counter of its egress port when the IPv4 packet is at most 1,260 bytes, and
with DF set and a zero identification otherwise (RFC 7915, Section 5.1). An
IPv6 fragment becomes an IPv4 fragment (4.5). Every frame leaves with correct
IPv4 header, TCP, UDP and ICMP checksums. Because the checksums of TCP and UDP
cover the addresses, they are updated incrementally from the address change,
which keeps them correct for every payload. ICMP checksums change with the
type and the pseudo-header, so they are recomputed from the L4 sum that the
parser takes over the whole message as the frame is received.

Each egress port has its own 16-bit identification counter in the upstream
rebuild. The counter is 0 after the core reset and advances by one for every
packet of its port whose lengths the rebuild computes, except an IPv6
fragment. It therefore also advances for a packet sent with DF set, for a
translated ICMP error and for a packet that the rebuild drops. RFC 7915 leaves
the generation of the identification open. The packets of a flow leave on one
egress port, so their identification repeats no sooner than it would with one
counter per pipeline.

The source MAC address of a translated frame is the egress port's own MAC
address and the destination is its next-hop MAC address (PORT_MAC).

2.3 Mailbox
-----------

Frames for the relay itself are passed to the management processor through
the receive side of the mailbox. These are the frames whose verdict is punted
in the order of verdicts of the test vector document: ARP, neighbour
discovery and frames to RELAY_IPV4. The processor reads them over the SPI
register port (interface document, Mailbox).

Each pipeline has its own receive buffer of 4,096 bytes, held as 128 cells of
32 bytes, and keeps up to 16 frames. A frame is written into cells as it
arrives and is kept when its verdict is punted, its FCS is good and it was not
truncated. A kept frame is counted as punted. A punted frame is dropped and
counted as mailbox_full when the buffer of its pipeline had no free cell for
one of its cells, or when the pipeline already kept 16 frames. Every punted
frame is therefore counted exactly once, as punted or as mailbox_full.

The largest frame that the MAC passes is 1,534 bytes without FCS, which is 48
cells. A longer frame is cut after 1,528 bytes and dropped as truncated. Each
ingress port keeps up to two cells between frames, so at least 120 cells
remain for kept frames. That is two largest frames and 24 cells more, so
a largest frame can arrive while the processor reads another. 4,096 bytes is
one pair of block RAMs (512 x 72), the smallest that holds two largest frames.
A frame that cannot be punted is recognised by its seventh word at the latest
and is not written further, and a frame that is not kept gives back every cell
beyond its port's two when its verdict is known, so translated traffic does
not fill the buffer.

The processor sees one kept frame at a time, the current frame. Within a
pipeline the frames are presented in the order in which they reach the
parser. The frames of one port keep the order in which they end at the RX
pins. Frames of different ports that end less than 1 us apart may come in
either order, and a port whose buffer ring is full, because its frames wait
for a congested egress, can fall behind further, by up to the 512 words of
its RX FIFO (about 33 us at 1 Gb/s). When both
pipelines hold frames they take turns: after an upstream frame is released,
a downstream frame becomes current if one is held, and the other way round.
A frame stays until the processor releases it. A core reset empties the
mailbox.

The processor can also inject a frame. It writes the frame into a transmit
buffer of 2,048 bytes and sends it with a length and an egress port. The frame
is sent as written on that port, whether or not the port is in service
(PORT_SERVICE). It enters the port's transmit path between two frames of the
rebuild, never inside one. When an injected frame and a rebuilt frame both
wait at a frame boundary, the one that did not go last goes first, so neither
side waits for more than one frame of the other. The injection supplies a
64-bit word at least every four ``core_clk`` cycles (1.6 Gb/s) while the port
accepts, so the MAC does not underrun on it. An injection is counted (counter
0x403) when its last word has entered the transmit path. An injected frame
lost after that in a transmit domain reset is counted as a tx_reset drop of
the direction whose egress port it was on, in the same way as a translated
frame, so the identities of 5 hold.

2.4 ICMP errors
---------------

An ICMP error (ICMPv6 types 1 to 4, ICMPv4 types 3, 11 and 12) is translated
together with the packet that it quotes, as in RFC 7915, Sections 4.2, 4.3,
5.2 and 5.3. Its outer header is translated as for any packet. The quoted
packet was sent to or by the subscriber, so its address on the subscriber
side must equal the outer one (the outer IPv6 source upstream, the outer IPv4
destination downstream), and it is mapped by the lookup of the outer packet,
whose lookup port is the inner port (3.2). The inner address of the remote
peer is taken from or put into the DMR format of 3.3 without a lookup.

Upstream, the ICMPv6 type and code are mapped as given in the following
table, and every other type or code is dropped as icmp_unsupported.

=================== ================== ===========================================
ICMPv6              ICMPv4             Parameter field
=================== ================== ===========================================
1, code 0, 2 or 3   3, code 1          zero
1, code 1           3, code 10         zero
1, code 4           3, code 3          zero
2, any code         3, code 4          MTU less 20, held between 0 and 65,535
3, code 0 or 1      11, same code      zero
4, code 0           12, code 0         pointer mapped by RFC 7915, Figure 6
4, code 1           3, code 2          zero
=================== ================== ===========================================

Downstream, the ICMPv4 type and code are mapped as given in the following
table, and every other type or code is dropped as icmp_unsupported.

=================== ================== ===========================================
ICMPv4              ICMPv6             Parameter field
=================== ================== ===========================================
3, code 0, 1, 5 to  1, code 0          zero
8, 11 or 12
3, code 9, 10, 13   1, code 1          zero
or 15
3, code 2           4, code 1          pointer 6
3, code 3           1, code 4          zero
3, code 4           2, code 0          MTU (below)
11, code 0 or 1     3, same code       zero
12, code 0 or 2     4, code 0          pointer mapped by RFC 7915, Figure 3
=================== ================== ===========================================

The MTU of a fragmentation-needed error is its own MTU field plus 20, held to
IPV6_MTU. A zero MTU field is replaced by the largest plateau of RFC 1191,
Section 7 below the inner total length (68 at the least), so the MTU is that
plateau plus 20, held to IPV6_MTU. A parameter problem whose pointer lies
outside Figure 6 (ICMPv6) or Figure 3 (ICMPv4) is dropped as
icmp_unsupported.

The inner header is translated with the settings given in the following
table. Its hop limit or TTL is copied, not decremented.

=================== =============================================================
Field               Value
=================== =============================================================
inner IPv4 header   TOS from the traffic class; total length 20 plus the inner
(upstream)          payload length, less 8 with an inner Fragment header;
                    identification 0 and DF set, or for an inner fragment the low
                    16 bits of its identification, its MF flag and offset with DF
                    clear; protocol 1 for 58; source from the DMR format of the
                    inner IPv6 source; destination the mapped IPv4 address; the
                    header checksum computed
inner IPv6 header   traffic class from the TOS; flow label zero; payload length
(downstream)        the inner total length less 20; next header 58 for 1; source
                    the mapped IPv6 address; destination the inner IPv4
                    destination in the DMR format. An inner fragment gets a
                    Fragment header with its offset, MF flag and identification
                    (zero-extended), and 8 more bytes of payload length.
inner TCP or UDP    checksum updated for the inner address change when the quote
                    holds it (TCP from 18 bytes) and the inner packet is not a
                    later fragment; a zero UDP checksum is kept
inner echo          type of the other family (128 and 8, 129 and 0), checksum
                    updated for the type and for the ICMPv6 pseudo-header of the
                    inner packet, on the same conditions
outer ICMP checksum computed over the whole translated message, with the ICMPv6
                    pseudo-header downstream, whatever checksum was received
=================== =============================================================

An upstream error becomes 40 bytes shorter, 48 with an inner Fragment header.
A downstream error grows by 40 or 48 bytes, and its ICMPv6 message is cut at
1,240 bytes, so that the IPv6 packet is at most 1,280 bytes (RFC 4443,
Section 2.4), as the reference model makes it, and the frame at most 1,294
bytes. IPV6_MTU is at least 1,280,
so a translated error is never split and never answered with
fragmentation needed.

An error is dropped for its quote before its lookup, in the order of the
following table, behind every check of 2.1 up to hop_limit.

==== ===================================================== =====================
Step Quote                                                 Drop reason
==== ===================================================== =====================
1    type, code or pointer not in the tables above          icmp_unsupported
2    IPv6 payload below 48 bytes or inner version not 6;    malformed
     IPv4 total length below 56 bytes or inner byte 0 not
     0x45
3    inner protocol not TCP, UDP or ICMP, or an inner next  icmp_unsupported
     header 44 with fewer than 8 bytes behind it
4    subscriber address differs from the outer one, or      malformed
     fewer than 8 inner L4 bytes
5    upstream inner source outside the DMR prefix, or with  dmr_mismatch
     a non-zero u octet below /96 (3.3)
6    inner ICMP message other than echo request or reply    icmp_unsupported
==== ===================================================== =====================

The DMR format of the inner peer address uses DMR and DMR_LEN as written,
while the lookup uses the values of the committed generation (3.6). The two
differ only between a write of DMR or DMR_LEN and its COMMIT.

3 Rules and Exceptions
======================

3.1 Mapping rules
-----------------

A rule binds an IPv6 rule prefix (length 0 to 64) to an IPv4 prefix (length
0 to 32). The End-user prefix of a subscriber is the IPv6 rule prefix followed
by ``ea_len`` EA bits, so it is ``v6_len + ea_len`` bits long and never longer
than 64. The EA bits hold the IPv4 suffix (``32 - v4_len`` bits) followed by
the PSID (``k`` bits), so ``k = ea_len - (32 - v4_len)`` (RFC 7597, Section
5.2). The driver rejects a rule whose PSID length is negative or above 16, or
whose End-user prefix is longer than 64 bits. The relay holds 256 rules per
pipeline. A match is the longest rule prefix that covers the IPv6 source
upstream or the IPv4 destination downstream.

3.2 Port sets
-------------

A port is split as in RFC 7597, Section 5.1, into ``A`` (the top ``a`` bits,
``a = psid_offset``), the PSID (``k`` bits) and ``M`` (the low
``16 - a - k`` bits). A port belongs to the port set of PSID ``P`` when its
PSID field equals ``P`` and, for ``a > 0``, ``A`` is not zero. The ports 0 to
``2^(16 - a) - 1`` therefore belong to no port set when ``a > 0``. When
``k = 0`` every port belongs to the subscriber and no port check is made.
For ICMP echo request and echo reply the identifier is used as the port, and
an ICMP error is checked by the port of its inner header.

3.3 Upstream check
------------------

The source address of an upstream packet must carry its mapping in the
interface identifier of RFC 7597, Section 6: 16 zero bits, the 32-bit IPv4
address and the 16-bit PSID (right-aligned). The End-user prefix is looked up
in the exception table. On a miss the mapped address and PSID are the ones
derived from the EA bits of the rule, and on a hit they are the exception's.
The packet is translated only when the interface identifier is exactly 16
zero bits, the mapped address and the mapped PSID (otherwise src_mismatch),
and the source port is in the mapped port set (otherwise port_set). The check
runs after the exception result, never against the rule alone.

The IPv6 destination must lie inside the DMR prefix and is translated to IPv4
by the RFC 6052 format of the DMR length (otherwise dmr_mismatch). For the
lengths 40, 48 and 56 the IPv4 address is split around the ``u`` octet (bits
64 to 71). The ``u`` octet is zero for every length except 96, and an upstream
destination with a non-zero ``u`` octet is dropped as dmr_mismatch. At /96
these bits belong to the DMR prefix and are compared with it. The formats are
given in the following table.

========== ==================================================================
DMR length IPv4 address bits in the IPv6 address
========== ==================================================================
/32        32 to 63
/40        40 to 63 (first 24 bits), 72 to 79 (last 8)
/48        48 to 63 (first 16), 72 to 87 (last 16)
/56        56 to 63 (first 8), 72 to 95 (last 24)
/64        72 to 103
/96        96 to 127
========== ==================================================================

Bits are numbered from the most significant bit of the IPv6 address. The bits
after the IPv4 address (the suffix) are zero in an address that the relay
builds and are ignored in an address that it reads.

3.4 Downstream mapping
----------------------

The IPv4 destination is matched against the IPv4 rule prefixes. The PSID is
taken from the destination port (or the ICMP echo identifier) with the rule's
offset and length, and a port that belongs to no port set is dropped as
port_set. The address index of the exception table is looked up with the
address and PSID. On a miss the End-user prefix is built from the rule
(rule prefix, IPv4 suffix, PSID) and on a hit it is the exception's. The IPv6
destination is the End-user prefix with the subnet bits zero and the interface
identifier of RFC 7597, Section 6. The IPv6 source is the IPv4 source in the
DMR format of 3.3.

3.5 Exceptions
--------------

An exception binds one End-user prefix, at its rule's End-user prefix length,
to an IPv4 address and PSID inside the same rule's IPv4 prefix. It overrides
the rule in both directions. The table holds up to 131,072 exceptions, each
present in both indices (prefix index upstream, address index downstream).

A deny entry is an entry with the deny bit set. A frame whose key hits a deny
entry is dropped as exception_deny. Deny entries close the gaps that an
exception opens in the rule. Consider a rule that maps subscriber S to address
and PSID (X, P) and an exception that moves S to (Y, Q). The rule owner of
(Y, Q) is the subscriber T whose EA bits give (Y, Q). Unless T also has an
exception or a deny entry, T's rule mapping stays live, and replies for (Y, Q)
would be claimed by both. Likewise, (X, P) is vacated by S, and unless it has
an entry, downstream traffic to (X, P) still reaches S through the rule. The
driver therefore rejects an exception set unless these two conditions hold:

* every subscriber displaced by an exception (the rule owner of the
  exception's IPv4 address and PSID) has its own exception or a deny entry
  in the prefix index, and
* every address and PSID vacated by an exception (the rule-derived one of
  the excepted subscriber) has an exception or a deny entry in the address
  index.

3.6 Rule updates
----------------

Rule and trie writes go to the shadow generation, and COMMIT makes it active
in both pipelines at one ``lookup_clk`` edge, so every lookup sees the rules
and the DMR of exactly one generation. The exception table is changed only in
the order of the interface document (new entries, displacement write, drain
barrier, free), so a lookup sees the old or the new entry, never a mix. A rule
change that moves a rule's prefixes takes a new epoch. The exceptions of the
new epoch are loaded first, the rule tables are committed, and the old epoch's
entries are freed after commit_pending clears and a drain barrier completes.

The Murphi models of the update protocol and of the lookup pipeline (see the
model check record) settled the following rules, and the driver and the RTL
follow them.

* Every bucket write that a lookup can observe changes the entry's valid bit
  in word 0 last. The driver writes a new entry first with valid clear and
  then again with valid set, and frees a bucket by writing its old entry back
  with valid clear. Otherwise an SRAM reset that cuts a burst after word 0 can
  leave the new valid bit and key beside the old data.
* commit_pending stays set until every lookup of the old generation has left
  the lookup pipeline with its result, not only the rule read. A lookup of the
  old generation carries a key of the old epoch, and one that has not yet
  reached the SRAM controller when the old epoch is freed would miss.
* BARRIER is written only after STATUS.exc_busy has cleared, and
  barrier_done covers every lookup that has read its directory word before
  the BARRIER write, including one between its two reads.
* An exception operation cut by an SRAM reset, in the SRAM domain or in the
  crossing, sets STATUS.exc_cut. The barrier state and the stash keep their
  contents across an SRAM reset.
* The SRAM contents are undefined at power-up, so the driver clears both
  indices once before the first exception is written.

3.7 Exception table size
------------------------

The SRAM is 4 M x 36 (144 Mbit), with 2^19 four-word buckets per index and
one entry per bucket. The size follows from a rule change whose exceptions all
belong to one rule. During that change both epochs are present, so each index
must hold two copies of 131,072 entries, which is 262,144 entries. With 2^18
buckets (a 2 M x 36 part) that is 100% load, and a 12-bit displacement
reaches only 4,096 buckets around the group, so placement fails. With 2^19
buckets per index the peak is half load. The part needs one more address pin
than the 2 M x 36 part, which makes 68 SRAM signals.

4 Fragments and MTU
===================

4.1 Fragment tracker
--------------------

Each pipeline has a fragment tracker of 512 entries on the record path between
its parser and its admission. The parser folds the fragment key (source,
destination, protocol and identification) into a 52-bit hash, whose low 9 bits
select the entry. The entry keeps the other 43 bits folded to a 35-bit tag
(bits 51:44 XORed onto bits 16:9, which carry identification bits), and an
8-bit allocation number from a counter that advances with every entry opened.
A first fragment with the more-fragments flag set opens a pending entry as its
record passes, and the entry holds the first fragment's lookup port. The
admission reports the first fragment's decision when it makes it. A translated
first fragment makes the entry valid with its egress port, and a first
fragment dropped for a reason of its own (hop_limit, frag_icmp, frag_tiny,
frag_zero_udp or a lookup drop) makes it record the drop. A first fragment
dropped as fcs, truncated, no_egress, egress_congested, lookup_lost or too_big
frees the entry.

A later fragment that passes its own checks through hop_limit (test vectors
document, Order of verdicts) takes the lookup with its first fragment's lookup
port, so it finds the same rule and translated addresses, and it leaves on its
first fragment's egress port. What it finds in the tracker decides its outcome
as given in the following table.

=============================================== ===============================
Later fragment finds                            Outcome
=============================================== ===============================
valid entry of a translated first fragment      translated on that egress port;
                                                no_egress if the port has left
                                                service; frag_follow if its own
                                                lookup does not translate
valid entry of a first fragment dropped as      frag_icmp
frag_icmp
valid entry of a first fragment dropped for     frag_follow
another reason
pending entry                                   waits for the first fragment's
                                                decision (4.1.2)
no entry, an entry of another key or an idle    frag_no_entry, at once
entry
=============================================== ===============================

The fragment with the more-fragments flag clear frees the entry when it is
handled, and an entry that has not been used for 1.004 to 1.014 ms is freed. A
first fragment whose index is held by a live entry of another key, or that
arrives during the table clear of 512 cycles after a core reset, is handled
without an entry, so its later fragments are dropped as frag_no_entry. Two
live keys on one index are taken for one only when their tags agree, a chance
of 2^-35 per lookup.

A first fragment is tiny when it does not hold the whole L4 header (8 bytes
for UDP and ICMP, 20 for TCP), and it is overlapping when a pending or valid
entry of its key exists. Both are dropped as frag_tiny. A tiny first fragment
records its drop, so its later fragments are dropped as frag_follow, and an
overlapping one leaves the entry as it was.

4.1.1 Table size
~~~~~~~~~~~~~~~~

The table size is derived from the rates of section 7 in the following table,
for one pipeline at 5.95 M packets/s.

=================================================== ==========================
Figure                                              Value
=================================================== ==========================
first fragments, at most every second packet        2.98 M/s
entry life of a datagram that completes: one        2.8 us
frame time (672 ns) and the record-to-decision
path (at most 2.1 us, 8.3)
entries in use by completing datagrams              8 (2.98 M/s x 2.8 us)
first fragments that find their index held by       1.6% (8 / 512)
another key
datagrams that never complete, each held 1 ms,      510 k/s, 8.6% of the
that the table holds                                packet rate
=================================================== ==========================

A 72-bit entry fills the 512 words of two DP16KD, so fewer entries would save
no block RAM. With 512 entries, traffic of completing datagrams at line rate
uses under 2% of the table, and the table fills only when more than 8.6% of
the packet rate is first fragments whose datagrams never complete.

4.1.2 Waiting later fragments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fragment waits only when its first fragment is still pending, which
happens when both are in the relay at once on two ports. It waits at the head
of its port's descriptor queue, so the frames behind it on that port wait too.
The wait is short, because the first fragment's lookup was requested first and
results return in request order. When the later fragment's own result arrives,
the first fragment's result has already been taken, and the first fragment is
decided within the next decision turns of its port. The admission asks the
tracker for the decision once the fragment's own result is in, again after
every pending answer, and drops the fragment as frag_no_entry after 20 pending
answers. The fragment's record takes the allocation number of its entry, and
each query names the entry by index and number, so an entry that is freed and
opened again by another key during the wait is not followed. The fragment is
then dropped as frag_no_entry. A query and its answer take 12 ``core_clk``
cycles, so the wait is at least 240 cycles (2.40 us) from the fragment's own
result. In 2.40 us a port receives at most 3.6 more minimum frames, which fit
in its descriptor queue of 8 records beside the 3 that wait for their lookups.

An allocation number is reused only after 256 entries have been opened. At
the highest packet rate of a pipeline (7.58 M/s, 7) that takes 33.8 us, while
a fragment uses its number for at most 4.5 us (the record-to-decision path of
2.1 us, 8.3, and 20 answers of 12 cycles).

The hold of 8 us for a later fragment that finds no entry is not built. Held
in the order of its port, 8 us of minimum frames is 11.9 records against a
queue of 8, so the port would drop frames of other flows, and held out of
order it would need its header store slot kept and a second lookup. Such a
fragment is dropped at once as frag_no_entry, as the reference model does.

4.2 Fragmented ICMP and zero-checksum UDP
-----------------------------------------

A fragmented ICMP or ICMPv6 message is dropped and counted as frag_icmp. The
ICMPv6 checksum covers a pseudo-header with the whole message length, and the
ICMPv4 checksum covers the whole message, so neither can be computed from the
first fragment. The first fragment is dropped when it is parsed, and its
tracker entry records the drop, so every later fragment follows it and is
counted as frag_icmp as well.

A fragmented IPv4 UDP datagram whose first fragment carries a zero checksum is
dropped as frag_zero_udp, because the checksum that IPv6 requires covers the
whole datagram. Its entry records the drop, so its later fragments are dropped
as frag_follow.

4.3 Fragmentation and IPv6 link MTU
-----------------------------------

The IPv6 link MTU is IPV6_MTU (1,280 to 1,520 bytes, reset 1,500). A
downstream packet grows by 20 bytes, or by 28 when a Fragment header is
needed. An IPv4 fragment always gets a Fragment header and is translated
fragment by fragment. A packet whose IPv6 result exceeds the MTU is split
into IPv6 fragments when DF is clear. When DF is set the split is forbidden,
so the packet is dropped as too_big whether or not it is already a fragment
(RFC 7915, Section 4.1). An ICMPv4 destination unreachable, fragmentation
needed, is then returned to the sender with the MTU field set to IPV6_MTU
minus 20. A later fragment (nonzero offset) gets no reply, because no ICMP
error may be sent for one (RFC 1812, Section 4.3.2.7).

The MTU field does not allow for the Fragment header. A fragment with DF set
and a total length of IPV6_MTU minus 27 to IPV6_MTU minus 20 bytes is
therefore dropped again after its sender has taken the reported MTU.

The fragments follow RFC 7915, Section 4.1. Every fragment but the last
carries C bytes of the IPv4 payload, where C is IPV6_MTU minus 48 rounded
down to a multiple of 8, and the last one carries the rest. Each fragment
repeats the Ethernet and IPv6 headers with the decremented hop limit, and its
Fragment header holds the fields given in the following table. The L4
checksum is carried in the first fragment only. Every fragment after the
first is counted (counter 0x400).

=================== ============================================================
Field               Value
=================== ============================================================
next header         the L4 protocol (58 for ICMP)
fragment offset     the IPv4 fragment offset plus the payload bytes of the
                    fragments before it, in units of 8 bytes
M flag              1 on every fragment but the last, which copies the IPv4 MF
                    flag
identification      the IPv4 identification, zero-extended to 32 bits
=================== ============================================================

The MTU read when a packet's length is checked applies to all its fragments.
The MACs accept IPv4 packets of at most 1,520 bytes and C is at least 1,232
bytes, so a packet leaves in at most two fragments.

Splitting multiplies the egress work of a packet. Every extra fragment
repeats 62 bytes of Ethernet, IPv6 and Fragment headers and adds the FCS,
preamble and gap, so a 1,500-byte IPv4 packet (1,538 byte times at its core
port) takes 1,652 byte times on the access link at any MTU below 1,520,
7.4% more than it took to arrive. A core port that sends such packets at line
rate to one access port therefore overloads it, and the admission drops the
excess as egress_congested, as it does for minimum frames (7). In the rebuild
the split adds 9 output words (the headers of the second fragment, the first
Fragment header and the input word shared by both fragments) and a restart of
3 cycles, about 12 cycles on a packet of at least 160 output words. Packets
long enough to be split arrive at most 81,300 times a second per port, so the
packet rate of the pipeline is not raised.

4.4 ICMP errors and rate limit
------------------------------

ICMPv4 errors built by the downstream pipeline carry the relay's own address
(RELAY_IPV4) as source, quote the offending IPv4 header and the first 8 bytes
of its payload, and leave through the upstream rebuild on the core port that
the offending frame came in on. The 70-byte fragmentation-needed frame is
given in the following table.

=================== ============================================================
Field               Value
=================== ============================================================
Ethernet            destination the port's next-hop MAC address, source its own
                    MAC address (PORT_MAC), EtherType 0x0800
IPv4 header         TOS 0, total length 56, identification 0, DF and MF clear,
                    TTL 64, protocol 1, source RELAY_IPV4, destination the
                    offending packet's source
ICMP                type 3, code 4, unused field 0, next-hop MTU IPV6_MTU minus
                    20 as the error is sent, then the 28 quoted bytes
=================== ============================================================

The errors are limited by a token bucket that gains ICMP_RATE tokens per
millisecond and holds at most ICMP_RATE tokens, so it is full again at every
millisecond. A write of a new value to ICMP_RATE fills the bucket with that
value and starts a new millisecond. An error takes a token when it enters the
reply queue (16 entries). An error without a token, or one that finds the
queue full, is dropped and counted (counter 0x402). A queued error is sent
between two frames of its core port, never inside one, and is counted (0x401)
when its last word leaves the rebuild.

4.5 IPv6 fragments
------------------

An upstream IPv6 fragment that the tracker lets through (4.1) is translated
into one IPv4 fragment as in RFC 7915, Section 5.1.1. Fragments are not
reassembled. The Fragment header is removed, so the IPv4 packet is 28 bytes
shorter than the IPv6 packet. The IPv4 header fields that differ from those
of an unfragmented packet are given in the following table.

=================== ============================================================
Field               Value
=================== ============================================================
total length        the IPv6 payload length plus 12
identification      the low 16 bits of the Fragment header identification
flags               DF clear, MF copied from the M flag
fragment offset     copied from the Fragment header
protocol            the next header of the Fragment header
=================== ============================================================

A fragment does not take an identification from the counter of its egress
port (2.2), and the counter does not advance for it. Only the first fragment
(offset zero) holds the L4 header. Its TCP or UDP checksum is updated for the
address change alone, as for an unfragmented packet, because the
pseudo-header length and protocol are the same in both families. The payload
of every later fragment is sent unchanged. A fragmented ICMPv6 message is
dropped before the rebuild (4.2).

5 Counters and Accounting
=========================

Every counter is 48 bits wide. The index map and the drop reasons are given in
the interface document. Each frame received is counted once in its port's RX
frames and, if it is not dropped at the MAC, once under its direction as
translated, punted or one drop reason. The counters satisfy the following
identities at any quiet point (no frame in flight):

* frames in = frames translated + frames punted + frames dropped before
  egress, summed over both directions, where frames in is the sum of the RX
  frames counters and the drops before egress are every drop reason except
  tx_reset;
* frames out = frames translated - tx_reset drops - TX underruns + extra IPv6
  fragments + ICMP errors sent + mailbox injections, where frames out is the
  sum of the TX frames counters and TX underruns the sum of the port counters
  c = 6.

The translated counters of a frame (per direction and per rule) are
incremented when the rebuild has written the frame's last word into the TX
FIFO. A frame lost after that point in a transmit domain reset is counted once
more, as a tx_reset drop of the direction whose egress port it was on (see 6),
and a TX underrun sends the frame with a bad FCS and counts it in the port
counter c = 6. Drop reason 24 (tx_underrun) is therefore not used by the
direction counters. Frames start only when they are whole or 32 bytes of them
are in the TX crossing FIFO. The rebuild fills an egress at 1.6 Gb/s or more
with all four contexts busy, one turn of four words in every 16 cycles, so
the next words arrive within 270 ns of the start, before the four words and
the preamble (320 ns) are sent, and the underrun counter stays zero in normal
operation.

6 Domain Resets
===============

6.1 Rules
---------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. Inside each MAC the TX domain reset is synchronized once more
and acts at a ``tx_clk`` edge, 3 to 4 cycles after it asserts, so that the
last byte on the pins and the frame's count are decided together; the core
reset still clears the TX pins asynchronously. A crossing FIFO is reset on both sides when either side is
reset, and neither side accepts or offers a transfer until both sides are out
of reset, so no port accepts a transfer while the logic behind it is in reset.
An access in the first cycle after a reset ends is accepted and handled
normally: a frame starting at that cycle is received, a register access is
answered, and a lookup request is served. A SOFT_RESET pulse lasts 16
``core_clk`` cycles.

6.2 Effect of each reset
------------------------

What a reset of one domain alone does is given in the following table. No
other counter changes, and every other domain continues.

=================== =========================================================
Domain              Effect
=================== =========================================================
RX of port *p*      The frame being received is cut, delivered with its error
                    flag, and dropped as truncated. The RX FIFO is emptied
                    from the frame start. Reception restarts at the next
                    preamble after the release.
TX (all ports)      The TX FIFOs are emptied. Every frame written into a TX
                    FIFO but not completed on the wire is counted as a
                    tx_reset drop, and its TX frames count is not
                    incremented. The core side discards the rest
                    of an interrupted frame through its last word, so no
                    headless frame is sent. Transmission restarts with the
                    next whole frame.
core                Board reset or PLL loss of lock only. Everything resets.
                    The counter bank then writes its 1,024 block RAM words to
                    zero (10.24 us), and the receive and transmit domains are
                    held in reset until it has finished, so no frame raises an
                    event before the counters are clear.
lookup              Every lookup in flight is lost. The pipelines' reset epoch
                    advances, every frame waiting for a result is dropped as
                    lookup_lost, and a result of the old epoch is discarded.
                    The rule tables keep their contents, and the lookup
                    domain takes its active generation from the core
                    domain's copy when the reset ends, so the rules in force
                    do not change. A pending commit completes at the release.
SRAM                Exception lookups in flight are lost and handled as for a
                    lookup reset. A bucket write cut by the reset sets
                    STATUS.exc_cut and must be repeated, and because only
                    the displacement word is written in place, a cut burst
                    lands in a free bucket. A running drain barrier completes,
                    since the lost lookups have finished. The SRAM contents
                    are kept.
=================== =========================================================

7 Rates
=======

The rates at full load with minimum frames on every port are derived in the
following table. A 64-byte frame takes 84 byte times with preamble and gap,
so it lasts 672 ns at 1 Gb/s.

================================================ ==============================
Figure                                           Value
================================================ ==============================
frames per port, 64 bytes                        1.488 M/s (1e9 / 672)
smallest IPv6 frame with UDP or ICMPv6           66 bytes (14 + 40 + 8 + 4)
upstream lookups, 4 ports                        5.95 M/s
downstream ingress lookups, 4 ports              5.95 M/s
downstream egress, 66-byte frames (688 ns)       1.453 M/s per port, 5.81 M/s
core bus, 64-byte frames (8 words each)          47.6 M words/s, 48% of 100 M
core bus, 1518-byte frames (190 words)           61.8 M words/s, 62% of 100 M
trie lookups at one per ``lookup_clk`` cycle     75 M/s, 12.6 times 5.95 M/s
SRAM words, 5 per lookup at 11.9 M/s             59.5 M/s, 48% of 125 M/s
================================================ ==============================

A 64-byte IPv4 frame becomes a 66-byte IPv6 frame, so the downstream ingress
(5.95 M/s) exceeds the IPv6 egress (5.81 M/s) by 2.4% at minimum frames. The
downstream admission accepts the full ingress rate, keeps every IPv6 link
busy, and drops the excess at admission as egress_congested.

7.1 Cycle budget per interface
------------------------------

No per-packet interface moves a whole packet descriptor in one cycle. With
64-byte minimum frames each pipeline carries at most 5.95 M packets/s, which
leaves 16.8 ``core_clk`` cycles, 12.6 ``lookup_clk`` cycles and 21.0
``sram_clk`` cycles per packet, and a per-port path carries at most 1.488 M
frames/s, 67.2 ``core_clk`` cycles per frame. The cycles that each interface
spends per packet (their formats are in the microarchitecture document, Beat
links) are held against these in the following table. A message takes
exactly its beat count in cycles, except in the request builder, which spends
one cycle more per upstream request. Load is cycles used over cycles per
packet.

=============================================== ======= ========== ======= ============
Interface                                       Clock   Cycles     Per     Load
                                                        used       packet
=============================================== ======= ========== ======= ============
MAC RX stream, one port, 64-byte frames         core    8          67.2    12%
arbiter to payload buffer and parser            core    8          16.8    48%
parser to header store                          core    8          16.8    48%
parser to tracker, record and fragment key      core    1          16.8    6%
tracker table, record and update or query       core    2          16.8    12%
tracker to admission, record                    core    1          16.8    6%
admission to tracker, update or query           core    1          16.8    6%
admission to request FIFO, up / down            core    5 / 2      16.8    30% / 12%
request FIFO to lookup, up / down               lookup  4 / 2      12.6    32% / 16%
lookup to result FIFO, up / down                lookup  2 / 5      12.6    16% / 40%
result FIFO to admission, up / down             core    2 / 5      16.8    12% / 30%
lookup to exception request FIFO                lookup  2          12.6    16%
exception request FIFO to table, each index     sram    2          21.0    10%
exception table to result FIFO, each index      sram    1          21.0    5%
admission to rebuild job, up / down             core    2 / 5      16.8    12% / 30%
rebuild to MAC TX stream, one port, 62 bytes    core    8          68.8    12%
downstream rebuild to reply queue, quote words  core    5          17.2    29%
reply queue to upstream rebuild, one error      core    9          260     3%
=============================================== ======= ========== ======= ============

The downstream job path carries at most the IPv6 egress rate (5.81 M/s, 17.2
cycles), and the quote words are header words 1 to 5 of every downstream
frame as the rebuild reads them. An error answers a packet of more than 1,260
bytes, which lasts at least 10.4 us on its core port, so the four core ports
bring at most one error every 260 cycles. The tracker table takes one
operation per cycle. A first fragment spends its record and its decision
there, a later fragment its record and one query, and a later fragment that
waits one more query after every pending answer (4.1.2). The table's own
sweep for idle entries takes one cycle in 128. Every crossing FIFO holds 512
beats, more than a hundred messages, so the lookup-lost drop at a full request
FIFO cannot occur at line rate.

The MACs pass frames shorter than 64 bytes to the parser, which translates a
46-byte IPv4 frame (42 bytes of UDP packet). At line rate such frames last
528 ns, so the downstream pipeline can see 7.58 M packets/s, 13.2 ``core_clk``,
9.9 ``lookup_clk`` and 16.5 ``sram_clk`` cycles per packet. The heaviest
interface is then the downstream lookup result at 5 of 9.9 cycles (51%), and
the SRAM carries 5 words per lookup at 13.5 M lookups/s, 54% of its words,
below the 70% limit. Upstream frames cannot be shorter than 66 bytes.

8 Latency
=========

8.1 Budget
----------

The latency from the last byte of a frame at the RX pins to the first
preamble byte of its translation at the TX pins must stay below 1.6 us for a
frame that finds its egress port idle, which leaves a fifth of the 2 us
limit as margin. The budget for the slowest case, an upstream frame of 66
bytes with every other ingress and egress busy, is given in the following
table. The cycle times are 8 ns (RX, TX, SRAM), 10 ns (core) and 13.3 ns
(lookup). Each crossing FIFO takes one write cycle and up to three read
cycles (two synchronizer stages and the phase).

===================================================== ================== ========
Stage                                                 Cycles             ns
===================================================== ================== ========
RX MAC: FCS check and last word into the RX FIFO      4 RX               32.0
RX crossing to ``core_clk``                           1 RX + 3 core      38.0
two register slices to the pipeline                   2 core             20.0
ingress arbiter: 3 cells of other ports, own cell     16 core            160.0
parser descriptor and request issue                   2 core             20.0
fragment tracker on the record path                   4 core             40.0
request crossing to ``lookup_clk``                    1 core + 3 lookup  50.0
request register and trie walk, 17 levels             34 lookup          453.3
rule read and address shifter to exception request    3 lookup           40.0
exception request crossing to ``sram_clk``            1 lookup + 3 SRAM  37.3
exception table, idle SRAM                            24 SRAM            192.0
exception result crossing to ``lookup_clk``           1 SRAM + 3 lookup  48.0
source check after the exception result               2 lookup           26.7
result crossing to ``core_clk``                       1 lookup + 3 core  43.3
admission: pair result, queue job                     1 core             10.0
rebuild: job select, buffer read, realign             5 core             50.0
rebuild: 42-byte result in two turns behind 3 others  30 core            300.0
two register slices to the MAC                        2 core             20.0
TX crossing to ``tx_clk``                             1 core + 3 TX      34.0
TX MAC start: FIFO read and first preamble byte       2 TX               16.0
total                                                                    1,630.6
===================================================== ================== ========

A trie level takes two cycles, one to form the child address and one to
capture the node word. The root address depends only on the generation, so
the root is read in the request register cycle, and the last level holds only
full-length prefixes, so its node word goes straight into the result register.
The walk therefore takes 2 x 17 - 1 cycles after the request register. The
exception key leaves the first shifter stage directly.

The rebuild serves the four egress contexts of a pipeline round robin, one
turn of up to four output words (one 32-byte cell) each. A 42-byte IPv4 result
is six words, so it takes two turns, and each turn may wait behind three turns
of the other contexts: 12 + 4 + 12 + 2 = 30 cycles. ICMP errors and mailbox
injections are sent between two frames of their egress port and never
interleave with a frame, so a frame for an idle port waits at most for the 9
words of one error.

The downstream case walks 9 trie levels (240.0 ns instead of 453.3 ns) and
emits a 62-byte result in two full turns (32 cycles), so it totals 1,387.3 ns.

An ICMP error is translated from more header words than a frame, and they
are read through the same read port of the payload buffer. No context reads
word 0. An upstream error reads neither word 1 nor its outer addresses and
ICMPv6 type (words 3 to 6), because the parser passes its traffic class and
ICMPv6 type and code on in the job. Its first output words need only its
message sum, so its message words lead: they are read ahead of every other
header word, and the error starts streaming when they are in. The header
reads per frame and the reads that the last of four frames ending together
waits for are given in the following table. A header burst ends with the
last header word, and that of an upstream error also with its last message
word, so the other contexts' headers do not wait behind its body reads.

============================= ============ ============ ==================
Frame                         Header reads Lead reads   Reads, last of four
============================= ============ ============ ==================
upstream, translated          8            8            32
upstream ICMPv6 error         7 to 9 (8    7, UDP edit  28, UDP edit 32
                              to 10)       8 (8, 9)     (32, 36)
downstream, translated        6            6            24
downstream ICMPv4 error       9            9            36
============================= ============ ============ ==================

The figures in parentheses hold for an inner Fragment header. An upstream
error that leaves its inner L4 header as it is (a later fragment, or TCP cut
before its checksum) reads 7 header words, one that edits a UDP or echo
header 8 and one that edits TCP 9. Only a UDP edit has a message word more,
the UDP checksum, which decides whether the edit is undone. Upstream, the
ICMPv4 checksum takes the change of the inner checksum from the inner
address and port terms as their words pass, so the error's first words wait
for its message sum and not for the inner checksum. Downstream, the message
checksum takes the new inner L4 checksum and is final 12 cycles after the
last header word returns, against 6 cycles for a translated frame.
A frame longer than its header cells overlaps the lookup with its own
reception and is not slower than these cases. A later fragment takes the
lookup like any frame, and its follow query (4.1.2) adds 12 ``core_clk``
cycles before its decision when the tracker answers at once.

The register slices at the die edges and the registered parser outputs were
added for timing closure, and with the fragment tracker's four stages on the
record path they bring the sum to 1,630.6 ns, 30.6 ns over the budget. The
beat links add to the rows above: the request builder takes 10 cycles (7
downstream) from the record to its last beat instead of 2, the second to
fourth request beats and the second exception request beat take one reading
cycle each, and the second result beat and the job beats one core cycle each,
while the read paths of the request and result FIFOs are two and one cycles
shorter and the rebuild starts from the first job beat. The budget stands, and
the release does not meet it (8.3).

8.2 Cell size
-------------

Cells are 32 bytes. With 64-byte cells the ingress arbiter would wait up to
three 8-word cells and move an 8-word cell of its own, 32 cycles instead of
16, and the total would reach 1,740.6 ns, above the 1.6 us budget.

8.3 Measured latency
--------------------

The top-level testbench measures the latency of every expected frame from the
last byte at the RX pins to the first preamble byte at the TX pins. Case
``latency`` sends one frame on each of the eight ports at once, each to its
own egress port, in rounds of minimum and 1518-byte frames, first with every
egress idle and then with one egress flooded. The testbench option
``--stages`` also records the handshakes at the unit boundaries in
``relay_core``, and ``make latency-stages`` runs the case with it and splits
each frame's latency into stages (``tools/latency_stages.py``). The probes
only read signals, so the figures are those of the case without them. The
results per class are given in the following table, for the RTL of commits
d1aa9e9 and bab895a and for the working tree on bab895a, each from
``make latency-stages``.

===================== ====== ================== ================== ==================
Frames                Count  d1aa9e9            bab895a            working tree
                             mean / worst (ns)  mean / worst (ns)  mean / worst (ns)
===================== ====== ================== ================== ==================
upstream, minimum     24     2,015.5 / 2,105.3  1,964.2 / 2,034.2  1,894.9 / 1,970.2
upstream, 1518 bytes  16     2,065.2 / 2,174.8  1,998.7 / 2,116.7  1,924.7 / 2,044.7
downstream, minimum   20     1,648.3 / 1,767.0  1,582.7 / 1,718.2  1,581.5 / 1,718.2
downstream, 1518      12     1,623.0 / 1,744.7  1,563.0 / 1,664.7  1,563.0 / 1,664.7
bytes
above 2 us            72     27                 14                 2
===================== ====== ================== ================== ==================

The stages of the slowest upstream frame of each size are given in the
following table, in ns. Each slowest frame is one of four upstream frames
that end within 16 ns of each other, and the last of them through the ingress
arbiter. Its stages are the as-built budget.

=============================================== ======== ======== ======== ========
Stage                                           minimum  minimum  1518 B   1518 B
                                                bab895a  tree     bab895a  tree
=============================================== ======== ======== ======== ========
RX pins to the last word on the pipeline bus    165.2    165.2    173.7    173.7
parser record                                   10.0     10.0     10.0     10.0
fragment tracker                                40.0     40.0     40.0     40.0
record to the last request beat, behind three   210.0    210.0    200.0    200.0
request crossing and join to acceptance         81.5     81.5     83.3     83.3
trie walk, rule read and shifter                493.4    493.4    493.4    493.4
exception request crossing                      96.1     96.1     74.4     74.4
exception table, idle SRAM                      144.0    144.0    144.0    144.0
exception result crossing                       66.6     66.6     61.6     61.6
source check and lookup result                  13.3     13.3     13.3     13.3
result crossing to the admission                55.1     55.1     60.0     60.0
admission decision to the first job beat        70.0     70.0     80.0     80.0
rebuild, job to the first TX word               390.0    390.0    460.0    460.0
TX stream to the first preamble byte            199.0    135.0    223.0    151.0
total                                           2,034.2  1,970.2  2,116.7  2,044.7
=============================================== ======== ======== ======== ========

The stage from the first TX word to the first preamble byte is given in the
following table, in ns, for the RTL of 8647350 and of 0cb48bc (the MAC
change of 1ad890a with the retimed admission and parser), each from
``make latency-stages``. At 0cb48bc no frame takes more than 2 us (72
frames, mean 1,720.9 ns, worst 1,988.7 ns for an upstream 1518-byte frame,
upstream minimum frames 1,871.9 / 1,938.2 ns, downstream 1,538.3 / 1,662.2
ns for minimum and 1,517.6 / 1,616.7 ns for 1518-byte frames, mean / worst).
The other stages change only with the order in which the frames meet, and
the rebuild stage of the slowest upstream 1518-byte frame is 420.0 ns
against 460.0 ns.

===================== ======================== ========================
Frames                8647350                  0cb48bc
                      worst / mean / max       worst / mean / max
===================== ======================== ========================
upstream, minimum     135.0 / 132.3 / 135.0    103.0 / 105.3 / 109.0
upstream, 1518 bytes  151.0 / 148.0 / 151.0    103.0 / 105.0 / 107.0
downstream, minimum   151.0 / 147.4 / 153.0    103.0 / 105.8 / 109.0
downstream, 1518      151.0 / 147.0 / 151.0    103.0 / 104.3 / 107.0
bytes
===================== ======================== ========================

The 108 ns of the cycle count in the microarchitecture document (Transmit
path) exceed the 70 ns of 8.1 mainly because 8.1 leaves out the wait for the
start rule (four words after the first, 40 ns at one word per cycle) and the
two output registers (16 ns).

The walk, rule read and shifter take 37 ``lookup_clk`` cycles from acceptance
to the exception request upstream (42 at d1aa9e9) and 21 downstream (26), from
``make test-lookup`` on the lookup RTL of e36e20c and its testbench on the
lookup RTL of d1aa9e9. The downstream case of seed 1 counts one cycle more in both. The other lookup-side stages vary by a few cycles with the phase of
the other pipeline's exception requests, which share the table.

Three causes make up most of the excess over the budget of 8.1, the first two
of them queues that grow with the number of frames that end together. The
request builder issues a
request every five ``core_clk`` cycles and the lookup side takes one every
four ``lookup_clk`` cycles (53.3 ns), so the fourth of four requests is
accepted about 160 ns after the first. The rebuild serves header reads of the
four egress contexts in turns of one 4-word burst each, so every context
completes its header words only after about 32 reads of the payload
buffer's one read port (36 before word 0 was left unread), and the first frame of a round waits as long as the
last (390 to 490 ns from its job). At bab895a a context then sent three words
and waited about eight cycles, until its checksums were summed, before the
fourth, which the MAC needs before it starts a frame, so the last stage took
199 to 223 ns against 70 ns in 8.1. The checksum steps now run while the
header words return (microarchitecture document, Checksum steps), and the
last stage took 135 to 151 ns. The MAC now writes the first words of a frame
straight into its crossing FIFO while the TX FIFO is empty, tests the start
rule on the level register itself and sends the first preamble byte from
its idle state (microarchitecture document, Transmit path), so the last
stage takes 103 to 109 ns with the start rule unchanged. The lookup side ends about
the same time for the four frames, so a faster lookup moves the jobs closer
together and part of its gain is taken up by the rebuild (the 1518-byte
rows).

Case ``error_latency`` sends four ICMP errors that end in the same RX cycle
on the four ports of a pipeline, each to its own idle egress port. Upstream
they are ICMPv6 port unreachable quoting UDP, TCP or echo with 8 to 28 bytes
of inner data, TCP quotes of 8 and 16 bytes that hold no checksum and UDP
quotes with a zero checksum, and downstream ICMPv4 port unreachable. Case
``frag_errors`` sends the upstream quotes behind an inner Fragment header:
first fragments of each protocol, TCP first fragments of 8 to 20 bytes,
zero-checksum UDP first fragments and later fragments. The results per class
at 4fcf3d4 are given in the following table, in ns, from the testbench binary
of ``make tb-top-build`` with the default seed.

=========================================== ===== ===================
Class                                       Count mean / worst
=========================================== ===== ===================
upstream, TCP 20-28 whole                   5     1,693.5 / 1,831.8
upstream, TCP 8-16 whole                    32    1,724.0 / 1,818.4
upstream, UDP whole                         10    1,764.2 / 1,855.2
upstream, UDP zero checksum whole           48    1,737.7 / 1,858.1
upstream, echo whole                        9     1,734.5 / 1,816.4
upstream, TCP 20-28 first fragment          21    1,733.7 / 1,857.0
upstream, TCP 8-16 first fragment           32    1,752.7 / 1,867.0
upstream, UDP first fragment                10    1,849.8 / 1,895.2
upstream, UDP zero checksum first fragment  32    1,831.2 / 1,910.5
upstream, echo first fragment               9     1,751.4 / 1,872.4
upstream, later fragment                    80    1,748.5 / 1,869.0
downstream, TCP, UDP and echo               16    1,627.3 / 1,767.4
=========================================== ===== ===================

No error takes more than 2 us, and with seeds 2 to 4 the worst errors take
1,864.2 to 1,884.4 ns (``error_latency``) and 1,916.5 to 1,928.3 ns
(``frag_errors``). The UDP quotes are the slowest, because the UDP checksum
is one of their message words: it decides whether the inner edit is undone,
and an undo adds a cycle. In the same run case ``latency`` gives 1,661.1 ns
on average and 1,923.0 ns at the worst over its 72 frames.

9 Configuration Flash
=====================

9.1 Layout
----------

The configuration flash is a 128 Mbit (16 MB) SPI NOR flash with 64 KB
blocks, 256-byte pages and block-protect bits in its status register
(assumed part). An uncompressed LFE5U-85F bitstream is 1,927,725 bytes, as
written by ``ecppack`` for this device, so each image is given a 2 MB slot and
fits even when it is not compressed. The layout is given in the following
table.

=================== ============ =============================================
Address             Size         Contents
=================== ============ =============================================
0x000000            2 MB         golden image, block-protected
0x200000            2 MB         upgrade image, the only slot the updater
                                 writes
0x400000            12 MB less   unused
                    256 bytes
0xFFFF00            256 bytes    golden jump command, target 0x000000
=================== ============ =============================================

Each image is the packed bitstream file as written by ``ecppack``, stored from
the first byte of its slot. The jump page holds 16 dummy bytes (0xFF), the
preamble 0xFFFFBDB3, 4 dummy bytes, a write of zero to control register 0
(0x22, three zero bytes, four zero bytes), the jump command (0x7E, three zero
bytes, the flash read opcode 0x03 and the 24-bit address 0x000000) and dummy
bytes to the end of the page. The golden image, its block protection and the
jump page are written once, before the board is fitted, and never by the
relay. ``make flash-images`` writes the whole 16 MB image for that
programming.

9.2 Boot
--------

The boot sequence follows the dual boot and multiple boot schemes of the
ECP5 (ECP5 and ECP5-5G sysCONFIG Usage Guide, sections on Master SPI mode
and on dual boot and multiple boot, and LatticeECP3, LatticeECP2/M, ECP5 and
ECP5-5G Dual Boot and Multiple Boot Feature, ECP5 and ECP5-5G sections).

1. At power-up the device reads the pattern at address 0x000000, which is
   the golden image. The golden image forwards with the same logic as the
   upgrade, so the relay comes up and forwards on it.
2. The golden image is packed with multiple boot enabled and its next boot
   address set to 0x200000. When the management processor has read the flash
   status and writes FLASH_REBOOT (interface document, Flash updater), the
   relay pulls ``reconfig_n`` (PROGRAMN) low and the device loads the upgrade
   image from 0x200000.
3. If the upgrade image fails to configure (no preamble, a CRC error or a
   wrong device ID, as after an interrupted or erased upgrade), the device
   loads the golden pattern that the jump command in the last 256 bytes of
   the flash names, which is the golden image at 0x000000, and the relay
   forwards again.
4. The upgrade image is packed with multiple boot enabled and its next boot
   address set to 0x000000, so a PROGRAMN pulse while it runs returns to the
   golden image. A power cycle always starts from the golden image, and the
   management processor decides each time whether to boot the upgrade.

The fallback of step 3 depends on the jump command. Without it the device
reads erased flash and stays unconfigured, so the jump command is written
together with the golden image.

``make flash-images`` packs both images with the options of the following
table and checks each packed image for them.

=========================== ================ ==================================
Option                      Golden           Upgrade
=========================== ================ ==================================
``--bootaddr``              0x200000         0x000000
``--spimode``               fast-read        fast-read
``--freq`` (MHz)            19.4             19.4
``--compress``              yes              yes
=========================== ================ ==================================

The check takes the configuration clock from bits 5:0 of control register 0,
where ``ecppack`` writes 0x30 for 19.4 MHz (0x3B for 62.0 MHz). An image
packed without ``--freq`` keeps 0x00, which is also the code of 2.4 MHz.

The images are read on one data line (fast read, 0x0B) because the quad mode
would need the flash's quad-enable bit, which turns ``flash_wp_n`` into a data
line and with it disables the status register lock of 9.3.

The boot sequence has not been run on a device. The boot options and the jump
page are checked on packed images of a small design routed for the same
device (``make test-flash-boot``), and ``make flash-images`` applies the same
checks to the relay once a full-size seed routes.

9.3 Protection
--------------

The golden slot is protected twice. The flash's block-protect bits cover the
lowest 2 MB, and the status register write disable bit (SRWD) is set, so the
status register cannot be written while ``flash_wp_n`` is low, and the relay
holds it low at all times. The flash updater has no command that writes the
status register. Independently, the updater refuses every erase, program or
read whose address lies outside the upgrade slot (0x200000 to 0x3FFFFF),
whatever the management processor writes. A refused command sends nothing to
the flash, sets FLASH_STATUS.refused and increments FLASH_REFUSED. The
updater's refusal also covers the jump command at 0xFFFF00, which the
block-protect bits do not.

9.4 Update
----------

The management processor updates the upgrade slot with the registers of the
interface document (Flash updater) in the following order.

1. Erase the 32 blocks of the slot (FLASH_COMMAND op 2 at 0x200000,
   0x210000, up to 0x3F0000), waiting for FLASH_STATUS.busy to clear after
   each.
2. For each 256-byte page of the new image, write the 64 words of
   FLASH_PAGE, then write FLASH_COMMAND op 3 with the page address and wait
   for busy to clear.
3. Read every page back (op 4, then the 64 words of FLASH_READ) and compare
   it with the image. Pages past the end of the image must read 0xFF.
4. Check that FLASH_STATUS shows no refused, command_error or timeout since
   the update started, then write FLASH_REBOOT.

Frames keep flowing during steps 1 to 4. The updater runs on ``core_clk``
and shares only the register port with the rest of the relay, so an update
changes no forwarding path. Forwarding stops only from the FLASH_REBOOT write
until the new image is configured.

An update that is cut (a core reset, a FLASH_ABORT write, a lost management
processor or power) leaves the upgrade slot partly written, and a page being
programmed when the reset came may hold part of its bytes. The golden image is
not touched, so the relay keeps forwarding on the image that runs, and after a
power cycle on the golden image. If the cut upgrade image is booted, it fails
its CRC check and the device falls back to the golden image (9.2). To recover,
the processor repeats the update from step 1: the erase of every block clears
any half-programmed page. Each addressed command first waits for the flash to
finish a program or erase that was started before the cut, and FLASH_REBOOT
is refused until a status poll has seen it finish (interface document, Flash
updater).
