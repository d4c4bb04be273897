Run 50: make pda133-signoff from a clean checkout, on the repaired RTL
======================================================================

``make pda133-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 936c779, with an empty
build folder, started with ``env -i`` (``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``,
``TMPDIR`` and ``TERM`` alone) at 11:58 UTC. The flow rebuilt the layout of run 49 from synthesis;
the final DEF has SHA-256 ``895d87f9ddf54abf...``, equal to the working tree's. The sign-off
command ended in SIGNOFF PASS::

    PASS  gatesim      20 of 20 items passed, 152 s
    PASS  lvs          10 of 10 items passed, 565 s
    PASS  drc          3 of 3 items passed, 729 s
    PASS  rtl          7 of 7 items passed, 769 s
    PASS  routing      6 of 6 items passed, 932 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 30 s
    SIGNOFF PASS pda133: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check (lock, design, size, structure, placement, bench, antenna, crossings, parasitics,
electrical, slack, corners, equiv, grid, coverage, macros, mutants, exceptions, constrained,
clocks, sdc, power, ir) passed too. The faults check planted ``tests/faults/framing_double.patch``,
which the bench caught, and ``tests/faults/reset_domains.patch``, on which ``make
check-reset-domains`` printed RESET DOMAINS CHECK FAILED. The crossing check noted "listed with a
reason, and not verified: other/rst_n", the bridge's one-flop sample of ``rst_n``. Then the
full-rate variant (power and IR passed, 98.2 mW), FILL TIMING PASSED and OWN CHECKS PASSED (power,
gating, clocks, scan, xprop, reset-domains, tm2, fill, pins). The last step, ``make check-placed
check-floorplan``, ended in PLACED CHECK FAILED with 4 misses: the timer's check listed three
endpoints as unconstrained (``u_apb_bridge.compute_seen``, and the first stage of each handshake
reset synchronizer, whose D pins take a reset port), and its count line. Each is timed by the
constraints' maximum delay from the reset ports (+7.49 ns of slack on ``compute_seen`` in the
working tree's copy of the layout), so the check was corrected to count such endpoints as
constrained (commit ea8fabe); pulled into the same clone, ``make pda133-check-placed
pda133-check-floorplan`` passed (PLACED CHECK PASSED twice, FLOORPLAN CHECK PASSED, utilization at
the floorplan 52.50%). The target took 1,969 s up to its failure.

Figures (sign-off's extraction, then with fill):

- timing: ``func`` setup +0.370 / +0.368 ns at slow_1p08V_125C and +2.328 / +2.289 ns at
  fast_1p32V_m40C, hold +0.378 / +0.404 ns and +0.097 / +0.096 ns; ``shift`` setup +1.771 / +1.594
  ns at slow_1p08V_125C, hold as in ``func``.
- ports (``make pda133-port-slacks`` in the clone, sign-off's extraction): worst setup +0.666 ns
  at ``m_axis_tready`` (slow), worst hold +0.152 ns at the APB inputs (fast); port skew 0.238 ns.
- clocks with fill: ``clk`` 1.663 to 2.566 ns at slow_1p08V_125C and 0.666 to 1.058 ns at
  fast_1p32V_m40C over 9,568 sinks, ``pclk`` 0.923 to 0.957 ns and 0.357 to 0.381 ns; mean on
  ``clk`` 2.362 ns at slow_1p08V_125C (sign-off); clock pin slew 80.5 ps.
- power at slow_1p08V_125C with fill: 9.567, 5.738 and 0.664 mW (60.0% and 6.9%; 0.6 F - H =
  0.002 mW); at typ_1p20V_25C 11.533, 6.911 and 0.812 mW (59.9% and 7.0%). Sign-off at
  typ_1p20V_25C: 48.8 mW over the workload, 98.2 mW over the full-rate window; static drop 0.039%
  (VSS 0.463 mV) over the workload and 0.072% (VSS 0.861 mV) at full rate.
- 98.9% of flops gated; scan shift through 8 chains (1,621 shifts); 28,455 cells synthesized
  (9,668 registers), 43,291 placed (935,316 um2), utilization 55.6%; 196 of 31,613 compare points
  of the RTL comparison rest on 20,000 random cycles.

``--record`` wrote the ``pda133`` rows of ``runs/signoff.csv``.
