=================================================
Out-of-Context Run: Admission and Frame Rebuild
=================================================

1 Design and Flow
=================

The run places and routes ``admission`` and ``frame_rebuild`` (with its four
``rebuild_context`` instances and the shared length unit) of one pipeline
through the wrapper ``syn/coreout/coreout_top.v``, once per direction, on the
LFE5U-85F, CABGA554, speed grade 7. Every port of the wrapper is left unplaced
(out of context) and the payload buffer is outside it, so no DP16KD is used.
``core_clk`` runs at 100 MHz and the unit target is 133 MHz, a third above the
clock, because the full device takes that margin back. ``make ooc-coreout``
synthesizes each direction once and places it on seeds 1 and 2 side by side
(``COREOUT_OOC_SEEDS``). It fails unless every run reports its Fmax and meets
133 MHz. It runs the following commands for DIRECTION 0 and 1::

    yosys -p "read_verilog -Irtl/include rtl/core/admission.v rtl/core/frame_rebuild.v \
        rtl/core/rebuild_context.v syn/coreout/coreout_top.v; \
        chparam -set DIRECTION $d coreout_top; \
        synth_ecp5 -top coreout_top -json coreout_d$d.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133 \
        --seed $s --json coreout_d$d.json --report report_d${d}_s$s.json

2 Results
=========

The figures before and after the closure work are given in the following
table. The earlier RTL (run 5 of section 5) was placed with the same commands
on both seeds. LUT4, CCU2C and TRELLIS_DPR16X4 are from the Yosys ``stat``
output, the other cells and Fmax from nextpnr.

======================== ============ ============ ============ ============
Figure                   Up, before   Up, after    Down, before Down, after
======================== ============ ============ ============ ============
LUT4                     3,902        4,367        4,500        4,518
CCU2C (two LUT4 each)    717          477          771          486
TRELLIS_DPR16X4          202          130          214          190
TRELLIS_COMB (nextpnr)   7,106        6,491        7,908        7,020
TRELLIS_FF               2,954        4,200        4,131        4,692
DP16KD                   0            0            0            0
Fmax, seed 1             124.63 MHz   138.64 MHz   115.30 MHz   153.26 MHz
Fmax, seed 2             104.90 MHz   138.99 MHz   111.04 MHz   145.37 MHz
======================== ============ ============ ============ ============

All four runs meet 133 MHz and ``make ooc-coreout`` passes. The worst path of
each run is given in the following table (logic and routing in ns, clock to Q
and setup excluded).

=========== ==== ============================================================ ===== =======
Direction   Seed Path                                                         Logic Routing
=========== ==== ============================================================ ===== =======
upstream    1    decision registers through the slot release into the slot     1.07  5.68
                 free flags
upstream    2    registered one-hot descriptor port through the push and the   0.85  5.88
                 request room into the descriptor queue LUT RAM
downstream  1    context buffer read pointer through the LUT RAM and the       0.84  5.24
                 output word mux into the TX register
downstream  2    UDP zero flag of a context through the L4 checksum select     1.20  5.22
                 into its registered L4 checksum
=========== ==== ============================================================ ===== =======

Routing is still about four fifths of every worst path, and the paths lie in
different parts of the unit. The margin is about 0.3 ns upstream and 0.6 to
1.0 ns downstream.

3 Causes and Fixes
==================

The two worst paths of the earlier run were long chains of logic with long
routes between them. In the admission the loader pick chose a queue, the queue
read pointer was selected by it and the entry LUT RAM was read from that
address in one cycle. The pick is now registered with its row address, and the
entry is read from the registered row a cycle later. In every egress context
the emit decision was formed from a pointer compare of the input buffer and the
word compares and then drove the enables of the TX register and the payload
shift register. The decision ``go`` is now a register whose next value is
formed for both outcomes of the current emit, so ``tx_ready`` only selects
between them. The buffer fill is a counter, the word index is a one-hot phase
with down-counters for the input and the last word, and the region masks of
the output word are registered on emit. The checksum results are registered
after the accumulators settle, so the ones' complement fold is one register
stage ahead of the output mux and the check words wait one cycle more for it.

Each fix moved the worst path to the next chain. The return register of the
payload buffer fed all four contexts, and each context compared the word index
with a carry chain. Every context now has its own copy of the return register,
kept apart in synthesis, with the body flag computed a stage earlier. In the
admission the descriptor full test, the request row enables, the snapshot
compare, the lookup-lost test, the queue full test and the slot pick each
formed one long path in turn. The descriptor, end and sum inputs now pass one
register stage together, the port is one-hot, the full flags are registered,
and the request rows are written from registered state only. The heads are
read, compared and decided in three stages. The decision terms are registered
at the compare, and the ranked in-service ports of the flow hash are
registered. The queue full flags and the pending early drops are kept as
registers. The address store is written from stage A, and the slot pick is a
one-hot carry pick whose slot is cleared from stage A and masked until then.
The free entry row of an egress queue is written on every cycle, because a
queue holds at most three of its four rows.

