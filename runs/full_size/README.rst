==========================================
Full-Size Place and Route
==========================================

1 Runs
======

The whole design is synthesized and placed and routed at full size with real
I/O on the LFE5U-85F, CABGA554, speed grade 7, with no allow-fail or
allow-unconstrained option. The runs of this record are made on commit
894f181, the first with every per-packet path in beats of at most 72 bits or
in block RAM (records, header store, lookup requests and results, exception
requests and results, jobs, and eight 72 x 512 block-RAM crossing FIFOs).
``make synth`` is followed by ``make -j4 full-pnr PNR_SEEDS="1 2 3 4"``, which
runs for each seed::

   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 \
       --seed N --json build/full/relay_top.json --lpf constraints/relay_top.lpf \
       [--pre-place syn/full/floorplan.py] --report ... --write ... --sdf ... --textcfg ...

Run 8 is that command without the floorplan (commit 894f181 had none), with
seed 1 run once more with ``--router2-heatmap``. Run 9 is the same netlist
with ``--pre-place syn/full/floorplan.py`` as committed at 072c951, which
fences the block RAMs of every unit into its region (``doc/floorplan.rst``).
The four seeds of each run ran side by side. ``placement.png`` shows a
placement of seed 1 of run 9 (``--no-route --write``, drawn by
``tools/placement_picture.py --regions``, region outlines in white),
``placement_legend.txt`` its colours, cell counts and regions,
``heatmap_excerpt.txt`` lines of the run 8 heatmap and
``pnr_seed1_excerpt.txt`` lines of the run 9 seed 1 log.

2 Result
========

No seed of runs 7, 8 or 9 finished routing. In every seed the router2
overuse falls for 14 to 21 iterations and then grows again, as in the runs
before the beat links. The overused wires per seed are given in the
following table (from the ``overused=`` lines of each log); the runs were
stopped by hand.

======= ================================== ==================================
Seed    Run 8 (no floorplan)               Run 9 (block RAMs fenced)
        lowest (iteration) / last          lowest (iteration) / last
======= ================================== ==================================
1       3,140 (19) / 4,375 (26)            6,946 (15) / 8,011 (19)
2       1,830 (18) / 4,601 (36)            4,119 (18) / 6,703 (26)
3       2,786 (18) / 6,603 (31)            5,737 (16) / 7,881 (22)
4       1,555 (21) / 3,568 (38)            5,238 (14) / 7,210 (23)
======= ================================== ==================================

The frequencies that nextpnr estimated after placement are given in the
following table (MHz, the first ``Max frequency`` line of each clock). They
are placement estimates, not routed figures.

============== ======== =================================== ===================================
Clock          Target   Run 8, seeds 1 / 2 / 3 / 4          Run 9, seeds 1 / 2 / 3 / 4
============== ======== =================================== ===================================
core_clk       100      62.66 / 59.84 / 61.74 / 61.14       64.75 / 66.42 / 70.64 / 68.00
lookup_clk     75       76.91 / 82.79 / 81.39 / 76.10       80.28 / 86.87 / 87.34 / 81.67
sram_clk       125      83.65 / 93.66 / 95.57 / 79.05       117.25 / 117.11 / 115.14 / 111.67
tx_clk         125      91.17 / 93.63 / 118.93 / 107.11     75.96 / 72.07 / 76.79 / 78.06
rx_clk lowest  125      118.86 / 98.22 / 113.34 / 101.99    105.76 / 105.50 / 89.46 / 123.44
============== ======== =================================== ===================================

The fenced block RAMs raise the core_clk estimate by 2 to 9 MHz and the
sram_clk estimate by 16 to 33 MHz, but routing congestion is worse (lowest
overuse 4,119 to 6,946 wires against 1,555 to 3,140), and tx_clk falls by 13
to 42 MHz, because
the TX reset synchronizers and far TX slices, which are not fenced, are pulled
away from their MACs (a placement of the same floorplan at 4f027c1 put port
6's TX reset synchronizer at X24/Y41, 100 tiles from the MAC it resets).

The resources of 894f181 after synthesis per unit (``make full-resources``,
LUTs counted as LUT4 + 2 x CCU2C + 6 x LUT RAM) are given in the following
table beside the requirement's estimates.

============================================== =========== ========= ======== ========
Unit                                           Estimate    LUTs      BRAM est DP16KD
============================================== =========== ========= ======== ========
Gigabit MAC, FIFOs, counters                   2,000 x 8   16,267    32       32
Header parser and field extractor              1,800 x 2   2,358     0        0
Prefix trie engine and shifter                 6,000 x 2   11,455    72       67
Header rebuild, checksum fix, payload buffer   3,000 x 2   9,288     16       16
Fragment tracker                               1,200 x 2   not built 8        \-
Exception hash and SRAM controller             2,500       2,356     4        0
Register bus, counters, flash updater          3,000       2,670     8        3
arbiters, admissions, crossing FIFOs, other    \-          6,878     \-       28
total                                          45,500      51,272    140      146
============================================== =========== ========= ======== ========

After packing, 894f181 uses 54,780 TRELLIS_COMB (65%), 44,846 TRELLIS_FF
(53%), 989 TRELLIS_RAMW (9%, from 1,244 at dba70da) and 146 DP16KD (70%).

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

4 Causes Still Open
===================

The heatmap of run 8 at iteration 17, the lowest overuse of that seed, puts
the congestion in the die centre (tiles x 40 to 59, y 40 to 49 hold 1,774 of
6,433 overuse units). By unit, the downstream rebuild (its return data to the
four contexts and the job beats), the register bus (its read and write
decode, its reset ``registers_rst``, the most congested net, and its write
data to the configuration registers and the lookups' management ports) and
the exception table come first. The register bus has no reason to sit in the
centre other than its wide fan-out to both pipelines, both lookups, the
exception table and the MACs' counters, and the downstream rebuild is the
largest unit of its pipeline (4,618 LUTs, 3,322 FF).

Three directions follow from this. The register bus can be split into a
narrow serial or staged write bus with local register copies in each unit,
so that its decode and its wide configuration buses leave the centre, and
its data registers can go without the reset. The rebuild can fetch its
headers from a copy of the header store instead of the payload buffer, which
shortens its startup and frees the return-data network. The logic fences of
the floorplan need a placer that legalises them; with nextpnr-ecp5 0.11.1
only the block RAMs can be fenced.

5 Not Checked
=============

No routed design exists, so there is no routed timing, hold analysis,
bitstream, routed crossing check (``make full-crossings``) or picture of a
routed placement. Seeds other than 1 to 4, the HeAP placer at full size with
routing, and router1 on the beat-link netlist were not run.
