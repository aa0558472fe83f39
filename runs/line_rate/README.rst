=====================================
Line-Rate and Latency Runs: Top Level
=====================================

1 Runs
======

The runs drive every port of ``relay_top`` through the top-level testbench
(Verilator, ``tb/top``) for as long as the cases last, and check every frame
against the reference model. The figures of this record are made on commit
7a4315a, which has every unit but the ICMP error translation and sends
frames 12 idle bytes apart. An earlier run on the RTL of b379b3f, with the
testbench of ec3c7cf, is kept in 4 for what it found.
The line-rate cases are too large to commit, so ``tools/gen_cases.py
--line-rate`` writes them into ``build/line_rate/``. They load 16 exception
subscribers, and one in two of the subscribers that carry traffic is one of
them. The runs are given in the following table.

================== ==========================================================
Case               Traffic
================== ==========================================================
``line_rate_up``   1,000 frames of 66 bytes back to back on each IPv6 port,
                   and 1,000 padded 64-byte frames on each IPv4 port spaced
                   688 ns, the time of the 66-byte IPv6 frame each becomes
``line_rate_down`` 4,000 padded 64-byte frames back to back on each IPv4 port
``line_rate_runt`` 1,000 frames of 46 bytes (42-byte packet) back to back on
                   each IPv4 port
``latency``        one frame on each port at once to an idle egress, four
                   rounds of minimum frames and two of 1518 bytes, then four
                   rounds on six ports while core ports 6 and 7 both flood
                   access port 2 (access port 3 out of service)
================== ==========================================================

The run is started by ``make line-rate``, which generates the three line-rate
cases and runs them with ``latency`` side by side, each in its own process, as
in the following commands. It took about 20 min on this machine with other work running, and
it exits with an error because case ``latency`` fails (3). The figures below
are from that run.

.. code-block:: sh

   python3 tools/gen_cases.py --line-rate build/line_rate
   build/tbtop/obj/Vrelay_top --rates build/line_rate/line_rate_up.vec
   build/tbtop/obj/Vrelay_top --rates build/line_rate/line_rate_down.vec
   build/tbtop/obj/Vrelay_top --rates build/line_rate/line_rate_runt.vec
   build/tbtop/obj/Vrelay_top --rates tests/cases/latency.vec

Rates are frames over the time from the first to the last frame of a port.
Each case ends with the accounting identities and an exact check of every
port and drop counter, the lost frames of the lossy cases included.

2 Rates
=======

The measured rates are given in the following table.

===================== ============ ============ ================ ============
Case                  In, M/s      Out, M/s     Dropped          Checks
===================== ============ ============ ================ ============
line_rate_up, IPv6 in 5.809        5.814        0 of 4,000       pass
line_rate_up, IPv4 in 5.809        5.813        0 of 4,000       pass
line_rate_down        5.951        5.814        97 of 16,000,    pass
                                                egress_congested
line_rate_runt        7.570        5.814        653 of 4,000,    pass
                                                egress_congested
===================== ============ ============ ================ ============

In ``line_rate_up`` the two pipelines together look up and translate 11.62 M
frames/s, and every one of the 8,000 frames is translated. lookup_lost stays
zero in every run, since every drop counter is checked exactly. In
``line_rate_down`` and ``line_rate_runt`` every frame that does not leave is
counted as egress_congested, and the access egress ports run full at
1.4535 M/s each, 5.814 M/s for four, the line rate of 66-byte frames (design
review R6). The egress buffers take up the excess of the first frames, so
``line_rate_down`` drops 97 frames (0.6%) against the 2.3% of the steady
state. The identity lines of ``line_rate_runt`` read as follows.

.. code-block:: text

   ok    line 17037, group cg0,cg1,cg2,cg3: 653 frames lost, allowed 1 to 4000
   ok    line 17040, identity, frames in 4000 = translated 3347 + punted 0 + dropped before egress 653
   ok    line 17040, identity, frames out 3347 = translated 3347 - tx_reset 0 - underruns 0 + fragments, errors and injections 0
   rates, port 0: 0 frames in at 0.0000 M/s, 837 frames out at 1.4535 M/s, shortest gap 12 bytes