The per-frame length arithmetic (IP end, output length, word counts, read
limit, short-frame and MTU checks) was built four times, once per context.
It is now one shared length unit on the return path, which loads the results
into the context whose word 2 passed. This removes a third of the CCU2C cells
(717 to 477 upstream). TRELLIS_COMB falls by 9% and 11%, but the extra
pipeline registers raise TRELLIS_FF by a third. One pipeline is still about
6,500 and 7,000 TRELLIS_COMB, against the estimate of 3,000 LUTs for the
rebuild, the checksums and the payload buffer. The same synthesis with
``synth_ecp5 -noflatten`` splits it as given in the following table (cells of
one instance, before the flattened optimization, earlier RTL in brackets).

================= ============== ============== ============== ==============
Module            Up, LUT4       Up, CCU2C      Down, LUT4     Down, CCU2C
================= ============== ============== ============== ==============
rebuild_context   693 (927)      77 (160)       805 (1,376)    59 (158)
frame_rebuild     451 (362)      107 (37)       335 (214)      86 (0)
admission         1,313 (1,022)  42 (31)        1,400 (1,280)  80 (69)
================= ============== ============== ============== ==============

The four contexts are still the largest share, with the output word mux, the
checksum terms and the header capture in each. The context input buffers
(64 DPR16X4) were not moved into block RAM. That needs a shared emitter,
because one read port would serve four contexts.

4 Latency and Rate
==================

The unit figures of ``make test-coreout`` (seed 1) before and after the work
are given in the following table. The latency is counted in ``core_clk``
cycles from the later of the end event and the lookup result to the first TX
word.

=================================== ========== ========== ========== ==========
Figure                              Up, before Up, after  Dn, before Dn, after
=================================== ========== ========== ========== ==========
latency, idle egress, max           46         45         41         39
latency, four contexts busy, max    63         63         49         49
rate with four contexts busy, min   1.67 Gb/s  1.66 Gb/s  1.69 Gb/s  1.68 Gb/s
=================================== ========== ========== ========== ==========

The input register, the compare stage and the fetch stage add three cycles.
They are paid for by requesting the first cell in the cycle the job is taken,
and by settling the header in three cycles instead of five. Three cycles are
what the old-address sum needs after the last header word.

5 Timing History
================

The first run failed at 69 MHz. Its worst path ran from the captured IP length
through the per-frame length arithmetic and the read limit into the payload
buffer read arbiter. The runs are given in the following table (seed 1, both
directions, each from ``make ooc-coreout`` or the same commands).

====== ================================================ ============ ============
Run    Change                                           Upstream     Downstream
====== ================================================ ============ ============
1      first RTL                                        69.46 MHz    not run
2      lengths registered, registered read_more/want    95.94 MHz    not recorded
3      grant selects precomputed compares, class and    93.13 MHz    98.37 MHz
       checksum terms registered
4      admission snapshot registers park compare and    109.52 MHz   114.14 MHz
       egress pick, emitter flags registered
5      buffer non-empty from a pointer compare          124.63 MHz   115.30 MHz
6      loader pick registered, emit decision registered 100.84 MHz   109.31 MHz
       (request room from a same-cycle pop, reverted)
7      one-hot phase, checksum results registered       102.07 MHz   111.45 MHz
8      res_take off the wide enables, full flags        113.48 MHz   115.29 MHz
9      return register per context, shared length unit  108.37 MHz   120.21 MHz
10     request rows written from registered state       116.27 MHz   109.65 MHz
11     snapshot row ahead, ranked service ports         120.47 MHz   114.86 MHz
12     word down-counters, registered decision terms    121.27 MHz   123.03 MHz
13     registered region masks, decision base           125.82 MHz   126.09 MHz
14     read, compare and decide stages                  125.79 MHz   118.75 MHz
15     input register stage, registered head test       128.04 MHz   125.90 MHz
16     one-hot port, registered early flag              124.35 MHz   136.24 MHz
17     slot cleared from stage A                        148.59 MHz   127.37 MHz
18     registered take flag, one-hot pick               132.93 MHz   139.80 MHz
19     carry pick, entry row written every cycle        134.46 MHz   139.55 MHz
20     take registered twice, pick encoded after it     138.54 MHz   144.53 MHz
21     job fields selected by an array, unused flag     138.64 MHz   153.26 MHz
       removed
====== ================================================ ============ ============

