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

![skara_ct routed, functional ECO 1 on r9's rebuild (release 1.3)](runs/skara_ct_routed_eco1.png)

![skara_ct routed, clean-checkout run r9](runs/skara_ct_routed_r9.png)

![ct_port routed, third run](runs/ct_port_routed.png)

![ct_port routed, functional repairs (signed off, not released at the top)](runs/ct_port_routed_repair.png)

The design is signed off at both levels. The top's layout of record is
release 1.3, functional ECO 1 on release 1.2's top (below). Release 1.2's
layout is r9 (runs/skara_ct/clean_r9.rst): `make signoff` on a clean checkout of the
flow at 1cd1517, whose top reached its routed database in an earlier
clean-checkout build (r8, runs/skara_ct/clean_r8.rst) and took its repair
stage, finish, sign-off runs, own checks and hand-off views from 1cd1517.
`signoff run --record` gives SIGNOFF PASS on `ct_port` (27 checks) and on
`skara_ct` (29 checks), and every own check passes on it: the top's clocks
with the trunk (core_clk skew 77.1 ps at SS and 86.0 ps at FF, limit 100),
flat timing of the top with its four partitions, scan shift, four-state and
cells. `signoff run --release` on r9 gives SIGNOFF PASS on both levels
(30 checks at the top, 28 at the partition): this is release 1.2.
The partition `ct_port` is its third routed run (runs/ct_port/route_r3.rst),
rebuilt exactly by every clean-checkout build since.
The RTL was frozen at commit 55a3152; the top's configuration decoder, memory
pairs and output word changed after it, for the reasons in doc/plan.rst,
runs/skara_ct/route_r6.rst and the commits f68dcb8, 8c6dfcf and 7de883c.
Release 1.2's RTL, constraints and flow scripts are now frozen, so that
`make signoff` rebuilds its databases.

Release 1.3 is functional ECO 1 on release 1.2's top (runs/skara_ct/eco1.rst).
The interface, the RTL and the reference model now agree on configuration
before the first frame pulse, the receive window, the TX overflow flags, the
apply cut-offs and the apply of an idle group, each checked by a bench run;
none of them changed the RTL. The ECO takes the configuration decoder's 75
registers off the two clock gates that synthesis had inferred, as the clock
plan keeps the decoder ungated: `make eco` resynthesizes a patched copy
(eco/), proves each register's next state against the released netlist, and
edits, places and routes the released top incrementally, then runs the
release's repair rounds and a setup step of flavour swaps. On r9's rebuild
it added 176 cells, removed 6 and routed 1,737 nets again, with ports, pins,
outline, placement and clock tree otherwise kept as released.
`signoff run signoff/skara_ct_eco.toml --record` gives SIGNOFF PASS (30
checks; setup +13.0 ps at SS, hold +6.5 ps at FF), and every own check on
its layout passes (`make checks-eco`).

Release 1.4, a rebuild of the partition and the top's re-timing against it,
is deferred until the functional repairs below are laid out
(runs/ct_port/rebuild.rst). The rebuild propagates the
constants that synthesis left on tie cells into the CRC logic and shares the
partition's 9,446 scan flops over its four chains (2,362, 2,362, 2,362 and
2,360, with six lockup latches) inside release 1.2's outline and pins
(rebuild/, `make rebuild`). Its first layout took a die two rows lower
than the released one and was set aside; the second, inside the released
outline, gives SIGNOFF PASS on signoff/ct_port_rebuild.toml (28 checks,
every goal met: 21,778 logic cells, 5,718.8 um2, 13.27 mW) and `--release`
SIGNOFF PASS (29 checks), and `make checks-rebuild` passes. The top's
re-timing against its views, and so release 1.4, has not run. The repaired
partition is laid out with the rebuild's configuration.

The functional repairs of the RTL (runs/skara_ct/repair_rtl.rst) mend ten
behaviours that broke doc/interface.rst around frames cut short, skipped and
delayed link frames, a port enabled again, the read apply, status and the
memory word state, and one assertion that checked nothing. They stand as
patches in repair/, which make applies to a copy of release 1.2's files after
release 1.3's patch (`make repair-src`). A second round mends what a later
test and an independent review found in the first: waiting TX words of a
link frame that is not sent, the TX pin distance after a lane clock stop, a
frame after a refused release, memory words after a storm of cut frames,
received frames that the top did not accept, the first link frame after an
enable, and link counters without reset. On the copy of 88669c3's patches both benches
pass every run (28 and 18), mutants and coverage pass at both levels, and
the four-state run with frames passes. The repaired partition is signed off
(runs/ct_port/repair_layout.rst): after a slew step on its routed layout,
`signoff run signoff/ct_port_repair.toml --record` gives SIGNOFF PASS (28
checks; setup +91.4 ps at SS, hold +7.3 ps at FF) and `--release` SIGNOFF
PASS (29 checks), and `make repair-checks-port` passes. A third round
(ba8d9cd) mends the two received-frame faults that the second left: every
received-frame start is kept in a history and tried in order, and every
frame strobe carries a tag that the partition returns with each word and
status, so the top no longer tells frames apart by the order of releases.
It adds three 2-bit ports to the partition (`frame_tag`, `rxw_tag`,
`status_tag`), which the copy's interface document states
(repair/interface.patch) and doc/interface.rst, which describes the layout
of record, does not. A fourth round (9b8b20a) mends three partition faults
that the third left: waiting TX words of link frames two or three back, a
TX frame that a later T brings back, and the received-frame history of an
RX group disabled alone. Its partition was laid out on 12-31
(runs/ct_port/repair_layout.rst, fourth build) and `signoff run signoff/ct_port_repair.toml --record` gives SIGNOFF PASS (28 checks); its `--release` run, started beside the record run, failed only record. The top
against it has not been laid out. The layout of record is still release 1.3
(f795d12), and it carries every fault that the functional repairs mend.

