Run 46: release run and hand-off views of the compact derivative
================================================================

In the clone of run 45 (commit 4be3bae), ``signoff run signoff/pdac.toml --release --out
build/pdac/signoff-release`` with ``env -i``, and then ``make pdac-views``.

The release run started at 03:13 UTC, when run 45's sign-off command had ended and its make
process was running the full-rate variant, the timing with fill and the own checks on the same
layout. It ended after 1,182 s::

    PASS  lvs          10 of 10 items passed, 952 s
    PASS  rtl          7 of 7 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pdac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 25 figures with the ``pdac`` rows that run 45 had written. As for the
other levels, the release leaves out the kit's extra DRC rules, which a release of over 10,000
cells does not run; run 47 runs them.

``make pdac-views`` (03:32 UTC, after run 45's extraction with fill, 60 s) built every view from
the final layout with the SPEF of the sign-off extraction with the fill and read each back::

    VIEW LAYOUT CHECK PASSED: the LEF and the GDS match build/pdac/flow/results/ihp-sg13g2/pda/fill/6_final.def
    VIEW LIB CHECK PASSED: 238 pins alike in the LEF and 2 Liberty models, timed through the block at each corner
    VIEW TIMING CHECK PASSED: 1664 port figures and 476 pin capacitances of pdac_slow_1p08V_125C.lib within tolerance
    VIEW TIMING CHECK PASSED: 1664 port figures and 476 pin capacitances of pdac_fast_1p32V_m40C.lib within tolerance
    VIEW SDC CHECK PASSED: func: the netlist, SPEF and SDC read together, and give the layout's slacks at slow_1p08V_125C within 0.001 ns
    VIEW SDC CHECK PASSED: shift: the netlist, SPEF and SDC read together, and give the layout's slacks at slow_1p08V_125C within 0.001 ns
    SCAN CHECK PASSED: 8 chains, 1621 shifts
    VIEW NETLIST CHECK PASSED: 10 bench runs and the scan shift pass on pdac.v
    VIEW SPARES CHECK PASSED: 680 spare cells listed, 0 used, the others with inputs tied and outputs open

The files, in ``build/pdac/views``: ``pdac.gds`` (89.5 MB), ``pdac.lef``, ``pdac.v`` and
``pdac_scan_chains.txt``, ``pdac_slow_1p08V_125C.lib`` and ``pdac_fast_1p32V_m40C.lib``,
``pdac_slow.spef`` and ``pdac_fast.spef`` (the extraction with fill, ``*C_UNIT`` 1.12 and 0.88 PF
as the sign-off extraction scales its corners), ``pdac_func.sdc`` and ``pdac_shift.sdc``, and
``pdac_spare_cells.txt``. The cell name in the LEF, Liberty and netlist is ``pda``, as in the other
levels. The chains hold 1,365 flops (four chains) and 1,364 (three) on ``clk`` and 115 on
``pclk``, so a load takes 1,365 shifts.
