Run 65: pixel port registers 0.4 ns early, trial layouts of pda and pda133
==========================================================================

In working clones of commit ``7a55ea9`` with ``PDA_PORT_CLOCK_EARLY = -0.4`` (in ``flow/config.mk``
for ``pda``, in ``flow/pda133.mk`` for ``pda133``), ``make final`` (``make pda133-final``), then
``signoff run ... --only clocks,slack,electrical,power`` and ``make check-power power-table`` on
the extraction of that run. Not sign-off runs: they judged the two faults of runs 62 and 63.

=========  ==========  ========  ========  ================================  ==========
Level      Port skew   Setup     Hold      Half rate, slow_1p08V_125C        Final DEF
=========  ==========  ========  ========  ================================  ==========
pda        0.392 ns    +0.575    +0.111    F 8.732, H 5.193 mW: 59.5%,       3e77e8f8
                                           0.046 mW under 0.6 F
pda133     0.414 ns    +0.368    +0.118    F 9.549, H 5.666 mW: 59.3%,       dc768d4a
                                           0.063 mW under 0.6 F
=========  ==========  ========  ========  ================================  ==========

``pda``'s power table lists 48 hold cells on the pixel inputs (``hold, capture``, 0.030 mW of 2H -
F), against 70 (0.060 mW) in run 62. Both settings went into commit
``73051c2``; runs 66 and 67 are the layouts from a clean checkout of it.
