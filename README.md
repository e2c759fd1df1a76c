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

The design is **not signed off**.
Both levels are placed at 1.0 GHz and have clock trees, and the partition has a
global route without overflow; detailed routing, GDS and the whole sign-off run
are open (see below).

## Targets and results

Placement figures are from commit 223fcea (top) and 75c09e3 (partition), the
bench figures from a8fe211, and the top's clock-tree figures from the flow as
committed in 9c9d6e4, each in the run named in the last column.
Setup is read at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
corner, with the 5% derate and 30 ps and 8 ps uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | 1.0 GHz in every run | all |
| setup, ct_port placed | met | WNS +110.2 ps, TNS 0 | runs/place_ct_port.rst |
| setup / hold, ct_port at global route | met | +64.7 ps at SS / +2.1 ps at FF, both modes met, 0 overflow | runs/ct_port/clock_tree_and_route.rst |
| setup, skara_ct placed | met | WNS +220.9 ps func, +757.9 ps shift | runs/place_skara_ct.rst |
| setup, skara_ct after the clock tree | met | WNS +90.1 ps func | runs/skara_ct/clocks.rst |
| hold, skara_ct after the clock tree | met at FF | +12.2 ps func, +15.0 ps shift | runs/skara_ct/clocks.rst |
| core_clk insertion, top and partitions | 595 ps or less | 596.3 ps (estimate: partitions read from their views) | runs/skara_ct/clocks.rst |
| core_clk skew, top and partitions | 100 ps or less | 135.8 ps at SS (82.1 ps on the tree before, which missed setup by 61 ps) | runs/skara_ct/clocks.rst |
| trunk arrivals at the regional gates | within 30 ps | 147.9 to 149.0 ps, 1.2 ps apart | runs/skara_ct/clocks.rst |
| tx and rx insertion / skew | 350 ps / 80 ps | 139.6 to 178.3 ps / 21 to 30 ps at the top | runs/skara_ct/clocks.rst |
| SLVT share | 25% or less | 0% placed (both levels), 1.3% in the top after its tree | scripts/check_cells.tcl, runs/skara_ct/clocks.rst |
| utilization, ct_port | 58% | 58.9% placed | runs/place_ct_port.rst |
| utilization, skara_ct | 52% | 52.6% placed | runs/place_skara_ct.rst |
| placed cells, ct_port | about 27,000 | 25,113 placed, 28,660 after the clock tree | runs/place_ct_port.rst, runs/ct_port/clock_tree_and_route.rst |
| placed cells, skara_ct | about 18,000 | 38,014 placed, 49,574 after the clock tree | runs/place_skara_ct.rst, runs/skara_ct/clocks.rst |
| static IR drop | 0.5% partition, 2.5% top | not measured by sign-off | open |
| output throughput | 1000 words per kcycle | 1000 | bench, +test=workload |
| port throughput | 200 words per kcycle | 200 | bench, +test=workload |
| bench, coverage, mutants | pass | bench 12 of 12 runs, coverage pass (over 90% of lines and branches), mutants 26 of 31 at the top, 23 of 30 in ct_port (pending) | signoff --only, commit a8fe211 |

## What is closed and what is open

Closed:
- the specification (doc/interface.rst), the plan (doc/plan.rst), the review
  table (doc/design_review.rst) and the Python reference model (model/);
- the RTL of both levels at full size, and the self-checking testbench with
  twelve runs that pass on the RTL, with line and branch coverage over 90%;
- constraints by level and mode, and both levels placed at 1.0 GHz on their
  floorplans, with the partition's placement, the floorplan check and both
  levels' early sign-off in CI.

Open, each with its reason in signoff/pending where the command reports it:
- detailed routing and GDS of both levels, and a whole `signoff run` at both
  levels;
  the top's last tree misses the core_clk skew limit (135.8 ps) and is 1.3 ps
  over the insertion limit;
- the top's scan chains; flat timing and scan shift run only once both levels
  are routed and stitched (the scripts are in scripts/checks.mk);
- RTL freeze;
- the top holds about twice its planned 18,000 cells (runs/place_skara_ct.rst).

Known weaknesses:
- Open RTL fault: with a TX frame offset T of 327 or more (the specification
  allows up to 639), the partition drops as late the words of frame k + 1 that
  arrive while link frame k is still sent, and from 328 it sends a link frame
  before frame 0 exists. The bench runs T up to 325.
- Open RTL fault: the first received frame after a port enable is flagged,
  because the top gates the port's clock between the partition's enable and
  the top's own copy of it, which waits for the next frame start, while the
  elastic buffers fill. The bench accepts that frame as good or flagged.
- The partition's mutant score is 23 of 30 against 26; the survivors and their
  causes are listed in signoff/pending.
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
| `make signoff` | every level to GDS, then `signoff run` on each |

`build/` is a link to a folder outside the checkout and is not committed.
