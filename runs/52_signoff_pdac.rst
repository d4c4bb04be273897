Run 52: make pdac-signoff from a clean checkout, on the repaired RTL
====================================================================

``make pdac-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ea8fabe, with an empty build
folder and ``env -i`` as in run 50, started at 12:33 UTC beside the ends of runs 50 and 51. The
flow rebuilt the layout of run 49; the final DEF has SHA-256 ``1d939de76a772174...``, equal to
the working tree's. The whole target passed in 1,586 s::

    PASS  gatesim      20 of 20 items passed, 193 s
    PASS  lvs          10 of 10 items passed, 533 s
    PASS  drc          3 of 3 items passed, 666 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  rtl          7 of 7 items passed, 770 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 22 s
    SIGNOFF PASS pdac: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS power, PASS ir       (full-rate variant, 86.9 mW)
    FILL TIMING PASSED
    OWN CHECKS PASSED         (power, gating, clocks, scan, xprop, reset-domains, tm2, fill, pins,
                               pin-order, spares)
    PLACED CHECK PASSED (twice), FLOORPLAN CHECK PASSED

Figures (sign-off's extraction, then with fill):

- timing: ``func`` setup +0.681 / +0.680 ns at slow_1p08V_125C and +3.305 / +3.262 ns at
  fast_1p32V_m40C, hold +0.371 / +0.398 ns and +0.117 / +0.116 ns; ``shift`` setup +3.001 / +2.834
  ns at slow_1p08V_125C, hold as in ``func``.
- ports (``make pdac-port-slacks`` in the clone): worst setup +1.554 ns at ``m_axis_tready``
  (slow), worst hold +0.156 ns at the APB inputs (fast); port skew 0.368 ns.
- clocks with fill: ``clk`` 1.571 to 2.100 ns at slow_1p08V_125C and 0.640 to 0.899 ns at
  fast_1p32V_m40C over 9,568 sinks, ``pclk`` 0.569 to 0.588 ns and 0.224 to 0.247 ns; mean on
  ``clk`` 1.949 ns at slow_1p08V_125C (sign-off); clock pin slew 83.1 ps.
- power at slow_1p08V_125C with fill: 8.659, 5.140 and 0.522 mW (59.4% and 6.0%; 0.6 F - H =
  0.055 mW); at typ_1p20V_25C 10.420, 6.170 and 0.613 mW (59.2% and 5.9%). Sign-off at
  typ_1p20V_25C: 43.3 mW over the workload, 86.9 mW over the full-rate window; static drop 0.029%
  (VSS 0.346 mV) over the workload and 0.046% (VSS 0.553 mV) at full rate.
- 98.9% of flops gated; scan shift through 8 chains (1,621 shifts); die 3,466.08 x 990.36 um
  (3,432,667 um2); utilization at the floorplan 62.41%, final 66.2%; 28,496 cells synthesized,
  43,350 placed (938,293 um2); least free share over a spare group 11% on Metal2
  (``pixel_port_0``) and 25% on Metal3; 238 pins in release 1.4's order and offsets; 200 of
  31,613 compare points of the RTL comparison rest on 20,000 random cycles.

``--record`` wrote the ``pdac`` rows of ``runs/signoff.csv``.
