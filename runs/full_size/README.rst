==========================================
Full-Size Place and Route
==========================================

1 Runs
======

The whole design is synthesized and placed and routed at full size with real
I/O on the LFE5U-85F, CABGA554, speed grade 7, with no allow-fail or
allow-unconstrained option. The runs of this record are made on commit
890c77a (run 10: the register link, the registered counter bank, arbiter
releases and payload-buffer writes, no new units), on commit 64405cc (run
11: every unit built but the upstream fragment translation, that is the
fragment tracker, the MTU path with its reply queue, the mailbox and the
flash updater), on the netlist of commit e421197 (run 12: every unit but
the ICMP error translation, with the registered mailbox injection, the trie
write copies and the second reply slice) placed and routed by the flow of
commit bd4260e, on commit bab895a (run 13: with the ICMP error
translation) by the same flow, on commit 1ad890a (run 14: the smaller
rebuild and MAC) and on commit 0cb48bc synthesized with ``synth_ecp5
-nowidelut`` in place of the committed synthesis script (run 15), both by
the flow of bd4260e. ``make synth`` is followed by ``make -j4
full-pnr PNR_SEEDS="1 2 3 4"``. For runs 12 to 15 that runs, for each
seed::

   tools/pnr_settings.py build/full/relay_top.json build/full/relay_top_pnr.json \
       router2/currCongWeightMult=1.3 router2/bbMargin/x=6 router2/bbMargin/y=6
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 \
       --seed N --json build/full/relay_top_pnr.json --lpf constraints/relay_top.lpf \
       --pre-place syn/full/bram_plan.py --report ... --write ... --sdf ... --textcfg ...

On the run 14 netlist the HeAP placer ran on seed 1 with the same settings
and plan (``--placer heap``), once as is and once with
``--placer-heap-cell-placement-timeout 0``. Runs 10 and 11 had neither the
settings nor the block RAM plan. Run 10 ran
seeds 1 and 2 that way, the same seeds with
``--pre-place syn/full/bram_sites.py`` (floorplan document, Block RAM Sites),
again with a ``--pre-route`` script that set every global clock net to 0.65
of its target frequency (``ctx.addClock``) before routing, and seed 1 with
``--no-tmdriv``. Run 11 ran seeds 1 to 4 through ``make full-pnr`` and seed 1
with ``--no-tmdriv``. Before run 12 the run 11 netlist was placed and routed
again: seed 1 with ``--router2-heatmap`` (the same placement and overuse as
run 11, iteration by iteration), seeds 1 and 2 with the block RAM plan, seed
2 with a present-congestion growth of 1.3, seed 2 with the growth, the plan
and a bounding-box margin of 6, and seed 1 with the growth, the plan and
``--no-tmdriv``. The router2 weights have no command-line option. nextpnr
reads them from the ``settings`` map of the netlist's top module, which
``tools/pnr_settings.py`` writes (a unit netlist with ``router2/heatmap`` set
that way wrote its heatmaps). The seeds of a run ran side by side on a loaded
machine.

``placement.png`` shows the placement of seed 1 of run 12 (``--no-route
--write`` with the same settings, the same estimates as the routed seed,
drawn by ``tools/placement_picture.py``; its "other" colour holds the units
that the picture does not name, the trackers, mailbox, reply queue and flash
updater among them), ``placement_legend.txt`` its colours and cell counts,
``pnr_seed4_excerpt.txt`` lines of the seed 4 log of run 12,
``heatmap_excerpt.txt`` the router heatmap of the run 11 netlist at
iteration 6, ``paths_excerpt.txt`` the estimated paths of run 12, seed 1,
grouped by unit, and ``pnr_run14_excerpt.txt`` lines of the logs of run 14.
Runs 13 to 15 wrote no placement, so the picture is that of run 12.

2 Result
========

No seed of run 10 or 11 finished routing, as in runs 1 to 9. Router2 lowers
the overuse for 23 to 27 iterations in run 10 and 10 to 13 in run 11 and then
raises it again on every seed and setting. The overused wires per run are given in the following table
(from the ``overused=`` lines of each log); every run was stopped by hand.

