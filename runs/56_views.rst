Run 56: hand-off views of the three levels
==========================================

In the clones of runs 51, 50 and 52, after each level's sign-off run and its extraction with fill:
``make views`` for ``pda`` (commit ea8fabe pulled into the clone of commit 110895b, which changes
no input of the layout or of the views), ``make pda133-views`` (the same, in the clone of commit
936c779) and ``make pdac-views`` (commit ea8fabe), each with ``env -i``. Each built every view from
its final layout, with the SPEF of the sign-off extraction with the fill (``*C_UNIT`` 1.12 and 0.88
PF as that extraction scales its corners), and read each back::

    VIEW LAYOUT CHECK PASSED: the LEF and the GDS match build/flow/results/ihp-sg13g2/pda/fill/6_final.def
    VIEW LIB CHECK PASSED: 238 pins alike in the LEF and 2 Liberty models, timed through the block at each corner
    VIEW TIMING CHECK PASSED: 1668 port figures and 476 pin capacitances of pda_slow_1p08V_125C.lib within tolerance
    VIEW TIMING CHECK PASSED: 1668 port figures and 476 pin capacitances of pda_fast_1p32V_m40C.lib within tolerance
    VIEW SDC CHECK PASSED: func: the netlist, SPEF and SDC read together, and give the layout's slacks at slow_1p08V_125C within 0.001 ns
    VIEW SDC CHECK PASSED: shift: the netlist, SPEF and SDC read together, and give the layout's slacks at slow_1p08V_125C within 0.001 ns
    SCAN CHECK PASSED: 8 chains, 1621 shifts
    VIEW NETLIST CHECK PASSED: 10 bench runs and the scan shift pass on pda.v
    VIEW SPARES CHECK PASSED: 680 spare cells listed, 0 used, the others with inputs tied and outputs open
    VIEWS BUILT in build/views

``pda133`` and ``pdac`` printed the same lines with their own files (``pda133.v``,
``pdac_slow_1p08V_125C.lib`` and so on) and ended in VIEWS BUILT in ``build/pda133/views`` and
``build/pdac/views``. The GDS files' top cells hold these fill shapes, as many on each layer as the
DEF holds: ``pda`` 722,352 (31,493 to 216,141 by layer), ``pda133`` 716,175, ``pdac`` 523,656.
Each LEF has 240 pins (the two supply pins with 103 straps on TopMetal1, 95 for ``pdac``, 137
signal pin shapes on Metal2 and 101 on Metal3) and obstructions on Metal1 to TopMetal1; the cell name in the LEF,
Liberty and netlist is ``pda`` at every level. The scan chains hold 1,365 flops (four chains) and
1,364 (three) on ``clk`` and 116 on ``pclk``, so a load takes 1,365 shifts. ``pda.gds`` is 106 MB.
