Run 2: first placement
======================

The synthesized netlist of run 1 was taken through floorplan, macro placement, rows, power grid,
scan replacement, stitching, pin placement, timing-driven global placement, repair and detailed
placement (``make place``), and the placed design was then held to the plan by
``scripts/check_floorplan.tcl``.

Results
-------

=================================  ======================
Figure                             Value
=================================  ======================
die (um)                           3,770.40 x 1,077.30
core (um)                          3,730.08 x 1,031.94
utilization at the floorplan       52.6%
utilization after placement        54%
setup WNS, slow (ns)               +0.882
setup TNS (ns)                     0
hold, before the tree (ns)         -0.629
global placement overflow          0.099
=================================  ======================

The worst setup endpoints are the SRAM read-data flops::

    u_lane_3.previous_sum_rdata[18]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.933    7.051    0.882 (MET)
    u_lane_3.previous_sum_rdata[16]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.933    7.048    0.884 (MET)
    u_lane_3.sum_rdata[10]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)             7.933    7.047    0.886 (MET)

Cause and fix
-------------

The floorplan check failed on two counts. The gaps between neighbouring SRAMs came out at 59.8 um,
because each SRAM's place was rounded to the nearest site and the gap was exactly the 60 um minimum.
``flow/macros.tcl`` now steps from west to east and rounds each place up, so no gap falls below
its minimum. The check also found only 4,372 of 9,774 flops in chains, because repair had buffered
some chain nets with pairs of inverters, which the check did not follow. It now follows buffers and
inverters and counts the inversions.

============================  =========  ========
Check                         Before     After
============================  =========  ========
SRAM spacing (um)             59.8       60.2
flops found in chains         4,372      9,774
checks missed                 11         0
============================  =========  ========
