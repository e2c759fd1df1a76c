skara_ct hand-off views
=======================

Release 1.3 (functional ECO 1, run e1)
--------------------------------------

``make handoff-eco`` (``HANDOFF_DIR`` = ``build/handoff_eco``) wrote every
view and report of both levels from the ECO's final database and the
partition of release 1.2, in the clean checkout that built the ECO
(eco1.rst). The top's summary, one mode and corner a session::

    summary: func slow setup WNS 13.0 ps, TNS 0.0 ps, 0 failing endpoints
    summary: func fast hold WNS 6.5 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift slow setup WNS 768.5 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift fast hold WNS 6.5 ps, TNS 0.0 ps, 0 failing endpoints
    clock: func core_clk       slow       8868 registers, insertion  433.9 to  514.7 ps, mean  468.1 ps, skew  80.8 ps
    clock: func core_clk       fast       8868 registers, insertion  261.9 to  343.2 ps, mean  299.0 ps, skew  81.4 ps
    clock: shift scan_clk       slow       8868 registers, insertion  450.5 to  531.2 ps, mean  484.6 ps, skew  80.8 ps
    region: func inferred        slow     trunk  140.5 ps,    75 registers  508.0 to  514.7 ps, insertion  514.7 ps, skew   6.7 ps

These equal the ECO's sign-off run in setup at SS (+13.0 ps) and hold at FF
in both modes (+6.5 ps). The top's GDS in the hand-off folder is byte for
byte the ECO's final GDS (``2513f19e...``), and the partition's is its
release GDS. The trunk plan (doc/trunk.rst, "Release 1.3") and the
integration notes take their clock figures from this summary.

Clean-checkout run (r9)
-----------------------

After its own checks, the ``make signoff`` of r9 (clean_r9.rst, flow of
1cd1517) ran ``make handoff`` through to its checksums.
It wrote every view of both levels into ``build/handoff/<level>/``: the GDS,
LEF, netlist, Liberty and SPEF at SS, TT and FF, the SDC of each mode, the
timing and clock-tree reports, the summary and ``sha256.txt``.
The top's views come from r9's final database, the layout of record, and
replace the views of r6 below.
The partition's views come from its third routed run, and its summary is the
same as before (runs/ct_port/handoff.rst).
The top's summary, with the extraction of the final database, one mode and
corner a session::

    summary: func slow setup WNS 22.6 ps, TNS 0.0 ps, 0 failing endpoints
    summary: func fast hold WNS 3.6 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift slow setup WNS 768.5 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift fast hold WNS 3.0 ps, TNS 0.0 ps, 0 failing endpoints
    clock: func core_clk       slow       8868 registers, insertion  433.7 to  510.8 ps, mean  469.3 ps, skew  77.1 ps
    clock: func core_clk       fast       8868 registers, insertion  261.9 to  347.9 ps, mean  299.4 ps, skew  86.0 ps
    clock: shift scan_clk       slow       8868 registers, insertion  450.2 to  527.3 ps, mean  485.9 ps, skew  77.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - hand-off reports
     - sign-off of r9
   * - setup, func, SS
     - +22.6 ps
     - +22.6 ps
   * - hold, func, FF
     - +3.6 ps
     - +3.6 ps
   * - hold, shift, FF
     - +3.0 ps
     - +3.0 ps
   * - worst hold endpoint at FF, both modes
     - ``ingest_data[20]`` to ``u_ingest/word_data[20]``
     - the same
   * - ``core_clk`` mean arrival, SS and FF
     - 469.3 and 299.4 ps
     - 469.3 and 299.4 ps
   * - ``core_clk`` skew at FF
     - 86.0 ps
     - 86.0 ps

The reports load one corner a session, as sign-off does, and read the worst
hold path at FF as sign-off reads it.
The flow's own fast-corner step had read shift hold at FF on the layout that
it wrote as 5.6 ps (clean_r9.rst), 2.6 ps better than these reports and
sign-off.
The top's GDS is byte for byte r9's final GDS (``8714c98d...``).

Third routed run (r6)
---------------------

r6 was the top's layout of record until r9.

``make handoff`` wrote both levels' views and reports again, the top from
the final database of its third routed run (route_r6.rst, flow of 7f31165)
and the partition from its third routed run, and ended without a stop.
The top's summary, with the extraction of the final database, one mode and
corner a session::

    summary: func slow setup WNS 7.3 ps, TNS 0.0 ps, 0 failing endpoints
    summary: func fast hold WNS 1.8 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift slow setup WNS 761.1 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift fast hold WNS 1.6 ps, TNS 0.0 ps, 0 failing endpoints
    clock: func core_clk       slow       8868 registers, insertion  432.4 to  531.6 ps, mean  479.1 ps, skew  99.1 ps
    clock: func core_clk       fast       8868 registers, insertion  263.4 to  350.7 ps, mean  305.4 ps, skew  87.4 ps
    clock: shift scan_clk       slow       8868 registers, insertion  449.3 to  548.4 ps, mean  496.0 ps, skew  99.1 ps