============================ ======= ============================== =========
Run, setting                 Seed    Lowest (iteration) / last      Stopped
============================ ======= ============================== =========
10, committed flow           1       1,608 (25) / 2,808 (41)        41
10, committed flow           2       1,045 (27) / 3,304 (48)        48
10, clocks relaxed           2       1,045 (27) / 3,853 (52)        52
10, ``--no-tmdriv``          1       812 (23) / 3,522 (61)          61
11, committed flow           1       20,062 (10) / 20,671 (13)      13
11, committed flow           2       14,469 (11) / 14,544 (13)      13
11, committed flow           3       15,619 (11) / 17,405 (15)      15
11, committed flow           4       13,866 (13) / 22,845 (20)      20
11, ``--no-tmdriv``          1       9,954 (13) / 16,277 (19)       19
11, block RAM plan           1       16,458 (11) / 18,171 (14)      14
11, block RAM plan           2       14,047 (11) / 21,002 (20)      20
11, growth 1.3               2       12,804 (16) / 13,357 (18)      18
11, growth, plan, margin 6   2       12,406 (15) / 14,319 (20)      20
11, growth, plan, no tmdriv  1       14,303 (13) / 17,454 (18)      18
12, committed flow           1       16,403 (13) / 24,119 (23)      23
12, committed flow           2       16,426 (14) / 25,446 (24)      24
12, committed flow           3       16,205 (14) / 23,874 (23)      23
12, committed flow           4       16,058 (14) / 23,873 (23)      23
============================ ======= ============================== =========

The relaxed clocks gave exactly the overuse of the committed flow on the same
placement, iteration by iteration, so the router's timing weights are not
what holds it back. The block RAM plan and the slower growth of the present
congestion cost each lower the minimum by a tenth to a fifth on the same
netlist, and together by 14% on seed 2, but every run still turns. The run 12
netlist carries 385 LUTs and 814 flip-flops more than run 11 (the upstream
fragment translation and the write copies), and all four of its seeds turn
at 16,058 to 16,426 wires. The placement estimates of nextpnr are given in the
following table (MHz, the first ``Max frequency`` line of each clock). They
are placement estimates, not routed figures.

============== ======== =============== ============================= =============================
Clock          Target   Run 10, 1 / 2   Run 11, seeds 1 / 2 / 3 / 4   Run 12, seeds 1 / 2 / 3 / 4
============== ======== =============== ============================= =============================
core_clk       100      68.27 / 67.72   58.64 / 59.24 / 54.29 / 54.04 65.69 / 65.80 / 56.01 / 65.10
lookup_clk     75       94.77 / 70.83   78.63 / 74.79 / 72.80 / 70.05 76.91 / 69.61 / 78.00 / 75.54
sram_clk       125      103.42 / 112.56 88.39 / 66.69 / 79.85 / 62.49 79.84 / 69.93 / 79.97 / 92.38
tx_clk         125      114.12 / 115.93 79.38 / 85.14 / 70.48 / 65.56 53.79 / 59.97 / 75.38 / 79.64
rx_clk lowest  125      84.14 / 86.80   61.17 / 68.95 / 94.10 / 94.49 73.25 / 75.59 / 67.03 / 71.74
============== ======== =============== ============================= =============================

Against run 8 (commit 894f181, seeds 1 and 2: core_clk 62.66 and 59.84 MHz,
lowest overuse 3,140 and 1,830 wires) the register link and the registered
core paths of run 10 raised the core_clk estimate by 6 to 8 MHz and lowered
the overuse minimum by 43 to 49%. The units of run 11 add 10,017 LUTs
(61,289 against 51,272) and bring the estimates below those of run 8, and
the overuse turns at 9,954 to 20,062 wires, about ten times that of run 10.

The resources of 64405cc after synthesis per unit (``make full-resources``,
LUTs counted as LUT4 + 2 x CCU2C + 6 x LUT RAM) are given in the following
table beside the requirement's estimates. The mailbox is counted with the
register bus, by its source folder.

