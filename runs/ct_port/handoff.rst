ct_port hand-off views
======================

``make handoff-ct_port`` (``flow/handoff.mk``) wrote the partition's hand-off
views and reports from the final database of its third routed run
(route_r3.rst), the one signed off, into a scratch folder::

    make handoff-ct_port HANDOFF_DIR=/var/cache/skara-ct/build/handoff_test2 NUM_CORES=1

The target only reads ``6_final.odb`` and copies ``6_final.gds``.
Their checksums were the same before and after the runs of this record and of
the top's test (``ad5bece8...`` for the GDS and ``21199ec6...`` for the
database).

Views
-----

The timing models and the LEF are byte for byte those of
``build/ct_port/abstract`` (written by ``make abstract-ct_port`` for the top),
apart from the date line, since both come from ``flow/common/abstract.tcl`` on
the same database, one corner per session.
The three SPEF files hold one extraction of the final database with the
platform's rules.
Its values are those of sign-off's own extraction
(``build/signoff/ct_port/parasitics/SS.spef``); the files differ only in the
hierarchy divider (``/`` against ``|``) and the date.
The netlist leaves out physical-only cells, as the flow's ``6_final.v`` does.

Timing
------

The timing reports read the committed SDC as sign-off does, one mode and corner
per session, and agree with sign-off's figures of route_r3.rst (+121.8 ps of
setup at SS and +10.5 ps of hold at FF)::

    summary: func slow setup WNS 121.8 ps, TNS 0.0 ps, 0 failing endpoints
    summary: func fast hold WNS 10.5 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift slow setup WNS 978.4 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift fast hold WNS 10.5 ps, TNS 0.0 ps, 0 failing endpoints

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - clock, mode
     - registers
     - SS insertion, skew (ps)
     - TT insertion, skew (ps)
     - FF insertion, skew (ps)
   * - ``core_clk``, func
     - 6,991
     - 167.5 to 194.1, 26.6
     - 128.3 to 153.3, 25.0
     - 107.2 to 132.7, 25.5
   * - ``tx_clk``, func
     - 153
     - 125.3 to 135.6, 10.4
     - 94.9 to 102.7, 7.8
     - 78.9 to 85.0, 6.1
   * - ``rx0_clk``, func
     - 1,157
     - 160.7 to 179.9, 19.2
     - 121.4 to 136.6, 15.2
     - 100.9 to 113.4, 12.5
   * - ``rx1_clk``, func
     - 1,157
     - 145.8 to 166.9, 21.1
     - 111.0 to 127.7, 16.7
     - 92.8 to 106.8, 13.9
   * - ``scan_clk``, shift
     - 9,458
     - 167.5 to 242.1, 74.6
     - 128.3 to 185.3, 57.0
     - 107.2 to 154.6, 47.4

The first run of the reports, with the kit's Liberty files, clocked only
1,719 registers in shift, because OpenSTA passes no clock edge through an ICG
whose test enable is held at 1, as sign-off's shift constraints hold
``scan_enable``::

    clock: shift scan_clk       slow       1719 registers, insertion  170.7 to  226.8 ps, mean  186.8 ps, skew  56.1 ps

It repeated shift with ``scan_enable`` free to clock the rest.
The reports now read a run-time copy of the kit's sequential Liberty files
without the condition on the clock gate's clock arc
(``flow/handoff/icg_liberty.tcl``), as sign-off reads them, and every register
is clocked in shift with ``scan_enable`` held.
``make handoff`` wrote the partition's reports so again on the same database,
and the table above and these lines are from that run::

    summary: shift slow hold WNS 31.0 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift fast hold WNS 10.5 ps, TNS 0.0 ps, 0 failing endpoints
    clock: shift scan_clk       slow       9458 registers, insertion  167.5 to  242.1 ps, mean  193.8 ps, skew  74.6 ps

What was not done
-----------------

The views were not read back into a chip-level flow, and the netlist was not
compared with the layout beyond the flow's own write.
A first run stopped in its report stage on a fault of the report script, which
was fixed before the run recorded here.
