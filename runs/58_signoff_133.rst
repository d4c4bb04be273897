Run 58: pda133 with its pixel port registers built 0.5 ns early, from a clean checkout
======================================================================================

Run 50's layout of ``pda133`` met the half-rate target with 0.002 mW to spare (5.738 of 9.567 mW
at slow_1p08V_125C with fill). ``make pda133-power-table`` on that layout in the working tree put
72 hold cells on the pixel inputs ("hold, capture": 0.031 mW at full rate, 0.065 mW at half rate,
0.099 mW of 2H - F), where ``pda``, whose tree reaches its registers sooner, has none; release
1.5's layout had 53 (0.066 mW, run 43). They repair hold from the pixel ports, whose minimum input
delay is 0, to the pixel port registers, which the flow builds 0.3 ns before the tree's latency.
Building them 0.5 ns early (``PDA_PORT_CLOCK_EARLY = -0.5`` in ``flow/pda133.mk``) was tried in the
working tree from the floorplan on: ``signoff run --only parasitics,slack,electrical,clocks``
passed (setup +0.348 ns, hold +0.103 ns, port skew 0.420 ns against 0.5 ns), and the power check
read 5.683 of 9.556 mW (59.5%), 0.051 mW under 0.6 F, with 12 hold cells left on the pixel inputs
(0.000 mW of 2H - F). The change was committed as 0d2ba2a.

``make pda133-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 0d2ba2a, with an empty
build folder and ``env -i`` as in run 50, started at 14:08 UTC. The flow rebuilt the layout from
synthesis (final DEF SHA-256 ``6932ac1f08566f53...``, equal to the working tree's), and the whole
target passed in 2,148 s::

    PASS  gatesim      20 of 20 items passed, 155 s
    PASS  lvs          10 of 10 items passed, 644 s
    PASS  drc          3 of 3 items passed, 825 s
    PASS  rtl          7 of 7 items passed, 842 s
    PASS  routing      6 of 6 items passed, 1044 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 20 s
    SIGNOFF PASS pda133: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS power, PASS ir       (full-rate variant, 98.2 mW)
    FILL TIMING PASSED
    OWN CHECKS PASSED         (power, gating, clocks, scan, xprop, reset-domains, tm2, fill, pins)
    PLACED CHECK PASSED (twice), FLOORPLAN CHECK PASSED

Figures (sign-off's extraction, then with fill):

- timing: ``func`` setup +0.348 / +0.347 ns at slow_1p08V_125C and +2.276 / +2.244 ns at
  fast_1p32V_m40C, hold +0.392 / +0.414 ns and +0.103 / +0.106 ns; ``shift`` setup +2.058 / +1.838
  ns at slow_1p08V_125C, hold as in ``func``.
- ports (``make pda133-port-slacks`` in the clone): worst setup +0.556 ns at ``m_axis_tready``
  (slow), worst hold +0.154 ns at the APB inputs (fast); port skew 0.420 ns, at
  ``u_control.lane_clock_enable[2]``.
- clocks with fill: ``clk`` 1.546 to 2.416 ns at slow_1p08V_125C and 0.635 to 1.054 ns at
  fast_1p32V_m40C over 9,568 sinks, ``pclk`` 0.920 to 0.952 ns and 0.356 to 0.380 ns; mean on
  ``clk`` 2.239 ns at slow_1p08V_125C (sign-off); SRAM port A clock pins 0.41 to 0.53 ns and port B
  pins 0.68 to 0.77 ns before their earliest read-data flop (the flow's report after the tree).
- power at slow_1p08V_125C with fill: 9.556, 5.683 and 0.593 mW (59.5% and 6.2%; 0.6 F - H =
  0.051 mW); at typ_1p20V_25C 11.518, 6.844 and 0.724 mW (59.4% and 6.3%). Sign-off at
  typ_1p20V_25C: 48.7 mW over the workload, 98.2 mW over the full-rate window; static drop 0.036%
  (VSS 0.434 mV) over the workload and 0.061% (VSS 0.736 mV) at full rate.
- global route 21 tracks over the adjusted capacity, none over the full capacity; ECO 2,843 hold
  cells; 109,746 ``sg13g2_decap_8`` and 7,013 ``sg13g2_decap_4``; 98.9% of flops gated; scan shift
  through 8 chains (1,621 shifts); 28,455 cells synthesized, 42,974 placed (932,672 um2),
  utilization 52.50% at the floorplan and 55.5% final; 252 of 31,613 compare points of the RTL
  comparison rest on 20,000 random cycles.

``--record`` wrote the ``pda133`` rows of ``runs/signoff.csv``, which replace run 50's.