============================================== =========== ========= ======== ========
Unit                                           Estimate    LUTs      BRAM est DP16KD
============================================== =========== ========= ======== ========
Gigabit MAC, FIFOs, counters                   2,000 x 8   16,631    32       32
Header parser and field extractor              1,800 x 2   3,867     0        1
Prefix trie engine and shifter                 6,000 x 2   11,464    72       67
Header rebuild, checksum fix, payload buffer   3,000 x 2   12,475    16       16
Fragment tracker                               1,200 x 2   2,417     8        4
Exception hash and SRAM controller             2,500       2,557     4        0
Register bus, counters, flash updater          3,000       4,730     8        10
arbiters, admissions, crossing FIFOs, other    \-          7,148     \-       28
total                                          45,500      61,289    140      158
============================================== =========== ========= ======== ========

After packing, 64405cc uses 65,321 TRELLIS_COMB (78%), 52,869 TRELLIS_FF
(63%), 1,207 TRELLIS_RAMW (11%) and 158 DP16KD (75%). The run 12 netlist uses 65,734
TRELLIS_COMB (78%), 53,729 TRELLIS_FF (64%), 1,207 TRELLIS_RAMW and 158
DP16KD after packing.

Runs 13 to 15 never reached routing. The static placer spreads the cells
until the logic overlap is about 10% (600 to 630 iterations) and then
legalises every cell strictly. On the run 12 netlist (75,953 cells, 78%)
that step finishes, but it did not finish in 66 minutes on the netlist of
run 13 (87,015 cells, 92%), in 60 minutes on that of run 14 (82,710 cells,
85%) or in 70 minutes on that of run 15 (86,647 cells, 86%), on any
seed. The HeAP placer on the run 14 netlist, seed 1, stopped with an error
in its second legalisation::

   ERROR: Unable to find legal placement for cell 'core.g_mac[2].rx_hold.rst_out_TRELLIS_FF_Q'
   of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

and again without the attempt limit (``--placer-heap-cell-placement-timeout
0``) it was still in that legalisation after 95 minutes. The cell
is the output flip-flop of a reset synchronizer in the ``rx_clk`` domain of
port 2, beside the RX pins, where the eight RX front ends and their FIFOs
share the band of block RAM row 46. Run 14 has 2,002 control sets (clock,
LSR, CE) over 53,589 flip-flops, 499 of them with a single flip-flop, and
365 distinct LSR nets: 136 from reset synchronizers, 176 from logic that
synthesis maps onto the synchronous set and reset.

The resources of 1ad890a (run 14) after synthesis per unit are given in the
following table. The rebuilds are 1,657 and 660 LUTs smaller than at
b2eb841 and the eight MACs 3,339 smaller; the ICMP error translation had
added about 11,400.

============================================== =========== ========= ======== ========
Unit                                           Estimate    LUTs      BRAM est DP16KD
============================================== =========== ========= ======== ========
Gigabit MAC, FIFOs, counters                   2,000 x 8   13,325    32       32
Header parser and field extractor              1,800 x 2   4,037     0        0
Prefix trie engine and shifter                 6,000 x 2   11,799    72       67
Header rebuild, checksum fix, payload buffer   3,000 x 2   21,092    16       17
Fragment tracker                               1,200 x 2   2,626     8        4
Exception hash and SRAM controller             2,500       2,524     4        0
Register bus, counters, flash updater          3,000       5,274     8        10
arbiters, admissions, crossing FIFOs, other    \-          7,091     \-       28
total                                          45,500      67,768    140      158
============================================== =========== ========= ======== ========

After packing, 1ad890a uses 71,748 TRELLIS_COMB (85%), 54,692 TRELLIS_FF
(65%), 1,271 TRELLIS_RAMW (12%) and 158 DP16KD. Run 15 synthesizes 0cb48bc
with ``-nowidelut``, which removes the 5,725 PFUMX wide-LUT pairs: 51,157
LUT4 against 51,038 with them (at 1ad890a), 67,959 LUTs in all and 71,959
TRELLIS_COMB (86%).

3 Runs and Fixes
================

The runs and what followed from each are given in the following table. The
placement estimates are nextpnr's, for core_clk, tx_clk, lookup_clk and
sram_clk in MHz.

