Run 5: placement of the updated labeler
=======================================

The run repeats run 3 on the RTL with an updated ``pda_labeler.sv``. Synthesis gave 27,784 cells and
9,574 flops (773 fewer cells and 200 fewer flops than run 3), so the floorplan shrank with it, and the
floorplan check passes.

Results
-------

=================================  =====================  =====================
Figure                             Run 3                  Run 5
=================================  =====================  =====================
cells after synthesis              28,357                 27,784
flops                              9,774                  9,574
die (um)                           3,770.40 x 1,077.30    3,757.44 x 1,073.52
utilization at the floorplan       52.6%                  52.5%
setup WNS, slow (ns)               +0.734                 +0.900
hold, before the tree (ns)         -0.636                 -0.630
area with SRAMs (um2)              2,062,267              2,042,770
scan chains on clk (flops)         1,380 or 1,379         1,352 or 1,351
=================================  =====================  =====================

The ``u_control.run_shift`` path of run 3 no longer sets the worst slack. The worst endpoints are
now the SRAM read-data flops::

    u_lane_3.previous_sum_rdata[19]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.936    7.036    0.900 (MET)
    u_lane_3.previous_sum_rdata[16]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.934    7.022    0.913 (MET)
