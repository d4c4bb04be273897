Run 62: pda from the mended RTL, signed off from a clean checkout of 7a55ea9
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``7a55ea9`` with ``env -i``,
from 16:08 to 16:46 UTC (2,299 s, exit 0). The RTL has no sample of ``rst_n`` in the bridge; the
pixel port registers were built 0.3 ns early (``flow/config.mk`` at that commit).

- ``SIGNOFF PASS pda: 30 passed`` (the crossing check verified all six crossings, with no ``other``
  entry; the faults check planted three faults, ``reset_sample`` among them); the full-rate variant
  passed power and IR; fill-timing passed in both modes at both corners; every own check, the
  placed check and the floorplan check passed.
- Setup +0.529 ns at slow_1p08V_125C, hold +0.106 ns at fast_1p32V_m40C (sign-off's extraction);
  port skew 0.358 ns.
- check-power at slow_1p08V_125C: F = 8.771 mW, H = 5.254 mW, 59.9%, 0.009 mW under 0.6 F; idle
  7.1%. ``make power-table`` put 70 hold cells on the pixel inputs (``hold, capture``, 0.060 mW of
  2H - F), against none listed in run 51, and the clock trunk and the control's root tree 0.088 mW
  above run 51's.

The layout met every target, with the half-rate target's margin at 0.1% of it. Run 66 replaces it
(the pixel port registers built 0.4 ns early; run 65).