.. list-table::
   :header-rows: 1
   :widths: 5 14 20 28 33

   * - Run
     - RTL
     - Flow
     - Result
     - Cause found and fix
   * - 1
     - before 8e634fd
     - static placer, router1
     - 236,431 wires overused after 30,000 iterations; stopped
     - router2 is used from then on
   * - 2
     - before 8e634fd
     - static placer, router2
     - overuse fell to about 700, then rose to 4,268 by iteration 92; stopped;
       estimate 34.4 / 76.2 / 83.0 / 122.0
     - see run 3
   * - 3
     - before 8e634fd
     - heap placer, router2, heatmap
     - 10,082 overused at iteration 10; stopped; core_rst the most congested
       net of the heatmap
     - stream slices at every MAC boundary, a local reset per unit, registered
       configuration copies (8e634fd)
   * - 4
     - 8e634fd
     - static placer, ``--no-route``
     - estimate 44.7 / 66.9 / 69.8 / 117.9
     - ``tools/placed_paths.py``: a 26-cell chain from the arbiter through the
       parser into the admission, a 27-cell lane pick and read-modify-write
       loop in the counter bank, and MAC 0's TX reset flop driving MAC 7,
       because Yosys had merged the equal reset synchronizers. Fixed by the
       ingress and egress closure (4aba3cd, b8750eb), the registered lane pick
       (e04ef22) and ``keep_hierarchy`` on ``reset_sync`` (dba70da)
   * - 5
     - dba70da
     - static placer, router2, seeds 1 to 4
     - see 2
     - see 4
   * - 6
     - 85a2f3f (RTL of 520c7ee)
     - static placer, router2, seeds 1 and 2
     - estimate 47.9 and 49.9 / 91.2 and 93.8 / 71.9 and 70.1 / 101.7 and 104.7;
       stopped early in routing
     - the two slices per MAC stream and the ``x & -x`` lane pick raised the
       core_clk estimate from 28 to 31 MHz to 48 to 50 MHz and tx_clk from
       76 to 87 MHz to 91 to 94 MHz; lookup_clk and sram_clk fell
   * - 7
     - 4f027c1
     - static placer, router2, seeds 1 to 4, stopped after 34 to 41
       iterations
     - overuse lowest 3,434 / 2,541 / 2,283 / 3,140 wires at iterations 13
       to 18, then growing to 9,410 to 11,418; estimate 50.4 to 61.4 /
       72.8 to 103.7 / 77.4 to 83.7 / 95.0 to 108.0
     - beat links and block-RAM stores (see 1); ``tools/placed_paths.py`` on
       a placement of seed 1 found the epoch bump of the downstream admission
       routed through one synchronizer shared by both pipelines, the MDIO
       inputs unregistered into the register read, the TX reset drops of the
       MACs unregistered into the counter bank and the arbiter-to-parser
       chain; the first three were fixed in 894f181
   * - 8
     - 894f181
     - static placer, router2, seeds 1 to 4, and seed 1 again with
       ``--router2-heatmap``, stopped after 26 to 38 iterations
     - overuse lowest 3,140 / 1,830 / 2,786 / 1,555 wires at iterations 18
       to 21, then growing to 3,568 to 6,603; estimate 59.8 to 62.7 /
       91.2 to 118.9 / 76.1 to 82.8 / 79.1 to 95.6
     - the heatmap at iteration 17 (see 4) puts the congestion in the die
       centre, x 40 to 55 and y 40 to 50, on the register bus's read and
       write decode, its reset and write data, the downstream rebuild's
       return data and job beats, and the exception table
   * - 9
     - 894f181, floorplan of 072c951
     - static placer, router2, seeds 1 to 4, block RAMs fenced, stopped after
       19 to 26 iterations
     - overuse lowest 4,119 to 6,946 wires at iterations 14 to 18, then
       growing; estimate 64.8 to 70.6 / 72.1 to 78.1 / 80.3 to 87.3 /
       111.7 to 117.3
     - the fences pack the logic of each unit around its block RAM rows,
       which helps the placement estimates and hurts routing; see 4
   * - 10
     - 890c77a
     - static placer, router2, seeds 1 and 2; the same with fixed block RAM
       sites; with clocks relaxed for routing; seed 1 with ``--no-tmdriv``
     - overuse lowest 1,608 and 1,045 wires at iterations 25 and 27, then
       growing; estimate 68.3 and 67.7 / 114.1 and 115.9 / 94.8 and 70.8 /
       103.4 and 112.6; fixed sites lower every estimate (60.7 and 59.4
       core_clk); relaxed clocks change nothing; ``--no-tmdriv`` reaches 812
     - ``tools/placed_paths.py`` on seed 1: the register link stage into the
       write enables of the PORT_MAC copy (414 paths above 10 ns) and of the
       exception staging (192), the ingress arbiter's grant loop from the far
       RX slices (263), arbiter into parser; the two register clients were
       given a registered write decode (64405cc)
   * - 11
     - 64405cc
     - static placer, router2, seeds 1 to 4, and seed 1 with ``--no-tmdriv``
     - overuse lowest 13,866 to 20,062 wires at iterations 10 to 13, then
       growing; ``--no-tmdriv`` 9,954; estimate 54.0 to 59.2 / 65.6 to 85.1 /
       70.1 to 78.6 / 62.5 to 88.4
     - every unit built: 10,017 LUTs more than run 10; see 4
   * - 12
     - netlist of e421197, flow of bd4260e
     - static placer, router2, seeds 1 to 4, block RAM plan, growth 1.3,
       margin 6; before it the run 11 netlist with the heatmap, the plan and
       the weights (see 1)
     - overuse lowest 16,058 to 16,426 wires at iterations 13 and 14, then
       growing; estimate 56.0 to 65.8 / 53.8 to 79.6 / 69.6 to 78.0 / 69.9
       to 92.4
     - the run 11 heatmap ranked the trie write bus first (write copies,
       cecacbe) and the scattered trie levels (block RAM plan, bd4260e); the
       mailbox injection no longer appears among the estimated paths; see 4
   * - 13
     - bab895a (ICMP error translation), flow of bd4260e
     - static placer, seeds 1 and 2 (``make -j2 full-pnr PNR_SEEDS="1
       2"``)
     - 72,960 LUTs, 77,388 TRELLIS_COMB (92%) after packing; the strict
       legalisation of 87,015 cells ran for 66 minutes on both seeds without
       finishing and was stopped, so there is no placement estimate
     - the ICMP error translation added about 11,400 LUTs, most of it
       repeated in each of the eight rebuild contexts; see 4
   * - \-
     - netlist of e421197
     - static placer, seed 1, ``--no-route``, a second block RAM plan with
       the downstream trie levels 7 and 8, its rules, delay line and result
       FIFO moved from row 46 to row 82
     - estimate 50.7 / 81.2 / 64.3 / 76.0 against 65.7 / 53.8 / 76.9 / 79.8
       with the committed plan on the same seed
     - not adopted: row 46 holds the RX FIFOs beside the RX pins and the
       upstream trie, and the move lengthened the downstream lookup paths
   * - 14
     - 1ad890a (rebuild header captures on the shared return path, smaller
       MAC, R26 to R29)
     - static placer, seeds 1 to 4; HeAP placer, seed 1, with and without
       the attempt limit
     - 67,768 LUTs, 71,748 TRELLIS_COMB (85%); the static strict
       legalisation of 82,710 cells ran 60 minutes on every seed and was
       stopped; HeAP could not place a reset synchronizer flip-flop of RX
       port 2 in 10,001 attempts, and without the limit was still
       legalising after 95 minutes
     - 5,204 LUTs less than b2eb841, but still 7 points above run 12, the
       last netlist that the static placer legalised
   * - 15
     - 0cb48bc (admission, parser and arbiter retimed), synthesized with
       ``-nowidelut``
     - static placer, seeds 1 to 4
     - 67,959 LUTs, 71,959 TRELLIS_COMB (86%), no PFUMX pairs; the strict
       legalisation of 86,647 cells ran 70 minutes on every seed and
       was stopped
     - the wide-LUT pairs are not what holds the legalisation; the flow
       keeps the wide LUTs

4 Causes Still Open
===================

The congestion is general routing in a band across the whole die. The
heatmap of the run 11 netlist at iteration 6 (``heatmap_excerpt.txt``)
counts 23% of the overused wires on V02, 19% on tile-local wires, 17% on
H06, 14% on H02 and 9% on H01, and the eight most congested 16 x 8 tile
blocks all lie in y 40 to 55, from x 0 to x 95, around block RAM row 46 and
the RX pins. Globally the wires are not full (at iteration 5, 65% of H02 and
V02 and 45% to 56% of H06 and V06 in use), so the overuse is local. Only 805 nets cross the
band from above y 40 to below y 52 in the run 11 placement, so it is not a
bisection limit. The nets that the heatmap charges are those of the two
tries (18% of the congestion), the downstream rebuild contexts (9%), the
downstream job beats, the reply quote data, the lookups' shifters and
delay lines, the mailbox injection into port 0 and the exception stash.
Within the tries the 72-bit node write bus came first (one net per bit to
every node memory), then the node words from the block RAMs and the next
level's address, because the placer had scattered the levels over rows 22,
46 and 70 (the two halves of upstream level 0 at X107 in row 46 and at X37 in
row 70). The write copies and the block RAM plan remove both, and the
placement of run 12 is visibly ordered, but the overuse still turns at about
16,000 wires. With 78% of the TRELLIS_COMB in use, router2 finds no detour
for the band. With the ICMP error translation (run 13, 92%) the static
placer no longer legalises the placement in an hour, and after the rebuild
and MAC cuts of runs 14 and 15 (85% and 86%) it still does not. The RX pins
of all eight PHYs lie at y 38 to 53, beside row 46, and in the run 12
placement the RX logic of port 0 (367 cells on ``rx_clk[0]``) is spread from
x 0 to 75 and y 5 to 89 because the edge beside its pins is full; the HeAP
failure of run 14 is a flip-flop of that kind. The remaining fixes reduce
logic and wiring in the pipelines themselves, down to the 78% at which run
12 legalised and below: a per-context header store filled from the
rebuild's shared return path, with one output merge instead of four per
pipeline (the rebuilds hold 21,092 LUTs against an estimate of 6,000), the
job and quote beats kept beside the rebuild, the core-side slices and
mailbox mux of each MAC (about 400 LUTs and 690 flip-flops per port), and
fewer control sets in the RX clock domains beside the pins. The trie already carries only the key bits of
the levels still to come, because synthesis removes the rest (64 to 4 bits
per stage upstream in the run 12 netlist).

``tools/placed_paths.py`` on the placement of seed 1 of run 12 lists 2,007
estimated ``core_clk`` paths above 8 ns (``paths_excerpt.txt``). The worst
run from the upstream arbiter's cell index through the parser's key hash
into the descriptor (278 paths, up to 17.7 ns, the parser spread from X10 to
X52), from the downstream capture into the register return (16.6 ns), from
the register link's client stage into the mailbox injection registers
(15.4 ns), from the exception link into the exception client (15.2 ns) and
from the upstream result FIFO into the admission (15.0 ns). The lookup_clk
paths run through the exception result FIFOs and within the downstream
lookup (15.7 ns), tx_clk through the TX frame counter of MAC 4, whose cells
lie 19 rows apart (18.4 ns), and rx_clk within MACs 0, 4 and 5 (up to
14.5 ns). The mailbox injection multiplexers of run 11 (18.6 ns) are gone.

5 Not Checked
=============

No routed design exists, so there is no routed timing, hold analysis,
bitstream (``make flash-images`` fails plainly), routed crossing check
(``make full-crossings``) or picture of a routed placement. Run 11 did not
include the upstream fragment translation of 7a4315a. Run 12 does not
include the design review fixes of c87ed20 or the shorter lookup of e36e20c,
and run 13 was placed on two seeds only and never reached routing. Runs 14
and 15 never left the placer, so they give no placement estimate or
congestion figure.
The router2 weights were tried in the two settings of section 1 only, and the
block RAM plan in one arrangement. The HeAP placer was
tried on 894f181 (seed 1: core_clk estimate 57.1 MHz, 33,009 overused wires
at iteration 4 against 18,031 for the static placer) and stopped; router1
was not run on the beat-link netlist.
