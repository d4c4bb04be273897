Run 9: routed layout with the leaf gates held beside their roots
=================================================================

The RTL of run 8 (gated SRAM port clocks, more leaf gates in the lanes) was taken from synthesis to
the ECO's GDS with ``make eco``, and the layout was signed off with ``--only timing,layout`` and
``--only drc,lvs``.

Cause and fix
-------------

On the RTL of run 8, without held cells, the leaf gates ended up to 500 um from their root gate in
lane 0 after the post-tree timing repair, which moves cells along late paths::

    u_lane_0.u_gate_base.u_cell sg13g2_slgcp_1 at 624.0 771.12 clk from clkbuf_leaf_4__00741_

Run 8 makes the root gates and the leaf gates of lanes and control firm before the tree
(``flow/clock_gates_hold.tcl``). ``flow/clock_gates.tcl`` now also makes every cell that it moves
firm once it is legalized, which adds the enable flops of the root gates and the buffers between
them, so that the gate's enable path stays short. The leaf gates of each lane stay within 42 um of
their root gate. The gated subtrees then start at the lane centre, the tree is longer, and its skew
rose from 210 to 236 ps, within what sign-off allows.

Results
-------

==================================  ====================  ===================
Figure                              Flow (own reports)    Sign-off
==================================  ====================  ===================
tree latency, slow (ps)             1,705 - 1,941         1,913 (mean)
tree latency, fast (ps)             733 - 960             838 (mean)
tree skew (ps)                      236                   219
clock buffers on ``clk``, levels    2,510, 15
leaf gates from their root (um)     33 to 42
setup after the tree, slow (ns)     +0.951
hold after the tree, fast (ns)      +0.100
hold buffers, tree and route        802 and 351
global route overflow (tracks)      45, all within the
                                    full capacity
setup at global route, slow (ns)    +0.947
router violations by pass           311, 22, 1, 0, 0, 0   0
antenna repair                      118 jumpers and 8
                                    diodes on 116 nets
ECO repairs                         none
setup, slow (ns)                    +0.960                +0.860
setup, fast (ns)                    +3.112                +3.148
hold, slow (ns)                     +0.168                +0.188
hold, fast (ns)                     +0.057                +0.036
port skew (ns)                                            0.130
clock slew (ps)                                           60
cell area (um2)                                           893,714
area with SRAMs (um2)               2,098,915             2,098,915
utilization                         55%                   54.5%
IR drop                             0.16%                 0.035%
==================================  ====================  ===================

Every SRAM clock pin arrives before the earliest flop that takes its read data, by 30 to 210 ps
in the ECO's report, for example::

    u_lane_3.u_sram_sumsq.u_macro            A_CLK 1.811 ns, earliest read-data flop 1.841 ns, ok

The flow's own figures are on nominal extraction, and sign-off's on maximum RC for setup and
minimum RC for hold, which explains the 100 ps of setup and 21 ps of hold between them. Every check
of ``--only timing,layout`` passed (15 checks, SIGNOFF PARTIAL for the groups left out).

The global route of this run overflowed the adjusted capacity by 45 tracks on 42 gcell edges, with
the tightest place at (2721.6, 547.2) um in the labeler, and detailed routing cleared it in its
third pass. The flow's stages took 60 s for the tree, 14 s for global routing and 5 s for detailed
routing with antenna repair on a loaded machine.

Decks
-----

LVS passed (10 of 10 items, 574 s), with the SRAMs as black boxes. Of DRC, the main, back-end and
well decks and four of the six parts of the extra rules ended with no marker. The parts
``extra0`` and ``extra4`` of the extra rules were still running after 100 minutes on one core each,
so the drc check has no verdict from this run.

Unchecked
---------

The RTL kept changing while the flow ran. The stages of one ``make eco`` all come from one RTL
state, and sign-off read the outputs of that run, whose checksums were compared before and after
it. The edit path of the ECO was last exercised in run 7, before its extraction was read back.