## Releases

Release 1.4 is deferred, and not made. It would be built by `make rebuild-all` from the
released databases of releases 1.2 and 1.3 in build/ (the partition rebuild
in FLOW_VARIANT rebuild of the partition's work folder, its views in
build/ct_port/abstract_rebuild, the top's re-timing in FLOW_VARIANT retime of
the top's work folder, the sign-off runs of signoff/ct_port_rebuild.toml and
signoff/skara_ct_retime.toml, `make checks-rebuild`, `make checks-retime` and
`make handoff-retime`), and `make signoff` runs it after release 1.3. The
frozen RTL, constraints and flow of release 1.2 and the ECO stage of release
1.3 are unchanged; the rebuild's synthesis, outline and scan steps stand in
rebuild/.

Release 1.3 is the commit f795d12: the ECO's layout (run e1,
runs/skara_ct/eco1.rst) with the partition of release 1.2, and the records
of its runs. The figures in this README come from the runs named with them,
as landed at f795d12, except those of the repaired partition, which come from
its runs of 12-29 (88669c3's patches, runs/ct_port/repair_layout.rst, whose
third build of 12-31 with ba8d9cd's patches is not signed off): the
layout of the flow of 7d03202 with the slew step of a4e9cf8, signed off with
the configuration of a4e9cf8. It was built in a clean checkout of 0543880 (the
commit after release 1.2 that carries the frozen RTL, constraints and flow
unchanged) whose `make flow` rebuilt release 1.2 from an empty build folder,
then brought to the ECO's commits: `make eco` with the ECO stage of
bda0e6c, and the sign-off runs with the configuration of b51fec9.
`signoff run signoff/skara_ct_eco.toml --record` gives SIGNOFF PASS (30
checks) and `--release` SIGNOFF PASS (31 checks); `signoff run
signoff/ct_port.toml --record` on the rebuilt partition wrote the same
figures as runs/signoff.csv held, and its `--release` gives SIGNOFF PASS (28
checks). Each ran in an output folder of its own. `signoff run
signoff/skara_ct.toml --record` on the rebuilt release 1.2 top gives
SIGNOFF PASS (29 checks) and wrote the same 16 figures as r9's in
runs/signoff.csv, so the ECO started from a top that signs off as r9 did.
`make flow`, `make eco` and the sign-off runs, own checks and hand-off views
ran one by one, across two sessions, not as one `make signoff`.

Release 1.2 is the commit 2927bb5, and its figures come from r9, built by
the flow of 1cd1517 (runs/skara_ct/clean_r9.rst). In the clean checkout in
which `make signoff` built r9 and wrote runs/signoff.csv by `--record`,
`signoff run signoff/ct_port.toml --release` gives SIGNOFF PASS (28 checks)
and `signoff run signoff/skara_ct.toml --release` SIGNOFF PASS (30 checks),
each in an output folder of its own. Both were started once the top's
`--record` run had passed, while the same `make signoff` still ran its own
checks and hand-off views on the same layout.

Release 1.0 was the commit 9bedd5f, with the top's second routed run (r5):
`signoff run --release` gave SIGNOFF PASS on `ct_port` (28 checks) and
SIGNOFF FAIL on `skara_ct` (27 checks pass; gatesim, clocks and electrical,
its three open items then, fail, since a release allows none open).
Release 1.1 is the commit 1320a61, with the top's third routed run (r6, flow
of 7f31165, built stage by stage): `--release` SIGNOFF PASS on both levels
(30 checks at the top, 28 at the partition). A `make signoff` from a clean
checkout did not reproduce r6: its top, r7, and the next clean build, r8,
reached SIGNOFF PASS but failed the own clock and flat-timing checks on
core_clk skew (117.9 ps at SS and 119.0 ps at FF; runs/skara_ct/clean_r7.rst,
runs/skara_ct/clean_r8.rst), so neither was released. r9 is r8's routed
layout with the repair stage that balances the tree on the routed layout's
parasitics.

## Targets and results

