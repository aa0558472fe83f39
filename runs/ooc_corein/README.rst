===============================================
Ingress Pipeline: Out-of-Context Implementation
===============================================

1 Setup
=======

One ingress pipeline (``ingress_arbiter``, ``payload_buffer`` and
``header_parser``) is synthesized and placed out of context for each value of
``DIRECTION`` on the LFE5U-85F, CABGA554, speed grade 7. The wrapper
``syn/corein/corein_ooc.v`` registers every unit input and output, so the
combinational L4 sum output of the parser is timed into a flop as it is in the
admission. The clock is constrained at 133 MHz, the target
for the 100 MHz ``core_clk``, and no allow-fail option is used. The run is
started from the repository root by the following command.

.. code-block:: sh

   make ooc-corein COREIN_PNR_SEED=1 COREIN_BUILD=build/corein/r2_s1
   make ooc-corein COREIN_PNR_SEED=2 COREIN_BUILD=build/corein/r2_s2

The target runs these tool commands for each direction ``d``.

.. code-block:: sh

   yosys -p "read_verilog -Irtl/include rtl/core/ingress_arbiter.v \
       rtl/core/payload_buffer.v rtl/core/header_parser.v syn/corein/corein_ooc.v; \
       chparam -set DIRECTION d corein_ooc; synth_ecp5 -top corein_ooc -json corein_dd.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
       --json corein_dd.json --freq 133 --seed 1 --report report_dd.json

The tools were Yosys 0.69+post and nextpnr-0.11.1.

2 Results
=========

The timing and resources before and after the rework of section 3 are given
in the following table. Fmax is the last ``Max frequency for clock 'clk'`` line
of each nextpnr log, and LUT4 (carry cells counted as two), FF and DP16KD are
the ``Total LUT4s``, ``Total DFFs`` and ``DP16KD`` lines of the same log. The
"before" rows were rerun from a copy of the previous RTL with the same target
(``COREIN_RTL`` pointed at the copy) and repeat the figures recorded for it.

====== === ==== ===== ===== ====== ========== ===============================
RTL    Dir Seed LUT4  FF    DP16KD Fmax (MHz) Worst path
====== === ==== ===== ===== ====== ========== ===============================
before 0   1    2,564 1,676 10     88.99      arbiter port select to tail
before 1   1    2,301 1,540 10     90.83      parser L4 sum
before 0   2    2,564 1,676 10     92.45      parser L4 sum
before 1   2    2,301 1,540 10     90.95      parser L4 sum to wrapper
after  0   1    2,725 2,118 10     103.84     arbiter grant to word select
after  1   1    2,711 1,790 10     115.86     free scan pop to ring room
after  0   2    2,725 2,118 10     114.78     parser byte mask from IP end
after  1   2    2,711 1,790 10     102.63     arbiter grant to priority start
====== === ==== ===== ===== ====== ========== ===============================

Every run now meets 100 MHz and every run still misses 133 MHz, the worst by
23% (102.63 MHz). Of the 442 added flops in direction 0, 306 hold the
registered descriptor and 32 the final sum pair. The wrapper registers the
descriptor again, so these flops are counted twice here but not in the device,
where the admission input register takes their place.

3 Changes
=========

3.1 Interface timing
--------------------

The descriptor, ``sum_valid`` and ``sum_port`` are registered in the parser
and appear one cycle after the last snoop word. The end event is held back one
cycle in the arbiter, so all three still arrive together and the contract of
the descriptor (no later than the end event) is unchanged. ``l4_sum`` is formed
in that cycle from two parser flops by a 16-bit adder with end-around carry,
which is the only combinational path left on the parser outputs. The extra
cycle raises the latency budget of the specification from 1,580.6 ns to
1,590.6 ns, still below 1.6 us.

3.2 Parser
----------

The running sum of each port is kept in carry-save form (two 16-bit vectors
with the carry rotated into bit 0), so the word loop holds four carry-save
levels and no carry chain. The stored pair and the masked lanes enter the
first level side by side. The IPv4 header check adds the last header lane to
the stored pair in one more carry-save level and tests the result without an
adder, because a pair sums to 0xFFFF exactly when one vector is the complement
of the other and to 0x1FFFE when both are 0xFFFF. That check is applied last
in the verdict, since it is late for a frame that ends at word 4. The byte
masks and the sum pairs are held in flops instead of distributed RAM.

3.3 Arbiter
-----------

The grant is one-hot and each port updates its pointers, frame count and
queue tail from its own grant bit and frame end, so the frame end of each
port is formed before the select. The eligibility terms (ring room, frame
queue, drain) are folded into one flop per port computed from the next state,
and the open cell is a one-hot flop that requests regardless of room. The
priority order starts at the port of the open cell, so a cell continues
through the same priority pick and no longer needs a mux behind it. The end
pointer queue write is registered, and the free scan reads an entry at least
two edges after its frame count rises. The end length is formed from the snoop
registers in the extra cycle.

4 Worst Paths
=============

Four different paths limit the four runs, all between 8.6 and 9.8 ns against
the 7.52 ns period. The worst (direction 1, seed 2, 9.74 ns) runs from the
open-cell flop through the priority pick and the binary select into the
priority start of the next cell. The following lines are taken from that
report.

