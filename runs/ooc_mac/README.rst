==========================================
rgmii_mac Out-of-Context Run
==========================================

1 Setup
=======

``rgmii_mac`` is synthesized alone with ``synth_ecp5`` (``abc9``) and placed
and routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context`` on seeds 1 to 4 side by side. The run is ``make ooc-mac``
(synthesis in ``syn/mac/synth.tcl``, clock targets in ``syn/mac/ooc_clocks.py``,
cell counts per part from ``syn/mac/part_table.py``). It uses the static
placer of the full-size flow, and ``make ooc-mac MAC_PLACER=heap`` repeats it
with the default placer. The target fails the run unless every seed routes
and meets every target.

As in the earlier run (8), ``NO_IO_PRIMITIVES`` turns the DDR registers into
fabric flops and leaves the DCCA out, so the RGMII pin timing is not part of
this run. The clocks are now constrained at their targets, a third above the
nominal frequency, as the other out-of-context runs do. The targets are given
in the following table.

============== ========= ===========
Clock net      Clock     Constraint
============== ========= ===========
rx_clk_out     125 MHz   166.7 MHz
tx_clk         125 MHz   166.7 MHz
core_clk       100 MHz   133.3 MHz
============== ========= ===========

The figures marked "before" were made on commit ca6b4b0 with the flow files
of this record (``syn/mac``, ``mk/mac.mk``) copied into an export of that
commit, by ``make ooc-mac``. The figures marked "after" were made on the
working tree of this change on top of ca6b4b0, by ``make ooc-mac`` and
``make ooc-mac MAC_PLACER=heap``. The "before" default-placer figures come
from the netlist of the earlier script (``syn/mac/ooc_synth.ys`` at ca6b4b0),
placed with the same clock constraints.

2 Resources per Part
====================

``part_table.py`` tags every register of the flattened design with its part
before synthesis, counts block and LUT RAMs by their memory name, and gives
each logic cell to the part whose registers, memories or outputs it feeds.
The RX core side holds the end marker and reset accounting of the RX stream,
the TX core side the discard after a TX reset, the frame count and the TX
reset drop accounting, and the crossings the ``count_sync`` counters and the
MAC's own reset synchronizers. The cells of each part are given in the
following table (synthesis, ``stat``), before and after. LUT RAM counts
TRELLIS_DPR16X4 cells, each of which becomes one TRELLIS_RAMW after packing.

================= ============= =========== ========== ============= ========
Part              LUT4          CCU2C       LUT RAM    FF            DP16KD
================= ============= =========== ========== ============= ========
RX receiver       134 / 131     6 / 6       0 / 0      189 / 189     0 / 0
RX core side      93 / 93       15 / 15     0 / 0      44 / 44       0 / 0
TX transmitter    253 / 254     24 / 21     0 / 0      259 / 261     0 / 0
TX core side      93 / 79       30 / 30     0 / 0      79 / 79       0 / 0
RX FIFO           163 / 115     10 / 20     0 / 0      202 / 284     2 / 2
TX FIFO           111 / 43      15 / 15     0 / 0      207 / 105     2 / 2
TX crossing FIFO  \- / 45       \- / 9      \- / 18    \- / 211      \- / 0
Completion FIFO   35 / 36       6 / 6       4 / 4      98 / 98       0 / 0
Crossings         55 / 55       14 / 14     0 / 0      146 / 146     0 / 0
Port counters     281 / 288     202 / 67    0 / 0      415 / 188     0 / 0
----------------- ------------- ----------- ---------- ------------- --------
Total             1,218 / 1,139 322 / 203   4 / 22     1,639 / 1,605 4 / 4
================= ============= =========== ========== ============= ========

PFUMX and L6MUX21 cells (78 / 75 and 21 / 8) sit in the slices of their LUTs
and are left out of the table. After packing (seed 1, ``Device utilisation``)
the MAC holds 2,028 / 1,839 TRELLIS_COMB, 1,639 / 1,605 TRELLIS_FF,
4 / 22 TRELLIS_RAMW and 4 / 4 DP16KD, 3,675 / 3,470 placed cells.

The whole design was synthesized and packed on the same two trees with
``make synth`` and ``make pack`` (ca6b4b0, and ca6b4b0 with this change and
the ``relay_core`` port counter path below). The results are given in the
following table.

================== ========= =========
Cell               Before    After
================== ========= =========
LUT4               35,754    35,393
CCU2C              4,681     3,744
TRELLIS_DPR16X4    1,244     1,388
TRELLIS_FF         45,292    44,984
TRELLIS_COMB, pack 55,732    54,525
TRELLIS_FF, pack   45,191    44,883
TRELLIS_RAMW, pack 1,244     1,388
DP16KD             122       122
================== ========= =========