Setup is read at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
corner (FF), with the 5% derate and 30 ps and 8 ps uncertainty.
All figures are sign-off's unless the run column names an own check. The
partition's come from its runs on its third routed run (the same layout in
r9's `make signoff` and in the rebuild of release 1.2 that the ECO started
from). The top's come from the ECO's layout, run e1 (release 1.3,
runs/skara_ct/eco1.rst): its sign-off run and `make checks-eco` on the same
layout. Figures after "r9:" are release 1.2's (flow of 1cd1517,
runs/skara_ct/clean_r9.rst); other figures in parentheses are r6's (release
1.1, runs/skara_ct/route_r6.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | 1.0 GHz in every run | all |
| sign-off, ct_port | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks | runs/ct_port/route_r3.rst, runs/skara_ct/clean_r9.rst |
| setup / hold, ct_port | met | +121.8 ps at SS / +10.5 ps at FF, both modes | runs/ct_port/route_r3.rst |
| DRC, LVS, IR, slew, ct_port | pass | 0 router and DRC violations, LVS pass (metal traced to pins), static drop 0.18%, no pin over the slew limit | runs/ct_port/route_r3.rst |
| sign-off, skara_ct | SIGNOFF PASS | release 1.3: SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 checks (r9: 29 and 30) | runs/skara_ct/eco1.rst |
| ECO changes against release 1.2 | [frozen] and goals | 176 cells added (at most 300), 6 removed, 34 resized, 6 moved, 1,737 nets routed again (at most 3,000); ports, pins, pin order and outline unchanged | sign-off frozen and goals |
| own checks, skara_ct | every one passes | clocks, flat timing, scan shift (20 chains) and cells pass on the ECO (`make checks-eco`); four-state passed on r9, and the RTL did not change (r7 and r8: clocks and flat timing failed on skew) | `make checks-eco` |
| floorplan check, top of record | passes | not run on release 1.3's layout (its rebuild stopped for memory) nor on a routed repaired top (not routed); passed on the placement of release 1.2's rebuilt top and of the repaired top of 12-30 | `check-floorplan-top` |
| elastic buffer assertion on the registered Gray code | checks the crossing code | miss in the delivered RTL (`write_step_one_bit` compares `write_code` with itself); mended in the repair patch, not in a layout | repair/port.patch |
| sign-off, repaired ct_port (9b8b20a) | SIGNOFF PASS | `--record` SIGNOFF PASS, 28 checks, setup +22.6 ps at SS, hold +10.8 ps; `--release` failed record only (run beside `--record`), not run again | runs/ct_port/repair_layout.rst, fourth build |
| routing, DRC, LVS, skara_ct | clean | 0 router violations, 0 shorts, 0 of 50,399 nets open, no DRC class beyond a stock block's, LVS pass (metal traced to pins) | runs/skara_ct/eco1.rst |
| setup / hold, skara_ct | met | +13.0 ps at SS / +6.5 ps at FF in func; shift hold +6.5 ps at FF (r9: +22.6 / +3.6, shift +3.0; r6: +7.3 / +1.8, shift +1.6) | runs/skara_ct/eco1.rst |
| detailed route, skara_ct | clean | the ECO's import route 0 violations, its repair round's route 0 (r8's route: 0 after 17 passes; r9's repair round 0 after 8) | runs/skara_ct/eco1.rst, clean_r8.rst, clean_r9.rst |
| core_clk insertion, top registers | 595 ps or less | 433.9 to 514.7 ps at SS, 261.9 to 343.2 ps at FF (r9: 433.7 to 510.8, 261.9 to 347.9) | `make checks-eco` |
| core_clk skew, top registers | 100 ps or less | 80.8 ps at SS, 81.4 ps at FF (r9: 77.1 and 86.0; r6: 99.1 and 87.4; r8: 95.2 and 119.0) | `make checks-eco` |
| core_clk insertion and skew, top and partitions flat | 595 ps / 100 ps | 433.9 to 514.7 ps, skew 80.8 ps at SS; 261.9 to 343.2 ps, 81.4 ps at FF (36,832 registers, every load annotated) | `make checks-eco` |
| flat setup / hold, top and partitions | met | +13.0 ps at SS / +6.5 ps at FF in func; shift hold +7.7 ps at SS, +6.5 ps at FF (r9: +22.6 / +6.5, shift +9.6 and +6.5) | `make checks-eco` |
| port registers from the mean arrival | 50 ps or less | 42.8 ps (r9: 39.0; r6: 29.9) | sign-off clocks |
| clock-pin slew at TT | 60 ps or less | 51.6 ps, no pin over (r9: 58.1; r6: 52.8) | sign-off clocks |
| max slew | 320 ps | no pin over | sign-off electrical |
| trunk arrivals at the regional gates | within 30 ps | 141.5 to 142.5 ps at SS, 94.8 to 95.8 ps at FF (spread 1.0 ps), as in r9 | `make checks-eco` |
| gate enables | one cycle, three gates | at least 432.2 ps setup and 394.1 ps hold slack at SS (r9: 427.8 and 397.9) | `make checks-eco` |
| SRAM clock offset | about 45 ps ahead at FF | from 32.0 ps ahead to 12.1 ps behind the mean of the registers that launch into each SRAM at FF; 8 of 10 SRAMs ahead (r9: 31.9 to -12.2) | `make checks-eco` |
| tx and rx insertion / skew | 350 ps / 80 ps | 125.3 to 179.9 ps / 10.4 to 21.1 ps in ct_port | `make check-clocks-ct_port` |
| SLVT share | 25% or less | 3.3% of all standard cells (top 2.3%), as in r9 | `make check-cells` on the ECO |
| outline | 113,300 um2 top, 9,130 um2 partition | 113,262 um2 (411.264 x 275.400 um), 9,125.9 um2 | sign-off goals |
| logic cells, all levels | about 126,000 within 10% | 122,498 (top 30,898 and 4 x 22,900), 2.8% under (r9: 122,335, top 30,735) | `make check-cells` on the ECO |
| static IR drop | 2.5% top, 0.5% partition | top 1.58% on VSS and 1.15% on VDD (as in r9); partition 0.18% | sign-off ir |
| power at TT, workload | none set | skara_ct 171.2 mW (r9: 170.9); ct_port 13.6 mW | sign-off power |
| output throughput | 1000 words per kcycle | 1000 | bench, +test=workload |
| port throughput | 200 words per kcycle | 200 | bench, +test=workload |
| bench, coverage, mutants | pass | both levels pass; ct_port's own bench kills 30 of 30 mutants and 20 of 20 control mutants (release 1.2: 27 and 18), the top's 29 of 30 and 20 of 20 | `signoff run --only bench,mutants,coverage` on each level's bench at 77e0b34 and d608847 |

## What is closed and what is open

Closed:
- the specification (doc/interface.rst, read again against the RTL), the
  plan (doc/plan.rst), the trunk plan (doc/trunk.rst), the integration notes
  (doc/integration.rst), the review table (doc/design_review.rst) and the
  Python reference model (model/);
