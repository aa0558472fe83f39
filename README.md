# lodestone-mapt

The Verilog image of an eight-port gigabit MAP-T border relay for the Lattice
LFE5U-85F (speed grade 7, CABGA554). Four IPv6 access ports and four IPv4 core
ports on RGMII PHYs translate in both directions. Rules and up to 128K
subscriber exceptions are written over an SPI register port, and the
exceptions are held in an external 4 M x 36 pipelined NBT SRAM at 1.8 V. The
flow is open: Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog.

The relay follows the architecture of the specification (`doc/specification.rst`).
The register map, pins and formats are in `doc/interface.rst`, the unit ports
in `doc/microarchitecture.rst`, and the review findings with their tests in
`doc/design_review.rst`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, pin plan, clock and reset plan, timing budgets, review table, test vectors, verification |
| `rtl/` | the design: `relay_top`, `relay_core` and the units under `common/`, `mac/`, `core/`, `lookup/`, `sram/`, `mgmt/` |
| `constraints/` | pin table `pins.csv` and the LPF generated from it |
| `driver/` | Python driver: rule compiler, exception placement, register images |
| `model/` | Python reference model of the translation |
| `model_check/` | Murphi models of the exception update protocol and lookup pipeline |
| `tb/` | unit testbenches and the top-level Verilator testbench (`tb/top`) |
| `tests/` | pytest tests, generated test cases (`tests/cases/`), planted-fault table |
| `syn/` | synthesis and out-of-context place-and-route scripts |
| `runs/` | records of the runs that decided something |
| `tools/` | generators and checks |

## Test command

    make test

`.ci/run` installs what the checks need (Debian packages, a Python venv with
pytest and docutils) and runs this command. It lints the whole design with
Verilator, runs every unit testbench, the Python model and driver tests, the
pin and document checks, the short top-level testbench against the reference
model (including one reset of each domain in mid-traffic and a board reset),
the routed crossing check on a small design and the planted-fault tables,
the fragment tracker, mailbox, reply queue and flash updater unit tests, the
checks of the design review's fixed findings, the boot options of images
packed from the flash updater routed alone, the RGMII receive delay lines of
eight receivers packed on the relay's pins,
synthesizes the whole design with Yosys and packs it for the device with
`nextpnr-ecp5 --pack-only`.

Outside CI:

| Command | What it does |
|---|---|
| `make -j4 full` | full-size synthesis, place and route on seeds 1 to 4 side by side, bitstreams, placement pictures and the sign-off summary; the placement run of the driver; every top-level test case |
| `make model` | the two Murphi models (installs the Debian package rumur if missing) |
| `make ooc-lookup`, `ooc-mac`, `ooc-sram`, `ooc-corein`, `ooc-coreout` | out-of-context timing of each unit |
| `make tb-top-full` | every case in `tests/cases/` through the top-level testbench |
| `make tb-top-units`, `make line-rate` | the mailbox, flash and tracker cases; the line-rate and latency runs (cases generated into `build/`) |
| `make flash-images` | golden and upgrade images from the routed configuration of the committed seed, with their boot options checked; fails while no seed has routed |
| `make full-floorplan`, `make full-resources` | the floorplan checked on the packed netlist, and the resources per unit beside the requirement's estimates |
| `make full-bram-targets`, `make full-bram-check` | block RAM site table from a placement without floorplan, and its check (floorplan document, Block RAM Sites) |
| `make full-bram-plan-check` | the block RAM plan that `make full-pnr` uses, checked on the packed netlist with three broken plans (floorplan document, Block RAM Plan) |
| `make latency-stages` | case latency with the stage probes, and the per-stage table of the slowest frames; fails if the case fails |
| `make review-open` | the design review cases kept outside CI (R26 to R29, all passing since their fixes) |

`build/` may be a link to a cache folder; every stage is rebuilt from
committed files.

## Status

Figures name the commit of the code they were made on; `runs/README.md`
lists every run record with its commit and command. The relay's function is
built, including the translation of ICMP errors with their inner headers,
except the 8 us hold of a later fragment that arrives before its first.
At 4fcf3d4 every top-level case passes, cases latency, error_latency and
frag_errors included (worst 1,923.0, 1,858.1 and 1,910.5 ns against the
2 us limit; the last two send four upstream ICMP errors of every quote shape
that end together; at bf3b891 the ten CI cases and cases latency and
icmp_errors pass, and the three give the same worst frames). The full-size
design does not place and route, so no clock is met on the device and no
bitstream exists; at 4fcf3d4 it fills 87% of the TRELLIS_COMB after packing.
The design has not been placed since 0cb48bc.

