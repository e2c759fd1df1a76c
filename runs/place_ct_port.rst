ct_port placement
=================

The first synthesis of ct_port at 1.0 GHz placed with a setup slack of -101 ps
at the slow corner.
The worst path ran through the TX CRC-32 state update, 25 cells deep.
``port_crc32`` computes the 64-bit update as a loop over the bits, and the
stock script left each state bit as a chain of XOR gates.

The synthesis script now runs ``extract_reduce`` on the XOR cells, which turns
each chain into a balanced tree of five levels for 0.8% more area.
No RTL changed.

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis
     - with XOR trees (75c09e3)
   * - WNS (ps)
     - -101
     - +110.2
   * - worst path
     - TX CRC state, 25 cells
     - ``u_rx0_elastic`` read code to read select, 14 cells
   * - standard cells
     - not read
     - 25,113 and 1,030 taps
   * - flops
     - 9,434
     - 9,434 (9,422 scan)
   * - utilization
     - not read
     - 58.9% in a 174.96 x 50.22 um core

The outline comes from the scan-swapped area of 5,081 um2 at 58%, held to a
width of 174.96 um so that two partitions share each long edge of the top.
That gives 186 rows and a die of 176.04 x 51.30 um.
The plan's 175 x 45 um assumed 8,400 flops.

``make ci-place`` repeats this placement from a clean folder in about three
minutes on eight threads.
Its checks found that cells added by repair stayed off VDD and VSS until the
final stage, so the flow now connects supplies after every placement step.

ELASTIC_DEPTH stays at its planned 32.
At 32 the placed partition holds 25,113 cells before the clock tree, and a
trial clock tree with hold repair added about 2,400 buffers, which gives about
27,500 placed cells against the planned 27,000.
Each further pair of entries would add about 130 cells.
