Run 33: release 1.4's layout timed at 7.50 ns
=============================================

The first estimate for the 133 MHz grade, ``pda133``: the final layout of release 1.4 (commit
d35333d, the working build that equals run 30's) timed with the grade's constraints on the
parasitics with the fill, in both modes at both corners. The path classes come from
``scripts/path_classes.tcl``::

    make pda133-path-classes CLASS_DEF=build/flow/results/ihp-sg13g2/pda/patch/6_final.def \
        CLASS_SPEF_DIR=build/fill-rc

==========  ===============  ============  ===========
Mode        Corner           Setup (ns)    Hold (ns)
==========  ===============  ============  ===========
func        slow_1p08V_125C  -0.349        +0.173
func        fast_1p32V_m40C  +2.238        +0.072
shift       slow_1p08V_125C  +1.889        +0.173
shift       fast_1p32V_m40C  +5.502        +0.072
==========  ===============  ============  ===========

Setup endpoints within 0.2 ns of failing, ``func`` at the slow corner, where TNS is -65.2 ns::

   -0.349     80  u_lane_N.u_sram_sum.u_macro -> u_lane_N.sum_rdata[]
   -0.344    128  u_lane_N.u_sram_sumsq.u_macro -> u_lane_N.sumsq_rdata[]
   -0.178     76  u_lane_N.u_sram_sum.u_macro -> u_lane_N.previous_sum_rdata[]
   -0.005     36  u_labeler.insert_first[] -> u_labeler.store_rank[][]
    0.103      6  u_labeler.insert_first[] -> u_labeler.gen_store[].u_gate.u_cell
    0.127      1  u_labeler.next_rank[] -> u_labeler.output_left[]

No other class comes within 0.2 ns in either mode. In ``shift`` the worst setup is the crossing
bound of 7.50 ns. Hold does not depend on the period, and its classes are those of run 30.

The worst path is the read of ``u_lane_3``'s sum SRAM::

    2.218   clock network delay (propagated)
    6.939   u_lane_3.u_sram_sum.u_macro/A_DOUT[4]   (slew 0.072, 9 fF)
    9.157   data arrival time
    1.770   clock network delay (propagated), the read-data flop
   -0.250   clock uncertainty
    0.111   clock reconvergence pessimism
   -0.323   library setup time
    8.809   data required time
   -0.349   slack (VIOLATED)

The SRAM's clock pin arrives 0.448 ns after its read-data flop's, because release 1.4 builds the
lane registers 0.3 ns early and the SRAM pins at the tree's latency. The paths into the SRAMs keep
at least +2.75 ns of setup at 7.50 ns (``A_ADDR``), and the paths out of the read-data flops
+0.290 ns (``sumsq_rdata`` to ``write_sumsq``). The plan's section on the grade takes these
figures: the SRAM clock pins are built early, not the flops late.