### Met

| What | Figure | Commit, command |
|---|---|---|
| CI: lint, every unit test, model and driver tests, pin and document checks, RGMII receive delay-line check, crossing check on a small design, planted faults, design review checks, top-level CI cases, synthesis and packing | all 28 targets pass in 9 min 48 s on this machine (9 min 21 s at 67b461d); the top-level CI cases hold 2,917 checks | bf3b891, `bash .ci/run` in a fresh clone with an empty HOME |
| Top-level testbench, CI cases (smoke, exceptions, bad_fcs, domain_resets, core_reset, bucket_readback, error_latency, frag_errors, port_sets, verdicts) | 2,917 checks, 0 failed | 4fcf3d4, the testbench binary of `make tb-top-build` on each CI case; the same in `make tb-top` of the CI run at 67b461d |
| Top-level testbench, all cases | all 27 cases pass in full (5,317 checks): accounting, bad_fcs, bucket_readback, core_reset, dmr, domain_resets, drops, egress, error_latency, exceptions, flash_update, frag_errors, frag_tracker, fragments, frame_sizes, hop_limit, icmp_errors, latency, mailbox, mtu, no_rule, port_sets, punt, rule_commit, rules256, smoke, verdicts | 4fcf3d4, the testbench binary of `make tb-top-build` on each case of `tests/cases/`, one process per case |
| Latency, last byte in to first byte out, 2 us limit with idle egress (design review R3, R4, R18) | case latency (every ingress port busy, 64 and 1518 bytes, both directions, then with an egress flooded): 0 of 72 frames above 2 us, worst 1,923.0 ns, mean 1,661.1 ns; cases error_latency and frag_errors (four ICMP errors ending in the same cycle on the four ports of a pipeline, each to an idle port; upstream every quote shape of the specification's ICMP errors, whole and behind an inner Fragment header, downstream TCP, UDP and echo): 0 of 304 above 2 us, upstream worst 1,910.5 ns (UDP first fragment with a zero checksum), downstream worst 1,767.4 ns; seeds 2 to 4 worst 1,928.3 ns | 4fcf3d4, the cases through the testbench binary of `make tb-top-build`; stage split by `--stages` and `tools/latency_stages.py`, see `runs/latency/` (sections 6 and 8) and the specification, Measured latency |
| SRAM read data taken at the timing budget's capture edge | every directory and bucket word is the one captured at L + 24.5 ns and retimed at L + 32 ns; top-level SRAM model at the budget's read window (17.911 to 21.409 ns after the sampling edge); cases exceptions, core_reset, domain_resets and the new bucket_readback (EXC_OP read-back of every bucket) pass, and fail on the former controller; unit test with three planted SRAM model faults | 637a9af, `make test-sram`, `make tb-top` |
| SRAM DQ pad to capture flip-flop routes (timing budgets, SRAM, 0.1 to 1.5 ns) on the relay's `sram_io` | 36 routes 0.670 to 1.159 ns on a small routed design on the SRAM pins; planted routes of 1.6 and 0.05 ns caught | 637a9af, `make test-crossing-check` |
| RGMII receive delay line (timing budgets, RGMII, Receive) | all 40 RXD and RX_CTL pads reach their IDDRX1F through a 73-tap DELAYG after packing; a packed copy with 72 taps is caught; margins 0.156 ns setup, 0.145 ns hold on the assumed figures | 637a9af, `make test-rx-delay` |
| Verdicts of the specification's frame classes and port sets | k = 0 rules with PSID offsets keep every port (case port_sets, 137 checks); zero-checksum IPv6 UDP malformed, group MAC addresses unsupported unless ARP or ND, IHL below 5 malformed, a too_big DF first fragment frees its tracker entry (case verdicts, 115 checks) | 637a9af, `make tb-top` |
| Rebuild drain and TX reset accounting | a context never takes a job with words in its buffer (monitor in the admission and rebuild testbench, drain rounds both ways, planted drain fault caught); a TX reset at any of 128 instants around a frame's end gives whole-and-sent or cut-and-dropped | 637a9af, `make test-coreout`, `make test-mac` |
| FLASH_REBOOT after a core reset | refused with command_error after a reset inside an erase, a page transfer or a program, until a poll reads the flash idle; taken after it (587 checks) | 637a9af, `make test-review` |
| ICMP errors with their inner headers (RFC 7915 4.2, 4.3, 5.2, 5.3) | case icmp_errors 30 of 30 checks; unit tests against the reference model with error batches both ways (up 86 error frames and 20 TCP fragment quotes, down 97 in test-coreout, about 616 and 532 in test-corein), the record's traffic class and ICMPv6 fields checked on every record; planted faults 31 of 31 (corein, 67b461d) and 38 of 38 (coreout, bf3b891) caught, one former coreout row (a check-word load that upstream TCP errors never read) marked equivalent and skipped | case icmp_errors at 4fcf3d4; 67b461d and bf3b891, `make test-corein test-coreout mutants-corein mutants-coreout` |
| Design review of the newer units (R23 to R30) | 8 findings, all fixed, each with a test in CI that fails with its fault planted back (`make test-review`, `test-mgmt`, `test-flash-boot`): a later IPv4 fragment with DF set dropped as too_big without a reply (R26), the boot image check of the configuration clock (R27), one pending mailbox trim per port (R28), the tracker's allocation number checked by waiting fragments (R29) | c87ed20; R26 to R29 at fa5fc95 and f6d06d7, see `doc/design_review.rst` |
| 256 worst-case rules loaded at the top level (rules256, design review R7) | 43 checks pass, 23 min | 0cb48bc, `build/tbtop/obj/Vrelay_top tests/cases/rules256.vec` |
| Domain resets at the top level | each RX port, TX, lookup and SRAM reset alone in mid-traffic, the first frame or access after release, a board reset, both accounting identities and every counter (1,612 and 268 checks) | 7a4315a, `make tb-top` |
| Fragment tracker | unit test against a reference table, about 39,000 checks on each of 3 seeds, tracker and admission together 21 frames both ways, 13 of 13 planted faults caught; cases fragments (35) and frag_tracker (616) pass | 42e08aa (unit, faults), 0cb48bc (cases), `make test-frag`, `make mutants-frag` |
| MTU path (design review R2) | case mtu passes at four MTUs, DF at the MTU and one byte over, a burst above ICMP_RATE with its counted drops; reply queue 30 replies byte for byte, 4 of 4 planted faults | 57f9b0a, `make test-reply`, case mtu at 7a4315a |
| Management mailbox | unit test 2,767 and 3,114 checks on two seeds, 8 of 8 planted faults; top-level case mailbox, written from the interface document, 236 checks | 0cb48bc, `make test-mailbox`, case mailbox |
| Flash updater | 197, 13 and 87 checks against the flash model, 8 of 8 planted faults; top-level case flash_update, written from the interface document, 280 checks | 99bfcf8 (unit), 7a4315a (case), `make test-flash`, `make tb-top-units` |
| Boot options of the packed images and the flash image, updater routed alone with `USRMCLK` | golden (next boot 0x200000) and upgrade (0x000000) pass; images packed without `--bootaddr` or with 0x210000, and a flash image without the jump page, are rejected | 99bfcf8, `make test-flash-boot` |
| Line rate, all four IPv6 ports with minimum frames and half the subscribers on exceptions | every frame translated both ways, 11.62 M lookups/s, lookup_lost 0 | 7a4315a and 0cb48bc, `make line-rate`, see `runs/line_rate/` |
| Line rate, four IPv4 ports with 64-byte and with 46-byte frames | IPv6 egress full at 5.814 M/s (1.4535 M/s per port, 12-byte gap), the excess dropped and counted as egress_congested (97 of 16,000 and 653 of 4,000; 654 at 0cb48bc), identities exact | 7a4315a and 0cb48bc, `make line-rate` |
| Per-packet paths in beats of at most 72 bits or in block RAM | records, header store, lookup requests and results, exception requests and results, jobs; eight 72 x 512 block-RAM crossing FIFOs | 894f181, see `doc/microarchitecture.rst` (Beat links) and the specification (Cycle budget per interface) |
| Exception placement, 131,072 keys per index and the 262,144-key rule-change peak, five random and two dense seeds | 0 failures; forced equal-h1 pairs 14 of 14 stashed and found; 47.6% SRAM port use at 11.9 M lookups/s (limit 70%) | 1e2ef85, `make placement-run` |
| Murphi models, update protocol and lookup pipeline | pass at 2 and 3 lookups, each under a minute; four planted variants are caught | 1e2ef85, `make model` |
| One commit instant for both lookups | both pipelines change generation on the same `lookup_clk` edge over 100 commits under a metastability model (the former structure differed on 8 edges) | 080a979, `make test-lookup` |
| Out of context, lookup pipelines at 75 MHz (target 100 MHz) | up 105.4 to 116.0 MHz, down 104.5 to 112.7 MHz, four seeds, abc9 and abc mappers, with the 5-cycle shorter walk | working tree of e36e20c on d1aa9e9, `make ooc-lookup`, see `runs/ooc_lookup/` |
| Out of context, exception table at 125 MHz (target 166 MHz) | 176.0 and 169.3 MHz, seeds 1 and 2, with the read words taken a cycle later (172.9 to 192.7 MHz on four seeds at b2c64c4) | SRAM RTL of 5814ab7, `make ooc-sram SRAM_SEEDS="1 2"`; `runs/ooc_sram/` for b2c64c4 |
| Out of context, MAC at 125/125/100 MHz (targets 166/166/133 MHz) | tx_clk 177.6, 195.7 and 184.9 MHz, rx_clk 202.1, 207.2 and 200.7 MHz, core_clk 166.7, 161.7 and 162.5 MHz, seeds 1 to 3, static placer; with the delay lines alone (f312000) all four seeds met, rx 191.9 to 203.8, tx 192.8 to 211.6, core 160.8 to 164.5 | MAC RTL of 70d3656 (and of f312000 for the four seeds), `make ooc-mac MAC_SEEDS="1 2 3"` and `make ooc-mac`; see `runs/ooc_mac/` for the earlier runs |
| Out of context, fragment tracker and mailbox units (target 133 MHz) | tracker 150.9 and 154.2 MHz; mailbox 143.0 to 144.3, captures 137.7 to 151.8, TX mux 360 MHz | 34c302e and 8f0702d, `make ooc-frag`, `make ooc-mailbox` |
| Pins | 189 pins, every port bit placed and typed, checked against the Trellis package database | 532857c, `make check-pins` |
| Floorplan scripts | regions from the pins for every unit, block RAMs fenced, four broken copies rejected; block RAM site table, two broken tables rejected; block RAM plan (used by `make full-pnr`) places all 158 block RAMs, three broken plans rejected | 072c951 and a10f928, `make full-floorplan`, `make full-bram-check`; bd4260e on the e421197 netlist, `make full-bram-plan-check` |

### Open

| What | Figure | Commit, command |
|---|---|---|
| Full-size place and route, every clock met on the committed seed and one other | not met: no seed of any run has finished routing, and since the ICMP error translation no seed has finished placement. Run 12 (78% TRELLIS_COMB): core_clk estimates 65.7, 65.8, 56.0 and 65.1 MHz, router2 turns at 16,058 to 16,426 overused wires on all four seeds. Run 13 (92%) and, after the smaller rebuild and MAC, run 14 (85%, 1ad890a) and run 15 (86%, 0cb48bc with `-nowidelut`): the static placer's strict legalisation did not finish in 60 to 70 minutes on any seed; HeAP on the run 14 netlist could not place a reset synchronizer flip-flop of RX port 2 in 10,001 attempts. No routed timing, bitstream or routed crossing check. | run 12: netlist of e421197, flow of bd4260e; run 13: bab895a; run 14: 1ad890a; run 15: 0cb48bc; each `make synth` and `make -j4 full-pnr PNR_SEEDS="1 2 3 4"`; see `runs/full_size/` |
| Out of context, admission and rebuild (target 133 MHz) | not met on any seed. Upstream, seeds 1 to 14: 106.7, 106.8, 109.8, 105.5, 103.1, 105.9, 112.6, 110.2, 109.8, 106.9, 107.8, 107.6, 111.2 and 109.2 MHz, mean 108.1, none below the 100 MHz clock; before the upstream ICMP error latency repair (4507e0b) mean 110.1 with one seed at 97.6, right after it (4fcf3d4) mean 103.7 with two below the clock. Downstream, seeds 1 to 3: 115.9, 113.3 and 115.5 MHz (4fcf3d4: 116.9, 112.2 and 111.8; seeds 1 to 7 mean 113.5 against 115.5) | admission and rebuild RTL of bf3b891, the synthesis and place-and-route commands of `make ooc-coreout`, upstream on seeds 1 to 14 and downstream on seeds 1 to 7; `runs/ooc_coreout/` section 8 |
| Out of context, arbiter, buffer and parser together (target 133 MHz) | up 117.1, 133.4 and 115.3 MHz, down 118.6, 115.9 and 117.4 MHz (seeds 1 to 3); the parser of 4507e0b on the same machine gave up 121.4, 126.4, 129.3 and down 119.0, 111.1, 118.3. The worst path of up seed 3 runs from the port select through the record's L4 offset to a LUT RAM write enable | parser RTL of 4fcf3d4, `make ooc-corein COREIN_OOC_SEEDS="1 2 3"` |
| Size against the requirement's 45,500 LUT estimate | 68,882 LUTs after synthesis (LUT4 + 2 x CCU2C + 6 x LUT RAM), 55,838 FF, 158 DP16KD at 4fcf3d4; 73,022 TRELLIS_COMB (87%) after packing (bf3b891: 73,190, 87%, in its CI run); rebuilds with payload buffers 20,798, parsers 5,481, MACs 13,334 (637a9af: 68,626 LUTs, 72,722 TRELLIS_COMB). At 1ad890a 67,768 LUTs after synthesis (LUT4 + 2 x CCU2C + 6 x LUT RAM), 54,793 FF, 158 DP16KD; 71,748 TRELLIS_COMB (85%) after packing (b2eb841: 72,960 LUTs, 92%). The rebuilds with their payload buffers hold 21,092 against 6,000, the eight MACs with their core-side slices 13,325 against 16,000, the register bus with counters, flash updater and mailbox 5,274 against 3,000, the units outside the estimate table 7,091 | 4fcf3d4 and 1ad890a, `make synth`, `make full-resources`, `make pack` |

## Known issues

Not built in this release:

- the 8 us hold time of design review finding R9 for a later fragment that
  finds no entry; such a fragment is dropped at once as frag_no_entry
  (specification, Fragment tracker, with the reason).

A fixed board constraint that the pin plan does not meet:

- The requirements place the 1.8 V SRAM on the bottom side. The CABGA554
  package bonds 14 user I/O in bank 4 and 13 in configuration bank 8 on that
  side, 27 in all, against the SRAM's 68 signals (36 data, 22 address, 4
  byte-write enables, 6 control and clock), and bank 8 also holds the
  configuration flash at 3.3 V. The pin plan therefore puts the SRAM in banks
  0 and 1 on the top edge (72 pins bonded, 4 spare); the board layout must
  follow the pin plan, not the requirements (Pin Plan, Banks).

