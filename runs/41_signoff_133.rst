Run 41: make pda133-signoff from a clean checkout, in one piece
===============================================================

``make pda133-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 45c3a3e, with an empty
build folder, from 00:12 UTC, started as run 39 was, with ``env -i`` and ``HOME`` unset, so that
the Makefile's own ``HOME`` under ``build`` served Magic. Run 38's later steps and run 40 ran
beside its first minutes; no other sign-off command ran beside its own.

The flow built the layout of runs 35 and 39 (final DEF SHA-256 ``196ed52c...``, equal). The whole
target passed in 3,212 s::

    PASS  slack        36 of 36 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  gatesim      20 of 20 items passed, 237 s
    PASS  ir           2 of 2 items passed, 705 s
    PASS  lvs          10 of 10 items passed, 987 s
    PASS  rtl          7 of 7 items passed, 1035 s
    PASS  drc          3 of 3 items passed, 1200 s
    PASS  routing      6 of 6 items passed, 1531 s
    SIGNOFF PASS pda133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS power, PASS ir       (full-rate variant, 98.098 mW)
    FILL TIMING PASSED
    OWN CHECKS PASSED         (power, gating, clocks, scan, xprop, tm2, fill, pins)
    PLACED CHECK PASSED (twice), FLOORPLAN CHECK PASSED

Every other check of the command (lock, design, size, structure, placement, bench, antenna,
parasitics, electrical, crossings, corners, coverage, grid, macros, mutants, exceptions, clocks,
constrained, sdc, power, goals) passed too. The figures equal runs 35 and 39: setup +0.382 ns
and hold +0.031 ns in sign-off's extraction, +0.349 ns and +0.051 ns with fill, shift setup
+1.849 ns with fill, power at the slow corner with fill 9.459, 5.636 and 0.619 mW (59.6% and
6.5%), 99.0% of flops gated, 1,621 shifts through eight chains, and the 238 pins on release 1.4's
places. The 23 ``pda133`` rows that ``--record`` wrote to ``runs/signoff.csv`` equal run 35's and
are the file's ``pda133`` rows.
