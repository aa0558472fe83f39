==================================================
lodestone-mapt Border Relay: Verification
==================================================

1 Routed Crossing Check
=======================

1.1 Method
----------

nextpnr does not time paths between unrelated clocks, so every clock-domain
crossing is bounded from the routed design by ``tools/check_crossings.py``.
It reads the routed netlist (nextpnr-ecp5 ``--write``) and the delays of the
same run (``--sdf``), and optionally the synthesized netlist for register
names. Each clock pin is traced back through the global buffers to its root, a
PLL output or a clock pin, and that root is the domain. The combinational
fan-in of every register input is then searched backwards along the cell arcs
of the SDF. Every launch register of another domain found this way forms one
crossing path, whatever the number of LUTs on it.

The delay of a path is the clock-to-output delay of the launch register, the
routed interconnect, the cell delays and the setup time at the receiving pin,
all at the slow corner of the SDF. The receiving clock insertion delay is
subtracted. nextpnr models the primary clock network as zero delay, so the
clock skew of the capture rule is the assumed ±0.2 ns of the timing budgets,
section 1.

Registers are recognized by structure, because synthesis renames many of
them. A first synchronizer stage is a register whose data input is launched in
another domain and whose output reaches only data inputs of registers of its
own domain. A reset synchronizer is the set of registers of one domain on one
asynchronous reset net that forms a shift chain from a constant. The names
that survive synthesis (the ``sync_`` registers of ``rtl/common``) are used only
to label paths and to tell Gray pointers from other levels.

1.2 Rules
---------

Every crossing path must fall under one of the rules in the following table,
which carry the bounds of the clock and reset plan, section 4. Ts and Tr are
the periods of the launch and receiving clocks.

=========== ============================================ ==========================
Rule        Structure at the receiving register          Bound
=========== ============================================ ==========================
gray        first synchronizer stage, Gray pointer       min(Ts, Tr), bit skew < Ts
two-flop    first synchronizer stage, level or toggle    min(Ts, Tr)
reset       asynchronous reset of a reset synchronizer   Tr
staged      load gated by a later synchronizer stage     min(Ts, Tr)
            of its own domain (staged handshake data)
fifo-data   launched by a LUT RAM or block RAM           none (read after the
                                                         pointer is synchronized)
phase       declared pair of one PLL, equal periods      setup and hold against the
            (``sram_capture_clk`` to ``sram_clk``)       phase gap, ±0.2 ns skew
input       PLL lock into a synchronizer                 Tr
pin         pin into a synchronizer                      none (interface budget)
=========== ============================================ ==========================

The check fails on any path that no rule covers, on more than one LUT between
the domains (except for RAM data), on any bound exceeded, on clocks of one PLL
with equal periods and no declared relation, on a domain without a period, on
an SDF entry it cannot parse, on a cell missing from the SDF or of an unknown
type, and when no crossing path is found. ``core_clk`` and ``lookup_clk`` come
from one PLL with unequal periods and are treated as unrelated.

1.3 Use
-------

``make test-crossing-check`` runs the hand-written cases of
``tests/cases/checks`` under pytest, synthesizes, places and routes the small
design ``tb/checks/crossing_top.v`` (``async_fifo``, ``count_sync``,
``pulse_sync``, ``sync_bit``, ``reset_sync``, a staged word and the SRAM capture
pair behind PLL A) for the LFE5U-85F, CABGA554, speed 7, and checks it. It then
checks two doctored copies of the routed SDF, one with a Gray bit routed at
9 ns and one with the capture routes at 7 ns, each of which must fail under
its own rule. The target takes about 11 s.

For the full-size design the routed run must also write its netlist and SDF,
for example:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 \
       --json build/full/relay_top.json --lpf constraints/relay_top.lpf \
       --write build/full/routed.json --sdf build/full/routed.sdf
   python3 tools/check_crossings.py --routed build/full/routed.json \
       --sdf build/full/routed.sdf --synth-json build/full/relay_top.json \
       --clock 'rgmii_rxc*=8' --clock '*rx_clk*=8' --clock '*tx_clk_90=8' \
       --clock '*tx_clk=8' --clock '*sram_capture_clk=8' --clock '*sram_clk=8' \
       --clock '*core_clk=10' --clock '*lookup_clk=13.333' --clock 'clk_25m=40' \
       --related '*sram_capture_clk:*sram_clk' --list build/full/crossings.txt

The first ``--clock`` pattern that matches a domain name gives its period, and
``--phase`` gives the phase of a clock that does not come from a PLL. The
domain names are printed at the head of the listing.

1.4 Results
-----------

The results of ``make test-crossing-check`` on the small design (seed 1) are
given in the following table. Delays are the worst path of each rule.

=========== ===== ============ =============
Rule        Paths Worst (ns)   Bound (ns)
=========== ===== ============ =============
gray        14    1.388        8.000
two-flop    5     1.301        8.000
reset       6     1.697        8.000, 10.000
staged      4     1.210        8.000
phase       4     1.342        7.300
fifo-data   8     0.122        none
input       3     2.430        8.000
pin         9     10.650       none
=========== ===== ============ =============

The check was also run on three units out of context, synthesized by their own
scripts (``syn/sram/synth.tcl``, ``syn/lookup/synth.tcl``,
``syn/mac/ooc_synth.ys``) and placed and routed with their own clock scripts,
``--seed 1``, ``--timing-allow-fail``, ``--write`` and ``--sdf``. They were
checked against the periods of the clock and reset plan. The results are given in the following table.