3 Cause and Fix
===============

The port counters were the largest part, 281 LUT4, 202 CCU2C and 415 FF per
MAC for eight 48-bit counters and their read mux, and ``relay_core`` and the
register bus added 387 registers and a 48-bit 8-to-1 mux to read them. They
now live in the counter bank's block RAM, in words 0x000 to 0x07F, and the
counters 0x400 to 0x403 move from words 0x000 to 0x003 to 0x0F0 to 0x0F3. Each
MAC keeps the increments of its eight counters (12 bits for the event counts,
16 bits for bytes and truncations) and sends one counter at a time as an
event with its amount. It sends the next event only after the bank has taken
the last one, and at least 32 cycles later. The register map and the
accounting identity are unchanged, and a COUNTER_SELECT of a port counter now
goes through the same latch as every other counter.

The TX FIFO read port was the ``tx_clk`` limit. nextpnr gives a DP16KD read
port 5.05 ns from clock to output (4.85 ns on port A), whatever its output
register mode, and the shortest route to a slice flip-flop took 0.97 to
1.25 ns in these runs, so a port B output cannot reach 166.7 MHz (6.0 ns) on
any placement. The before run ends at a port B output on every seed, for
example on seed 1::

    clk-to-q  5.05  5.05 Source u_tx_fifo.lut_ram.mem.0.0.DOB15
    routing   1.11  6.15 Net u_tx_fifo.ram_data[33] (55,46) -> (55,43)

The 4 KB TX FIFO (``tx_fifo``, new) now runs on ``core_clk`` alone, and a
16-word LUT RAM ``async_fifo`` crosses into ``tx_clk``. Its 16 words are the
128 bytes of the start rule, and a TX reset empties both FIFOs. The block RAM
read is timed at 133 MHz, where 7.5 ns leaves room for the route. The
transmitter now reports a completed frame two cycles after its last FCS slot,
when the byte has left the output register, because a TX reset in those two
cycles cut the frame on the wire and yet counted it as sent (seed 3 of
``make test-mac`` showed it once the stimulus changed).

