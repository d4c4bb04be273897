Run 34: the first layout of the 133 MHz grade
=============================================

``make pda133-fill`` in the working tree of commit d4bb030: synthesis of the current RTL at 7.50
ns, the flow of release 1.4 with the grade's constraints and ``PDA_SRAM_CLOCK_EARLY = -0.8``, the
ECO stage and fill, then the sign-off command's timing group (``signoff run
signoff/pda133.toml --only timing``) and the power check on that run's extraction with the fill.
This is the first of the three attempts that the grade allows, and it met timing.

==========================  ===============  ==========  =========  ========================
Step                        Setup (ns)       Hold (ns)   Overflow   Note
==========================  ===============  ==========  =========  ========================
synthesis                   -2.585, ideal    n/a         n/a        28,494 cells, 9,667 flops
placement                   -0.052, ideal    -0.682      n/a        54% utilization
clock tree                  +0.402           +0.100      n/a        flow's estimate
global route                +0.413           +0.100      42         flow's estimate
detailed route              +0.41            n/a         n/a        0 router DRC
ECO                         n/a              n/a         n/a        nothing to repair
sign-off, func              +0.427 slow      +0.048 fast n/a        no fill in its extraction
sign-off, shift             +1.415 slow      +0.048 fast n/a
==========================  ===============  ==========  =========  ========================

The SRAM clock pins came out 0.50 to 0.80 ns ahead of their earliest read-data flop (the tree's
report, ``cts_sram_clock.txt``)::

    u_lane_0.u_sram_sum.u_macro              A_CLK 1.702 ns, earliest read-data flop 2.206 ns, ok
    u_lane_0.u_sram_sum.u_macro              B_CLK 1.718 ns, earliest read-data flop 2.462 ns, ok
    u_lane_3.u_sram_sumsq.u_macro            A_CLK 1.682 ns, earliest read-data flop 2.193 ns, ok

The worst setup path is still the SRAM read (``u_lane_0.sum_rdata``), now with +0.41 ns in the
flow, as the plan expected. The labeler's ``insert_first`` paths, at -0.005 ns on release 1.4's
layout, were sized by synthesis and repair at 7.50 ns and do not appear among the worst. Hold
repair placed 557 delay cells against 920 in release 1.4. The SRAM inputs' hold checks moved
earlier with their clock; how the difference divides among the endpoints was not counted.

Global routing left 42 tracks of overflow on 37 edges (26 on Metal3, 12 on Metal5), all in the
labeler at x 2,740 to 2,860 um, where release 1.4 had 1. Detailed routing ended with no violation
in under five minutes, so no placement change was made for it.

The sign-off command's timing group failed one item of its ``sdc`` check::

    FAIL  sdc          21 of 23 items passed, 179 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: [0, 3] ns against the
            mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.4)

The scan ports on ``clk`` were timed at 40% of the period in ``func``, 3.40 ns at 8.51 ns but 3.00
ns at 7.50 ns, below the 3.4 ns of the ``*`` port entry. The constraints now take the larger of the
two, which leaves release 1.4's value (3.404 ns) as it was.

The power check on the sign-off timing run's extraction with the fill, at the slow corner:

=========  =========  =========  ==========  ===========
Phase      Cells      Share      Limit       Release 1.4
=========  =========  =========  ==========  ===========
full rate  9.437 mW
half rate  5.621 mW   59.6%      60%         59.1%
idle       0.613 mW   6.5%       15%         6.0%
=========  =========  =========  ==========  ===========

2H - F is 1.805 mW against 0.2 F = 1.887 mW, a margin of 0.082 mW against release 1.4's 0.144 mW.
Full rate came out 0.232 mW below release 1.4's figure scaled to 7.50 ns (9.669 mW) and half rate
0.095 mW below it. Power that follows the beats weighs twice as much at full rate as at half rate,
so taking it out raises the share. The 363 fewer hold cells are likely part of it, but the two
layouts were not compared part by part. ``make power-table`` puts the largest parts of 2H - F in the
lanes' flops (0.369 mW), the clock trunk (0.196 mW) and the lanes' leaf gates (0.172 mW).
