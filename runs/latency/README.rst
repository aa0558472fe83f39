==========================================
Latency Stages: Top-Level Case and Lookup
==========================================

1 Run
=====

Case ``latency`` (specification, Measured latency) runs through the top-level
testbench with ``--stages``, which logs the handshakes at the unit boundaries
of ``relay_core`` and the pin times of every measured frame, and
``tools/latency_stages.py`` splits the latency of every frame into stages.
Both steps are ``make latency-stages``, which fails while the case fails.
With ``STAGE_WORDS=1`` in the environment the trace also holds every word on
the pipeline bus, payload buffer read and TX word. The rebuild figures of 2
come from that trace and from a probe on the rebuild's burst context and
context states, which was not kept. The
RTL of commit d1aa9e9 and the working tree on it were each run with the same
probes. The lookup figures come from ``make test-lookup`` and
``make ooc-lookup``.

2 Cause
=======

At d1aa9e9, 27 of the 72 frames take more than 2 us, all upstream, and the
slowest takes 2,174.8 ns. Its largest stages are the trie walk with the rule
read and shifter (560.0 ns, 42 ``lookup_clk`` cycles from acceptance to the
exception request), the rebuild from the job to the first TX word (430.0 ns)
and the stream from that word to the first preamble byte (219.0 ns). Four
frames that end within 16 ns of each other pass the request builder every
50 ns and the lookup side every 53.3 ns, so the last of them is accepted
160 ns after the first. The rebuild serves their header reads in 4-word
bursts in turn, so all four finish their nine header words together, and a
context sends three words and waits about eight cycles for its checksums
before the fourth, which the MAC needs before it starts.

3 Fix
=====

The lookup takes five cycles less in both directions, with no change to the
trie image. The root is read in the request register cycle with the
generation that the request registers take, the last level's node word is
registered straight into the result register, which drives the rule memory
address, and the exception key leaves from shifter stage S1 and passes the
request FIFO when it is empty. The unit test now sends requests every other
cycle around the commit under traffic and always in the first cycle of the
new generation, these requests hit a rule that both images hold, and image B
uses root nibble 0, which image A leaves empty, so the root words of the two
generations differ. A root read with the generation of the cycle before is
then caught on all six cases of ``make test-lookup`` (one result during the
commit that matches neither image), where the unit test of d1aa9e9 passed it
(upstream, seed 1). A last-level hit taken without the walk's alive flag, a
tag that does not count the context written in the same cycle, and a request
stored although the crossing took it are caught as well.

One level per cycle was tried first (working tree, not kept). It passes case
``latency`` (worst 1,956.7 ns) but routes at 72.9 and 75.1 MHz upstream and
75.4 and 72.0 MHz downstream (``syn/lookup/ooc.sh`` with abc9, seeds 1 and 2),
below the 75 MHz clock itself, because a block RAM clock-to-out (4.85 ns), the
group select, the count and the add then sit in one cycle::

   clk-to-q  4.85  4.85 Source u_trie.g_level[0].nodes.0.0.DOA8
   routing   2.10  6.95 Net u_trie.g_level[0].node_read[8] (42,46) -> (42,21)
   ...
   routing   1.52 13.52 Net u_trie.g_level[0].nx_addr[4] (55,21) -> (69,22)
   setup     0.19 13.71 Source u_trie.g_level[1].nodes.0.0.ADB9
   6.66 ns logic, 7.05 ns routing

4 Results
=========

The case figures before and after are given in the following table, from
``make latency-stages``.

===================== =============== =============== ============ ============
Frames                d1aa9e9 mean    tree mean       d1aa9e9      tree worst
                      (ns)            (ns)            worst (ns)   (ns)
===================== =============== =============== ============ ============
upstream, minimum     2,015.5         1,964.2         2,105.3      2,034.2
upstream, 1518 bytes  2,065.2         1,998.7         2,174.8      2,116.7
downstream, minimum   1,648.3         1,582.7         1,767.0      1,718.2
downstream, 1518      1,623.0         1,563.0         1,744.7      1,664.7
bytes
===================== =============== =============== ============ ============

