Run 3: placement after the fixes
================================

The run repeats run 2 with the SRAM places rounded up and with an RTL update (``pda_regs.sv``), and it
is the placed design that ``build/flow/placed.def`` holds. The floorplan check passes, including the
scan enable tree, and ``signoff run --early`` on the DEF ends in SIGNOFF PARTIAL with lock,
exceptions, constrained and sdc passed.

Results
-------

=================================  ======================
Figure                             Value
=================================  ======================
cells after placement              35,851
cell area after placement (um2)    857,066
utilization after placement        54%
setup WNS, slow (ns)               +0.734
setup TNS (ns)                     0
hold, before the tree (ns)         -0.636
global placement overflow          0.099
scan chains (flops)                7 x 1,380 or 1,379 on clk, 115 on pclk
scan enable tree                   1,719 buffers to 9,984 pins
=================================  ======================

Worst paths
-----------

=============================================  ============================================  ==========  =========================================
Start                                          End                                           Slack (ns)  Stages
=============================================  ============================================  ==========  =========================================
``u_control.run_shift[1]``                     ``u_lane_0.square_cross[11]``                 +0.734      3.0 ns of fan-out tree, then 3.6 ns of squarer logic
``u_lane_3.u_sram_sumsq.u_macro/A_DOUT[24]``   ``u_lane_3.sumsq_rdata[24]``                  +0.882      6.91 ns SRAM access, one buffer
``u_labeler`` (worst)                          ``u_labeler.store_rank[23][2]``               +1.238
``u_window`` (worst)                           ``u_window.stage2_neighbour_sum[44]``         +1.509
``u_reduce`` (worst)                           ``u_reduce.row_sum[17]``                      +1.541
``m_axis_tready``                              ``u_control.lane_clock_enable[1]``            +2.024      8 gates after the 3.8 ns port delay
=============================================  ============================================  ==========  =========================================

The hold misses before the tree are the SRAM write-data pins, for example::

    u_lane_1.u_sram_sumsq.u_macro/B_DIN[23] (RM_IHPSG13_2P_512x32_c2_bm_bist)    0.950    0.314   -0.636 (VIOLATED)

Unchecked
---------

The port budgets are met with ideal clocks only. The hold figures include no clock tree.
