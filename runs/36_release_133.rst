Run 36: release run and hand-off views of the 133 MHz grade
===========================================================

In the clone of run 35 (commit 2b05464), ``signoff run signoff/pda133.toml --release --out
build/pda133/signoff-release`` and ``make pda133-views``.

The release run started at 21:43 UTC, when run 35's make process had been stopped while its
sign-off command was still running, so the two ran side by side on the same layout. It ended
after 1,343 s::

    PASS  rtl          7 of 7 items passed, 993 s
    PASS  drc          3 of 3 items passed, 1085 s
    PASS  routing      6 of 6 items passed, 1336 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pda133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 25 figures with the ``pda133`` rows that run 35's sign-off command had
written by then. As for release 1.4, the release leaves out the kit's extra DRC rules, which a
release of over 10,000 cells does not run; run 37 runs them.

``make pda133-views`` first ran at 21:43 as well, before the extraction with fill existed, so its
SPEF files were the kit's extraction without fill. It was run again at 22:26, after ``make
pda133-fill-timing`` had written that extraction, and built every view from the final layout with
the SPEF of the sign-off extraction with the fill (45 s)::

    VIEW LAYOUT CHECK PASSED: the LEF and the GDS match build/pda133/flow/results/ihp-sg13g2/pda/fill/6_final.def
    VIEW LIB CHECK PASSED: 238 pins alike in the LEF and 2 Liberty models, timed through the block at each corner
    VIEW TIMING CHECK PASSED: 1664 port figures and 476 pin capacitances of pda133_slow_1p08V_125C.lib within tolerance
    VIEW TIMING CHECK PASSED: 1664 port figures and 476 pin capacitances of pda133_fast_1p32V_m40C.lib within tolerance
    VIEW SDC CHECK PASSED: func: the netlist, SPEF and SDC read together, and give the layout's slacks at slow_1p08V_125C within 0.001 ns
    VIEW SDC CHECK PASSED: shift: the netlist, SPEF and SDC read together, and give the layout's slacks at slow_1p08V_125C within 0.001 ns
    VIEW NETLIST CHECK PASSED: 10 bench runs and the scan shift pass on pda133.v
    VIEW SPARES CHECK PASSED: 680 spare cells listed, 0 used, the others with inputs tied and outputs open
    VIEWS BUILT in build/pda133/views

The files are ``pda133.gds``, ``pda133.lef``, ``pda133.v``, ``pda133_scan_chains.txt``,
``pda133_spare_cells.txt``, ``pda133_slow_1p08V_125C.lib``, ``pda133_fast_1p32V_m40C.lib``,
``pda133_slow.spef``, ``pda133_fast.spef``, ``pda133_func.sdc`` and ``pda133_shift.sdc``. The cell
in the LEF, Liberty and netlist is ``pda``, as in release 1.4. The chains hold 1,365, 1,365,
1,365, 1,365, 1,364, 1,364 and 1,364 flops on ``clk`` and 115 on ``pclk``, 9,667 of the 9,747
flops, the 80 spare flops left out. None of the 680 spare cells is used. Over the spare groups
the least free share of tracks is 16% of Metal2 and 7% of Metal3 over ``analysis_9``, and 7% of
Metal3 over ``lane0_1``.

``make pda133-check-view-timing-case``, ``pda133-check-view-spares-case`` and
``pda133-check-view-layout-case`` then failed on their edited Liberty file, listing and GDS, as
they must.