Frames above 2 us fall from 27 to 14. The worst frame gains 58 ns of the
66.7 ns that the lookup saves, because the jobs of the four frames arrive
closer together and the rebuild takes up the rest (460 ns from the job
against 430 ns). The lookup unit test gives 37 and 21 cycles from the first
acceptance to the first exception request (42 and 26 at d1aa9e9), and one
more in both for the downstream case of seed 1.

The checksum steps of the rebuild were then moved ahead of streaming
(commit b2eb841, the same command on its working tree on bab895a), because
a context sent three words and then waited about eight cycles for its
checksum terms while the MAC waits for four words before it starts. The
figures are given in the following table.

===================== =============== =============== ============ ============
Frames                bab895a mean    b2eb841 mean    bab895a      b2eb841
                      (ns)            (ns)            worst (ns)   worst (ns)
===================== =============== =============== ============ ============
upstream, minimum     1,964.2         1,894.9         2,034.2      1,970.2
upstream, 1518 bytes  1,998.7         1,924.7         2,116.7      2,044.7
downstream, minimum   1,582.7         1,581.5         1,718.2      1,718.2
downstream, 1518      1,563.0         1,563.0         1,664.7      1,664.7
bytes
===================== =============== =============== ============ ============

Frames above 2 us fall from 14 to 2. The gain is all in the stage from the
first TX word to the first preamble byte upstream (199 to 135 ns and 223 to
151 ns). Downstream the wait fell after the MAC's four start words and never
delayed the start, so nothing changes there. Out of context the admission
and rebuild fell from 120.4 and 109.6 MHz (upstream, seeds 1 and 2) to 100.6
and 111.6 MHz, and from 106.3 and 92.8 MHz (downstream) to 83.9 and 90.3 MHz,
with the worst paths in the admission (``make ooc-coreout
COREOUT_OOC_SEEDS="1 2"``).

5 Not Met or Not Checked
========================

The case still fails the 2 us limit on 2 upstream 1518-byte frames, and the
1.6 us budget is not met. The header reads of four frames that end together
still pass the payload buffer's one read port in turn. The admission could
fold the old address sum from the header words that its request builder
already reads and spare the upstream rebuild three reads per frame, but the
upstream job has no room for the 16-bit sum, so that is not built. The first
TX word still takes 135 to 151 ns to reach the preamble against 70 ns in the
budget, for a cause not found. The
exception request crossing with a fast read, which would save one
``sram_clk`` cycle, was not tried, because it can only be timed in the full
design, which does not route. No case other than ``latency`` has a stage
split.

6 TX Stage
==========

The stage from the first TX word to the first preamble byte was traced cycle
by cycle in a simulation of the two register slices and ``rgmii_mac`` alone
(Verilator, words at one per ``core_clk`` cycle). At 8647350 it took 140 ns
there: 20 ns in the slices, 30 ns through the write, block RAM read and
output register of the TX FIFO before the crossing FIFO, 30 ns for the
further words of the start rule, and eight ``tx_clk`` registers from the
write pointer to the pin (two synchronizer stages, the level register, a
registered level test, the step out of ``T_IDLE``, the first preamble byte,
the TX byte register and the output DDR register). The start rule itself was
not the cause.

The MAC now writes words straight into the crossing FIFO while the TX FIFO
is empty, tests the start rule on the level register itself, and sends the
first preamble byte from ``T_IDLE``, which saves three ``core_clk`` and two
``tx_clk`` cycles. The start rule is unchanged (the word at the head and
four more), and the inter-frame gap is still 12 bytes. The figures are given
in the following table, from ``make latency-stages`` on 8647350 and on the
working tree on it, whose MAC is that of 1ad890a. ``make latency-stages`` on
0cb48bc, which adds the retimed admission and parser, gives the same figures
for this stage and for the whole case.

===================== ======================== ========================
TX stage              8647350                  working tree
                      worst / mean / max (ns)  worst / mean / max (ns)
===================== ======================== ========================
upstream, minimum     135.0 / 132.3 / 135.0    103.0 / 105.3 / 109.0
upstream, 1518 bytes  151.0 / 148.0 / 151.0    103.0 / 105.0 / 107.0
downstream, minimum   151.0 / 147.4 / 153.0    103.0 / 105.8 / 109.0
downstream, 1518      151.0 / 147.0 / 151.0    103.0 / 104.3 / 107.0
bytes
===================== ======================== ========================