- the partition: SIGNOFF PASS on its whole run and on `--release`, with its
  own bench as the level's bench (mutants 27 of 30 in release 1.2, 30 of 30
  with the bench of this work);
- the top from a clean checkout (r9): SIGNOFF PASS, every own check passing,
  and the hand-off views and reports of both levels from `make handoff`;
- the top's clock tree: port flops on taps of their own; trunk arrivals at
  the six regional gates within 1.0 ps; the tree stage's delay chains
  balanced again on the routed layout's parasitics in the repair round
  (flow/skara_ct/clock_rebalance.tcl), which took r8's skew of 119.0 ps at
  FF to 86.0 ps;
- the repair stage on the routed layout: flavour swaps that keep the wires,
  buffers with an incremental detailed route, a shift-mode hold step, and a
  step that reads function and shift hold with the fast corner alone, as
  sign-off does (the port budgets' reference register depends on the
  corners loaded);
- the top's routing, DRC and LVS; setup and hold met in both modes at SS and
  FF; the grid at 1.58% and 1.15% static drop (drop maps of r5, whose grid
  later runs keep); the congestion picture at global route
  (runs/skara_ct_congestion_r6.png, `make congestion-skara_ct`).

Closed in the functional ECO (release 1.3, runs/skara_ct/eco1.rst):
- doc/interface.rst, the RTL and the reference model agree on configuration
  words before the first frame pulse (taken as at any other time), the
  receive window at every offset (8 to `ELASTIC_DEPTH` - 3 cycles at every
  phase), the TX overflow flags, the apply cut-offs, and the apply of a group
  with no frame in progress (the frame that it can lose, and what the pins
  then show), each checked by a bench run; none changed the RTL;
- the partition bench kills every mutant that sign-off draws (30 of 30, 20 of
  20), and the top bench 29 of 30 and 20 of 20;
- the design review of the ECO (doc/design_review.rst, E1 to E8);
- the ECO stage (`make eco`, flow/eco.mk, flow/eco/, eco/): on release 1.2's
  netlists it proves 621 next states, takes the 75 gated registers onto
  enables and brings in one cone of 16 cells; its import routed clean, the
  release's repair round and shift-mode steps ran unchanged on it, and a
  setup step of two flavour swaps took the worst path from -6.4 to +13.0 ps
  at SS on the step's extraction;
- the ECO's layout: SIGNOFF PASS with `--record` and `--release` on
  signoff/skara_ct_eco.toml, whose [frozen] table names every released cell
  that changed and why; `make checks-eco` passes (clocks, flat timing with
  the partitions, scan shift through the 20 chains, cells); the hand-off
  views of release 1.3 (`make handoff-eco`);
- the trunk plan and the integration notes give the ECO's clock figures
  (doc/trunk.rst, doc/integration.rst).

Open in the functional ECO:
- Release 1.3 was built in steps, not by one `make signoff`: `make flow` in
  one session, `make eco`, its sign-off runs, own checks and hand-off views
  in the next, with the setup step added between the ECO's first finish and
  its second. A `make signoff` from an empty build folder runs the same
  steps in one go (about 5 h 36 min to release 1.2's top, then about 2 h 30
  min for the ECO and its sign-off run); none has run through the ECO.
- The ECO's setup margin is +13.0 ps at SS, against r9's +22.6 ps: the
  select cell adds about 35 ps at the end of the decoder's worst path into
  `map_count`, and two flavour swaps on that path's shared cells won the
  margin back. The 75 registers' clock kept its place (508.0 to 514.7 ps at
  SS, against 506.0 to 510.8 ps below the gates in release 1.2).

Closed in the partition rebuild (release 1.4, deferred):
- the review of the proposed rebuild (doc/design_review.rst, P1 to P11), and
  the fixes that it called for before the rebuild: lockup latches on the
  ungated root of their tree, no chain segment beginning on a synchronizer's
  first stage, and own checks of the new pair that read the rebuild's files;
- synthesis with the CRC instances ungrouped: 23,264 cells against 24,294,
  every register name and count unchanged; on the first rebuilt layout 18
  tie cells against 614 and 1,660 XOR and XNOR gates against 2,739
  (runs/ct_port/rebuild.rst);
- the balanced chains: on the stitched placement sign-off's structure,
  equiv and crossings pass, the floorplan check with the chain rules passes
  and refuses a lockup latch on the wrong tree and release 1.2's unbalanced
  chains; the scan check's cycle limit (2,600) and the clock check's window
  for the core tree (release 1.2's 167.5 to 194.1 ps at SS and 107.2 to
  132.7 ps at FF, within 10 ps) each refuse a bad input
  (`make checks-rebuild-bad`);
- CI places and checks the rebuilt partition (`make ci-place-rebuild`).

Open in the partition rebuild, and why:
- The rebuilt partition is signed off (runs/ct_port/rebuild.rst, the
  second layout), but the top's re-timing against its views has not run, so
  the top's sign-off and `--release` on signoff/skara_ct_retime.toml, the
  boundary paths with the new views, the own checks of the new pair (flat
  timing, core_clk skew over all registers, scan shift through the 20
  chains, cells) and release 1.4 are open. The chain resumes in the same
  build folder with `make rebuild-all`, whose partition stages and views are
  then up to date.
- The partition's hold margin is +8.9 ps at FF against the release's +10.5
  ps, and its latest core register is 4.9 ps later at SS (199.0 ps against
  194.1); the top's hold margin of +6.5 ps at FF in release 1.3 may need
  repair on the boundary.
