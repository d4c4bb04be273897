Run 6: clock tree to the plan
=============================

The clock tree stage of run 4 left the six root gates where placement had put them, beside their
enable flops in ``u_control`` near the centre of the die. The lane 0 gate stood 1,370 um from its own
leaf gates, so most of the lane's clock wiring lay above the leaf gates and ran on every cycle of
capture. The tree builder also spent skew on slack::

    [INFO CTS-0901]  Latency 985.1 - 1872.1 ps, skew 887.0 ps, largest slew at a register 103.1 ps

Cause and fix
-------------

``flow/clock_gates.tcl`` now runs ahead of the tree (``PRE_CTS_TCL``). It moves each root gate, with
the flop that loads its enable and any buffers between them, to the mean place of the register and
SRAM clock pins below it, and places the leaf gates of the lanes and of the control root beside
their root gate. The analysis root keeps its leaf gates by their registers, because that root is
closed through capture and the labeler's gate enables have the least slack of its paths. The
skew is bounded by ``-max_skew 0.2`` in ``CTS_ARGS``. The reports of the stage now hold latency and
skew at both corners, slack by corner and the arrival of each SRAM clock pin against its earliest
read-data flop.

======================  ==========  ===================================
Root gate               Moved (um)  Registers and SRAM clock pins below
======================  ==========  ===================================
``u_gate_analysis``     639         7,774
``u_gate_control``      615         372
``u_gate_lane_0``       1,248       352
``u_gate_lane_1``       444         352
``u_gate_lane_2``       288         352
``u_gate_lane_3``       1,086       352
======================  ==========  ===================================

Results
-------

==================================  ===========  ===========
Figure                              Run 4        Run 6
==================================  ===========  ===========
tree latency, slow (ps)             985 - 1,872  1,965 - 2,172
tree skew, slow (ps)                887          207
clock buffers on ``clk``            2,534        1,802
levels                              14           13
setup WNS after repair, slow (ns)   +1.246       +0.972
hold, fast (ns)                     +0.100       +0.100
hold, slow (ns)                     not read     +0.195
hold buffers                        456          718
area with SRAMs (um2)               2,097,225    2,091,853
==================================  ===========  ===========

Every SRAM clock pin arrives 60 to 200 ps before the earliest flop that takes its read data, for
example::

    u_lane_3.u_sram_sum.u_macro              A_CLK 2.086 ns, earliest read-data flop 2.160 ns, ok

The latency is longer than in run 4 because the tree is balanced to the far lanes, about 1,800 um
from ``clk`` at the south centre. ``report_clock_skew`` counts the root gates as sinks and reads
about 2 ns, so the skew above is the tree builder's, and ``report_clock_latency`` gives 0.41 ns
between registers with derates.

Unchecked
---------

The power ratios that the placement of the leaf gates serves were not measured in this run.
