Run 68: pdac from a clean checkout of 73051c2, signed off
=========================================================

``make pdac-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``73051c2`` with ``env -i``, from 17:12 to 17:42 UTC (1,781 s, exit 0). The RTL
reaches the APB domain with ``rst_n`` only through the handshake's synchronizer; the pixel port
registers are built 0.3 ns early (``flow/pdac.mk``).

::

    PASS  crossings    6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS pdac: 30 passed; not applicable: frozen, rebuilt, levels, record

The full-rate variant passed power and IR, fill-timing passed in both modes at both corners, and
every own check (reset domains among them), the placed check and the floorplan check passed.

=================================================  ==========================================
Figure                                             Run 68
=================================================  ==========================================
setup, slow_1p08V_125C, sign-off / with fill       +0.640 / +0.637 ns
hold, fast_1p32V_m40C, sign-off / with fill        +0.113 / +0.112 ns
hold, slow_1p08V_125C, sign-off                    +0.361 ns
port skew (sign-off)                               0.415 ns
half rate, slow_1p08V_125C (check-power)           F 8.613 mW, H 5.102 mW, 59.2%, 0.066 mW under 0.6 F
idle, slow_1p08V_125C (check-power)                6.1%
static IR drop (sign-off, full-rate variant)       0.029% (0.347 mV) over the workload, 0.044% (0.531 mV) at full rate
cells (sign-off)                                   28,532 synthesized, 43,287 placed, 937,798 um2
RTL compare points on random cycles                202 of 31,610
global-route overflow, final (flow)                1 tracks over the adjusted capacity
hold buffers inserted by the ECO                   2,735
final DEF sha256                                   5b793ed0...
=================================================  ==========================================

The final DEF, and every figure here, equal run 64's from commit 7a55ea9: the derivative's flow settings have the same values at both commits.