Frames above 2 us fall from 2 to 0, and the worst frame takes 1,988.7 ns
(upstream, 1518 bytes) against 2,044.7 ns. The case passes::

    latency, last byte in to first byte out: 72 frames, mean 1720.9 ns, worst 1988.7 ns (line 1543)
    case latency.vec: 507 passed, 0 failed

The margin under 2 us is 11 ns, and the 1.6 us budget is still not met. The
start rule was not shortened, so no new underrun case was run. The RGMII
output timing with real ODDRX1F cells was not part of these runs.

7 ICMP Errors Ending Together
=============================

Case ``error_latency`` sends four ICMP errors that end in the same RX cycle
on the four ports of a pipeline, each to its own idle egress port, in six
rounds upstream and four downstream (tools/gen_cases.py). At 9c42eb7 every
upstream round went over the limit, worst 2,214 to 2,248 ns, while the
downstream errors stayed below 1,800 ns. The last of four upstream errors
waited for the header reads of the other three through the payload buffer's
one read port (15 words per error in turns of 4) and then for its checksum
steps, which began only in ``S_STREAM``; the MAC waits for the first five
words, which need those sums.

Two changes followed. At 462654f no context reads word 0, an upstream error
skips its outer address words, a header burst ends at the last header word,
an upstream error reads ahead before its lengths are known, and an error's
checksum steps run in ``S_HEAD``. A cycle trace of the worst frame at that
commit showed words 0 to 2 sent and a 6-cycle stop before word 3, which
waited for the ICMPv4 checksum and so for the inner L4 checksum. At 637a9af
the return path adds the change of the inner checksum to the message sum as
the inner address and port words pass, and an upstream error waits for its
last header word only when the inner packet is TCP. The figures of the
upstream errors are given in the following table, in ns, from the testbench
binary of ``make tb-top-build`` with ``--stages`` and
``tools/latency_stages.py``.

======================================= ============= =============
Upstream errors (24)                    462654f       637a9af
======================================= ============= =============
rebuild, job to first TX word, worst    400.0         360.0
TX stream to first preamble, worst      153.0         129.0
mean / worst                            1,909.0 /     1,852.4 /
                                        2,016.4       1,951.2
above 2 us                              3             0
======================================= ============= =============

At 637a9af the case passes with 48.8 ns to spare upstream, and the
downstream errors take at most 1,751.7 ns. Case ``latency`` gives a worst
frame of 1,923.0 ns. Case ``frag_errors`` repeats the upstream rounds with
every quote a first fragment behind an inner Fragment header, one header
read more per error; it fails on one frame of 24 at 2,000.4 ns (mean
1,915.4 ns) and is listed in the README as not met. Downstream errors still
wait for the inner checksum before their message checksum. The SRAM change
of 5814ab7, which takes each read word one ``sram_clk`` cycle later, adds
8 ns to every frame's exception table stage (144 to 152 ns).

8 ICMP Errors of Every Quote Shape
==================================

Cases ``error_latency`` and ``frag_errors`` gained rounds of the upstream
quote shapes that their first rounds lacked: whole TCP quotes of 8 and 16
bytes, which hold no TCP checksum, zero-checksum UDP quotes, TCP and
zero-checksum UDP first fragments and later fragments, each shape and length
in four rounds. At 4507e0b the last of four such errors left up to 2,051 ns
after its last byte. Three causes were found in cycle traces of the rebuild
(a probe printing every grant, return, message and checksum event of the
contexts, not kept):

* An error without an inner L4 edit (TCP cut before its checksum, a later
  fragment) and a zero-checksum UDP error held word 3 until ``calc_done``,
  because ``message_done`` was set only for an edit, and the first waited for
  header words it never uses (the inner TCP word).
* The payload buffer's one read port was busy from the first job of a round
  to the last header read of the fourth, so the last error waited for every
  header read of the other three, the inner L4 words of their edits
  included. Word 1 (traffic class) and word 6 (ICMPv6 type and code) were
  read only for fields that the parser had already seen.