- signoff/skara_ct_retime.toml has no exceptions in its [frozen] table yet:
  they are written from the re-timing's run once it has run.
- The first layout's die (176.04 x 49.68 um) followed the cell area, as
  release 1.2's outline script does; only the views' LEF showed it, before
  the top used them. Sign-off's frozen outline would have refused it.

Closed in the functional repairs (runs/skara_ct/repair_rtl.rst):
- the repairs of the RTL in two rounds, as patches on a copy of the frozen
  files (repair/), with a test of each in the testbenches that fails before
  its mend;
- on the copy of 88669c3's patches: the top bench (28 of 28 runs) and the partition
  bench (18 of 18), mutants and coverage of both levels, the four-state run
  with frame pulses and every port enabled, and its three bad inputs
  (`make repair-four-state-bad`);
- the top bench's TX model follows doc/interface.rst: a word is on `txw_` in
  cycle F_k + p + 3 (the model had allowed p + 1 to p + 6), FIFO entries are
  freed in the stated cycles, and incomplete is expected only from a sent
  word. crc_frame drops the word of an empty position as late and checks
  the flag clear. Each check fails on a scratch copy of the RTL that breaks
  its rule, and `signoff run signoff/skara_ct_repair.toml --only
  lock,design,bench` passes the copy's top bench with 28 of 28 items
  (runs/skara_ct/repair_rtl.rst, TX model of the top bench);
- the reference model (model/) follows doc/interface.rst as it now stands:
  a word on `txw_` three cycles after its ingest position, late drops that
  take no FIFO entry, waiting words that leave together, the first link frame
  and received frame after an enable, a lane's pattern search, and the
  received-frame status bits; each change has a self-check case that fails
  on the model before it (`make model-check`, run in CI);
- doc/interface.rst and doc/plan.rst state the design's behaviour where they
  did not (the third core_clk edge for the beam outputs, the weight valid
  after reset, a port enabled by a `COMMIT` in F_0 + 1, the TX FIFO bounds
  T <= 81 and c0 + 8 <= T <= c0 + 23, the cycle from which dropped TX words
  free their entries, the first link frame after an enable) and fifteen
  places where a reader had to guess.

Open in the functional repairs, and why:
- The repaired design of 9b8b20a is not laid out as a pair. Its partition
  was routed on 12-31 with 0 router violations, setup +22.6 ps at SS and
  no shift hold path under +35.5 ps at slow on the hold step's extraction
  (runs/ct_port/repair_layout.rst, fourth build): `signoff run signoff/ct_port_repair.toml --record` gives SIGNOFF PASS (28 checks, setup +22.6 ps at SS, hold +10.8 ps), the `--release` run, started beside it before runs/signoff.csv held its figures, failed only its record check (11 of 17) and was not run again, and `make repair-checks-port` passes (clocks and scan shift, with the shift bound raised to 2,700 cycles for the longer chains). The top
  has not been laid out against it: synthesis, placement, tree, global and
  detailed route, repair round, finish, both sign-off runs, `make
  repair-checks` (with the top's floorplan check) and `make repair-handoff`
  have not run. The top of ba8d9cd's copy reached global route on 12-31
  with no overflow and setup -14.7 ps at SS on the decoder's `map_count`
  paths (runs/skara_ct/repair_layout.rst). The partition chain took about 3.5
  h from an empty build folder, and the top's about 4 h more, which
  does not fit one session once the build folder is lost. The layout of
  record is release 1.3 (f795d12), which carries every fault below that the
  repairs mend. `make repair-all` runs the whole chain and resumes from the
  last finished stage.
- Mended in the copy, not in a layout of record (each case fails on the
  copy before its mend and passes after it, `signoff run --only
  lock,design,bench`, 18 of 18 and 28 of 28 at 9bad180):
  - of received-frame starts within D cycles whose first is refused, the
    newest was tried (ba8d9cd; partition rx_window run);
  - a received frame whose first data slot comes after the next frame
    start could lose its words to the wrong output frame (ba8d9cd; top
    elastic_skew run);
  - waiting TX words of link frames two or three back were never swept and
    blocked the TX FIFO (9b8b20a; end of the partition's tx_overflow run);
  - a TX frame skipped by a `COMMIT`'s apply stayed skipped when a later
    `COMMIT` moved its start past the apply (9b8b20a; end of the top's
    tx_offset run);
  - an RX group disabled alone and enabled again kept its received-frame
    starts from before the enable (9b8b20a). This was found by a scratch
    probe and has no bench run.
- The three further inputs of the received-frame cause (an accepted start
  never tried while an unaccepted one of its parity is released, a late
  release or refusal of an unaccepted start, an enabling `COMMIT` before
  the partition applies the disable) and random frame lengths have no bench
  run. Scratch runs of nine cases of the three inputs at the partition's
  pins give the interface document's outcome on 9b8b20a's copy; the third
  input's case with the RX group alone disabled failed before that commit
  (runs/skara_ct/repair_rtl.rst, Fourth round). The partition bench runs at
  the default `ELASTIC_DEPTH` of 32, not 48, and the bench limit of 12 runs
  per level puts each case inside an existing run.
- The TX mends have cases the benches do not run: a pending link frame with
  T above one frame brought back by a raised T, and a T raised in the next
  frame (scratch runs only). Words two to four link frames behind the
  window now leave one a cycle before the next start, where only words one
  frame behind did before, which can lower the overflow count of an unsent
  frame; no run checks that count.
- A word on `txw_` later than F_k + p + 6 can still be mistagged by the
  partition after a map change with frames of one cycle. The top puts every
  word on `txw_` at F_k + p + 3 through three fixed registers (Fourth round
  of the repair record), so that input reaches the partition only from its
  own bench; no run asserts the top's timing at its partition pins.
- The history keeps each start for 313 cycles and tries it when its count
  equals D. A start whose count is already past a lowered D when the RX group
  applies it is not tried; doc/interface.rst does not say what happens to
  such a start, and no run checks it. The partition holds the tag of its
  latest tagged start only, which the copy's interface document
  (repair/interface.patch) states as the top's spacing of tags.
- Mutants that survive in repaired logic: the two of the TX FIFO's late test
  of a word behind the window (`too_late`) at the top, which the partition
  bench kills and which no input at the top's pins can reach (the top sends
  each port's words in order, three cycles after their position); the FIFO
  pop select (`next_empty`) has no top run that reaches it either. The
  crc_frame run now kills the mutant that stops a port's TX rebase
  (`tx_overshoot`), which had survived (runs/skara_ct/repair_rtl.rst).
- The top bench's TX model holds a word without a data slot until the next
  link frame starts, because doc/interface.rst gives no earlier cycle, and
  counts words dropped at a full FIFO as held, so a word behind a possible
  overflow can stay uncertain where the design's outcome is fixed.
- doc/interface.rst leaves four points open that the reference model had to
  settle: when a port's FIFO and word register are emptied at an enable (the
  model empties the words on `txw_` before the COMMIT applies, so with the
  map after reset every port loses word 0 of link frame 0); which sync slot
  reports an early overflow once T is past about 323, where TX timing and
  Partition ports disagree (the model follows Partition ports); which sync
  slot reports a late drop of a word whose index has no data slot; and the
  reference of the frame-number check after a refused or unreleased frame
  (the model skips the check). None of these has a bench run.

Closed on the own checks:
- the four-state run samples `config_error` after reset with the other
  control outputs (14), and refuses a copy of ct_config without its reset;
- the floorplan check holds the top too: its plan puts `config_error` on the
  west edge, `make checks`, `make checks-eco`, `make checks-retime` and
  `make repair-checks` run it on the top, it passes on release 1.2's routed
  top rebuilt on this machine and refuses a partition turned from MX to R0
  there (runs/skara_ct/floorplan_check.rst).

Open on the own checks:
- The floorplan check has not run on the top's layout of record. It passed
  on the placement of release 1.2's top rebuilt from an empty folder (52.2%
  at floorplan against 52%, pins, macros and keep-outs, M7) and on a
  placement of the repaired top of 12-30 (52.6% and 53.0%), but release 1.3's
  rebuild stopped for memory and the repaired top has not been routed, so no
  routed top of record has been held to it.
