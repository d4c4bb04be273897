Run 64: pdac from the mended RTL, signed off from a clean checkout of 7a55ea9
===============================================================================

``make pdac-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``7a55ea9`` with ``env -i``,
from 16:34 to 16:56 UTC (1,349 s, exit 0), the pixel port registers 0.3 ns early.

- ``SIGNOFF PASS pdac: 30 passed``; full-rate power and IR, fill-timing, every own check (pin order
  and spare room among them), the placed and floorplan checks passed.
- Setup +0.640 ns, hold +0.113 ns (sign-off's extraction); +0.637 and +0.112 ns with fill. Port skew
  0.415 ns.
- check-power at slow_1p08V_125C: F = 8.613 mW, H = 5.102 mW, 59.2%, 0.066 mW under 0.6 F; idle
  6.1%.
- RTL comparison: 202 of 31,610 compare points on 20,000 random cycles.
- Final DEF sha256 ``5b793ed0...``. Commit ``73051c2`` sets the derivative's 0.3 ns in
  ``flow/pdac.mk`` itself, since ``flow/config.mk`` moves to 0.4 ns; run 68 rebuilds it from the
  later commit.
