# Run records

Each folder records one run that decided something, with its figures, the
commands that made them and what failed. The table below gives the commit of
the RTL or code that each record was made on; where a record holds several
runs, the latest is named.

| Record | Made at commit | Command |
|---|---|---|
| `placement/` | 1e2ef85 | `make placement-run` |
| `model_check/` | 1e2ef85 | `make model` |
| `ooc_lookup/` | working tree on d1aa9e9 (lookup five cycles shorter) | `make ooc-lookup` |
| `ooc_mac/` | 4f027c1 (RTL of the MAC and counter bank); section 9 on the MAC RTL of 1ad890a | `make ooc-mac`, `make ooc-mac MAC_PLACER=heap` |
| `ooc_sram/` | b2c64c4 | `make ooc-sram`, `make ooc-sram BUILD=build/sram/s34 SRAM_SEEDS="3 4"` |
| `ooc_corein/` | 894f181 | `make ooc-corein COREIN_PNR_SEED=N`; arbiter and parser alone with wrappers of their own (section 6) |
| `ooc_coreout/` | 894f181; section 7 on the admission and rebuild RTL of 57f9b0a; section 8 on 4507e0b, 4fcf3d4 and bf3b891 | `make ooc-coreout`; `make ooc-coreout COREOUT_OOC_SEEDS="1 2 3 4"`; the commands of `make ooc-coreout` on seeds 1 to 14 (upstream) and 1 to 7 (downstream) |
| `ooc_frag/` | 34c302e (tracker, parser and admission RTL) | `make ooc-frag`; `make ooc-coreout`, `make ooc-coreout COREOUT_OOC_SEEDS="3 4"`, `make ooc-corein` beside the same at b379b3f |
| `full_size/` | 0cb48bc with `-nowidelut` (run 15), 1ad890a (run 14), bab895a (run 13), netlist of e421197 with the flow of bd4260e (run 12), 64405cc (run 11) and 890c77a (run 10) | `make synth`, `make -j4 full-pnr PNR_SEEDS="1 2 3 4"`, and the variants of the record |
| `line_rate/` | 7a4315a; section 6 at 0cb48bc | `make line-rate` |
| `latency/` | d1aa9e9 and the working tree on it (lookup, e36e20c), bab895a and its working tree (checksum steps, b2eb841), 8647350 and its working tree (TX stage), 0cb48bc; 462654f and 637a9af (ICMP errors ending together, section 7); 4fcf3d4 (every quote shape, section 8) | `make latency-stages`, `make test-lookup`, `make ooc-lookup`; `Vrelay_top --stages` on cases error_latency and frag_errors |

The out-of-context records before the beat links were made on the working
tree of their unit just before the commit named.
