Functional ECO 1: the configuration decoder ungated
===================================================

Release 1.2 left two clock gates in the configuration decoder (``ct_config``)
that synthesis had inferred, although the clock plan keeps the scheduler, the
decoder and the pass-through stages ungated. Their 75 registers
(``cfg_addr`` and ``cfg_data``, 40 registers enabled by a valid configuration
word; ``map_count``, 35 registers enabled by any ``CHANNEL_MAP`` write) hung on
their own branch, ``trunk_inferred``, and were the latest registers of
core_clk at SS in r9 (506.0 to 510.8 ps). The ECO takes them onto plain
enables. The interface, the RTL and the reference model were brought into
line in the same work (doc/interface.rst, doc/design_review.rst E1 to E8),
which changed no RTL, so the ECO touches the top only.

The patch
---------

``eco/ungated_decoder.patch`` changes one line of the synthesis script in a
copy of the frozen RTL, constraints and flow (``build/eco/src``): Yosys's
``clockgate`` pass gets a selection that leaves out ``ct_scheduler``,
``ct_config``, ``ct_ingest``, ``ct_weight_pipe``, ``ct_weight_stage`` and
``ct_clock_reset``. Only ``ct_config`` had inferred gates, so its netlist
is the only one that changes: 4,129 cell lines in release 1.2's netlist,
4,521 in the resynthesized one, and no ICG.

The stage
---------

``make eco`` (flow/eco.mk) runs on the released databases in ``build/``:

1. the patched copy is synthesized with the release's settings
   (FLOW_VARIANT eco of the top's work folder); this netlist is the ECO
   configuration's ``files.synth``;
2. ``flow/eco/eco_prepare.sh`` flattens both netlists, finds the modules
   whose netlists differ, and proves each of their registers' next state in
   the resynthesized netlist against the released one (Yosys ``equiv_simple``
   with every register output, port and macro pin matched by name);
3. ``flow/eco/eco_cones.py`` writes the edit list: a register that loses its
   gate keeps its released cone and takes the gate's enable on D (an AO22
   select cell, the enable and its inverse, and QN through an inverter), a
   gate that the resynthesized netlist no longer holds becomes a BUFx2 in
   its place, and any other register whose next state was not proven equal
   gets the resynthesized netlist's cone, down to nets of the released
   database with the same structure;
4. ``flow/eco/eco_import.tcl`` edits the released ``6_final.odb``, sweeps the
   cells that lose every load, places the new cells with every released cell
   locked, and routes incrementally (wires of every net whose pins changed,
   and of the cells beside the new ones, destroyed and routed again);
5. the release's repair rounds run unchanged on the result (extraction,
   ``eco.tcl``, the shift-mode and fast-corner steps);
6. ``flow/eco/eco_setup_swaps.tcl`` swaps cells of each path that ends under
   10 ps of setup slack at SS to the faster flavour, which keeps every wire
   (added after the first full run below);
7. the flow's finish stage and GDS.

``signoff/skara_ct_eco.toml`` signs it off with the locked limits, a
[frozen] table whose start is the released ``6_final.odb``, and goals for
the cells added and nets routed again. ``make signoff`` builds release 1.2,
signs it off, then runs the ECO, its sign-off with ``--record``, the own
checks on its layout (``make checks-eco``) and its hand-off views.

Preparation and trial runs
--------------------------

On the netlists of a clean-checkout build of release 1.2 (flow of 0543880,
the build that the ECO starts from), ``eco_prepare.sh`` took 64 s::

    eco_prepare: modules that differ: u_config
    eco_cones: 621 next states proved, 77 not equal
    eco_cones: 76 register inputs changed, 75 take an enable, 1 a new cone; 2 inferred gates removed (75 registers), 16 cells and 16 nets to add, 21 nets reused