These equal sign-off's figures of r6 (route_r6.rst) in both modes.
The final GDS (``e35228a5...``) was only read and copied.

The first reports of r6, written by the scripts of 0bebea8, read shift hold
at FF as -9.8 ps on 6 endpoints behind input ports (``ingest_data[24]``,
``p3_rx1_rst_n``, ``scan_enable``), where sign-off passes every shift hold.
The two readings took the input delays from different reference registers.
With ``scan_enable`` held at 1 in shift, OpenSTA passes no clock edge
through the kit's clock gate, whose clock arc has a condition on its test
enable, so only the 1,974 registers of the ungated branch and the two port
taps were clocked.
The mean clock arrival that the port delays count from was then the mean of
those registers (281.3 ps on ``ingest_data[24]``), where sign-off, whose
Liberty copies drop that condition, counts all 8,868 (292.5 ps, at
``u_memory/u_pair_port1/word_valid[99]``).
The reports now read a run-time copy of the kit's sequential Liberty files
without the condition on the clock gate's clock arc
(``flow/handoff/icg_liberty.tcl``, which stops the session unless each of a
file's ten clock gates loses exactly one condition, as it did on a copy
with the conditions taken out).
Every register is then clocked in shift, the reference register is sign-off's,
and the repeated shift reading with ``scan_enable`` free (``shift_free``) is
no longer written.
The flow's own shift-mode steps (``flow/skara_ct/eco_shift.tcl``) still read
the kit's files and so time shift hold at the ungated registers only; sign-off
judges the rest.

Second routed run (r5)
----------------------


``make handoff`` wrote the views and reports of both levels into
``build/handoff``, the partition from its signed-off third routed run and the
top from its second routed run, r5 (route_r5.rst, flow of commit 0abee35)::

    make handoff NUM_CORES=3

Both levels ran through without a stop.
The top's views are written since ``constraints/skara_ct.sdc`` skips its
driving cells when ``::abstract_view`` is set, and the layout now has the
``config_error`` pins.
The final databases and GDS files were only read, and their checksums were the
same before and after the run (``d7052bba...`` for the top's GDS,
``43c48115...`` for its database, ``ad5bece8...`` for the partition's GDS).
The partition's reports agree with runs/ct_port/handoff.rst.

The report script found the regions of the trunk by the regional gates and
``trunk_ungated`` only, so the registers on the port taps and below
``trunk_inferred`` fell in no region.
``flow/handoff/reports.tcl`` now also takes ``trunk_inferred`` and every
``port_tap_*`` buffer as the root of a region, and the regions of r5 add up to
all 8,868 registers of the top.

Timing
------

The summaries read the committed SDC as sign-off does, with the extraction of
the final database, one mode and corner a session::

    summary: func slow setup WNS 9.1 ps, TNS 0.0 ps, 0 failing endpoints
    summary: func slow hold WNS 19.9 ps, TNS 0.0 ps, 0 failing endpoints
    summary: func fast setup WNS 200.2 ps, TNS 0.0 ps, 0 failing endpoints
    summary: func fast hold WNS 1.9 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift slow setup WNS 767.6 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift slow hold WNS 11.3 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift fast setup WNS 836.4 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift fast hold WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints
    summary: shift_free fast hold WNS 1.9 ps, TNS 0.0 ps, 0 failing endpoints

The worst setup path at SS runs from an ingest word register through 19 cells
of the configuration decoder's map checks::

    Startpoint: u_ingest/word_data[42]$_DFF_P_
    Endpoint: u_config/map_count[2][4]$_SDFFCE_PN1P_
                          526.9  526.9   clock network delay (propagated)
                                1408.9   data arrival time
                         1000.0 1000.0   clock core_clk (rise edge)
                          459.0 1459.0   clock network delay (propagated)
                          -30.0 1429.0   clock uncertainty
                           21.8 1450.8   clock reconvergence pessimism
                          -32.9 1417.9   library setup time
                                   9.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst path
     - slack (ps)
   * - func, SS, hold
     - ``u_ingest/word_data[27]`` to ``u_config/cfg_data[27]``
     - 19.9
   * - func, FF, setup
     - ``u_port1`` to ``scan_out[8]``
     - 200.2
   * - func, FF, hold
     - ``u_memory/u_receive1/word_data[71]`` to the SRAM
       ``u_memory/u_pair_port1/u_ping/u_ram``
     - 1.9
   * - shift, SS and FF, setup
     - ``p3_tx_rst_n`` to ``u_scheduler/u_lane_sync/meta[9]``
     - 767.6, 836.4
   * - shift, SS, hold
     - ``ingest_data[51]`` to ``u_ingest/word_data[51]``
     - 11.3
   * - shift, FF, hold
     - ``u_ingest/word_pulse`` to ``u_ingest/word_channel[0]``
     - 4.7

The worst hold at FF ends at an SRAM input, whose timing model is typical-only
and abstract, so that figure is an estimate.

Clock trees
-----------

``core_clk`` in func and ``scan_clk`` with ``scan_enable`` free, at the top's
registers:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - registers
     - SS insertion, skew (ps)
     - TT insertion, skew (ps)
     - FF insertion, skew (ps)
   * - ``core_clk``, func
     - 8,868
     - 432.9 to 511.8, 78.9
     - 330.5 to 399.5, 69.0
     - 263.0 to 338.5, 75.4
   * - ``scan_clk``, shift, ``scan_enable`` free
     - 8,868
     - 449.4 to 528.3, 78.9
     - 342.2 to 411.3, 69.0
     - 271.8 to 347.3, 75.4
   * - ``scan_clk``, shift as sign-off reads it
     - 1,974
     - 449.4 to 523.1, 73.7
     - 342.2 to 399.0, 56.8
     - 271.8 to 329.8, 58.0

The partitions' registers, counted through each partition pin and the tree of
its view, fall inside the top's range in every corner (441.2 to 489.6 ps at SS
and 287.0 to 330.6 ps at FF for ``core_clk``)::

    partition: func core_clk       slow     u_port2/core_clk at  296.2 ps, its registers  441.2 to  479.0 ps
    partition: func core_clk       slow     u_port3/core_clk at  306.8 ps, its registers  451.8 to  489.6 ps
    partition: func p0_tx_clk      slow     u_port0/tx_clk at    6.3 ps, its registers  120.0 to  140.3 ps
    partition: func p0_rx0_clk     slow     u_port0/rx0_clk at   18.6 ps, its registers  155.0 to  185.0 ps
    partition: func p0_rx1_clk     slow     u_port0/rx1_clk at    8.6 ps, its registers  139.8 to  171.8 ps

