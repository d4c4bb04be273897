Run 66: pda from a clean checkout of 73051c2, signed off
========================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``73051c2`` with ``env -i``, from 17:09 to 17:45 UTC (2,186 s, exit 0). The RTL
reaches the APB domain with ``rst_n`` only through the handshake's synchronizer; the pixel port
registers are built 0.4 ns early (``flow/config.mk``).

::

    PASS  crossings    6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, record

The full-rate variant passed power and IR, fill-timing passed in both modes at both corners, and
every own check (reset domains among them), the placed check and the floorplan check passed.

=================================================  ==========================================
Figure                                             Run 66
=================================================  ==========================================
setup, slow_1p08V_125C, sign-off / with fill       +0.575 / +0.574 ns
hold, fast_1p32V_m40C, sign-off / with fill        +0.111 / +0.112 ns
hold, slow_1p08V_125C, sign-off                    +0.383 ns
port skew (sign-off)                               0.392 ns
half rate, slow_1p08V_125C (check-power)           F 8.732 mW, H 5.193 mW, 59.5%, 0.046 mW under 0.6 F
idle, slow_1p08V_125C (check-power)                6.9%
static IR drop (sign-off, full-rate variant)       0.032% (0.378 mV) over the workload, 0.048% (0.575 mV) at full rate
cells (sign-off)                                   28,532 synthesized, 43,188 placed, 936,370 um2
RTL compare points on random cycles                206 of 31,610
global-route overflow, final (flow)                7 tracks over the adjusted capacity
hold buffers inserted by the ECO                   2,692
final DEF sha256                                   3e77e8f8...
=================================================  ==========================================

The final DEF equals the trial layout of run 65. Against run 62 (pixel port registers 0.3 ns early), the hold cells on the pixel inputs fell from 70 to 48 (0.060 to 0.030 mW of 2H - F, ``make power-table``, run 69) and the half-rate margin is 0.046 mW in place of 0.009 mW.