Measured weaknesses and open targets:

- Full-size place and route does not finish. At 78% of the TRELLIS_COMB
  (run 12) router2 lowers the overuse for 13 to 14 iterations and then
  raises it on every seed, and no setting tried changed that: fixed block
  RAM sites, the ordered block RAM plan, slower growth of the congestion
  cost and a wider bounding box, clocks relaxed for routing, and placement
  without timing. The overuse is local, in a band at y 40 to 55 across the
  whole die around block RAM row 46 and the RX pins of all eight PHYs. At
  85% and more (runs 13 to 15) the placers no longer legalise the placement
  at all. The design must shrink below the 78% of run 12 (`runs/full_size/`,
  Causes Still Open).
- Latency: case latency passes with 77 ns to spare (worst 1,923.0 ns), and
  cases error_latency and frag_errors with 90 ns (worst 1,910.5 ns, an
  upstream UDP first fragment with a zero checksum, whose UDP checksum is a
  message word; 1,928.3 ns with seed 4). Each quote shape is sent in four
  rounds only, so few phases of the RX clocks are covered. Four upstream frames that end together fetch their
  header words through the payload buffer's one read port in turn; the
  admission could fold the old address sum from the words its request
  builder already reads and spare the rebuild three header reads per frame
  (about 120 ns on the worst frame, not built). The first TX word takes 103
  to 109 ns to reach the preamble against 70 ns in the stage budget, because
  the MAC starts a frame only with five words known, its underrun guard.
  That guard holds in every run, but the worst supply gap it must cover
  (a context's body burst behind up to 15 header bursts, about 780 ns
  upstream) is derived from the code and not proven or tested on its own.