======================== ==================================== ===== ======
Unit                     Clocks given (ns)                    Paths Result
======================== ==================================== ===== ======
``exception_table``      clk 8, capture_clk 8 (phase 0.5),    210   pass
                         mgmt_clk 10
``lookup_pipeline`` (up) clk 13.333, mgmt_clk 10              2     pass
``rgmii_mac``            rx_clk_out 8, tx_clk 8, core_clk 10  97    pass
======================== ==================================== ===== ======

The ``exception_table`` paths are 4 two-flop, 170 staged (the operation word
into ``clk`` and the read data back into ``mgmt_clk``) and 36 capture paths. The ``rgmii_mac`` paths are 78 Gray, 6 two-flop and 13
FIFO data paths. Resets enter these units as ports, so their reset crossings
are not seen out of context.
Out of context the clocks are bare ports, so ``--phase`` gives the capture
phase there.

The worst capture path has 5.958 ns of setup slack and the smallest hold slack
is 1.156 ns. The pytest cases (a passing synchronizer, a path over its bound,
an unsynchronized register, two LUTs between domains, a single domain, an
unparsed SDF entry, an SDF of another netlist and a missing period) pass, and
both doctored SDF copies are caught. The full-size design has not been checked.

2 Planted Faults
================

2.1 Operators
-------------

``tools/mutants.py`` plants one fault per row of ``tests/mutants.csv`` in a copy
of the tree and runs the make target that must catch it. The operators are
given in the following table.

=============== =========== ====================================================
Operator        Files       Fault
=============== =========== ====================================================
invert-if       rtl         ``if (c)`` becomes ``if (!(c))``
swap-eq-ne      rtl         ``==`` and ``!=`` exchanged
swap-add-sub    rtl         binary ``+`` and ``-`` exchanged
swap-and-or     rtl         ``&`` and ``|``, or ``&&`` and ``||``, exchanged
constant-plus1  rtl         a sized constant incremented, modulo its width
stuck-zero      rtl         the right side of an assignment replaced by 0
move-locate     constraints a ball moved to an unused ball of the package
change-iotype   constraints an I/O standard changed
change-freq     constraints a clock frequency lowered by a fifth
drop-line       constraints a constraint line or pin row deleted
=============== =========== ====================================================

Operators are never applied inside bit ranges, comments or declarations, and a
stuck-zero is not drawn on an assignment that is already zero.

2.2 Table
---------

Each row records the file, the line text and its occurrence among equal lines
of that file, a pattern of the tokens around the site, the operator, the
mutated line as drawn, the make target and a time limit. The target is the
unit test of the unit that owns the file. ``draw`` chooses files and lines at
random from a given seed among the lines of ``rtl/`` and ``constraints/`` where
an operator applies, restricted to the listed targets, and only appends rows.

At a run the line is found by its text and occurrence. A line that was
rewritten is found by its pattern if exactly one line of the file matches it,
and a file that was renamed or moved is searched for in the other files of its
kind. A row whose line cannot be found fails as "anchor lost" and must be
repaired by hand. A row shown to be equivalent keeps its place with a note that
begins with ``equivalent`` and is skipped, and a new row is drawn in its place.

2.3 Run
-------

``make mutants`` first runs the placement tests of ``tb/checks/test_mutants.py``
(operators, a moved line, a rewritten line, a renamed file and a deleted
line). It then copies the tracked and untracked files of the tree into
``build/mutants/<id>``, plants the fault there and runs the target with its
time limit, two rows at a time. Each target is first run once on an unmutated
copy, and its rows fail if that baseline fails. A row passes when its target
fails. The run prints ``N passed, N failed`` and fails on any fault not caught,
not applicable or timed out.

The committed table holds six rows (two in constraints) drawn with seed 1 for
``check-pins``, ``test-common``, ``test-mac`` and ``test-coreout``, and it has
not been run. A scratch table drawn with seed 11 was run with
``tools/mutants.py run --table build/checks/scratch.csv --jobs 2``, with the
results in the following table.

===== =============== ============ ============ =========================================
Row   Operator        Target       Result       Line
===== =============== ============ ============ =========================================
m001  drop-line       check-pins   caught       ``LOCATE COMP "sram_addr[1]"``
m002  change-iotype   check-pins   caught       ``IOBUF PORT "sram_we_n"``
m003  stuck-zero      test-mac     not caught   ``consumed_q <= ...`` in ``rgmii_tx.v``
m004  stuck-zero      test-common  caught       ``dst_toggle_seen <= ...`` in ``pulse_sync.v``
m005  stuck-zero      test-coreout caught       ``assign request = ...`` in ``admission.v``
m006  constant-plus1  test-coreout caught       ``l4_addend <= 16'd0`` in ``rebuild_context.v``
===== =============== ============ ============ =========================================

Two more single-row runs show the failure paths. The ``pulse_sync`` fault of
m004 run against ``check-pins`` was not caught, and m004 with a 5 s limit on
``test-common`` failed as "baseline fails". Both runs exit with status 1.
The baselines took 1.5 s (``check-pins``), 26 s (``test-common``), 32 s
(``test-coreout``) and 23 s (``test-mac``), and the run about 2.5 minutes.
With ``consumed_q`` stuck at zero the TX FIFO frame count no longer falls, so a
transmission can start before its frame is complete. ``test-mac`` did not
catch it because its core side never stalled within a frame. From commit
4f027c1 ``test-mac`` holds frames short of the start threshold and fails on a
start before the frame is whole or its start words are written, and its own
fault list (``tb/mac/faults.txt``) catches ``consumed_q`` stuck at zero. The
line of scratch row m005 no longer exists: from 4f027c1 the admission builds
its requests from the header store, and a new draw would take its request
builder.