``rx_clk_out`` missed its target on one seed before the change (159.6 MHz,
the receiver's frame logic into the block RAM data and write enable inputs).
The RX FIFO is now written from a register stage, and the receiver is offered
room only while the FIFO has three free words. The testbench fails any write
that finds the FIFO full.

The worst paths left with the static placer are the transmit state logic
into the crossing FIFO read side (5.70 ns, seed 3), the RX FIFO free count
(5.89 ns, seed 4) and, in ``core_clk``, the RX FIFO block RAM output
(6.39 ns, seed 1), the TX FIFO and crossing handshake (6.30 and 6.40 ns) and
the port counter pick (6.48 ns, seed 3).

4 Timing
========

The maximum frequencies after routing (MHz) with the static placer are given
in the following table.

============== ====== ====== ====== ====== ====== ====== ====== ======
Clock          Seed 1        Seed 2        Seed 3        Seed 4
-------------- ------------- ------------- ------------- -------------
\              Before After  Before After  Before After  Before After
============== ====== ====== ====== ====== ====== ====== ====== ======
rx_clk_out     195.08 190.29 188.32 183.42 214.78 181.88 159.57 169.64
tx_clk         162.50 181.29 162.58 191.98 158.93 175.28 164.69 201.65
core_clk       159.54 156.42 161.79 158.65 153.28 154.34 155.79 156.25
============== ====== ====== ====== ====== ====== ====== ====== ======

The maximum frequencies with the default placer are given in the following
table.

============== ====== ====== ====== ====== ====== ====== ====== ======
Clock          Seed 1        Seed 2        Seed 3        Seed 4
-------------- ------------- ------------- ------------- -------------
\              Before After  Before After  Before After  Before After
============== ====== ====== ====== ====== ====== ====== ====== ======
rx_clk_out     188.15 173.94 183.22 192.64 193.46 173.55 192.79 183.39
tx_clk         146.99 178.44 143.27 190.59 154.51 193.54 147.71 169.66
core_clk       140.69 146.86 150.20 143.31 143.47 162.92 145.37 141.94
============== ====== ====== ====== ====== ====== ====== ====== ======

After the change every clock meets its target on all four seeds with both
placers. The lowest margins are ``tx_clk`` at 169.66 MHz (default placer,
seed 4) and ``rx_clk_out`` at 169.64 MHz (static placer, seed 4), about 2%
above the target. The routed delays of the crossings stay at 1.09 to 1.32 ns.

5 Counter Bank Load
===================

The counter bank makes one read-modify-write per ``core_clk`` cycle, 100 M
events/s, and loses one cycle to each COUNTER_SELECT write. The load at line
rate with minimum frames on all eight ports is given in the following table.

=================================== =========================== ===========
Source                              Rate                        Share
=================================== =========================== ===========
pipeline lanes, 2 events a frame    2 x 11.9 M frames/s         23.8%
port lanes, one event per 32 cycles 8 x 3.125 M/s               25.0%
TX reset lanes                      only after a TX reset       \-
total                                                           48.8%
=================================== =========================== ===========

Without coalescing, a port at line rate changes four counters per frame time
(RX frames and bytes, TX frames and bytes), 5.95 M events/s, more than its
3.125 M/s, so the MAC adds them up. Each counter is sent within 8 sends of
at most 40 cycles (32 cycles of gap and at most 8 to find the next counter),
320 cycles. The bank takes a port event within 22 picks, so with the four
register stages of the path the taken pulse is back within about 27 cycles,
before the gap ends. In 320 cycles a counter gains at most 320
events, 2,560 RX bytes (8 a cycle from a full FIFO) or 12,282 TX bytes (six
frames of 2,047 bytes, one per 67.2 cycles), inside the 12 and 16 bits kept.
A port counter therefore reaches the bank at most about 3.5 us after its
event. ``make test-mgmt`` drives every pipeline lane at one event in 16
cycles and every port at the MAC rate with random amounts for 12,000 cycles,
with TX reset bursts on all eight ports, and every counter reads exact with
counter_overflow clear.

6 Tests and Checks
==================

``make test-mac`` (seeds 1 to 4, and seeds 5 to 30 run by hand) and
``make test-mgmt`` (seeds 1 and 2) pass. The MAC testbench models the counter
bank, fails an event sent before the last one was taken or less than 32
cycles after it, and fails a frame start seen on the wire before the frame
was whole or 16 words of it were written. ``make test-mac`` now applies the
planted faults of ``tb/mac/faults.txt`` and fails unless each is caught. The
results are given in the following table.

==================== ================================= =======================================
Fault                Change                            Caught by
==================== ================================= =======================================
consumed_stuck       ``consumed_q`` stuck at zero      TX started a frame before it was whole
                                                       or 16 words were written
step_lost            increment lost when its counter   RX byte counter
                     is sent
port_taken_early     bank returns taken on arrival     counter_overflow set, port counters
(``test-mgmt``)
==================== ================================= =======================================

The whole design lints clean (``make lint`` on the export above with this
change), and ``make tb-top-full`` gives the same result on both trees: 11 of
14 cases pass, and fragments, icmp_errors and mtu fail as listed in the known
issues.

7 Not Run
=========

The run with real IDDRX1F and ODDRX1F, hold analysis, the full-size place
and route with this change, the routed crossing check and ``make mutants``
were not run. The whole-design figures in 2 come from synthesis and packing
only.

8 Earlier Run
=============

8.1 Setup
---------

``rgmii_mac`` is synthesized alone with ``synth_ecp5`` and placed and routed
with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context``. The
run is ``make ooc-mac`` (script ``syn/mac/ooc_synth.ys``, clocks in
``syn/mac/ooc_clocks.py``) on the committed seed 1. Seeds 2 and 3 were run by
hand with the same command and ``--seed 2`` or ``--seed 3``.

Because nextpnr packs IDDRX1F and ODDRX1F only beside a constrained pin, the
run defines ``NO_IO_PRIMITIVES``. The DDR registers then become fabric flops
and the DCCA is left out, so the RGMII pin timing is not part of this run.

The clocks and their targets are given in the following table. Each target
keeps a third of the period as slack.

============== ========= =========
Clock net      Clock     Target
============== ========= =========
rx_clk_out     125 MHz   166 MHz
tx_clk         125 MHz   166 MHz
core_clk       100 MHz   133 MHz
============== ========= =========

8.2 Results
-----------

The resources of the seed 1 run, from the ``Device utilisation`` section of
the nextpnr log, are given in the following table.

============== ======= =====================================
Cell           Count   Synthesis (``stat``)
============== ======= =====================================
TRELLIS_COMB   2,023   1,213 LUT4, 322 CCU2C
TRELLIS_FF     1,633   1,633
DP16KD         4       4
TRELLIS_RAMW   4       4 TRELLIS_DPR16X4
============== ======= =====================================

The maximum frequencies reported by nextpnr are given in the following table.

============== ========== ========== ========== =========
Clock          Seed 1     Seed 2     Seed 3     Target
============== ========== ========== ========== =========
rx_clk_out     172.86     179.02     171.44     166
tx_clk         144.97     158.88     165.26     166
core_clk       148.52     166.67     152.93     133
============== ========== ========== ========== =========

Every clock meets its own frequency on every seed. ``rx_clk_out`` and
``core_clk`` meet their targets on every seed. ``tx_clk`` misses its target
on all three seeds.

8.3 Cause and Fix
-----------------

The first routed run (seed 1, before the changes below) gave 151 MHz on
``rx_clk_out``, 113 MHz on ``tx_clk`` and 100 MHz on ``core_clk``. Every
critical path then started at a DP16KD read port, whose clock-to-out is
5.05 ns in the nextpnr model of speed grade 7, and ran through the FIFO
handshake into counters or state registers.

::

    tx_clk    u_tx_fifo.mem.0.1.DOB10 -> rd_next -> u_tx.underrun CE    8.84 ns
    core_clk  u_rx_fifo.mem.0.1.DOB10 -> rx_last -> rx_end -> counters

The following changes were made, each followed by ``make test-common`` and
``make test-mac``:

1. The FIFO read side got a fabric output register behind the RAM, and full
   and empty became registered flags with precomputed next pointers.
2. The counter events, the fill level and the frame counts were registered.
3. The transmitter got a one-word prefetch, so the FIFO read strobe is a
   flip-flop, and registered flags for word end, padding and start.
4. The transmit CRC moved behind the output register, with one more stage
   that inserts the FCS.

The remaining ``tx_clk`` path is the block RAM output alone:

::

    clk-to-q 5.05  u_tx_fifo.mem.0.1.DOB4
    routing  1.85  u_tx_fifo.ram_data[58] -> u_tx_fifo.out_data  (6.90 ns, seed 1)

The DP16KD output register (``REGMODE = "OUTREG"``) does not help here,
because Yosys infers DP16KD without it and nextpnr gives the same 4.85 to
5.05 ns clock-to-out in both modes (checked on a single DP16KD test design).
The target can only be met by placing the capture flip-flops within about
0.9 ns of the RAM, which the placer does not do for all 70 bits.

8.4 Not Run
-----------

The run with real IDDRX1F and ODDRX1F needs pin constraints and was not
done. The nextpnr log contains no hold analysis, and hold was not checked.

9 Size Cut and Earlier TX Start
===============================

At 1ad890a the transmitter reads bytes from the TX crossing FIFO's output
register, the completion FIFO became a toggle with the kind and length held
beside it, TX and RX reset-drop accounting use one open-frame count each,
the port counters keep their pending amounts in an 8 x 16 LUT RAM and take
turns round robin, and words pass straight into the crossing while the
block RAM FIFO is empty. The completion FIFO row of section 2 no longer
applies. The parts of ``rgmii_mac`` synthesized alone with
``synth_ecp5 -noflatten`` (LUTs counted as LUT4 + 2 x CCU2C + 6 x LUT RAM)
are given in the following table, on 8647350 and on the working tree of the
change, whose MAC RTL is that of 1ad890a.

====================== ============== ==============
Part                   8647350        1ad890a
                       LUT / FF       LUT / FF
====================== ============== ==============
``rgmii_mac`` own      714 / 383      464 / 281
``rgmii_tx``           291 / 246      218 / 90
``rgmii_rx``           210 / 169      103 / 169
RX ``async_fifo``      221 / 216      221 / 216
TX crossing FIFO       212 / 214      199 / 143
completion FIFO        127 / 102      \-
``tx_fifo``            73 / 102       62 / 94
``count_sync`` x 3     104 / 137      104 / 137
CRC, DDR, resets       106 / 68       106 / 65
total                  2,058 / 1,637  1,477 / 1,195
====================== ============== ==============

``make ooc-mac`` on the same working tree meets every target on all four
seeds: ``rx_clk`` 184.9 to 198.0 MHz, ``tx_clk`` 188.8 to 203.0 MHz and
``core_clk`` 161.4 to 162.4 MHz (targets 166, 166 and 133 MHz). The
flattened MAC went from 1,677 to 1,292 LUTs and from 1,607 to 1,177 FF. In
the whole design (``make synth``, ``make full-resources`` at 1ad890a) the
eight MACs with their core-side slices and mailbox muxes hold 13,325 LUTs
and 14,897 FF, against 16,664 and 18,304 at b2eb841. ``make test-mac``
passes on seeds 1 to 4 with its four planted faults caught. The HeAP placer
runs of section 4 and the run with real DDR cells were not repeated.