.. code-block:: text

   clk-to-q  0.46  0.46 arbiter.cont_TRELLIS_FF_Q.Q
   logic     0.21  4.54 arbiter.grant_LUT4_Z.F
   logic     0.21  6.60 arbiter.sel_LUT4_Z.F
   setup     0.00  9.74 arbiter.rr_first_TRELLIS_FF_Q.M

In direction 0, seed 1 (9.63 ns) the select drives the 64-bit word
multiplexer, and the routing of its fan-out takes 2.2 ns of the path. The
other two paths are the free scan pop feeding the ring room subtract and
compare of the next eligibility flop (8.63 ns), and the port select of the
stored IP end feeding the byte mask compare of the next word (8.71 ns). The
L4 sum loop is no longer among the worst paths.

5 Run History
=============

Each run found a new worst path, which was then reworked. The sequence is given
in the following table (seed 1, 133 MHz constraint).

=== ============================================================ ======= =======
Run Change before the run                                        Dir 0   Dir 1
=== ============================================================ ======= =======
1   first RTL (direction 1 not run, the target stopped at the    68.11   \-
    first failure)
2   ring room as a registered flag, per-port pointer increments  78.83   77.15
    ahead of the port select
3   L4 sum as a ones' complement carry-save tree, queue RAM      89.60   91.49
    output copied to a flop before the free pointer
4   release map commands registered one state ahead              86.75   89.86
5   frame count and queue-full precomputed, mask store without   97.74   91.80
    reset
6   IPv4 header sum kept in the running sum, sum in flops        90.40   92.95
7   frame queue tail increment ahead of the port select          88.99   90.83
8   registered descriptor, end event one cycle later, running    94.77   105.57
    sum in carry-save form, one-hot grant, queue write
    registered
9   eligibility folded into one flop per port, open cell in the  103.84  115.86
    priority pick
=== ============================================================ ======= =======

Run 8 moved both units past the L4 sum, and the arbiter grant (6 ns from the
input valid to the grant through the open-cell multiplexer) became the limit.
Run 9 reduced the grant to about 4.5 ns. Seed 2 gave 100.60 and 103.00 MHz for
run 8 and 114.78 and 102.63 MHz for run 9.

6 Arbiter and Parser Rework (Beat Links)
========================================

The arbiter was reworked for timing at commit 894f181 with unchanged ports
and cycle behaviour: the ring room after a frame end or free-scan pop is bit 9
of one subtract of two registers against per-port limits, the eligibility of
each port is one flop, the pick is four fixed-priority picks selected by the
round-robin start, and the data word is selected by the one-hot grant. A
testbench ran the new and the former arbiter side by side on random traffic
with cuts, full rings, resets and simultaneous releases (six seeds of 400,000
and four of 200,000 cycles) and compared every handshake each cycle and every
field in valid cycles, with five planted faults caught. The parser now emits
the 61-bit record and writes the header store, and the byte-mask and length
compares are made per port ahead of the port select.

The timing with a wrapper that registers every port, ``synth_ecp5 -abc9`` and
``nextpnr-ecp5 --out-of-context --freq 133`` on seeds 1 to 4 is given in the
following table (MHz). The arbiter runs include the payload buffer; the
parser runs include the header store.

==================================== ================================== ===================================
Unit                                 Before                             After
==================================== ================================== ===================================
arbiter and payload buffer           113.78 / 114.36 / 115.92 / 114.16  144.43 / 138.31 / 136.35 / 142.07
parser, upstream                     133.08 / 140.15 (2 seeds)          124.53 / 131.65 / 140.69 / 125.82
parser, downstream                   116.99 / 117.44 (2 seeds)          119.08 / 116.20 / 120.06 / 116.55
==================================== ================================== ===================================

The committed target, which synthesizes the three units together, gives the
figures of the following table at commit 894f181 (``make ooc-corein
COREIN_PNR_SEED=N``, MHz). The same runs with ``-abc9`` written out gave the
same figures, because ``synth_ecp5`` of Yosys 0.69 maps with ABC9 by
default.

====== ========== ==========
Seed   Up         Down
====== ========== ==========
1      129.25     97.55
2      120.48     108.51
====== ========== ==========

The down run of seed 1 is limited by the arbiter grant loop (eligible, select,
grant, continuation and round-robin start, nine LUT levels and 8 ns of
routing). The whole-unit synthesis maps the grant differently from the
arbiter run above, whose wrapper registered the arbiter's ports directly; the
two ``keep`` attributes in the arbiter hold its mapping there but not beside
the parser. The downstream parser verdict, from the port select through
the header checksum and length tests into the record, is the other limit.
The payload buffer is now eight 2048 x 9 blocks with no multiplexer behind the
block RAM.

7 Known Issues
==============

At 894f181 the 133 MHz target is met by the arbiter and payload buffer alone
on four seeds and missed by the parser downstream (116 to 120 MHz) and by the
committed three-unit target (97.6 to 129.3 MHz), which meets the 100 MHz clock
on three of four runs. Holding the grant mapping in the combined netlist is
the next step. No
hold analysis or routed clock-skew check beyond the nextpnr report was made.