- The elastic buffer's assertion `write_step_one_bit` in the delivered RTL
  (release 1.3) takes both operands from `write_code`, so it checks Gray
  arithmetic and not the registered `write_gray` that crosses into
  core_clk. The repair patch compares `write_gray_next` with `write_gray`
  from the first write reset on, and both benches pass with it on the copy;
  it reaches the delivered RTL only with the repaired layout.

Open:
- How r9 was built. Its top is r8's routed database (a `make signoff` of
  013b9a0 on a clean checkout, brought to 55869f2 before its tree stage),
  copied into a clean checkout of 1cd1517 whose files were dated before it,
  with every database from the repair round on removed; `make signoff` then
  ran the repair stage, finish, sign-off, own checks and hand-off views.
  Since then `make flow` on a clean checkout of 0543880, whose RTL,
  constraints and flow equal 1cd1517's, built both levels from an empty
  build folder (5 h 36 min); its top repeated r9's repair-round and
  shift-step logs and its sign-off wrote r9's recorded figures again
  (runs/skara_ct/eco1.rst). r9's own files are not on that machine, so no
  database or GDS was compared with r9's, and that build's own checks and
  hand-off views of release 1.2 were not run. Between 55869f2
  and 1cd1517 the stages before the repair round changed in comments only
  (post_cts.tcl), and flow.mk in the partition's abstract step (a409276) and
  the repair stage.
