Run 27: make signoff from a clean checkout, release 1.3 layout
==============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ca5afee, with an empty build
folder and an empty HOME, on 8 threads. ``make signoff`` now builds the filled layout, runs the
whole sign-off command, its full-rate variant, the extraction with fill and the timing on it
(``make fill-timing``), then the own checks, among them the new check of the fill, and the placed
and floorplan checks. It ended with exit status 0 after 2,670 s. Its figures are committed in
``runs/signoff.csv``. The final DEF equals that of the working build of runs 24 and 26 byte for
byte, with the same decoupling cells (flow log: 111,205 ``sg13g2_decap_8``, 7,038
``sg13g2_decap_4``, 9,702 ``sg13g2_fill_1``, 8,148 ``sg13g2_fill_2``).

The same target had run before in a fresh clone of commit e01a6cd, whose layout is the same but
for the fill's cell in the GDS (see run 26). It ended with exit status 0 after 2,515 s, with the
same figures in every check and file compared (sign-off's and the full-rate variant's figures but
for the RTL simulation's time, ``runs/signoff.csv``, the fill extraction, the timing with fill and
the power check). Its views then failed ``check-view-layout`` ("MISS  GDS: metal fill {}, the
layout holds {'Metal1': 31502, ...}"), because the GDS held the fill in a cell under the top cell,
which commit ca5afee changed. A still earlier attempt on commit f0a7cbc was stopped when run 25
found the fill spacing markers; some of its last lines, written as it stopped, stand in the log of
the e01a6cd run.

Sign-off command
----------------

``SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with
``lock`` passed (2 of 2 items). ``record`` wrote 23 figures. Times of the slower checks (s, from
the start of the run)::

    PASS  slack        36 of 36 items passed, 128 s
    PASS  power        4 of 4 items passed, 321 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  lvs          10 of 10 items passed, 795 s
    PASS  rtl          7 of 7 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1033 s
    PASS  routing      6 of 6 items passed, 1234 s

Every figure equals run 21's except those that the decoupling cells move: the workload's power at
typ_1p20V_25C rose from 43.10 to 43.19 mW, of it leakage from 0.014 to 0.104 mW, and the IR drop
moved (below). The command's extraction reads no fill, so its slack (+0.662 ns setup at
slow_1p08V_125C, +0.058 ns hold at fast_1p32V_m40C), its port skew (0.254 ns) and its wire
capacitance are those of run 21. The DRC, LVS and routing checks read the fill: the routing check
passed with 723,458 fill shapes in the database (no short, no opens, no router marker), and DRC
and LVS passed on the filled GDS. The RTL comparison proved 9,424 of 9,678 register next states and left 254 to 64 random runs
of 20,000 cycles, as in run 21.

Full-rate variant (``make ir-fullrate``): power 86.72 mW at typ_1p20V_25C (86.63 in run 21).

===========  ======================  ======================  ======================
Rail         Whole workload, run 27  Full rate, run 27       Full rate, run 21
===========  ======================  ======================  ======================
VDD          0.032%, 0.380 mV        0.065%, 0.775 mV        0.030%, 0.362 mV
VSS          0.027%, 0.322 mV        0.046%, 0.551 mV        0.059%, 0.711 mV
===========  ======================  ======================  ======================

The worst VDD node moved to ``clkbuf_leaf_2__00627_`` at (2,307.43, 298.18) and the worst VSS
node to ``load_slew10286`` at (1,790.91, 52.71). The power rose by 0.1%, so the rise on VDD comes
from how the drop is now distributed over the rails with the decoupling cells on them, which was
not analysed further. The limit is 3% per rail.

Timing with fill
----------------

``make fill-rc``: "fill extraction: equals the sign-off run's without fill". At the slow corner::

    nets                                count   C before    C after   change  Cc before   Cc after
    clock nets                           2743     43.464     44.362    2.06%      0.890      0.890
    other signal nets                   37584    370.505    398.271    7.49%    100.029     99.874
    20 largest signal nets                 20      5.381      5.908    9.78%      1.918      1.929

``make fill-timing``::

    TIMING func slow_1p08V_125C setup 0.6617 hold 0.1570 nofill
    TIMING func slow_1p08V_125C setup 0.6611 hold 0.1799 fill
    TIMING func fast_1p32V_m40C setup 3.3117 hold 0.0577 nofill
    TIMING func fast_1p32V_m40C setup 3.2541 hold 0.0724 fill
    TIMING shift slow_1p08V_125C setup 3.0583 hold 0.1570 nofill
    TIMING shift slow_1p08V_125C setup 2.8994 hold 0.1799 fill
    TIMING shift fast_1p32V_m40C setup 6.5730 hold 0.0577 nofill
    TIMING shift fast_1p32V_m40C setup 6.5118 hold 0.0724 fill
    FILL TIMING PASSED

The corrected fill holds more shapes than that of run 24 (Metal2 24.8% of the die against 23.5%),
so the capacitance rose a little more than there (clock nets +2.06% against +1.50%). Setup with
fill is 0.6 ps under sign-off's at the slow corner, and hold with fill 14.7 ps over it at the fast
corner.

Own checks
----------

All passed (``OWN CHECKS PASSED``), and so did the placed and floorplan checks. Power and clocks
read the extraction with fill:

=====================  ==================  ==================
Figure                 slow_1p08V_125C     typ_1p20V_25C
=====================  ==================  ==================
full rate, F           8.526 mW            10.288 mW
half rate, H           5.042 mW            6.079 mW
idle                   0.511 mW            0.628 mW
leakage (each phase)   0.071 to 0.073 mW   0.102 mW
H / F                  **59.1%**           **59.1%**
idle / F               **6.0%**            **6.1%**
2H - F, 0.2 F          1.558, 1.705 mW     1.870, 2.058 mW
=====================  ==================  ==================

Run 21 gave 59.0% at the slow corner (2H - F 1.517 against 1.680 mW, a margin of 0.163 mW); the
margin is now 0.147 mW, of which the decoupling cells' leakage took 0.018 mW as computed in run 24
and the fill's capacitance the rest. check-clocks with fill: ``clk`` insertion 1.785 to 2.160 ns,
skew 0.374 ns at slow_1p08V_125C, and 0.692 to 0.949 ns, skew 0.257 ns at fast_1p32V_m40C.
check-gating: 99.0%. check-scan: "8 chains, 1621 shifts". check-fill: no fill shapes closer than
0.42 um (3 um on TopMetal1) and none outside the filler widths. check-tm2: nothing on TopMetal2.

Not run here: the kit's extra and density rules (run 26), and the views (run 28).
