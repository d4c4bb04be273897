Run 51: make signoff from a clean checkout, on the repaired RTL
===============================================================

``make signoff SIGNOFF_ARGS=--record`` for ``pda`` in a clean clone of commit 110895b, with an
empty build folder and ``env -i`` as in run 50, started at 12:13 UTC beside the end of run 50. The
flow rebuilt the layout of run 49 from synthesis of the current RTL at 8.51 ns on release 1.4's
outline and pins; the final DEF has SHA-256 ``1e74daf78cf2e96f...``, equal to the working tree's.
The sign-off command ended in SIGNOFF PASS::

    PASS  gatesim      20 of 20 items passed, 242 s
    PASS  lvs          10 of 10 items passed, 685 s
    PASS  drc          3 of 3 items passed, 814 s
    PASS  rtl          7 of 7 items passed, 842 s
    PASS  routing      6 of 6 items passed, 993 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 21 s
    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check passed too, as in run 50, and the crossing check noted the one-flop sample of
``rst_n`` as listed and not verified. Then the full-rate variant passed (86.9 mW), FILL TIMING
PASSED and OWN CHECKS PASSED (power, gating, clocks, scan, xprop, reset-domains, tm2, fill, pins).
``make check-placed check-floorplan`` ended in PLACED CHECK FAILED on the same three endpoints as
run 50; with the check of commit ea8fabe pulled into the clone, both passed (utilization at the
floorplan 52.49%). The target took 2,065 s up to its failure.

Figures (sign-off's extraction, then with fill):

- timing: ``func`` setup +0.740 / +0.736 ns at slow_1p08V_125C and +3.260 / +3.229 ns at
  fast_1p32V_m40C, hold +0.381 / +0.405 ns and +0.098 / +0.101 ns; ``shift`` setup +3.427 / +3.277
  ns at slow_1p08V_125C, hold as in ``func``.
- ports (``make port-slacks`` in the clone): worst setup +1.470 ns at ``m_axis_tready`` (slow),
  worst hold +0.141 ns at the APB inputs (fast); port skew 0.391 ns.
- clocks with fill: ``clk`` 1.605 to 2.112 ns at slow_1p08V_125C and 0.651 to 0.937 ns at
  fast_1p32V_m40C over 9,568 sinks, ``pclk`` 0.858 to 0.909 ns and 0.327 to 0.357 ns; mean on
  ``clk`` 1.976 ns at slow_1p08V_125C (sign-off); clock pin slew 91.8 ps.
- power at slow_1p08V_125C with fill: 8.622, 5.112 and 0.500 mW (59.3% and 5.8%; 0.6 F - H =
  0.061 mW); at typ_1p20V_25C 10.411, 6.165 and 0.611 mW (59.2% and 5.9%). Sign-off at
  typ_1p20V_25C: 43.3 mW over the workload, 86.9 mW over the full-rate window; static drop 0.027%
  (VSS 0.327 mV) over the workload and 0.047% (VDD 0.559 mV) at full rate.
- 98.9% of flops gated (9,645 of 9,748, the 80 spare flops counted as not gated); scan shift
  through 8 chains (1,621 shifts); 28,496 cells synthesized, 43,773 placed (943,867 um2),
  utilization 55.8%; 253 of 31,613 compare points of the RTL comparison rest on 20,000 random
  cycles.

``--record`` wrote the ``pda`` rows of ``runs/signoff.csv``.