- Out of context the admission and rebuild (103.1 to 120.3 MHz at bf3b891)
  and the arbiter and parser (115.3 to 133.4 MHz at 4fcf3d4) miss the
  133 MHz target set a third above their 100 MHz clock on all seeds but one.
- The upstream ICMP error latency repair still costs the upstream admission
  and rebuild about 2 MHz out of context: over seeds 1 to 14 the mean is
  108.1 MHz at bf3b891 against 110.1 MHz before the repair (4507e0b), the
  median 107.7 against 110.8 (rank test p about 0.08), though the worst seed
  is higher (103.1 against 97.6 MHz). The repair adds read and streaming
  control to every context (the lead read class, header reads kept while
  streaming, the message word count), and after the mend of its longest
  paths the worst paths lie in the return path's count of an error's header
  words, the done arbitration into the relay release, the admission and the
  contexts' step-run term. A renamed netlist of the same logic moves the
  mean by 3.6 MHz, so one netlist does not show a change of that size; the
  former mean is not reached. Downstream seed 1 is 1.1 MHz below its
  4fcf3d4 figure.
- The traffic class and ICMPv6 fields of an upstream record hold an earlier
  frame's values when the frame ends before word 1 or word 6 or is a
  fragment; only ICMP errors, which always reach word 6, use them.
