Run 45: make pdac-signoff from a clean checkout
===============================================

``make pdac-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 4be3bae, with an empty
build folder, started with ``env -i`` and ``HOME`` unset (the Makefile's own ``HOME`` under
``build`` served Magic), at 02:43 UTC. The kit's extra rules (run 47) ran beside it on the working
tree's copy of the same layout, and the power tables of run 43 in the working tree.

The flow built the layout of run 42 again: the final DEF has SHA-256
``311d28a10b13e0eb9ce47c42c64b5fdb185f4b5693f994cbc4ca91e239cf3349`` in both. The whole target
passed in 2,808 s::

    PASS  slack        36 of 36 items passed, 203 s
    PASS  gatesim      20 of 20 items passed, 426 s
    PASS  power        4 of 4 items passed, 595 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  lvs          10 of 10 items passed, 1057 s
    PASS  rtl          7 of 7 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  routing      6 of 6 items passed, 1302 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS pdac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS power, PASS ir       (full-rate variant, 87.155 mW)
    FILL TIMING PASSED
    OWN CHECKS PASSED         (power, gating, clocks, scan, xprop, tm2, fill, pins, pin-order, spares)
    PLACED CHECK PASSED (twice), FLOORPLAN CHECK PASSED

Every other check of the command (lock, design, size, placement, structure, bench, antenna,
crossings, equiv, coverage, grid, parasitics, electrical, corners, macros, exceptions, clocks,
constrained, sdc, mutants) passed too; the goals check holds the die at 3,432,667 um2 against
3,450,000. The figures:

- timing (sign-off's extraction, then with fill): ``func`` setup +0.545 / +0.518 ns at
  slow_1p08V_125C and +3.165 / +3.137 ns at fast_1p32V_m40C, hold +0.386 / +0.402 ns and +0.110 /
  +0.114 ns; ``shift`` setup +3.291 / +3.097 ns at slow_1p08V_125C, hold as in ``func``. With fill
  the worst setup class is the labeler's ``table_closing`` to ``closing_slot`` (+0.518 ns), then
  the SRAM reads (+0.543 ns); no hold endpoint within 0.1 ns in either mode at either corner
  (``make pdac-path-classes``, run on the working tree's copy of the layout).
- clocks: mean arrival on ``clk`` 1.996 ns at slow_1p08V_125C and 0.881 ns at fast_1p32V_m40C,
  port skew 0.314 ns (limit 0.5), clock pin slew 87.1 ps (limit 150); with fill, ``clk`` 1.660 to
  2.253 ns and 0.700 to 0.933 ns over 9,568 sinks, ``pclk`` 0.787 to 0.822 ns and 0.307 to 0.342
  ns.
- power at slow_1p08V_125C with fill: 8.900, 5.266 and 0.536 mW (59.2% and 6.0%, 0.148 mW under
  the half-rate limit); at typ_1p20V_25C 10.706, 6.320 and 0.630 mW (59.0% and 5.9%). Sign-off at
  typ_1p20V_25C: 43.4 mW over the workload, 87.2 mW over the full-rate window; static drop VDD
  0.276 mV and VSS 0.369 mV (0.031%) over the workload, VDD 0.453 mV and VSS 0.554 mV (0.046%) at
  full rate.
- 99.0% of flops gated; scan shift through 8 chains (1,621 shifts); the floorplan check's
  utilization at the floorplan 62.41%; 238 pins in release 1.4's order and offsets; least free
  share over a spare group 25%.
- 28,496 cells synthesized, 43,328 placed (938,275 um2), utilization 66.2%; 254 of 31,610
  compare points of the RTL comparison rest on 20,000 random cycles.

``--record`` wrote 23 ``pdac`` rows to the clone's ``runs/signoff.csv``; they are this file's
``pdac`` rows.

After this run the comment of ``flow/pdac_place.tcl`` was corrected (the flow's final report step
removes the Metal3 blockages, so the final layout holds none); ``make pdac-fill`` in the working
tree then rebuilt the layout from placement with the same final DEF (SHA-256 ``311d28a1...``).