The 77 not proven are the 75 gated registers, ``config_error[0]`` and one
combinational pin named D (``u_config/_5492_``, an AND4), which the edit list
passes over. ``config_error[0]``'s next state did not change; it was proved
equal in a run of its own with its wires named, and failed in the full run
because ``equiv_simple`` is incomplete. Its cone is therefore brought in from
the resynthesized netlist (16 cells), which is correct either way, and
sign-off's equivalence check proves the result.

On a placed top of a trial build (partition views from the CI placement),
the import up to legalization added 170 cells (75 select cells, 77
inverters, 16 cells of the new cone and the two buffers), swept 4, and
legalized the new cells with a largest move of 3.3 um.

On the routed top of the same clean-checkout build (its ``5_3_fillcell.odb``,
before the release's repair round, since its ``6_final.odb`` was not yet
written), a copy of the import that stops after the incremental global route
ran in a scratch folder::

    eco_import: 168 cells added, 1 register inputs on new cones, 75 on the enable of their removed gate
    eco_import: gate u_config/_7538_ (2 loads, 35 registers) replaced by eco1_ungated_1
    eco_import: gate u_config/_7539_ (2 loads, 40 registers) replaced by eco1_ungated_2
    eco_import: swept u_config/_5586_ (AOI21x1_ASAP7_75t_L)
    eco_import: swept u_config/_5584_ (AO21x1_ASAP7_75t_L)
    eco_import: swept u_config/_5581_ (OR3x1_ASAP7_75t_L)
    eco_import: swept u_config/_5580_ (XNOR2x2_ASAP7_75t_L)
    eco_import: 1702 nets routed again, 1068 cells beside the new ones

