Run 63: pda133 from the mended RTL, from a clean checkout of 7a55ea9: port skew missed
========================================================================================

``make pda133-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``7a55ea9`` with ``env
-i``, from 16:08 to 16:46 UTC (2,296 s, exit 2). The pixel port registers were built 0.5 ns early
(``flow/pda133.mk`` at that commit).

- ``SIGNOFF FAIL pda133 (not signed off): 29 passed; failed: clocks``::

      FAIL  clocks       15 of 16 items passed, 318 s
              fail port_skew/func/slow_1p08V_125C/clk: 0.53441 ns (at most 0.5), u_capture.beat_pixels[22]$_DFF_PP0_/CLK at 1.698, mean 2.233; 51 of 142 port registers over

- Every other check passed, as did the full-rate variant, fill-timing and every own check: setup
  +0.405 ns, hold +0.099 ns; half rate 59.1% at slow_1p08V_125C.

Cause: the tree landed the pixel port registers about 0.53 ns before the mean arrival of the port
registers, where run 58 (release 1.7) had 0.42 ns with the same setting; at 0.5 ns the setting
leaves no room for the tree's spread. Run 65 tried 0.4 ns, and run 67 is the grade's layout with it.
