skara_ct global route
=====================

Global routing to M7 ran on the tree with balanced subtrees and clock net
repair by the tree builder (48,655 standard cells, 8,399 hold buffers).
The first pass left overflow, and the router needed its 30 extra iterations
and 23 minutes to clear it::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    ...
    Total          9204846       2059939           22.38%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1292190 um
    [INFO GRT-0303] Global routing runtime = 00:23:13

The congestion reports after 5, 10, 20 and 25 iterations held 948, 408, 95 and
2 overflowed tiles.
Nearly all of them were horizontal, one track over a capacity of six, in the
pin channels west of the SRAM columns of ``u_pair_port3`` (x 284 um) and
``u_pair_port2`` (x 195 um), on the pairs' head and word data nets and the
hold buffers of their SRAM inputs.
Usage over the die is 20 to 27% on M2 to M6 and 14% on M7.

The run was stopped in the repair that follows global routing, so no timing
at global route was read and detailed routing was not started.
The next tree (long clock wires buffered to 60 um) needs its own global route.
The SRAM pin channels are the place to watch: a wider channel or fewer hold
buffers on the SRAM inputs (a larger SRAM clock offset) are the two ways to
relieve them.