Timed on the global route's estimate for every net, which is not comparable
with the release's extracted figures, setup read -71.5 ps at SS on
``u_config/map_count[1][3]`` (the select cell sits on the block's worst path)
and hold -57.9 ps at FF on ``u_config/map_count[1][2]``'s scan input; the
ingest inputs, which the ECO does not touch, read -27.7 ps there as well.
The detailed route and the repair rounds did not run on it.

The released gates are ICGx1 in the SLVT flavour (the tree's cells), not the
LVT that the design review assumed, so a BUFx2 in LVT would have clocked the
75 registers later. The buffer now takes the gate's flavour (5185d08).

What failed on the way
----------------------

- A first comparison of the register cones by structure flagged all of the
  decoder's registers: with the two gates gone, ABC maps the whole module
  differently. It would have brought in 3,600 cells (2,841 once synthesis
  buffers were read through) for 636 register inputs. The proof of each
  next state replaced it (design review E1).
- A proof over every matched wire of the flattened top (170,927 equivalence
  cells) had done 9,721 proofs after ten minutes and was stopped; the proof
  now covers only the D inputs of the modules whose netlists differ, with
  every register output kept as a matched name (27 s).
- Yosys's flatten left ``$scopeinfo`` cells named after each instance, which
  the import took for missing registers; the netlists are flattened with
  ``-noscopeinfo``.
- Importing each gated register's resynthesized cone would have brought in
  1,362 cells, most for the 35 ``map_count`` adders that ABC restructured;
  the enable in front of the released cone takes two cells a register.
- The trial build's top could not be routed: with views of the partition's
  placement its shift-mode hold step stopped at the buffer limit (RSZ-0060,
  -3,116 ps on ``u_port2/scan_in[0]``), and its global route iterated on
  overflow. It was stopped, and the route of the import was left to the
  released top.

The released top
----------------

The ECO starts from release 1.2's routed top, which ``make signoff`` builds
again from the frozen files. The GDS writer stamps the time of each run into
the library and structure records, so the raw SHA-256 of a rebuilt GDS never
equals the handed-off one (the partition rebuilt from 0543880 gave
``0a2bf1bc...`` where its hand-off record gives ``ad5bece8...``, with the
build's date in its first record). ``flow/eco/gds_digest.py`` hashes the
stream with those dates zeroed; it gave the same digest for a copy whose date
was changed, another for a copy with one byte flipped, and stopped on a
stream cut in half. ``make eco`` refuses a released top whose digest differs
from ``eco/released_layout.sha256``. r9's own files are not on the machine
that rebuilt release 1.2, so that digest is the rebuild's (``make flow`` in a
clean checkout of 0543880 with an empty build folder, 5 h 36 min to the top's
GDS on this machine). Its steps repeated r9's logs: the top's repair round
read setup +20.9 ps and hold -9.4 ps at FF before repair, made 16 new or
resized cells, routed 382 nets again and ended its detailed route with the
same violation counts, 2768 410 275 26 10 2 2 0; the shift-mode step kept 42
swaps (setup +21.1 ps at SS, hold +9.6 ps at SS and +5.0 ps at FF). The
sign-off runs of both levels on that build are listed under "Release 1.3" below.


The ECO's run
-------------

``make eco`` in that clean checkout, brought to the ECO's commits (3a05f9c
for the import and the repair round, bda0e6c for the setup step), on the
rebuilt release 1.2, at 12 threads. The released layout's digest matched.
Every step's log is in the build folder (``logs/asap7/skara_ct/eco``); the
lines below are copied from them.

Import (``5_3_eco_import``)::

    eco_cones: 621 next states proved, 77 not equal
    eco_import: 168 cells added, 1 register inputs on new cones, 75 on the enable of their removed gate
    eco_import: gate u_config/_7538_ (ICGx1_ASAP7_75t_SL, 2 loads, 35 registers) replaced by eco1_ungated_1 (BUFx2_ASAP7_75t_SL)
    eco_import: gate u_config/_7539_ (ICGx1_ASAP7_75t_SL, 2 loads, 40 registers) replaced by eco1_ungated_2 (BUFx2_ASAP7_75t_SL)
    eco_import: 4 cells swept
    eco_import: 1702 nets routed again, 1068 cells beside the new ones

The 170 new cells were legalized with a largest move of 6.5 um. The
incremental detailed route ended with 0 violations after 41 min 43 s
(peak 32.2 GB); it did not stop on a pin without access point, so the wider
reroute choices were not used.

Repair round (``5_4_eco``, the release's ``eco.tcl``), on the import's own
extraction::

    eco: before repair setup -144.3 ps at slow, hold 3.8 ps at slow and -2.6 ps at fast, 33 setup and 1 hold endpoints failing, 87 pins over the slew limit, 0 over the capacitance limit
    eco: 8 cells swapped to the faster flavour for slew
    eco: 9 clock buffers swapped to the faster flavour
    eco: after the swaps setup -78.5 ps at slow, hold 3.8 ps at slow and 2.0 ps at fast, 27 setup and 0 hold endpoints failing, 40 pins over the slew limit, 0 over the capacitance limit
    eco: 20 new, resized or moved cells, 229 cells beside or among them
    eco: 501 nets routed again

The 87 slew pins were the select cells' enable inputs: each enable and its
inverse drive 35 or 40 select cells. ``repair_design`` buffered the two
inverse-enable nets, ``repair_timing`` resized 14 cells and cloned one
(-78.5 to -0.2 ps on the estimate for the nets that it changed), and hold
repair added three buffers. Two flops of ``u_pair_port1`` moved onto their
nearest clock leaf for clock slew, as in the release's rounds. The round's
detailed route ended with 0 violations after 36 min 59 s (peak 32.5 GB).

Shift-mode and fast-corner steps (``5_5_*``), on the round's extraction::

    eco shift: after 10 swaps, shift mode: setup 768.5 ps at slow, hold 7.6 ps at slow and 6.5 ps at fast, 0 hold endpoints failing
    eco shift: before, func mode: setup -21.8 ps at slow, hold 10.0 ps at slow and 6.2 ps at fast, 0 hold endpoints failing
    eco shift: after 10 swaps, func mode: setup -6.4 ps at slow, hold 7.6 ps at slow and 6.5 ps at fast, 0 hold endpoints failing

The fast-corner steps kept no swap. With every wire routed, setup read
-21.8 ps at SS where the round's estimate had read -0.2 ps, and the shift
step's swaps, which clock some ``u_ingest`` launching registers earlier,
left -6.4 ps. The worst path runs from ``u_ingest/word_data[45]`` through
the decoder's ``map_count`` adder and the new select cell
(``eco1_enable_110``) to ``u_config/map_count[1][6]``; the select cell adds
35.5 ps at its end. The capture clock did not move: the ECO's hand-off
reports read the 75 registers at 508.0 to 514.7 ps at SS (late arrivals),
against 506.0 to 510.8 ps below the gates in release 1.2 (doc/trunk.rst),
so the buffers stand in for the gates as planned, and the loss is the
select cell's. The flow as it stood finished that layout (finish and GDS
ran once); it was not signed off.

Setup step (``5_5_setup``, ``flow/eco/eco_setup_swaps.tcl``, added in
bda0e6c), same extraction, function mode::

    eco setup: before, func mode: setup -6.4 ps at slow, 14 endpoints under 10.0 ps, hold 7.6 ps at slow and 6.5 ps at fast
    eco setup: u_config/_4079_ to OR4x2_ASAP7_75t_SL for u_config/map_count[1][6]$_SDFFCE_PN0P_/D, -6.4 to 9.4 ps
    eco setup: u_config/_6160_ to XOR2x2_ASAP7_75t_SL for u_config/map_count[1][6]$_SDFFCE_PN0P_/D, 9.4 to 17.9 ps
    eco setup: after 2 swaps, func mode: setup 13.0 ps at slow, 0 endpoints under 10.0 ps, hold 7.7 ps at slow and 6.5 ps at fast

Both swapped cells sit on the shared part of the ``map_count`` paths, so two
swaps lifted all 14 endpoints. The finish stage and GDS then took 8 min.
The first version of the step, run by hand on the same database, kept path
ends across swaps and stopped in OpenSTA's property lookup after three swaps,
one of which gained nothing; it now keeps the endpoint pins, which a swap
leaves in place, and keeps a swap only for a gain of 0.1 ps or more. A
second session by hand gave the two swaps above; its database was removed,
and ``make eco`` ran the step itself.

What the ECO changed, as sign-off's [frozen] check counts it against the
released ``6_final.odb``: 176 cells added, 6 removed (the two gates and the
four swept cells), 34 resized (flavour swaps and the round's resizing), 6
moved (resized cells legalized again) and 1,737 nets routed again. Ports,
pins, pin order and outline are unchanged. The clock tree changed only where
the configuration's [frozen] table lists it: the two buffers in the gates'
places and the tree buffers below them, two flops moved onto their leaves,
and 19 delay buffers swapped to the faster flavour (same outline and wires)
for hold.

Sign-off
--------

``signoff run signoff/skara_ct_eco.toml --record -j 12`` on that layout, in
the same checkout (the configuration of b51fec9, whose [frozen] exceptions
were read from ``--only frozen,goals`` and ``--only frozen`` runs first),
38 min::

    PASS  slack        42 of 42 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    figures: bench_beam_words_per_kcycle=1000 bench_port_words_per_kcycle=200 bench_cycles=5510 synth_cells=33479 die_area_um2=1.1326e+05 core_area_um2=1.1031e+05 cell_area_um2=6643.4 wire_length_um=1.151e+06 power_mw=171.17 period_ns=1 setup_slack_ns=0.013022 hold_slack_ns=0.006543 timed_endpoints=45394 exceptions=7 excepted_endpoints=104 max_delays_ns=1
    SIGNOFF PASS skara_ct_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: the ECO against release 1.2 (sign-off's figures; release
   1.2's from runs/signoff.csv and runs/skara_ct/clean_r9.rst)
   :header-rows: 1

   * - figure
     - release 1.2 (r9)
     - ECO
   * - setup at SS, func
     - +22.6 ps
     - +13.0 ps (``u_ingest/config_q`` to ``u_config/map_count[0][4]``)
   * - hold at FF, func
     - +3.6 ps
     - +6.5 ps (``u_local_path/write_data[83]`` to the local queue)
   * - hold at FF, shift
     - +3.0 ps
     - +6.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 58.1 ps
     - 51.6 ps
   * - port registers from the mean arrival at SS (limit 50 ps)
     - 39.0 ps
     - 42.8 ps (``u_config/cfg_data[3]``, 510.9 ps against a mean of 468.1)
   * - static IR drop, VSS and VDD
     - 1.58%, 1.15%
     - 1.58%, 1.15%
   * - power at TT, workload
     - 170.9 mW
     - 171.2 mW
   * - cell area of the top's cells
     - 6,628.4 um2
     - 6,643.4 um2
   * - wire length
     - 1,145,200 um
     - 1,151,000 um
   * - synthesized cells of the top
     - 33,087
     - 33,479
   * - equivalence with the synthesized netlist
     - proved
     - proved: 8,873 of 8,873 next states, 8,868 clocks and resets

The ECO's ``files.synth`` is the resynthesized netlist of the patched copy,
so the equivalence check proves the edited layout against the new RTL. The
bench, coverage and mutants are the top's own (29 of 30 mutants, 20 of 20
control mutants); the RTL did not change.

Own checks and hand-off views
-----------------------------

``make checks-eco`` on the same layout, with the partition's netlist and
parasitics from the partition's own sign-off run in the same checkout:

- clocks: pass in both modes (``core_clk`` 433.9 to 514.7 ps, skew 80.8 ps
  at SS; 261.9 to 343.2 ps, skew 81.4 ps at FF; gate spread 1.0 ps);
- flat timing of the top with its four partitions: pass (func setup
  +13.0 ps at SS, hold +7.7 ps at SS and +6.5 ps at FF; shift hold +7.7 and
  +6.5 ps; 36,832 ``core_clk`` registers, skew 80.8 ps at SS and 81.4 ps at
  FF, every load annotated);
- scan shift: pass, all 20 chains (8,866 scan flops of the top and 9,446 of
  each partition on the release's stitching reports), 7,113 shift cycles;
- cells: the first run stopped with ``can't read .../eco/2_floorplan.odb``,
  since the ECO's folder holds no floorplan of its own. The check now takes
  the top's floorplan from ``CELLS_TOP_FLOORPLAN_ODB``, which ``checks-eco``
  points at the release's (38572ae), and ``make check-cells`` with the
  ECO's database then passed: 30,898 logic cells at the top (r9: 30,735)
  with 14 clock gates (r9: 16), 122,498 at all levels, 2.8% under the
  specification's 126,000; SLVT 2.3% of the top's cells and 3.3% of all.
  The other three checks were not run again.

``make handoff-eco`` wrote every view and report of both levels
(runs/skara_ct/handoff.rst, "Release 1.3"); its summary equals sign-off's
setup at SS and hold at FF in both modes.

Release 1.3
-----------

In the same checkout, each in an output folder of its own:

- ``signoff run signoff/ct_port.toml --record -j 3`` on the rebuilt
  partition: SIGNOFF PASS (27 checks); the 15 figures that it wrote to
  runs/signoff.csv equal the recorded ones, so the file did not change;
- ``signoff run signoff/ct_port.toml --release -j 3``: SIGNOFF PASS (28
  checks);
- ``signoff run signoff/skara_ct_eco.toml --release -j 8``, after the
  ``--record`` run above: SIGNOFF PASS (31 checks; the record check compared
  18 figures with runs/signoff.csv), 45 min;
- ``signoff run signoff/skara_ct.toml --record -j 6`` on the rebuilt release
  1.2 top, after the ECO: SIGNOFF PASS (29 checks), 64 min; the 16 figures
  that it wrote equal r9's in runs/signoff.csv, so the file did not change.

Release 1.3 is this layout with the partition of release 1.2.

.. image:: ../skara_ct_routed_eco1.png
   :alt: the ECO's routed top (make picture-eco)
