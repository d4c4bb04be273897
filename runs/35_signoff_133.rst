Run 35: make pda133-signoff from a clean checkout
=================================================

``make pda133-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 2b05464, with an empty
build folder and an empty HOME (``env -i``), from 21:22 UTC. The flow synthesized the current RTL
at 7.50 ns and built the grade's layout with its pins placed by ``flow/pin_places.tcl``, the second
layout of the grade (the first, run 34, had its pins elsewhere on the same edges).

The sign-off command ran to its end and passed::

    PASS  equiv        6 of 6 items passed, 152 s
    PASS  gatesim      20 of 20 items passed, 309 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  rtl          7 of 7 items passed, 1185 s
    PASS  lvs          10 of 10 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 1487 s
    PASS  routing      6 of 6 items passed, 1809 s
    SIGNOFF PASS pda133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, bench, structure, placement, antenna, crossings, coverage,
parasitics, electrical, corners, grid, macros, mutants, exceptions, constrained, clocks, sdc,
power, goals) passed too. ``equiv`` compared the layout with the grade's own synthesized netlist
and ``rtl`` with the current RTL, 254 of 31,610 compare points on 20,000 random cycles with no
difference. gatesim ran the ten runs at 7.50 ns on both netlists from three random starts and
all ones. Coverage is 99.8% of lines and 99.2% of branches, and every drawn mutant was caught.
``runs/signoff.csv`` holds the run's ``pda133`` rows.

The make process of the target was stopped 1,236 s after the start by a kill aimed at another run
on the machine, while the sign-off command was running; the command itself ran on and finished,
but the target's later steps did not start. They were run from 22:10 in the same clone as targets
of their own, in the target's order, and all passed (971 s)::

    make pda133-ir-fullrate        PASS power, PASS ir (98.1 mW; VDD 0.537 mV, VSS 0.613 mV, 0.051%)
    make pda133-fill-timing        FILL TIMING PASSED
    make pda133-own-checks         OWN CHECKS PASSED (power, gating, clocks, scan, xprop, tm2, fill, pins)
    make pda133-check-placed       PLACED CHECK PASSED (func and shift)
    make pda133-check-floorplan    FLOORPLAN CHECK PASSED

``make pda133-own-checks-cases`` then found that check-pins-case passed on this layout, whose
pins the floorplan marks FIXED where release 1.4's are PLACED, so the case's edit did not apply.
The case was corrected in commit 7f29a7e and fails on both grades now; the other seven cases
failed as they must.

==================================  ===============  ===============
Figure                              Sign-off         With fill
==================================  ===============  ===============
setup, func, slow_1p08V_125C        +0.382 ns        +0.349 ns
hold, func, fast_1p32V_m40C         +0.031 ns        +0.051 ns
hold, func, slow_1p08V_125C         +0.132 ns        +0.197 ns
setup, shift, slow_1p08V_125C       +2.068 ns        +1.849 ns
port skew, slow_1p08V_125C          0.388 ns
clock latency, mean                 2.401 ns
synthesized cells                   28,486
placed cells                        40,021
cell area                           909,180 um2
utilization                         54.9%
power, workload, typ_1p20V_25C      48.6 mW
IR drop, workload                   VDD 0.288 mV, VSS 0.409 mV (0.034%)
==================================  ===============  ===============

The worst setup path is the read of ``u_lane_2``'s sum-of-squares SRAM into ``sumsq_rdata[23]``,
and the worst hold path the write data ``u_lane_3.write_sumsq[12]`` into its SRAM's ``B_DIN``.
The ECO stage's own extraction gave +0.380 ns of setup and +0.036 ns of hold, and the stage repairs
violations only, so it changed nothing. Hold at the fast corner therefore stands below the 0.1 ns
margin that the flow's repair before routing aimed at.

Power at the slow corner, with the fill (check-power):

=========  =========  =========  ==========
Phase      Cells      Share      Limit
=========  =========  =========  ==========
full rate  9.459 mW
half rate  5.636 mW   59.6%      60%
idle       0.619 mW   6.5%       15%
=========  =========  =========  ==========

2H - F is 1.813 mW against 0.2 F = 1.892 mW, a margin of 0.079 mW. At typ_1p20V_25C the shares
are 6.7% and 59.6%. The gated-flop share is 99.0%, and a load of the scan chains takes 1,621
shifts.

Clocks with the fill (check-clocks): ``clk`` from 1.624 to 2.616 ns at slow_1p08V_125C and 0.648
to 1.059 ns at fast_1p32V_m40C over 9,568 sinks, ``pclk`` 0.604 to 0.638 ns and 0.231 to 0.262
ns. The spread on ``clk`` holds the SRAM clock pins, built 0.8 ns early, and the registers built
0.3 ns early. The tree's report gives each SRAM clock pin 0.47 to 0.83 ns ahead of its earliest
read-data flop.
