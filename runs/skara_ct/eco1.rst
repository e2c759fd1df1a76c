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
   ``eco.tcl``, the shift-mode and fast-corner steps), then the flow's finish
   stage and GDS.

``signoff/skara_ct_eco.toml`` signs it off with the locked limits, a
[frozen] table whose start is the released ``6_final.odb``, and goals for
the cells added and nets routed again. ``make signoff`` builds release 1.2,
signs it off, then runs the ECO, its sign-off with ``--record``, the own
checks on its layout (``make checks-eco``) and its hand-off views.

Runs so far
-----------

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
sign-off runs of that build, which compare its figures with
runs/signoff.csv, have not run yet.

Not run yet
-----------

The detailed route of the import, the repair rounds and finish on the ECO,
its sign-off with ``signoff/skara_ct_eco.toml``, ``make checks-eco``,
``make handoff-eco`` and ``--release``. The [frozen] exceptions and the
goals in that configuration come from the trial import above and from r9's
repair round, and are read again on the ECO's own run.