Run 6 made the request room depend on a same-cycle pop. That put ``req_ready``
into the descriptor write path, so it was reverted. Run 16 freed a dropped
frame's slot a cycle late. That could leave no free slot when all queues are
full and three ports hold parked results, so run 17 reverted it. Run 18 met
133 MHz downstream on both seeds and missed it upstream by 0.07 MHz (132.93 and
132.96 MHz), and run 19 missed downstream seed 2 at 133.00 MHz. Runs 20 and 21
met 133 MHz on both seeds in both directions. Run 21 is the committed RTL, and
its seed 2 figures are in section 2.

6 Beat Links
============

At commit 894f181 the admission takes records, request and result beats and
sends job beats, and the rebuild assembles the job heads and the address sum.
``make ooc-coreout`` gives the figures of the following table (MHz, target
133).

========= ========== ==========
Direction Seed 1     Seed 2
========= ========== ==========
0         128.16     126.02
1         134.37     138.22
========= ========== ==========

Upstream misses the target by 4 to 6% on two paths of about 7.9 ns: the
rebuild's read arbiter (header-read priority and burst pick into the burst
counter) and the admission's record input into the turn-row enable. Both meet
the 100 MHz clock. The admission alone gave 140.9 to 151.7 MHz and the rebuild
alone 134.1 to 143.0 MHz on three and four seeds with wrappers of their own,
before the header-read priority was added.

7 Fragments and Reply Path
==========================

The rebuild now splits downstream frames into IPv6 fragments, holds a too_big
frame for the reply queue and, upstream, merges relay frames into the egress
streams (microarchitecture, frame_rebuild). The runs were made on the working
tree at b379b3f with ``make ooc-coreout COREOUT_OOC_SEEDS="1 2 3 4"``. The
unchanged RTL was placed with the same commands from ``git archive HEAD`` on
the seeds not run before, and it gives the figures of section 6 again on seeds
1 and 2 downstream. The figures are given in the following table (Fmax in
MHz, target 133; LUT4, CCU2C and TRELLIS_FF from the Yosys ``stat`` output,
TRELLIS_COMB from nextpnr).

====================== ============ ============ ============ ============
Figure                 Up, before   Up, after    Down, before Down, after
====================== ============ ============ ============ ============
LUT4                   4,626        5,243        4,841        6,215
CCU2C                  515          547          383          566
TRELLIS_FF             3,934        4,129        4,620        5,427
TRELLIS_COMB           6,854        7,563        6,741        8,625
Fmax, seed 1           128.16       133.99       134.37       117.30
Fmax, seed 2           126.02       131.48       138.22       121.46
Fmax, seed 3           127.00       134.61       not run      111.86
Fmax, seed 4           121.80       127.36       not run      113.51
====================== ============ ============ ============ ============

Upstream the relay merge adds a 2:1 mux on each TX stream (about 280 LUT4),
and the unit is no slower on any seed. Downstream every context grows by about
300 LUT4 and 180 registers (the fragment bases, the registered Fragment header
fields, the Fragment header word), and the unit by 28% in TRELLIS_COMB. It
misses 133 MHz on all four seeds by 9 to 16%, and meets the 100 MHz clock.

The worst downstream paths are not in the new logic. Each runs from the
admission's register that counts the wait for an inactive request FIFO,
through the lookup-loss epoch step, into the descriptor issue, the slot pick
or the command count, with 5.8 to 6.6 ns of routing on 8.2 to 8.9 ns. The
same admission meets 134 MHz or more in the unchanged unit, so its logic is
now spread wider by the larger rebuild. No fix was made. Moving the quote and
Fragment header fields out of the four contexts into one shared unit, as the
length step was moved before, is the next step to try.

8 Upstream ICMP Error Repair on Fourteen Seeds
==============================================

The repair of the upstream ICMP error latency (4fcf3d4) was placed against
the RTL before it (4507e0b) and against the mend of its paths (bf3b891). For
each tree the commands of section 1 ran for DIRECTION 0 on seeds 1 to 14 side
by side, and for DIRECTION 1 on seeds 1 to 7 for 4fcf3d4 and bf3b891, on the
same machine. Seeds 1 to 3 of 4507e0b and 4fcf3d4 give the figures that the
README gave for them, and the synthesized netlists of bf3b891 are those that
were placed. Fmax in MHz, target 133, clock 100.

==== ======= ======= =======
Seed 4507e0b 4fcf3d4 bf3b891
==== ======= ======= =======
1    104.09  101.90  106.72
2    112.96  97.29   106.77
3    97.64   104.89  109.79
4    110.00  105.80  105.51
5    111.01  107.47  103.05
6    108.80  102.13  105.89
7    115.05  99.03   112.55
8    112.08  108.96  110.17
9    117.34  107.98  109.79
10   108.73  104.49  106.91
11   105.16  102.87  107.82
12   110.63  100.46  107.61
13   113.84  102.23  111.16
14   113.82  106.21  109.16
mean 110.1   103.7   108.1
==== ======= ======= =======

