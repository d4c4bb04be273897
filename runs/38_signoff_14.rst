Run 38: make signoff of release 1.4 from the tree of release 1.5
================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7f29a7e, with an empty build
folder and ``env -i`` with ``HOME`` set to an empty folder, from 23:35 UTC, after run 39 had
ended, so that no other sign-off ran beside it (run 40 and, from 00:12, run 41's flow did). This
is release 1.4 (grade ``pda``, 8.51 ns) built and signed off from the tree that also holds the
133 MHz grade, after the changes made for it: the shared constraints' scan port budget (the larger
of 3.4 ns and 40% of the period, 3.404 ns at 8.51 ns as before), the crossing bound as a variable,
the views named by grade, and the SRAM clock setting that only the grade's flow variables turn on.

The whole target passed in 3,681 s::

    PASS  frozen       14 of 14 items passed, 362 s
    PASS  lvs          10 of 10 items passed, 1015 s
    PASS  rtl          7 of 7 items passed, 1088 s
    PASS  drc          3 of 3 items passed, 1187 s
    PASS  routing      6 of 6 items passed, 1443 s
    SIGNOFF PASS pda: 30 passed; not applicable: rebuilt, levels, faults, record
    LAYOUT SUMS PASSED        (release 1.3's 6_final.def equals the recorded layout, 631a5d76...)
    PATCH PATHS PASSED
    PASS power, PASS ir       (full-rate variant, 86.727 mW)
    FILL TIMING PASSED
    OWN CHECKS PASSED         (power, gating, clocks, scan, xprop, tm2, fill, pins, patch compare)
    PLACED CHECK PASSED (twice), FLOORPLAN CHECK PASSED

Every other check of the command passed as well. The figures equal run 30's: setup +0.662 ns and
hold +0.060 ns in sign-off's extraction, 43.193 mW over the workload, 28,496 synthesized cells of
the current RTL; ``--record`` wrote the 23 ``pda`` rows of ``runs/signoff.csv`` with the values
they already held, so the file did not change. With fill (fill-timing): ``func`` setup +0.661 ns at
slow_1p08V_125C, hold +0.072 ns at fast_1p32V_m40C, ``shift`` setup +2.899 ns. Power at the slow
corner with fill: idle 6.0% and half rate 59.1% of full-rate capture. Clocks (check-clocks, with
fill): ``clk`` 1.786 to 2.163 ns at slow_1p08V_125C and 0.692 to 0.949 ns at fast_1p32V_m40C.
The scan check shifted through eight chains in 1,622 shifts (chain 1 holds 1,366 flops with
``STATUS`` bit 11's), and ``check-pins`` found release 1.4's 238 pins where
``flow/pin_places.tcl``, written from this layout, puts them.