- Size: 68,882 LUTs against the requirement's 45,500, 87% of the device's
  TRELLIS_COMB after packing (4fcf3d4). The rebuilds (20,798 with the payload
  buffers against 6,000) keep one output merge, three checksum adders,
  fragment stepping and read control per egress context; realigning words
  on the shared return path or a per-context header store filled from it
  would be the next cut. The core-side slices and mailbox mux of each MAC
  in `relay_core` (about 400 LUTs and 690 FF per port) were not changed.
- ICMP errors: the outer ICMP checksum and the inner IPv4 header checksum
  of a received error are not verified, as in the reference model; the
  inner peer address is mapped with the DMR registers as written, while the
  lookups use the committed generation, so the two differ between a DMR
  write and its commit; the arbiter and parser unit test checks the inner
  DMR match at /56 only (the rebuild test covers every DMR length).
- Design review fixes R26 to R29: the fragmentation-needed reply reports
  IPV6_MTU minus 20, which leaves out the 8-byte Fragment header, so a
  fragment with DF set and a total length of IPV6_MTU minus 27 to minus 20
  bytes is dropped again after its sender takes the reply (specification,
  Fragmentation and IPv6 link MTU). The mailbox capture's new trim join has
  a simulation check that a port never gets a second join while its first
  is unwritten; it never fired, and the rule is argued, not proven.