* A context stopped at word 10 until its lengths were loaded, seven cycles
  of the last context's reads in a round of first fragments.

At 4fcf3d4 the parser passes the traffic class and the ICMPv6 type and code
in the record and the job, so an upstream error skips words 1 and 3 to 6. Its
header ends at the inner addresses without an edit, its message words form a
read class ahead of the other header reads, it streams once they are in, and
``message_done`` lets out word 3 of every upstream error. It reads up to word
13 before its lengths are known. The results per class are given in the
following table, in ns, from the testbench binary of ``make tb-top-build``
with the default seed on the cases of 11692be (unchanged since).

=========================================== ===== =================== ===================
Class                                       Count 4507e0b             4fcf3d4
                                                  mean / worst        mean / worst
=========================================== ===== =================== ===================
upstream, TCP 20-28 whole                   5     1,863.1 / 1,935.6   1,693.5 / 1,831.8
upstream, TCP 8-16 whole                    32    1,908.5 / 2,010.7   1,724.0 / 1,818.4
upstream, UDP whole                         10    1,868.2 / 1,951.2   1,764.2 / 1,855.2
upstream, UDP zero checksum whole           48    1,873.0 / 1,971.6   1,737.7 / 1,858.1
upstream, echo whole                        9     1,828.8 / 1,927.5   1,734.5 / 1,816.4
upstream, TCP 20-28 first fragment          21    1,901.3 / 1,998.1   1,733.7 / 1,857.0
upstream, TCP 8-16 first fragment           32    1,937.0 / 2,051.1   1,752.7 / 1,867.0
upstream, UDP first fragment                10    1,936.2 / 2,000.4   1,849.8 / 1,895.2
upstream, UDP zero checksum first fragment  32    1,911.2 / 2,032.8   1,831.2 / 1,910.5
upstream, echo first fragment               9     1,900.7 / 1,976.5   1,751.4 / 1,872.4
upstream, later fragment                    80    1,918.3 / 2,029.0   1,748.5 / 1,869.0
above 2 us                                  288   29                  0
=========================================== ===== =================== ===================

The stage split of case ``frag_errors`` (``--stages`` and
``tools/latency_stages.py``) shows the gain in the rebuild, whose stage from
the job to the first TX word fell from 407.6 ns on average (490.0 at most)
to 275.3 ns (400.0), and in the TX stage, 146.7 ns against 127.9 ns on
average, because word 3 and the extra words follow word 2 sooner. The other
stages are unchanged. With seeds 2 to 4 the worst frames are 1,864.2 to
1,884.4 ns (``error_latency``) and 1,916.5 to 1,928.3 ns (``frag_errors``),
against 18 to 27 failing frames of ``frag_errors`` at 4507e0b. The slowest
class is that of the UDP quotes, whose message words include the UDP
checksum, because it decides whether the inner edit is undone, and an undo
adds a cycle. Downstream errors and case ``latency`` (1,923.0 ns worst) are
unchanged.

Two faults of the new fields were found by the unit tests before 4fcf3d4
and mended there: the address beat took the traffic class of the next job
when jobs ran back to back, which no top-level case shows because their
errors share one class, and a record of a frame that ends in word 1 or 6
took the port's previous value. ``make ooc-coreout`` (three seeds) gives up
101.9, 97.3 and 104.9 MHz and down 116.9, 112.2 and 111.8 MHz, so one
upstream seed is below the 100 MHz clock. Its worst path runs from the
context's drop test to the buffer's word count, 7.8 ns of its 10.3 ns
routing. The same command at 4507e0b gives up 104.1, 113.0 and 97.6 MHz and
down 106.8, 111.7 and 109.0 MHz, with a seed below the clock as well. ``make ooc-corein`` gives up 117.1, 133.4 and 115.3 MHz and down
118.6, 115.9 and 117.4 MHz, against 121.4, 126.4, 129.3 and 119.0, 111.1,
118.3 MHz for the parser of 4507e0b on this machine. The four rounds per
shape cover only a few phases of the RX clocks, and the full-size design was
not placed.
