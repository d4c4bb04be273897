Run 69: port slacks, pictures, hand-off views and release runs of runs 66 to 68
================================================================================

In the clones of runs 66, 67 and 68 (commit ``73051c2``), with ``env -i``: ``make
[GRADE-]port-slacks``, ``make [GRADE-]power-table``, ``make [GRADE-]picture``, ``make
[GRADE-]views``, then ``signoff run signoff/GRADE.toml --release``.

Worst port slack by group, ``func``, sign-off's extraction (setup at slow_1p08V_125C, hold at
fast_1p32V_m40C, ns):

==================  ================  ================  ================
Group               pda               pda133            pdac
==================  ================  ================  ================
pixel inputs        +2.258 / +0.189   +1.649 / +0.208   +2.740 / +0.201
s_axis_tready       +3.704 / +0.228   +2.040 / +0.425   +3.459 / +0.320
result outputs      +3.202 / +0.189   +2.382 / +0.189   +3.202 / +0.189
m_axis_tready       +1.270 / +0.422   +0.510 / +0.411   +1.058 / +0.398
APB inputs          +9.812 / +0.156   +9.797 / +0.155   +9.749 / +0.154
APB outputs         +9.960 / +0.162   +9.809 / +0.164   +9.924 / +0.175
==================  ================  ================  ================

The views of each level were built from its final layout with the SPEF of the extraction with fill
and each read back: VIEW LAYOUT, VIEW LIB, VIEW TIMING (1,668 port figures and 476 pin capacitances
of each Liberty file), VIEW SDC (both modes), SCAN (8 chains, 1,621 shifts, 1,365 or 1,364 flops on
each ``clk`` chain and 115 on the ``pclk`` chain), VIEW NETLIST (10 bench runs and the scan shift on
the netlist) and VIEW SPARES (680 spare cells, none used) CHECK PASSED, and VIEWS BUILT. The least
free share of a layer's tracks over a spare group is 4% of Metal3 over ``analysis_6`` for ``pda``,
7% of Metal3 over ``control_1`` for ``pda133`` and 25% of Metal3 over ``analysis_7`` for ``pdac``
(``spare_room.txt``).

Release runs, each with the record check against its level's rows of runs 66 to 68::

    pda     PASS  record  25 of 25 items passed   SIGNOFF PASS pda: 31 passed       (1,215 s)
    pda133  PASS  record  25 of 25 items passed   SIGNOFF PASS pda133: 31 passed    (951 s)
    pdac    PASS  record  25 of 25 items passed   SIGNOFF PASS pdac: 31 passed      (885 s)

The first release run of ``pda133`` was stopped at 17:51 UTC, three release runs and a whole deck
having taken 44 GB of the machine's 47; it was run again alone from 17:59. The RTL comparisons left
206, 209 and 202 of 31,610 compare points on random cycles (206, 253 and 202 in runs 66 to 68):
which points the proofs settle within their time varies from run to run.