- The tree stage itself still balances on the placement's wire estimate. A
  tree net routed much longer than estimated (r8's `net20544`, 115.5 um) is
  mended only in the repair round, and only where the tree stage had put
  delay buffers in front of the late registers: the round removes such
  buffers and adds none. A wire limit of 40 um in place of 60 stopped the
  tree stage on the trunk's dont_touch buffer (RSZ-3006).
- Hold margins on the routed layout. The round (eco.tcl) loads both corners,
  so the port budgets' reference register there is not sign-off's at FF, and
  its input paths read better than in sign-off (by 6.3 ps on
  `ingest_data[20]` in r9); the fast-corner step that follows reads one
  corner as sign-off does, and still read that path 2 to 3 ps better than
  sign-off. r9's hold at FF is +3.6 ps in func and +3.0 ps in shift. The
  shift-mode step's margin of 10 ps was calibrated on one path, most likely
  on the same reference effect.
- Clock-pin slew at TT is 58.1 ps on r9 (limit 60), at
  `u_memory/u_pair_port1/chain_data[219]`.
- Repeatability. Since 013b9a0 two runs from the floorplan through detailed
  placement give the same databases, and r8's synthesis, floorplan and
  global placement repeated exactly when its `make signoff` was resumed.
  Since a409276 the partition's abstract views are replaced only when their
  content changes, so a resumed `make signoff` no longer starts the top again
  from synthesis.
- r6's skew traced in runs/skara_ct/route_r6.rst: SRAM clock buffers 43 um
  from their pins. The SRAM buffer placement and the SRAM target from each
  SRAM's own launching registers are not in the flow; two of r9's ten SRAMs
  are clocked after the mean of their launching registers at FF (by 1.7 and
  12.2 ps).

Known weaknesses:
- The ECO's [frozen] exceptions name the cells that its run e1 changed
  (signoff/skara_ct_eco.toml). A `make eco` that repaired differently, at
  another thread count or on another rebuild, would change other cells and
  fail the frozen check until the list is read again from a `--only frozen`
  run.
- Each of the decoder's two enables and its inverse drive 35 or 40 select
  cells; the repair round buffered the inverse nets and swapped drivers to
  the faster flavour for slew, and no wider enable tree was planned.
- A link frame whose start falls between a port enable and the next frame
  start is not sent; doc/interface.rst states this.
- The apply of a `COMMIT` to a group with no frame in progress
  (doc/interface.rst, Configuration) is checked by the top bench's
  commit_cutoff run for frame 0 after a core reset only. Groups left idle in
  traffic by a raised offset took the same leads (13, 8 and 6 cycles) in hand
  runs of a copy of the bench that the repository does not keep.
- After a link frame that is not sent, the top bench checks late and overflow
  in the next sync slot exactly, but neither which words the next link frame
  loses nor its own flags. The reference model lets the waiting words leave
  together as the next link frame starts, as TX timing states, but the model
  is not run against the design.
- The distributor still drops and marks a 17th channel of one destination in
  a time sample, but the configuration decoder now refuses every map that
  would give one (doc/interface.rst, "Refused writes"), so that logic can no
  longer be reached.
- The receive window of doc/interface.rst (RX timing) is checked by the
  partition bench's rx_window run with ideal clock edges only, at lane clocks
  0.55 and 0.80, then 0.95 and 0.25 of a cycle behind core_clk. That each end
  moves by one cycle with the phase at the write-pointer synchronizer rests on
  reading the RTL, which no RTL run can show. The bench may not override
  ELASTIC_DEPTH, so it runs the default of 32; windows of 7 to 22 and 7 to 46
  at depths 24 and 48 came from hand runs of a copy of the bench that set the
  parameter, which the repository does not keep.
- rx_window takes 1.7 s of the partition bench's 2.5 s of simulation (133,130
  cycles), and gate-level simulation and mutants repeat it.
- A word that meets a full TX FIFO before its own link frame starts sets
  overflow in the sync slot that opens that frame, so the peer also marks the
  link frame before it as bad (doc/interface.rst, TX timing).
- By reading port_tx_fifo.sv, a word that arrives after its own link frame has
  ended sets late one sync slot after the one that carries its missing flag.
  The specification does not state this and no run checks it.
- The top bench cannot tell which word an overflow drops, so where its model
  allows an overflow it checks none of flag bits 3:1, nor incomplete when the
  link frame has an empty position; the partition's tx_overflow run checks
  these flags exactly.
- The partition bench now kills every mutant that sign-off draws (30 of 30,
  control 20 of 20; release 1.2 counted 27 of 30 and 18 of 20). Three of the
  five tests check behaviour at the edge of normal operation: the TX crossing
  entry written while full is reached only with the TX lane clock stopped for
  16 cycles (tx_clock_pause), since with frequency-locked clocks that FIFO
  never fills (at most 7 of 8 entries in a probe over the TX clock phase);
  no search restart on a second enable is caught only for a re-enable about
  44 of 64 cycles wide after the reset (the run uses 240 cycles); and a lane
  write pointer read one entry off is caught only through an enable in the
  first cycle after a core reset.
- The top's bench catches 29 of the 30 mutants that sign-off draws and 20 of
  the 20 control mutants (`signoff run --only mutants` of d608847; 26 and 19
  before the reconfig, resets and local_window runs were extended). The
  survivor inverts a partition's rx0 clock at its clock mux
  (`u_port2.u_rx0_clock_mux`), which only moves the lane's sampling edge by
  half a cycle within the input timing. The lane phase is free in the
  specification and the ends of the receive window depend on it, so no check
  at the pins can detect it.
- The reference model does not model the cycle in which a partition samples
  the top's core reset high, nor the edge from which a lane searches again
  after its own reset (doc/interface.rst, Resets); the top bench checks both.
- At coincident core_clk and TX lane clock edges the TX crossing FIFO's write
  side sees 7 of its 8 entries in steady traffic, so one late synchronizer
  resolution could fill it and drop a beat. This rests on a probe and on
  reasoning, not on a failing run.
- After the TX lane clock stops and starts again, the TX crossing FIFO stays
  one beat fuller, so the beats leave the pins one cycle later (9 to 10 cycles
  after the link frame start in a probe, within the 8 to 14 of the
  specification), and the first such pause slips the link.
- The rule for status_busy falling to 0 (doc/interface.rst, Partition ports)
  rests on probes of internal signals over all twelve partition runs and on
  reading the RTL; the bench checks its rising edges. That a lane takes beats
  again one edge later when its synchronizer resolves late after a core reset
  rests on reading the RTL.
- The no-previous flag of the first link frame after an enable in the first
  cycle after a core reset is not checked, because the frame before it is the
  cut frame.
- Configuration before the first frame pulse is checked by the top bench's
  config_before_pulse run at F0 after core reset only: the framer's start at
  F_k for a `COMMIT` in F_k - 1 or F_k against F_k + 1 for one in
  F_k + 1 is not tried at a later frame start, and a change of D was seen to
  flag the last frame under the old D only for an increase of one.
- Which received frame a port enabled by a `COMMIT` receives first cannot be
  seen at the pins, since the output frame of that frame sets the port's
  error bit either way.