3 Latency
=========

The latency from the last byte in to the first preamble byte out, for frames
that find their egress idle, is given in the following table for case
``latency``. From the first round with congestion on, access port 2, the
congested egress, is left out of the figures.

========================== ======== ========== ==========
Class                      Frames   Mean, ns   Worst, ns
========================== ======== ========== ==========
upstream, 70 bytes in      24       2,015.5    2,105.3
upstream, 1518 bytes in    16       2,065.2    2,174.8
downstream, 64 bytes in    20       1,648.3    1,767.0
downstream, 1518 bytes in  12       1,623.0    1,744.7
========================== ======== ========== ==========

27 of the 72 frames exceed the 2 us limit, all of them upstream (the run on
b379b3f had 19, 11 without congestion and 8 with access port 2 congested,
worst 2,135 ns). Downstream frames stay below 1.77 us. The fragment tracker
adds 40 ns and the later end event 10 ns to every frame. Under line-rate load
with 66-byte frames the upstream worst is 2,088.9 ns and the mean 1,899.4 ns
(case ``line_rate_up``, 4,000 frames each way), the downstream worst
1,797.8 ns.

4 Findings
==========

In the run on the RTL of b379b3f the TX MACs left 13 idle byte times between
frames instead of 12. A 66-byte
frame then takes 87 byte times, and an IPv6 egress carries 1.4368 M/s instead
of the 1.4535 M/s of line rate, 5.747 M/s for four ports against the 5.81 M/s
of the specification (Rates). In ``line_rate_up`` the IPv4 ports send at the
egress rate of the specification, so the access egress falls behind by one
frame in 87. Nothing is dropped in the 1,000 frames of the run, but the
downstream latency rises to 9.7 us by its end, and a longer run would drop
frames as egress_congested. In ``line_rate_down`` and ``line_rate_runt`` the
egress runs full at 5.747 M/s, so the admission drops 3.4% of the padded
64-byte frames in the steady state instead of the 2.4% of the specification.

The shortest gap is reported by the testbench's TX model, which counts the
idle rising ``rgmii_txc`` edges between frames. In ``rgmii_tx`` the
transmitter spends ``GAP_BYTES`` (12) cycles in ``T_GAP`` and then one cycle in
``T_IDLE``, with TX_EN low, before the first preamble byte of the next frame.
Commit 669c894 ends the gap state one cycle earlier, and the MAC testbench
now requires a shortest gap of exactly 12 bytes; the runs of 2 and 3 show the
line rate.

5 Not Run or Unchecked
======================

The runs are a few thousand frames per port (0.7 ms to 2.7 ms of traffic),
not a soak. The rates are those of the testbench's PHY models, which send
with their own clock offsets (-100 to +100 ppm). No run covers
1518-byte frames at line rate.

6 Rerun at 0cb48bc
==================

``make line-rate`` was run again on commit 0cb48bc, which adds the ICMP error
translation, the smaller rebuild and MAC with the earlier TX start, and the
retimed admission and parser. It passes, case ``latency`` included, and its
figures are given in the following table.

===================== ============ ============ ================ ==========
Case                  In, M/s      Out, M/s     Dropped          Checks
===================== ============ ============ ================ ==========
line_rate_up, IPv6 in 5.809        5.815        0 of 4,000       8,521
line_rate_up, IPv4 in 5.809        5.813        0 of 4,000       (case)
line_rate_down        5.951        5.814        97 of 16,000,    16,522
                                                egress_congested
line_rate_runt        7.570        5.814        654 of 4,000,    4,520
                                                egress_congested
latency               \-           \-           0                507
===================== ============ ============ ================ ==========

Every frame of ``line_rate_up`` is translated, lookup_lost is zero in every
case (every drop counter is checked exactly), and in ``line_rate_down`` and
``line_rate_runt`` the IPv6 egress ports run full at 1.4534 to 1.4535 M/s
each. Case
``latency`` has no frame above 2 us (worst 1,988.7 ns, upstream 1518 bytes).