- MAC: the 64 data bits of a truncation end marker on the RX stream are no
  longer zeroed, only its flags count; every top-level case passes, but not
  every core consumer was reviewed for it.
- Synthesis: Yosys merges the `(* keep *)` register copies of the rebuild's
  return register and of the payload buffer's write address (a small test
  module keeps 2 of 4 flops), so the comments that call them kept apart are
  wrong; copies that differ in reset stay apart.
- The arbiter and parser unit test (`make test-corein`, seed 1 in CI) fails
  one upstream check on seeds 2 and 4, before the verdict changes of this
  release as after them: a frame the model calls malformed is given
  icmp_unsupported. The cause was not traced.
- Test gaps found while retiming: a fault planted by removing the parser's
  `final_sum` clear at the first word of a frame, or the admission's park
  epoch compare, is not caught by the unit testbenches.
- Test gaps around the ICMP error cases: no unit test checks that the
  fragment tracker passes the record's traffic class and ICMPv6 fields on;
  nothing checks that the case generator's CI list (`--list`) equals
  TBTOP_CI; `make tb-top` starts all ten CI cases at once, one process each;
  the coreout result checker names the first differing byte of the raw
  frame rather than of its masked form, so it can point at a masked field.
  The specification does not say whether the port check of a later-fragment
  quote reads the bytes where the inner destination port would be, as the
  relay and the model do.
