==========================================
lodestone-mapt Border Relay: Test Vectors
==========================================

1 Format
========

A test case is a text file ``tests/cases/NAME.vec`` written by the reference
model. The top-level testbench reads it line by line. Blank lines and text
after ``#`` are ignored. Numbers are hexadecimal without a prefix unless named
as decimal. Frames are written as hexadecimal bytes without spaces, from the
destination MAC address to the end of the payload, without preamble and FCS.
The commands are given in the following table.

======================================== ======================================
Command                                  Action
======================================== ======================================
``spi_write ADDR DATA [DATA...]``        SPI write of one register, or a burst
                                         to consecutive registers
``spi_read ADDR DATA [MASK]``            SPI read, compare under MASK (default
                                         all ones)
``spi_poll ADDR DATA MASK US``           read until equal under MASK, fail after
                                         US microseconds (decimal)
``rx PORT FRAME``                        queue a frame at the PHY of PORT, sent
                                         after the previous one with the
                                         minimum gap, good FCS
``rx_bad_fcs PORT FRAME``                as ``rx`` with the FCS inverted
``rx_gap PORT NS``                       idle NS nanoseconds (decimal) before the
                                         next frame of PORT
``expect PORT FRAME [MASK]``             the next frame sent by PORT must be
                                         FRAME with a good FCS, compared
                                         under MASK (hexadecimal bytes of
                                         FRAME's length, default all ones)
``counter INDEX VALUE [TERM...]``        latch counter INDEX over SPI and compare
                                         all 48 bits with VALUE plus the terms
                                         (see 1.1)
``counter_range INDEX LOW HIGH``         as ``counter``, the value must lie
                                         from LOW to HIGH
``identity``                             read every port, direction and global
                                         counter and check both accounting
                                         identities of the specification
                                         (Counters and Accounting)
``wait_us US``                           let US microseconds pass (decimal)
``drain US``                             wait until every queued rx frame is
                                         sent and every expected frame seen,
                                         fail after US microseconds (decimal)
``reset DOMAIN``                         pulse a domain reset through SOFT_RESET
                                         (``rx0`` .. ``rx7``, ``tx``, ``lookup``,
                                         ``sram``)
``board_reset NS``                       hold ``board_reset_n`` low for NS
                                         nanoseconds (decimal)
``release DOMAIN US``                    wait until the reset of DOMAIN ends,
                                         fail after US microseconds (decimal);
                                         the next SPI transfer starts at once
``rx_after_reset PORT``                  the next frame queued on PORT starts
                                         in the first receive cycle after the
                                         next end of the port's RX reset
``lossy GROUP``                          later ``expect`` lines may be lost and
                                         belong to GROUP, until ``lossy -``
``lost GROUP[,GROUP...] MIN MAX``        settle the groups: every frame of them
                                         not yet seen is lost, and the lost
                                         frames must number MIN to MAX
                                         (decimal)
``latency_limit NS [PORT...]``           fail every later expected frame whose
                                         first preamble byte leaves more than NS
                                         nanoseconds (decimal) after the last
                                         byte of the frame received before its
                                         ``expect`` line; frames sent by the
                                         listed ports are left out of the
                                         limit and the latency figures
``latency_class NAME``                   later expected frames count in the
                                         latency class NAME (the rest of the
                                         line) until the next
                                         ``latency_class``, and NAME ``-``
                                         returns them to the default classes
                                         (see 4.3)
``end``                                  end of case; every expected frame must
                                         have been seen and no other frame sent
======================================== ======================================

Commands run in file order, except that ``rx`` and ``expect`` only queue
frames: the PHY models send and check them concurrently with later commands
until a ``drain`` or ``end``. A frame that leaves on a port with no frame
expected is an error.

A masked frame is used where a field depends on arrival order across ports.
The only such field is the identification of an IPv4 packet translated from
an unfragmented IPv6 packet of at most 1,260 bytes, which comes from the
counter of its egress port (specification, Translation). Its bytes and the
IPv4 header checksum are masked, and the testbench checks the header checksum
of every IPv4 frame on its own.

The commands of the following table check the mailbox, the flash updater and
the fragment tracker. They load and check the configuration flash model of
4.4 without a transfer, check output pins and move several registers in one
SPI transfer. Flash addresses, lengths, seeds and values are hexadecimal.

======================================== ======================================
Command                                  Action
======================================== ======================================
``spi_burst ADDR DATA...``               one SPI write of consecutive registers
                                         from ADDR
``spi_read_burst ADDR DATA...``          one SPI read of consecutive registers
                                         from ADDR, each compared in full
``expect_any PORT FRAME [MASK]``         as ``expect``, but the frames of
                                         consecutive ``expect_any`` lines of
                                         a port may leave in any order
``expect_anywhere PORT FRAME [MASK]``    the frame must leave PORT before the
                                         next ``drain`` or ``end``, at any
                                         place among the other frames of the
                                         port
``pin NAME VALUE``                       the pin must be at VALUE (0 or 1)
``pin_poll NAME VALUE US``               wait until the pin is at VALUE, fail
                                         after US microseconds (decimal)
``pin_falls NAME N``                     the pin must have fallen N times
                                         (decimal) since ``board_reset_n`` rose
``flash_busy PAGE SECTOR BLOCK STATUS``  busy times of the flash model in
                                         microseconds (decimal): page program,
                                         sector erase, block or chip erase,
                                         status register write
``flash_status VALUE``                   set status register bits 7:2 of the
                                         flash model
``flash_status_check VALUE [MASK]``      compare the status register of the
                                         flash model under MASK (default ff)
``flash_fill ADDR LENGTH SEED``          load LENGTH bytes of the fill pattern
                                         of SEED into the flash model from ADDR
``flash_write ADDR BYTES``               load bytes into the flash model
``flash_compare ADDR LENGTH SEED``       the flash model must hold the fill
                                         pattern of SEED from ADDR, or 0xFF
                                         bytes when SEED is ``erased``
``flash_data ADDR BYTES``                the flash model must hold the bytes
                                         from ADDR
``flash_count NAME N``                   the flash model count NAME (4.4) must
                                         be N (decimal)
======================================== ======================================

The pins that ``pin``, ``pin_poll`` and ``pin_falls`` name are ``irq_n``,
``reconfig_n``, ``flash_cs_n``, ``flash_wp_n`` and ``flash_hold_n``. Byte *a*
of the fill pattern of seed *s* is the low byte of *x* after the following
steps in 32-bit unsigned arithmetic, which ``tools/gen_cases.py`` and the
testbench both implement.

1. *x* = (*a* * 0x9E3779B1) XOR (*s* * 0x85EBCA6B)
2. *x* = *x* XOR (*x* >> 15)
3. *x* = *x* * 0x2C1B3C6D
4. *x* = *x* XOR (*x* >> 12)

1.1 Lossy frames and domain resets
----------------------------------

A domain reset or a congested egress loses frames that the reference model
translates, and which ones depends on timing. Their ``expect`` lines stand
between ``lossy GROUP`` and ``lossy -``, and every other frame is checked as
usual. A case names one group per cause and egress port. When a frame leaves
a port, the testbench looks for it among the lossy frames ahead of the first
exact one, because lossy frames of several ingress ports can interleave on one
egress. The lossy frames that it passes from its own ingress port are counted
as lost, since the frames of one port keep their order, and an exact frame
that leaves counts every lossy frame ahead of it as lost. A frame that a TX
domain reset cuts on the wire must be a prefix of the next lossy frame of its
port, which it settles as lost. ``drain`` treats the lossy frames still queued
as settled once no frame has been received or sent for 20 us, and ``lost``
counts them and checks the total. ``end`` fails on a lossy frame that no
``lost`` command settled.

A ``counter`` term is ``+GROUP``, ``-GROUP`` or a weighted ``-N*GROUP`` (N
decimal), and adds or subtracts the frames lost in GROUP, N times each. The
translated counters, the TX frame and byte counters and the counters of the
drop reason of the cause take these terms, so every lost frame must be
counted exactly where the specification says (Domain Resets, Effect of each
reset). Counters read by ``identity`` are kept, and later ``counter`` checks
compare the kept values until a command other than a counter check, a
register read or ``lost`` runs. A frame cut in reception counts in RX frames
and as truncated, and one that starts while its port is in reset counts
nowhere, so the RX frames of a reset port are checked within a range
(``counter_range``), its RX bytes not at all, and the rest through the
identities.

The reset probes are the reset inputs of the logic behind each port, read
from the Verilator model: the MAC receive reset of each port (the RX domain
reset held through the counter clear), the MAC transmit reset, and the
lookup, SRAM and core domain resets of ``clock_reset``. ``release`` and
``rx_after_reset`` wait for the fall of these signals, and the testbench
checks that the held frame starts at the first rising RXC edge after it.

2 Reference Model
=================

2.1 Use
-------

The Python package ``model`` computes, for a relay configuration and one frame
received on one port, the frames sent (port and bytes) and the counter
increments. ``Relay.process(port, frame, fcs_ok)`` returns them in a
``Result``, and ``Relay.commit(config)`` swaps the configuration as a COMMIT
does. The model keeps the fragment tracker and the identification counter
between frames, and it processes frames in the order given. The command line
form is ``python3 -m model CONFIG.json PORT:HEX[:bad] ...``.

``model.spi_image`` turns a configuration into register operations through
the driver package (``driver.compile``, ``driver.spi``), and adds the global
registers: RELAY_IPV4, IPV6_MTU, PORT_SERVICE, PORT_MAC and CONTROL. Deny
entries that the driver demands for a set of bindings are added to the model's
configuration by ``complete_denies``, so both sides hold the same table.

2.2 Order of verdicts
---------------------

A frame gets exactly one verdict. Where several apply, the one nearest the
top of its column in the following table wins. A bad FCS overrides every other
verdict, and a relay with CONTROL.enable clear drops every good frame as
no_rule.

==================================================== ==============================================
Upstream (IPv6 in)                                   Downstream (IPv4 in)
==================================================== ==============================================
fcs                                                  fcs
mac_filter                                           mac_filter
unsupported (VLAN, EtherType), ARP punted            unsupported (VLAN, EtherType), ARP punted
malformed (version, payload length)                  malformed (version, IHL below 5, header
                                                     checksum, total length)
unsupported (extension header, L4 protocol)          unsupported (options)
malformed (unfragmented L4 shorter than its header,  destination RELAY_IPV4 punted
UDP with zero checksum)
unfragmented neighbour discovery punted              unsupported (L4 protocol)
unsupported (other group address)                    malformed (unfragmented L4 shorter than its
                                                     header)
frag_tiny (overlapping first fragment)               unsupported (other group address)
hop_limit                                            frag_tiny (overlapping first fragment)
non-first fragment: frag_no_entry, frag_icmp or      hop_limit
frag_follow
frag_icmp, frag_tiny (tiny)                          non-first fragment: frag_no_entry, frag_icmp
                                                     or frag_follow
icmp_unsupported, malformed inner header,            frag_icmp, frag_tiny (tiny), frag_zero_udp
dmr_mismatch of the inner source
no_rule                                              icmp_unsupported, malformed inner header
dmr_mismatch (prefix or non-zero u octet)            no_rule
exception_deny                                       port_set (port in no port set)
src_mismatch                                         exception_deny
port_set                                             no_egress
no_egress                                            too_big
==================================================== ==============================================

A neighbour discovery message that carries a Fragment header is not punted,
because RFC 6980, Section 5 has a node silently ignore it, so in a group
address frame it is dropped as unsupported (other group address).

An IPv6 UDP packet with a zero checksum is dropped as malformed, because IPv6
does not allow it. The inner header of an ICMP error is malformed when its
address on the subscriber side differs from the outer one (the outer IPv6
source upstream, the outer IPv4 destination downstream).

2.3 Conventions fixed by the model
----------------------------------

The interface and the specification leave the following points open. The
model fixes them as given in the following table, and the vectors depend on
them.

=========================== ===================================================
Point                       Model
=========================== ===================================================
RX bytes                    bytes from the destination MAC address to the end
                            of the payload, padding included, FCS excluded. A
                            frame cut by an RX reset, an overflow or the
                            length limit counts the bytes of the 8-byte words
                            passed before the cut.
TX bytes                    14 plus the IP packet length, before padding and FCS
RX frames, FCS errors       every frame counts in RX frames, a bad one also in
                            RX FCS errors and under the drop reason fcs
flow hash                   see 2.4
identification counter      one per egress port in the relay (specification,
                            Translation). The model keeps a single counter,
                            which starts at 0 after reset, advances by one for
                            each translated frame that uses it and wraps at
                            65,536, so the field is masked (see 1).
inner header of an ICMPv4   identification 0, DF set, TTL copied; an inner
error (upstream)            fragment keeps the low 16 bits of its Fragment
                            header identification, its offset and MF, with
                            DF clear
inner header of an ICMPv6   hop limit copied; an inner IPv4 fragment gets a
error (downstream)          Fragment header with its identification, offset
                            and MF
ICMPv4 fragmentation needed TOS 0, identification 0, DF clear, TTL 64, the
                            offending IPv4 header and 8 payload bytes quoted
ICMP error truncation       ICMPv6 errors cut to 1,280 bytes of IPv6 packet
fragment tracker entry      recorded for a translated first fragment and for
                            a first fragment dropped before or in the lookup;
                            none after fcs, truncated, no_egress,
                            egress_congested, lookup_lost or too_big;
                            removed by the fragment with MF clear
fragment sizes              every fragment but the last carries
                            ``(IPV6_MTU - 48)`` rounded down to 8 bytes
=========================== ===================================================

The model does not cover the wait of a non-first fragment for a first
fragment that is still in the relay (the relay drops one that finds no entry
at once, as the model does), the ICMP rate limit and reply queue (counter
0x402), the mailbox (mailbox_full, counter 0x403), egress congestion, domain
resets (truncated, lookup_lost, tx_reset) and TX underruns. Cases that need
them must add the expected outcome by hand. Case ``mtu`` does so for its
burst: its ICMP_RATE write of 2 fills the bucket with two tokens, so the
third to fifth fragmentation-needed errors are taken out of the expected
frames, the TX counters of their port and counter 0x401, and counted in
0x402.

2.4 Egress flow hash
--------------------

A translated frame leaves on the paired port of the other side while that
port is in service. Otherwise the egress is chosen by a hash of the flow. The
80-bit key is the top 64 bits of the IPv6 source and the lookup port (the TCP
or UDP source port or the echo identifier) upstream, and the IPv4 source, the
IPv4 destination and the lookup port (the TCP or UDP destination port or the
echo identifier) downstream. The ten bytes of the key are XORed into an 8-bit
hash ``f``. With *n* ports of the other side in service, in ascending order,
the egress is the first of them when *n* is 1, the one of rank ``f`` mod 2
when *n* is 2 and the one of rank ``f`` mod 3 when *n* is 3, and the
frame is dropped as no_egress when none is. A non-first fragment takes the
egress of its first fragment. ICMPv4 errors built by the relay leave on the
port that the offending frame came in on.

3 Cases
=======

``tools/gen_cases.py`` writes the cases from the model into ``tests/cases/``
and ``make check-cases`` fails if the committed files differ from a fresh run.
Every case starts by waiting for STATUS.plls_locked and reading ID, loads its
configuration, sends its frames and ends with counter checks. The cases are
given in the following table.

=============== ==== ============================================================
Case            CI   Content
=============== ==== ============================================================
smoke           yes  UDP, TCP and ICMP echo of 64 to 66 bytes both ways on two
                     port pairs
exceptions      yes  exception subscriber both ways, a port outside the
                     exception's set (port_set), a port inside it but outside
                     the rule's set (translated), displaced owner and vacated
                     address (deny entries), operator deny entries
bucket_readback yes  every bucket of the loaded table that holds an entry or a
                     group, and staged patterns in free buckets of both
                     indices, read back through EXC_OP one after another; a
                     displacement write; exception lookups both ways after
                     the operations
bad_fcs         yes  bad-FCS frames between good ones both ways
frame_sizes     no   64-byte and 1518-byte frames both ways on all pairs,
                     IPV6_MTU 1,520
no_rule         no   sources and destinations outside every rule
hop_limit       no   hop limit and TTL of 0, 1 and 2
drops           no   mac_filter, unsupported, malformed, dmr_mismatch (outside
                     the /56 DMR and a non-zero u octet), src_mismatch and
                     port_set
dmr             no   DMR /96 and, after a commit, /40 both ways, a
                     non-zero u octet dropped as dmr_mismatch under each
rule_commit     no   rule 1 moves its IPv4 prefix (new epoch) while rule 7
                     traffic runs, frames before the shadow writes, during them
                     and after the commit
accounting      no   traffic and drops on all eight ports, every port counter,
                     every drop reason used, translated per rule
fragments       no   fragment tracker both directions
mtu             no   at IPV6_MTU 1,500, 1,280, 1,400 and 1,520: DF set at the MTU
                     and one byte over (error checked byte for byte), UDP, TCP
                     and echo split into fragments; a burst of five errors
                     above ICMP_RATE 2
icmp_errors     no   ICMP errors with inner headers both ways
punt            no   ARP, neighbour solicitation, frame to RELAY_IPV4
egress          no   paired egress out of service, flow hash
mailbox         no   ARP, neighbour solicitation and a frame to RELAY_IPV4 read
                     back over SPI with port, length and bytes, interrupts, a
                     buffer full of cells and one full of frames with the
                     mailbox_full drops, injections on a port carrying traffic
                     and on a port out of service, refused lengths
flash_update    no   flash updater under traffic: status read, every op aimed
                     at the golden slot, the jump command or unused space
                     refused and counted, an update cut by FLASH_ABORT inside a
                     page program, writes while busy, a complete update read
                     back, FLASH_REBOOT, golden contents and protection
                     unchanged
frag_tracker    no   a last fragment 1 us ahead of its first fragment dropped at
                     once both ways, a last fragment on another port behind its
                     first fragment, entry timeout counted from the last use,
                     all 512 downstream entries held, a first fragment whose
                     index is held by another key, an index freed by its last
                     fragment
latency         no   six rounds of one frame on each port at once to idle egress
                     ports, 64 and 1518 bytes, then four rounds on six ports
                     while core ports 6 and 7 both flood access port 2 (access
                     port 3 out of service), with a 2 us limit
error_latency   yes  ICMP errors ending together on the four ports of a
                     pipeline, each to its own idle egress port: six rounds of
                     ICMPv6 destination unreachable upstream and four of ICMPv4
                     port unreachable downstream, quoting UDP, TCP or echo with
                     8 to 28 bytes of inner data, then upstream TCP quotes of 8
                     and 16 bytes and UDP quotes with a zero checksum of 8, 16
                     and 28 bytes, with a 2 us limit
frag_errors     yes  the six upstream rounds of error_latency with every quote
                     a first fragment behind an inner Fragment header, then TCP
                     first fragments of 8, 16 and 20 bytes, UDP first
                     fragments with a zero checksum of 16 and 20 bytes and
                     later UDP fragments at offset 185 with 16 to 64 bytes,
                     with a 2 us limit
domain_resets   yes  RX reset of each port with traffic on it and on three other
                     ports, then a frame starting in the first RX cycle after
                     a reset of the idle port; TX, lookup and SRAM resets with
                     traffic on every port, STATUS and an exception bucket
                     read right after the release; identity and every port
                     and drop counter
core_reset      yes  board reset with frames in flight everywhere, a register
                     read from the first core cycle after it, a frame from the
                     first RX cycle after the counter clear, configuration
                     again, traffic and the counters from zero
rules256        no   256 rules of /64 and /32 with distinct top bytes, which fill
                     every trie level of both pipelines, loaded in SPI bursts;
                     traffic through eight of them both ways
port_sets       yes  rules with k = 0 and PSID offsets 6, 1 and 15: UDP and TCP
                     ports and echo identifiers below 2^(16 - a) and the first
                     one above, both ways, ICMP errors with such an inner port
                     or identifier; a k = 8 rule still drops ports below 1,024
                     as port_set
verdicts        yes  IPv6 UDP with a zero checksum, unfragmented and as a first
                     fragment; broadcast and multicast destinations both ways,
                     also on first fragments and on UDP to ff02::1; IHL 4; a
                     first fragment with DF dropped as too_big at IPV6_MTU
                     1,280 and its later fragment, 200 byte times after it and
                     after a drain; the later fragments of all these find no
                     entry
=============== ==== ============================================================

In the cases error_latency and frag_errors every round sends four errors of
one length, which end within one RX clock period. The rounds after the first
ten of error_latency and the first six of frag_errors have one quote shape and
length each, and every shape and length is sent in four rounds about 34 us
apart, because the latency of the last of the four errors depends on the
phases of the RX clocks, which drift apart by 40 to 200 ppm. Every expected
frame is in the latency class of its quote shape (for example ``upstream, TCP
8-16 whole`` or ``upstream, later fragment``). A TCP quote of 8 or 16 bytes is
the start of a 32-byte segment, so the inner header keeps the length of the
whole segment and the quote holds no checksum. The specification does not
exempt the quote of a later fragment from the port check, so its payload holds
a port of the subscriber's set where the inner destination port would be, as
the reference model reads it.

The line-rate runs are written by ``tools/gen_cases.py --line-rate DIR``
into the build folder, because each is a few megabytes, and run by ``make
line-rate`` with the case ``latency`` (record in ``runs/line_rate/``). They
load 16 exception subscribers, one in two of the subscribers that carry
traffic, and send frames back to back on each port. ``line_rate_up`` sends
1,000 frames of 66 bytes on each IPv6 port at line rate and 1,000 padded
64-byte frames on each IPv4 port at the IPv6 egress rate, all of them
translated. ``line_rate_down`` sends 4,000 padded 64-byte frames and
``line_rate_runt`` 1,000 frames of 46 bytes on each IPv4 port at line rate,
all lossy as egress_congested.

Case punt checks only the counters of punted frames; case mailbox reads them
back.

The cases mailbox, flash_update and frag_tracker check what the model does not
cover, so the generator writes part of their outcome by hand from the
specification (Mailbox, Configuration Flash and Fragment tracker) and the
interface document (Mailbox and Flash updater). The model still gives every
translated frame and counter. The generator changes the model's outcome where
the specification differs, for a punted frame dropped as mailbox_full, a
first fragment whose tracker index is held by another key and an entry that
has timed out. It computes the tracker index from the fragment key as the
specification gives it. A fragment that may wait for its first fragment is
decided by the model after it, and the two may leave in either order
(``expect_any``). An injected frame may leave anywhere among the frames of its
port (``expect_anywhere``). ``make tb-top-units`` runs these three cases.

4 Top-Level Testbench
=====================

4.1 Structure
-------------

The testbench in ``tb/top/`` is C++ around the Verilator model of
``relay_top``, built with ``--timing`` so that the behavioural PLL models of
``clock_reset`` run on their own delays. The C++ models drive their inputs at
their own times in picoseconds. The main loop takes the earliest of the model
events and the next Verilator time slot, applies every input due at that time
and evaluates once. Outputs are sampled as they were just before each clock
edge that the models observe. Each case runs on a fresh model, with
``board_reset_n`` low for the first microsecond.

4.2 Models
----------

The models and their timing are given in the following table.

=============== ================================================================
Model           Behaviour
=============== ================================================================
clk_25m         25 MHz, exact
RGMII RX        per port 125 MHz with a fixed offset (default +100, -100, +60,
                -45, +25, -80, +5 and -20 ppm for ports 0 to 7), data changed
                every half period and RXC a quarter period later (PHY internal
                delay on), 7 preamble bytes, SFD, FCS, 12 idle byte times
                between frames
RGMII TX        samples TXD and TX_CTL at both edges of ``rgmii_txc``; checks 7
                preamble bytes and the SFD, TX_ER, 64 bytes or more, the FCS, at
                least 12 idle byte times, the IPv4 header checksum, and the
                bytes against the next ``expect`` of the port
SRAM            4 M x 36 NBT, sparse, unwritten words read as zero; address,
                control and byte-lane enables taken at a rising ``sram_ck``
                edge, write data taken at the second rising edge after it;
                read data valid from 17.911 to 21.409 ns after the edge that
                took the address and random before and after; flags burst
                continue and write data not driven on an enabled lane
SPI master      mode 0 at 12.5 MHz (40 ns high and low), CS to SCK and SCK to
                CS 80 ns, CS high 160 ns; MOSI changes on the falling edge;
                MISO is sampled at the rising edge from the value held just
                before it; every transfer starts at a random picosecond offset
                so that SCK sweeps across ``core_clk``
MDIO            pulled up when not driven
SPI flash       128 Mbit SPI NOR flash on the ``flash_*`` pins and the MCLK
                signal, see 4.4
=============== ================================================================

The relay's pins have no delays in simulation. The SRAM read window is
therefore placed where the capture flip-flops see the data on the board, as
derived in the timing budgets (SRAM, Read data and capture phase, a window of
21.911 to 25.409 ns after the launching ``sram_clk`` edge). In simulation
``sram_ck`` rises 4 ns after that edge, so the window is 17.911 to 21.409 ns
after the rising ``sram_ck`` edge that takes the address. A capture at any
other time reads random data. For the same reason the model
does not check bus turnaround between the relay and the SRAM.

4.3 Running
-----------

``make tb-top`` builds the testbench against every ``rtl/**/*.v`` file and
runs the CI cases, each in its own process. It fails at once when no ``relay_top`` module is found.
``make tb-top-full`` runs every case. The program reports each failure with
the vector line and time, then ``case NAME: N passed, N failed`` per case, and
exits with status 1 when any case has a failure or no passing check. Ahead of
that line it prints the mean and worst latency of the case and, when there is
more than one, of each latency class with the line of its worst frame. A
frame without a named class is counted by its egress side (``upstream`` for
the IPv4 ports) and its length (``minimum frames`` up to 128 bytes, ``long
frames`` above). Its options are given in the following table.

=============================== ==================================================
Option                          Effect
=============================== ==================================================
``--verbose``                   report every passed check as well
``--seed N``                    RX clock phases, SPI start offsets, SRAM filler
``--ppm P0,...,P7``             RX clock offsets in ppm, -100 to 100
``--sram-window-ps START,END``  read data window after the address edge, in
                                ps, default 17911,21409; START at least 8000,
                                END at most START + 8000
``--max-us N``                  simulated time limit per case, default 200,000
``--progress``                  report the simulated time every 100 us
``--rates``                     report the frames and frame rates of every port,
                                from the first to the last frame
=============================== ==================================================

4.4 Configuration flash model
-----------------------------

The flash model is a 128 Mbit SPI NOR flash with 256-byte pages, 4 KB
sectors and 64 KB blocks, in SPI mode 0 or 3 on one data line each way. It
takes ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n`` and ``flash_hold_n`` from
the pins and the clock from the public signal ``flash_mclk`` of ``relay_top``,
because the MCLK pin is driven through ``USRMCLK`` and is not a port. Without
that signal every flash check fails. The model follows the pins from the
first time ``flash_cs_n`` is high after ``board_reset_n`` rises. The array
starts erased (0xFF) and the status register at zero. The status register bits are given in the following
table.

===== ======== ================================================================
Bit   Name     Meaning
===== ======== ================================================================
0     WIP      a program, erase or status write is running
1     WEL      write enable latch, set by 0x06, cleared by 0x04 and when a
               writing command ends or is refused
4:2   BP2..0   block protection, see below
5     TB       protect from the bottom of the array instead of the top
6     SEC      protect 4 KB units instead of 256 KB units
7     SRP0     with ``flash_wp_n`` low, the status register cannot be written
===== ======== ================================================================

BP values 1 to 6 protect 256 KB << (BP - 1), or 4 KB << (BP - 1) up to 32 KB
with SEC set, at the top of the array or at the bottom with TB set, and BP 7
the whole array. A status value of 0xB0 therefore protects the lowest 2 MB and
locks the register while ``flash_wp_n`` is low. The commands are given in the
following table.

====== ================== =====================================================
Code   Command            Behaviour
====== ================== =====================================================
0x06   write enable       sets WEL
0x04   write disable      clears WEL
0x05   read status        status byte, repeated while CS stays low, WIP live
0x35   read status 2      reads 0x00
0x9F   read ID            0xEF, 0x40, 0x18
0x03   read               three address bytes, then data, 50 MHz at most
0x0B   fast read          three address bytes and a dummy byte, then data
0x02   page program       three address bytes and data, which wraps inside the
                          page; the last 256 bytes are kept and only clear
                          bits
0x20   sector erase       4 KB
0x52   block erase        32 KB
0xD8   block erase        64 KB
0xC7   chip erase         whole array, also 0x60
0x01   write status       one or two data bytes, bits 7:2 of the first kept
====== ================== =====================================================

A writing command runs only when CS rises after a whole number of bytes and
the exact length of the command (at least one data byte for a page program).
It also needs WEL, it is refused when any byte it would change is protected,
and a status write is refused while SRP0 is set and ``flash_wp_n`` is low.
While a program, erase or status write runs, every command except a status
read is ignored. The busy times default to 60 us for a page program, 200 us
for a sector erase, 600 us for a block erase (four times that for the chip)
and 40 us for a status write (``flash_busy``). These are far shorter than a
part's, so that an update fits in a simulation. The relay polls the status
register, so only the number of polls depends on them.

MISO holds the previous bit for 1.5 ns after a falling SCK edge, is random
until 6 ns and then carries the next bit. The model fails the case on an SCK
period below 20 ns in a read (0x03) or below 7.5 ns in any other command, on
CS high for less than 50 ns, on an SCK rising edge less than 5 ns after CS
falls or CS rising less than 5 ns after the last SCK edge, and on
``flash_hold_n`` low while CS is low. Its counts for ``flash_count`` are given
in the following table.

===================== =========================================================
Count                 Events
===================== =========================================================
wren, wrdi            write enable and disable commands carried out
read                  read and fast read commands
status_read           status reads
program               page programs carried out
erase_sector          sector erases carried out
erase_block           32 KB and 64 KB block erases carried out
erase_chip            chip erases carried out
write_status          status writes carried out
refused_protected     programs and erases refused by block protection
refused_no_wel        writing commands refused because WEL was clear
refused_locked        status writes refused by SRP0 with ``flash_wp_n`` low
ignored_busy          commands ignored while busy
aborted               writing commands cut by CS inside a byte or of the wrong
                      length
unknown               other command codes
wp_high               rising edges of ``flash_wp_n``, and commands started
                      with it high
===================== =========================================================

``make tb-flash-model`` builds the model on its own with the self-test
``tb/top/tb_flash_model.cpp``, which drives every command, the protection and
the lock through a bit-level SPI master, and requires that a read at 166 MHz
is reported.