Below 100 MHz: one seed at 4507e0b, two at 4fcf3d4, none at bf3b891. A rank
test (Mann-Whitney, 20,000 random permutations) gives U = 167 of 196 and a
two-sided p of about 0.001 for bf3b891 against 4fcf3d4, and U = 60 and p of
about 0.08 for bf3b891 against 4507e0b. Downstream, seeds 1 to 7 give 116.92,
112.20, 111.76, 117.99, 116.02, 113.20 and 120.32 at 4fcf3d4 (mean 115.5) and
115.85, 113.29, 115.47, 113.86, 106.20, 109.40 and 120.26 at bf3b891 (mean
113.5). Upstream cell counts (Yosys ``stat``): LUT4 9,366, 9,201 and 9,088;
CCU2C 797, 818 and 855; TRELLIS_FF 6,455, 6,569 and 6,736.

**Result: not met in full.** The upstream mean is 2.0 MHz (1.8%) below that
of 4507e0b and its median 107.7 against 110.8 MHz, while its worst seed is
higher (103.05 against 97.64 MHz). Downstream seed 1 is 1.1 MHz below its
4fcf3d4 figure and seeds 2 and 3 are above it.

Causes. The worst path of each run was read from the nextpnr report; the
flip-flop names were taken from a second synthesis of the same RTL in which
every flip-flop cell is renamed after its output wire before mapping (Yosys
``rename -wire``), because the mapping drops the names of the registers with
an asynchronous reset. At 4507e0b five of the fourteen worst paths lie in
the admission. At 4fcf3d4 all but one lie in the rebuild: three (seeds 1, 7
and 12) run from a context flag through the smaller of ``head_need`` and the
message word count (a compare and a select), the add of the return valid
and the compare into ``message_full`` or ``head_full``, with one 2.8 to
3.0 ns hop; of the others, those read in full (seeds 2, 4, 6 and 8) run from
``state`` or ``udp_zero`` into the buffer word count, the old-address fold
select of ``l4_acc`` and the step-run term. The mend takes these off the
contexts:

- the length unit gives the message word count with the other lengths
  (``size_message_need``), and a context registers it and the count it
  streams at;
- the counts with this cycle's return select between compares of
  ``returned`` and of a register that holds ``returned`` + 1;
- the undo flag of a zero UDP checksum is registered from the check word;
- the address sum gives each context its own fold word register, so the
  fold enters ``l4_acc`` without the state select.

The unit logs of both directions are byte-identical to those of 4fcf3d4, and
cases error_latency, frag_errors and latency give the same worst frames
(1,858.1, 1,910.5 and 1,923.0 ns). At bf3b891 the worst paths are spread
over the classes that lay behind them: the return path's count of an error's
header words into the lane valid (seeds 1, 2, 9 and 14, 9.1 to 9.4 ns with
3.2 ns of logic), a context's drop decision through the done arbitration
into the relay release registers (seeds 3, 8, 10 and 11), the admission (6
and 7), the contexts' step-run term through the undo flag (4 and 12) and
their own control (5), and the error sums of the return path (13).

The figure moves with the netlist's names alone. The renamed synthesis of
bf3b891, with the same logic, gives a mean of 104.5 MHz on the same seeds
(two below 100 MHz), and that of an intermediate tree 103.8 against 105.8.
A change of 2 to 4 MHz in the mean over fourteen seeds is therefore not
shown by one netlist.

The following variants were placed on the same seeds and not kept (mean
MHz, seeds below 100 MHz).

============================================================== ===== =====
Variant                                                        Mean  Below
============================================================== ===== =====
message word count from the length unit only                   100.3 6
with the ``returned`` + 1 compares                             105.8 0
the same with the read counts as tables of constants           104.6 1
read bounds registered with their compares (at the take, or    95.9, 14, 11
from the registered flags), with the two above                 96.2
bf3b891 with the error word count of the return path as a      106.8 0
table of constants
bf3b891 with step 8 taken from the one-hot step register       106.6 0
============================================================== ===== =====

The registered read bounds made every context about 140 LUT4 and 55
flip-flops larger, and their worst paths moved to the done arbitration and
the admission with 8 to 10 ns of routing.

9 Not Checked
=============

Only seeds 1 and 2 were run before section 7, and the unchanged downstream
unit was not run on seeds 3 and 4. Hold time was not reported for the OOC netlist.
The ports of the wrapper are unconstrained, so paths into and out of the unit
(``tx_ready``, ``res_data``, ``desc_data``) are timed without the delays of
their real sources. The whole design was not placed with these changes. The
TRELLIS_COMB count of one pipeline is still about twice the estimate.
