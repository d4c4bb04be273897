Run 20: spare cells, the power targets at the slow corner, and IR drop at full-rate capture
===========================================================================================

Release 1.1 (runs 17 and 18, commit cf1b234) judged the power targets at the typical corner only,
measured static IR drop only at the whole workload's average power, and had no spare cells for a
change in metal alone. This run adds the spare cells to the flow (commit 15358c2), moves the power
check to both corners (b81fbf8), adds the full-rate power and IR variant of the sign-off
configuration (b81fbf8) and the spare-cell view (c477330). All figures below are from the working
build of commit b81b121. Run 21 repeats them from a clean checkout.

Power targets at the slow corner
--------------------------------

The specification holds its targets at slow_1p08V_125C. ``check-power`` now reads the Liberty and
the sign-off run's SPEF of each corner in turn, slow first, on the same three activity windows of
the workload run, and passes only where both corners pass. The workload, its windows and its
activity are unchanged. Standard-cell power (mW):

=====================  ==================  ==================  ==================  ==================
Figure                 Release 1.1, slow   Release 1.1, typ    Spares, slow        Spares, typ
=====================  ==================  ==================  ==================  ==================
full rate, F           8.362               10.262              8.399               10.081
half rate, H           4.930               6.025               4.958               5.921
idle                   0.488               0.553               0.486               0.535
leakage (each phase)   0.049 to 0.051      0.011               0.048 to 0.050      0.011
H / F                  59.0%               58.7%               **59.0%**           **58.7%**
idle / F               5.8%                5.4%                **5.8%**            **5.3%**
2H - F, 0.2 F          1.498, 1.672        1.788, 2.052        1.517, 1.680        1.761, 2.016
=====================  ==================  ==================  ==================  ==================

The release 1.1 columns were taken on the final layout of run 17 with the check's own typical
extraction for the typical corner (as in run 16) and the sign-off SPEF of the slow corner. The
spare columns use the sign-off SPEF of each corner. Both targets are met at the slow corner, so
finding 1 is answered as fixed: the targets are now judged at their corner, and no layout change
was needed for them. At the slow corner the cells are slower and draw less dynamic power at
1.08 V, and leakage rises from 0.011 to about 0.049 mW, which is under 1% of F and counts once in
each phase, so the ratios move by 0.5 points at most. ``make power-table`` now gives the table of 2H - F
at the slow corner: the lanes' flops (0.313 mW), the clock trunk (0.157 mW) and the lanes' leaf
gates (0.151 mW) lead, as at the typical corner.

Full-rate IR drop
-----------------

``signoff/pda-fullrate.toml`` includes the main configuration and sets ``[power] from_ns =
"full_start_ns"`` and ``to_ns = "full_end_ns"``, the FIGURE lines that the workload run prints.
``make ir-fullrate`` runs its ``power`` and ``ir`` checks (``make signoff`` now does so after the
main run). The command reported "activity is counted from 5770 to 36261 ns of the run's 149632".

==================  ==================  ==================  ==================
Figure              Whole workload      Full rate,          Full rate,
                    (sign-off)          release 1.1         spares
==================  ==================  ==================  ==================
power, typ          43.10 mW            86.74 mW            86.63 mW
of it in SRAMs      35.24 mW            74.18 mW            74.18 mW
drop on VDD         0.015%, 0.177 mV    0.034%, 0.402 mV    0.030%, 0.362 mV
drop on VSS         0.032%, 0.378 mV    0.055%, 0.655 mV    0.059%, 0.711 mV
==================  ==================  ==================  ==================

The whole-workload column is that of the spare layout. The estimate in the integration notes of
release 1.1 (about 0.7 mV on VSS, scaled from the average) agrees with the measured 0.711 mV. The
limit is 3% per rail. Finding 2 is answered as fixed.

Spare cells
-----------

``flow/spares.tcl`` runs at the end of the global placement hook, after the port cells are held at
their pins. For each region it clusters the registers' places (k-means, seeded along x) and puts
one group at each cluster centre, on the nearest free place of the row grid that lies 5 um from
every fixed cell and every other group. Each group holds 17 cells in two rows with one site
between cells: two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, an
``sg13g2_a21o_1``, an ``sg13g2_o21ai_1`` (the kit's only OR-AND), an ``sg13g2_xor2_1``, an
``sg13g2_mux2_1``, an ``sg13g2_buf_2``, two ``sg13g2_sdfrbp_1`` and four ``sg13g2_tielo``, 270.3
um2. Flow log: "spare cells: 40 groups, 680 cells (80 flops), 10813.8 um2".

The scan stitching stopped on the first trial, because the spare flops have no clock port behind
their clock pin ("flop spare_lane0_0_flop_0 is clocked from '', which has no scan chain"). The
stitching, the floorplan check and the gating check now set flops with a tied clock apart. The
floorplan check also stopped in the first whole run ("9666 of 9746 scan flops in a chain"), and
now requires every input of a spare flop to be tied. ``check-view-sdc`` stopped on the spares'
open outputs, whose net the timer gives as NULL, and now skips them as it skips other drivers
without loads.

=============================  ==================  ==================
Figure                         Release 1.1         Spares (run 20)
=============================  ==================  ==================
setup, slow (sign-off)         +0.621 ns           +0.662 ns
hold, fast (sign-off)          +0.059 ns           +0.058 ns
hold, slow (sign-off)          +0.176 ns           +0.157 ns
port skew, clk, slow           0.396 ns            0.254 ns
standard-cell area             909,677 um2         914,461 um2
standard cells                 40,318              40,461
flops                          9,666               9,746 (80 spares)
gated-flop share               99.8%               99.0%
global route congestion        0 / 1 / 1           0 / 1 / 1
=============================  ==================  ==================

The whole sign-off command passed on this layout (SIGNOFF PASS, 30 passed), as did equivalence
with the RTL (``make equiv``: EQUIVALENT), every own check, the own checks' cases, ``make ci``
(3 min 10 s) and ``make views`` (VIEWS BUILT, ``check-view-spares`` passed on 680 cells). The
routing room over the groups (``scripts/spare_room.py``, views log): the least free share is 9%
of Metal2 and 11% of Metal3 tracks over ``analysis_9``, at the east end of the labeler, with 46%
of Metal4; the medians over the 40 groups are 62%, 54% and 81%.
