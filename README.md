# Skara-CT

Skara-CT is the backplane corner-turn block of the tied-array beamformer chip,
one per node card in a five-card shelf.
It takes the card's channelized samples on a 256-bit ingest bus, sends each of
the four peer cards the channels that the peer beamforms over two 32-bit SerDes
lanes per port, keeps its own channels, receives its own channels from every
peer, and delivers them to the local beamformer in channel-major order through
ten 64 x 256 SRAMs.
It also carries the weight store's 512-bit bus across the die.
The implementation targets ASAP7 at a 1.0 GHz core clock, with four copies of
the hardened port partition `ct_port` under the top `skara_ct`.

![skara_ct after placement](runs/skara_ct_placed.png)

![ct_port routed, second run](runs/ct_port_routed.png)

The design is **not signed off**.
The partition `ct_port` is routed to GDS and has had a whole `signoff run`,
which fails on one slew item at the fast corner (its mutant score, open in
that run, passes since the partition bench of dccd9bd); the top `skara_ct` is routed globally without overflow, and has no
detailed route, GDS or sign-off run yet (see below).
The RTL is frozen at commit 55a3152 (doc/plan.rst, "RTL freeze").

## Targets and results

Setup is read at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
corner (FF), with the 5% derate and 30 ps and 8 ps uncertainty.
The partition's figures are sign-off's, from its whole run on the layout built
by the flow of commit 813fec9 (runs/ct_port/route_r2.rst, runs/signoff.csv).
The top's figures are from the database after its clock tree, flow of commit
e23bd48 (runs/skara_ct/tree_r3.rst), with placement parasitics, and read the
partitions through their views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | 1.0 GHz in every run | all |
| setup / hold, ct_port routed | met | +131.4 ps at SS / +10.6 ps func and +9.9 ps shift at FF | runs/ct_port/route_r2.rst |
| DRC, LVS, antenna, IR, ct_port | pass | 0 router and DRC violations, LVS pass (metal traced to pins), static drop 0.20% | runs/ct_port/route_r2.rst |
| max slew, ct_port | Liberty limits | 23 pins over at FF, worst 328.6 ps against 320 (pending) | runs/ct_port/route_r2.rst |
| setup / hold, skara_ct after the clock tree | met | +50.2 ps at SS / +14.2 ps at FF, both modes met | runs/skara_ct/tree_r3.rst |
| core_clk insertion, top and partitions | 595 ps or less | 526.8 ps at SS (estimate) | runs/skara_ct/tree_r3.rst |
| core_clk skew, top and partitions | 100 ps or less | 78.0 ps at SS, 61.4 ps at FF (estimate) | runs/skara_ct/tree_r3.rst |
| trunk arrivals at the regional gates | within 30 ps | 147.4 to 148.6 ps at SS, 1.2 ps apart | doc/trunk.rst |
| tx and rx insertion / skew | 350 ps / 80 ps | 140.1 to 183.5 ps / 22 to 31 ps at the top | runs/skara_ct/tree_r3.rst |
| SRAM clock offset | about 45 ps ahead at FF | 5.8 to 48.6 ps ahead of the memory registers' middle | doc/trunk.rst |
| SLVT share | 25% or less | 1.3% in the top after its tree | runs/skara_ct/tree_r3.rst |
| utilization, ct_port | 58% | 58.9% placed, 65.9% routed with the tree and hold buffers | runs/place_ct_port.rst, runs/ct_port/route_r2.rst |
| utilization, skara_ct | 52% | 52.6% placed, 53.4% after the tree | runs/place_skara_ct.rst, runs/skara_ct/tree_r3.rst |
| placed cells, ct_port | about 27,000 | 31,281 routed, taps and hold buffers included | runs/ct_port/route_r2.rst |
| placed cells, skara_ct | about 18,000 | 48,372 after the tree, 9,138 taps not counted | runs/skara_ct/tree_r3.rst |
| placed cells, all levels | about 126,000 | 173,482 (top after its tree and 4 x the routed partition), 37.7% over: `make check-cells` fails | runs/skara_ct/tree_r3.rst |
| static IR drop | 0.5% partition, 2.5% top | 0.20% partition; top not yet run | runs/ct_port/route_r2.rst |
| output throughput | 1000 words per kcycle | 1000 | bench, +test=workload |
| port throughput | 200 words per kcycle | 200 | bench, +test=workload |
| bench, coverage, mutants | pass | top bench 12 of 12 runs at both levels and the partition bench 6 of 6, lines 99.7% and branches 99.6% in ct_port, mutants pass at both levels (ct_port 26 of 30 with the partition bench, 22 of 30 with the top's bench alone) | sign-off run of ct_port, CI at dccd9bd |

## What is closed and what is open

Closed:
- the specification (doc/interface.rst), the plan (doc/plan.rst), the trunk
  plan (doc/trunk.rst), the review table (doc/design_review.rst) and the
  Python reference model (model/);
- the RTL of both levels, frozen, the self-checking testbench with twelve
  runs that pass on the RTL and on the partition's netlists, and a partition
  bench of six runs with the lanes looped back, with coverage in CI;
- the two RTL faults that the bench found (TX offsets from 327, the flagged
  first frame after an enable), each with the run that now covers it;
- the partition routed to GDS with zero DRC violations, its views written one
  corner a session, and its whole sign-off run (runs/ct_port/route_r2.rst);
- scan chains at both levels (four per partition, four of the top's own),
  with the partitions' chains wired to the top's ports;
- the top's clock trunk, gate cluster and balanced trees within the insertion
  and skew limits after the tree (doc/trunk.rst).

Open, each with its reason in signoff/pending where the command reports it:
- the partition's max slew at FF on one net of its TX crossing FIFO: an ECO
  split of the net could not be routed incrementally (runs/ct_port/eco_slew.rst),
  so the split goes into the flow ahead of the next route;
- the top's timing at global route (-247.6 ps of setup on lane chain scan
  outputs, -87.0 ps of hold at FF on 546 endpoints; runs/skara_ct/tree_r3.rst),
  its detailed route, GDS and whole `signoff run`, and with them the flat timing,
  scan shift and clock scripts on the routed top (`make checks`); the own
  checks of the partition pass on its routed layout (clocks in both modes,
  scan shift through its four chains) and the four-state check passes on the
  RTL;
- the top's databases were built before its scan ports got their function
  budgets (d7d3e8b), so `make` from a clean checkout rebuilds the top with
  that SDC;
- the repair after global routing is left out of the top's flow, so misses
  after routing are the next ECO's work (runs/skara_ct/tree_r3.rst);
- the top holds about 48,000 cells against the planned 18,000 and all levels
  173,482 against about 126,000 (runs/skara_ct/tree_r3.rst); nothing was
  padded or cut;
- the SRAMs of `u_pair_port1` are clocked with almost no lead on the
  registers that write them (-2.0 to +1.3 ps at FF against 45 ps planned).

Known weaknesses:
- With a link delay D of 320 or more, a port releases a link frame before
  frame 0 and writes its words to bank 1 (seen in the bench's frame_step run
  by a monitor that was not kept); the specification does not define that
  frame, and no run checks it.
- A link frame whose start falls between a port enable and the next frame
  start is not sent; doc/interface.rst now states this.
- The partition's mutant score passes only with the partition bench, which
  sign-off does not count at a release; the top's bench alone catches 22 of 30
  (survivors 4, 18, 23, 29 and 96 change only the partition's receive status
  and word ports). Mutant 23 is caught by one lane reset that happens to fall
  on a data beat.
- Verilator 5.046 misreads a partly out-of-range part-select in the Verilog
  that Yosys writes for a variable indexed part-select. The RTL avoids that
  construct, but the sign-off compile hides Verilator's warning for it.
- A port word dropped because the channel map gives a port more than 16
  channels in one time sample is not flagged to the peer, because the
  partition interface carries only the empty mark.
- The top takes a received frame's tag (frame number bit 1) from the latest
  ingest frame of the bank's parity, which holds while D plus the first data
  slot's offset stays under 640 cycles.
- Synthesis merges the enable flops of the memory and local regional gates,
  whose logic is the same.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL: rtl/lib wrappers and package, rtl/port the partition, rtl/top the top's units |
| tb/ | the top-level testbench and the SRAM model |
| model/ | the Python reference model |
| doc/ | interface, plan and design review |
| constraints/ | SDC of each level, both modes |
| flow/ | ORFS configurations and hooks, by level, and flow/flow.mk |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the specification's limits and pending items |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the project's own checks must refuse |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator 5, Icarus Verilog, OpenROAD and KLayout.
Only SIGNOFF PASS at every level is sign-off.

| command | does |
|---|---|
| `bash .ci/run` | the landing checks; it runs `make ci` |
| `make bench` | lock, design, bench, coverage and mutants at both levels |
| `make ci-place` | ct_port from a clean folder through global placement, with its checks |
| `make place-ct_port`, `make place-skara_ct` | each level through placement |
| `make signoff` (or `make`) | every level to GDS, `signoff run --record` on each, then the own checks (`make checks`) |
| `make pin-plan-ct_port`, `make power-sources-skara_ct` | write again the generated pin plan and feed points |

`build/` is a link to a folder outside the checkout and is not committed.
