Run 67: pda133 from a clean checkout of 73051c2, signed off
===========================================================

``make pda133-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``73051c2`` with ``env -i``, from 17:09 to 17:45 UTC (2,192 s, exit 0). The RTL
reaches the APB domain with ``rst_n`` only through the handshake's synchronizer; the pixel port
registers are built 0.4 ns early (``flow/config.mk``; ``flow/pda133.mk`` no longer sets it).

::

    PASS  crossings    6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS pda133: 30 passed; not applicable: frozen, rebuilt, levels, record

The full-rate variant passed power and IR, fill-timing passed in both modes at both corners, and
every own check (reset domains among them), the placed check and the floorplan check passed.

=================================================  ==========================================
Figure                                             Run 67
=================================================  ==========================================
setup, slow_1p08V_125C, sign-off / with fill       +0.368 / +0.239 ns
hold, fast_1p32V_m40C, sign-off / with fill        +0.118 / +0.124 ns
hold, slow_1p08V_125C, sign-off                    +0.388 ns
port skew (sign-off)                               0.414 ns
half rate, slow_1p08V_125C (check-power)           F 9.549 mW, H 5.666 mW, 59.3%, 0.063 mW under 0.6 F
idle, slow_1p08V_125C (check-power)                6.1%
static IR drop (sign-off, full-rate variant)       0.029% (0.350 mV) over the workload, 0.057% (0.680 mV) at full rate
cells (sign-off)                                   28,483 synthesized, 42,731 placed, 931,027 um2
RTL compare points on random cycles                253 of 31,610
global-route overflow, final (flow)                3 tracks over the adjusted capacity
hold buffers inserted by the ECO                   2,670
final DEF sha256                                   dc768d4a...
=================================================  ==========================================

The final DEF equals the trial layout of run 65. The port skew that failed run 63 (0.534 ns at 0.5 ns early) is 0.414 ns. Setup with the fill is 0.129 ns below sign-off's extraction here, against about 0.001 ns at the other levels; it stays met.