- Seen in that review and not changed: DMR_LEN takes values other than the
  six defined lengths; the rebuild contexts read PORT_MAC live for every
  word, the hazard fixed in the reply queue (R24); a write of the value that
  ICMP_RATE already holds does not refill the bucket; `flash_image.py check`
  does not check that the unused region is erased.
- Fragment tracker: a later fragment that waits for a pending first fragment
  holds the frames behind it on its port. The tracker's update back-pressure
  is not exercised by any test, nor a lookup or SRAM reset with fragments in
  flight. A first fragment's too_big drop reaches the tracker from the
  parser's test against IPV6_MTU, while the rebuild reads IPV6_MTU again when
  the job starts, so a write of IPV6_MTU between the two can make them
  disagree for one first fragment.
- Parser gaps: a TTL or hop limit of 1 or less ranks ahead of
  unsupported (L4 protocol, extension header) and malformed (short L4) in
  both directions, against the test vectors' Order of verdicts. An IPv6
  packet to a multicast address in a frame to the port's own MAC address is
  punted, where the reference model gives dmr_mismatch. An IPv4 header with
  IHL 6 and a bad total length is counted unsupported, where the model says
  malformed.
- ICMP errors: a fragmentation-needed error with a zero MTU field takes the
  largest RFC 1191 plateau below the inner total length with no lower bound,
  so the IPv6 MTU reported can be below 1,280; RFC 7915, Section 4.2 names a
  plateau of at least 1,280 (this was read from a quotation, not checked
  against the RFC text).
- Mailbox: its capture repeats the parser's punt rules, so the two must
  change together; the injection length limit is 2,047 bytes because the
  MAC's TX byte count is 11 bits wide.
- The admission drops a frame as lookup_lost when its request FIFO reports
  fewer than 64 free beats or its eight-command queue is full; the unit test
  reaches the boundary, and the line-rate runs show lookup_lost at zero.
- Port counters reach the counter bank as events at most every 32 cycles per
  MAC, so a read can lag the wire by about 3.5 us; undefined counter indices
  0x080 to 0x0EF read zero and 0x0F0 to 0x0FF alias the 0x400 counters.
- Driver: changing the data of an existing exception is a delete and an
  insert, so the subscriber falls back to its rule for a moment; a stashed
  key is never moved back; structured subscriber blocks whose h1 difference
  is zero would all need the stash (the hashes are linear over GF(2)); a
  /96 DMR prefix is not checked for zero bits 64 to 71.
- The Murphi update model leaves out the stash, deny entries and a lookup
  domain reset; the pipeline model leaves out resets; the fragment tracker's
  query and update order has no model.
- Flash updater: the boot sequence rests on the ECP5 dual boot and multiple
  boot documents and was not run on a device. The golden jump command at
  0xFFFF00 is written with the golden image outside the relay, and no make
  target builds it. `make flash-images` cannot run until a full-size seed
  routes; its check is shown on the updater routed alone.
- Timing budgets rest on assumed figures, marked as such: the SRAM part and
  board delays, the PHY delays, the flash part. The RGMII receive margins
  (0.156 ns setup, 0.145 ns hold) rest on an assumed clock insertion delay
  and an assumed DELAYG tap step; nextpnr does not time the pad to IDDRX1F
  path, and `make test-rx-delay` checks only that the 73-tap delay line is
  there. The SRAM DQ pad to capture flip-flop routes (0.1 to 1.5 ns) are
  bounded by `make full-crossings`, which has not run because no full-size
  seed routes; the CI crossing check bounds them on a small design with the
  relay's `sram_io` on the SRAM pins, and nothing keeps the 36 capture
  flip-flops beside banks 0 and 1 in the full design.
- FLASH_REBOOT is refused after every core reset, power-up included, until
  a status poll reads the flash idle; FLASH_STATUS has no bit that shows
  the hold, so software learns of it from command_error.
- No netlist simulation, four-state run, coverage measurement or hold
  analysis has been made yet.