The lane clocks are the same in all four ports within 0.1 ps, and reach 76.8 to
87.8 ps (tx), 100.0 to 118.0 ps (rx0) and 90.6 to 110.0 ps (rx1) at FF.

Each region of the trunk in func, at SS::

    region: func local           slow     trunk  142.7 ps,   575 registers  446.7 to  504.3 ps, insertion  504.3 ps, skew  57.5 ps
    region: func memory          slow     trunk  142.9 ps,  4096 registers  450.2 to  511.8 ps, insertion  511.8 ps, skew  61.6 ps
    region: func memory   slow     10 SRAM clock pins  413.8 to  452.6 ps, 25.7 to 64.5 ps ahead of the region's mean register
    region: func port0           slow     trunk  141.5 ps,   537 registers  453.7 to  479.7 ps, with u_port0/core_clk, insertion  483.6 ps, skew  37.8 ps
    region: func port2           slow     trunk  142.0 ps,   537 registers  439.2 to  498.6 ps, with u_port2/core_clk, insertion  498.6 ps, skew  59.4 ps
    region: func ungated         slow     trunk  141.0 ps,   705 registers  454.3 to  506.5 ps, insertion  506.5 ps, skew  52.3 ps
    region: func port_tap_west_0 slow     trunk   60.9 ps,   756 registers  448.1 to  475.3 ps, insertion  475.3 ps, skew  27.2 ps
    region: func port_tap_east_1 slow     trunk  141.1 ps,   513 registers  432.9 to  468.7 ps, insertion  468.7 ps, skew  35.8 ps
    region: func inferred        slow     trunk  141.0 ps,    75 registers  488.3 to  496.5 ps, insertion  496.5 ps, skew   8.2 ps

Every regional gate's enable meets setup by 470.1 ps or more and hold by
380.0 ps or more at SS (679.5 and 222.2 ps at FF).
The full tables are in doc/trunk.rst.

With sign-off's shift constraints, which hold ``scan_enable`` at 1, no clock
passes the six regional gates or the two inferred gates, and only the ungated
branch and the two port taps are clocked (1,974 registers).
The reports repeat shift with ``scan_enable`` free (label ``shift_free``).

What was not done
-----------------

The views were not read back into a chip-level flow.
The top's timing models carry the ``core_clk`` tree latency (401.4 and 520.5 ps
as minimum and maximum at SS), but on the lane clock pins only the top's own
wire (0.3 to 1.4 ps), because the partitions' lane trees lie inside the
partition view.
Their delay is inside the lane ports' arcs instead.
