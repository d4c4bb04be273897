Run 16: half-rate power, fourth attempt: clock cells on the always-running nets sized to their load
===================================================================================================

Runs 8 and 13 (three attempts) left the half-rate target missed at 60.3% of full rate on the
layout that sign-off passed (run 14). This attempt is founded on the table of 2H - F of that layout
(run 13, step m), read cell by cell on the nets that run on every edge. The change is in the flow
only (commit cf1b234); the RTL is that of abbd901.

Reading of the table
--------------------

The three largest parts that run on every edge at both rates were the clock trunk (0.365 mW), the
tree below the control's root gate (0.203 mW) and the trees below the four lanes' root gates
(0.226 mW together). A walk of these nets in the final database of run 14 (tree cells, their
masters, the wire of each net and each cell's power from the per-instance report of the power
check) showed that much of this power was the internal power of cells far larger than their
loads. Examples at full rate:

- trunk: ``clkbuf_7_0_0_clk`` and ``clkbuf_7_1_0_clk``, two ``sg13g2_buf_16`` each driving one
  small buffer over 11 and 24 um of wire, 0.017 mW each, on the branch to the nine registers on the
  trunk;
- control root: ``clknet_leaf_11__00516_``, a ``sg13g2_buf_16`` driving eight registers, 0.025
  mW, and seven further cells of drive 8 or 16 with loads of one to six pins;
- lane 2 root: two ``sg13g2_buf_16`` and one ``sg13g2_buf_8``, each before a single leaf gate over
  3 to 15 um of wire, 0.045 mW of the tree's 0.077 mW.

The tree builder places these cells as delay to balance the leaf gates' branches; their size adds
power on every edge but is not needed for slew at such loads.

Change
------

``flow/clock_power.tcl``, sourced in the tree stage's hook after the tree is built and before the
timing repair, collects the clock buffers and inverters on the trunks of ``clk`` and ``pclk`` and
below the root gates that stay open through capture (``u_gate_control`` and ``u_gate_lane_*``,
down to their leaf gates; the analysis root gate rests through capture and is left out). From the
leaves upwards, so that each cell is judged with the loads that it keeps, each is sized to the
smallest cell of its kind (``sg13g2_buf_1`` to ``_16``, ``sg13g2_inv_1`` to ``_16``) that keeps
the slew at every pin of its net within ``PDA_ALWAYS_ON_SLEW`` = 0.15 ns at the slow corner. The
timing repair that follows restores setup and hold with the new arrivals. Flow log: "always-running
clock cells: 88, 60 sized down, area 1785.4 to 723.9 um2". Nothing else changed: the early
latencies stay at 0.3 ns (port skew limit, run 13 step m).

Result
------

Power check on the new layout (typical corner, parasitics that the check extracts from the
layout, the same method as the tables of run 13):

====================================  ============  ============
Figure                                Before        After
                                      (run 13, m)   (run 16)
====================================  ============  ============
F, standard cells (mW)                10.635        10.262
H, standard cells (mW)                6.412         6.025
H / F                                 60.3%         **58.7%**
2H - F (mW)                           2.189         1.788
allowed, 0.2 F (mW)                   2.127         2.052
idle / F                              7.7%          5.4%
====================================  ============  ============

Parts that changed, 2H - F in mW:

=================================  ==========  ==========
Part                               Before      After
=================================  ==========  ==========
clock trunk                        0.365       0.195
control root tree                  0.203       0.109
lane root trees (four)             0.226       0.093
lanes: hold cells                  0.048       0.052
labeler: hold cells                0.035       0.030
all standard cells                 2.189       1.788
=================================  ==========  ==========

Hold repair after the tree inserted 1,293 hold buffers (lanes 1,359 hold cells against 1,232
before); their power at half rate stays near half of full rate, so they add little to 2H - F.

Table of the new layout, largest parts first (``make power-table``)::

    Standard cells: F = 10.262 mW, H = 6.025 mW, H/F = 58.7%, 2H - F = 1.788 mW, allowed 0.2 F = 2.052 mW

    =============================  ======  ========  ========  ==========  ========
    Part                            Cells    F (mW)    H (mW)   2H-F (mW)     Share
    =============================  ======  ========  ========  ==========  ========
    flops, lanes                     1396     4.295     2.325       0.356     19.9%
    clock gate leaf, lanes             52     0.171     0.185       0.200     11.2%
    clock trunk, all                   32     0.195     0.195       0.195     10.9%
    repair, lanes                    1329     0.324     0.228       0.131      7.3%
    logic, lanes                     4670     0.820     0.472       0.124      6.9%
    flops, capture                     67     0.334     0.228       0.122      6.8%
    gated tree root, gate_control      26     0.109     0.109       0.109      6.1%
    port buffer, capture               51     0.015     0.037       0.060      3.3%
    hold, lanes                      1359     0.719     0.385       0.052      2.9%
    flops, control                    140     0.041     0.043       0.045      2.5%
    gated tree leaf, lanes            398     2.679     1.357       0.036      2.0%
    flops, labeler                   3445     0.057     0.044       0.031      1.7%
    hold, labeler                     136     0.045     0.038       0.030      1.7%
    gated tree root, gate_lane_2       11     0.027     0.027       0.027      1.5%
    gated tree root, gate_lane_1        8     0.024     0.024       0.024      1.3%
    gated tree root, gate_lane_0        6     0.021     0.021       0.021      1.2%
    logic, capture                     49     0.006     0.013       0.021      1.2%
    gated tree root, gate_lane_3        5     0.021     0.021       0.021      1.2%
    =============================  ======  ========  ========  ==========  ========

Timing
------

``signoff run signoff/pda.toml --only slack,clocks,electrical`` on this layout (before the whole
run): all three passed. Setup +0.621 ns (+0.688 before), hold +0.059 ns at the fast corner
(+0.061 before). Port skew on ``clk`` rose from 0.303 to 0.396 ns against 0.5 ns at the slow
corner: the trunk registers (the root gates' enables, which read ports) now arrive 0.40 ns before
the mean of the port registers, because the smaller cells on their branch are faster. Clock pin
slew at the typical corner is at most 87.4 ps against 150 ps.

No constraint, uncertainty, derate or repair margin was changed for this attempt: the setup
slack fell by 0.067 ns and the port skew rose by 0.093 ns as results of the new arrivals, and both
stay within their limits.

The whole sign-off of this layout, from a clean checkout, is run 17.