- Each partition holds 596 TIELO and 18 TIEHI cells, most of them on inputs of
  576 XOR and XNOR gates in u_tx_framer and u_rx_deframer (288 in each), of
  which 168 have both inputs tied: constants that synthesis did not
  propagate, about 1,190 cells a partition that serve no function (counted on
  the partition of the clean-checkout build of 0543880). Release 1.4's
  rebuild removes them (18 tie cells left on its first layout, which was
  set aside); the weakness stands until a signed-off rebuild shows it gone.
- Each partition's core chain holds 6,985 flops against 151 and 1,155 in its
  lane chains (runs/ct_port/route_r2.rst), so a pattern takes 7,113 shift
  cycles. Release 1.4's rebuild balances them (2,362 flops at most); the
  weakness stands until a signed-off rebuild and the scan check on the new
  pair show it gone.
- Verilator 5.046 misreads a partly out-of-range part-select in the Verilog
  that Yosys writes for a variable indexed part-select. The RTL avoids that
  construct, but the sign-off compile hides Verilator's warning for it.
- Synthesis merges the enable flops of the memory and local regional gates,
  whose logic is the same.
- Flat timing joins each partition net to the top's net at the partition pin;
  coupling between the top's wires and a partition's wires is in neither
  SPEF, because each level is extracted alone, and a partition net that
  reaches more than one port would stop the script.
- Sign-off's shift mode holds scan_enable at 1, at which OpenSTA passes no
  clock through the kit's clock gate, whose clock arc has a condition on its
  test enable. The hand-off reports read a run-time copy of the kit's
  sequential Liberty without that condition, as sign-off does, and agree
  with sign-off in shift (runs/skara_ct/handoff.rst). Since a097dfe the
  flow's shift-mode step on the routed layout (eco_shift.tcl) reads the same
  copies; r6 was built before that, r7 and r8 with it. The tree stage's shift-hold
  step (flow/common/shift_hold.tcl) reads the kit's files, but there the
  flow's constraints leave scan_enable free, so the clock passes the gates.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL: rtl/lib wrappers and package, rtl/port the partition, rtl/top the top's units |
| tb/ | the top-level and partition testbenches and the SRAM model |
| model/ | the Python reference model |
| doc/ | interface, plan, trunk plan, integration notes and design review |
| constraints/ | SDC of each level, both modes |
| flow/ | ORFS configurations and hooks, by level, flow/flow.mk, and the ECO stage (flow/eco.mk, flow/eco/) |
| eco/ | the ECO's patches, applied by make to a copy of the frozen RTL, constraints and flow |
| rebuild/ | release 1.4: the partition rebuild's synthesis, outline and scan steps and the top's re-timing (rebuild/rebuild.mk) |
| repair/ | the functional repairs: patches of the RTL and the testbenches, applied to a copy (repair/repair.mk) |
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
| `make ci-place-rebuild` | the rebuilt ct_port from a clean folder through global placement, with its checks and the chain rules (CI); `make ci-place` does the same for release 1.2's partition |
| `make rebuild`, `make retime` | release 1.4's partition rebuild to its views, and the top's re-timing on release 1.3's layout |
| `make rebuild-all` | release 1.4 alone: rebuild, its sign-off with `--record`, `make checks-rebuild`, re-timing, its sign-off, `make checks-retime`, `make handoff-retime` |
| `make checks-rebuild-bad` | the rebuild's new check rules, each refusing a bad input |
| `make repair-src`, `make repair-bench`, `make repair-four-state`, `make repair-four-state-bad` | the repaired copy in build/repair/src, its bench, coverage and mutants at both levels, its four-state run, and the four-state run's three bad inputs on the copy |
| `make repair-port`, `make repair-flow` | the repaired copy laid out by its own Makefile in build/repair/build: the partition with the rebuild's configuration and the slew step (repair/port_slew.tcl), its views before that step (`make repair-route-views`), then the top against them |
| `make repair-picture-port`, `make repair-picture-top` | pictures of the repaired layout in build/repair |
| `make repair-checks-port`, `make repair-checks`, `make repair-handoff` | the own checks of the repaired partition, of the repaired pair, and the pair's hand-off views in build/handoff_repair |
| `make repair-all` | the repaired pair: layout, both sign-off runs with `--record`, the own checks and the hand-off views |
| `make model-check` | the reference model's self-check (CI) |
| `make check-floorplan-top` | the floorplan check on the top's final database (FLOORPLAN_TOP_ODB) |
| `make place-ct_port`, `make place-skara_ct` | each level through placement |
| `make signoff` (or `make`) | release 1.2: every level to GDS, the top's repair round and shift-mode hold step, `signoff run --record` on each, the own checks (`make checks`) and the hand-off views (`make handoff`); then the ECO on the top (`make eco`), its sign-off with `--record`, its own checks (`make checks-eco`) and its hand-off views (`make handoff-eco`); then release 1.4 (`make rebuild-all`) |
| `make eco` | the functional ECO alone, from the released databases in build/: the patched copy in build/eco/src, its synthesis, the import into the released top, the release's repair rounds, the ECO's setup step and finish, in FLOW_VARIANT eco |
| `make picture-eco` | the picture of the ECO's routed top (runs/skara_ct_routed_eco1.png) |
| `make handoff` | views, timing and clock-tree reports of both levels from their final databases, in build/handoff |
| `make congestion-skara_ct` | the picture of the top's global-route congestion, from the usage that the router stores |
| `make pin-plan-ct_port`, `make power-sources-skara_ct` | write again the generated pin plan and feed points |

`build/` is a link to a folder outside the checkout and is not committed.
