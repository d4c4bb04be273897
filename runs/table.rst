Runs
====

Slack is setup (WNS, TNS) and hold at the slow corner in the functional mode, with ideal clocks up to
placement and propagated clocks after the clock tree, 5% derates and the SDC's uncertainty. Area is
cells and SRAMs. Overflow is the global placer's final overflow up to the clock tree, and from run 7
on the global router's, in tracks over the adjusted capacity of the layers, none of them over the
full capacity. DRC is the router's count after detailed routing. Routed runs give sign-off's
figures.

===  =====================  ==========  ========  ========  =========  ========  ===  ==========
Run  Record                 Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
===  =====================  ==========  ========  ========  =========  ========  ===  ==========
1    01_synthesis.rst       synthesis   +0.14     0         not timed  n/a       n/a  1,865,132
2    02_placement.rst       placement   +0.882    0         -0.629     0.099     n/a  2,061,560
3    03_placement.rst       placement   +0.734    0         -0.636     0.099     n/a  2,062,267
4    04_clock_tree.rst      clock tree  +1.246    0         +0.100     0.099     n/a  2,097,225
5    05_placement.rst       placement   +0.900    0         -0.630     0.099     n/a  2,042,770
6    06_clock_tree.rst      clock tree  +0.972    0         +0.195     0.099     n/a  2,091,853
7    07_route.rst           ECO         +0.970    0         +0.202     36        0    2,095,661
8    08_power.rst           ECO         +0.96     0         +0.17      0.098     n/a  2,098,915
9    09_route.rst           ECO         +0.860    0         +0.188     45        0    2,098,915
10   10_port_registers.rst  ECO         +0.993    0         +0.162     96        0    2,105,392
11   11_signoff.rst         sign-off    +1.002    0         +0.186     96        0    2,105,392
12   12_power_table.rst     power       +1.002    0         +0.186     96        0    2,105,392
13   13_power_layout.rst    ECO         +0.690    0         +0.094     8         0    2,113,762
14   14_signoff.rst         sign-off    +0.688    0         +0.188     8         0    2,113,762
15   15_release.rst         release     +0.688    0         +0.188     8         0    2,113,762
16   16_clock_power.rst     ECO         +0.621    0         +0.176     1         0    2,114,878
17   17_signoff.rst         sign-off    +0.621    0         +0.176     1         0    2,114,878
18   18_release.rst         release     +0.621    0         +0.176     1         0    2,114,878
19   19_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       86   2,114,878
20   20_spare_cells.rst     sign-off    +0.662    0         +0.157     1         0    2,119,662
21   21_signoff.rst         sign-off    +0.662    0         +0.157     1         0    2,119,662
22   22_release.rst         release     +0.662    0         +0.157     1         0    2,119,662
23   23_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       86   2,119,662
24   24_fill.rst            fill        +0.662    0         +0.157     1         0    2,119,662
25   25_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       62   2,119,662
26   26_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       1    2,119,662
27   27_signoff.rst         sign-off    +0.662    0         +0.157     1         0    2,119,662
28   28_release.rst         release     +0.662    0         +0.157     1         0    2,119,662
29   29_patch.rst           patch       +0.662    0         +0.150     0         0    2,119,662
30   30_signoff.rst         sign-off    +0.662    0         +0.150     0         0    2,119,662
31   31_release.rst         release     +0.662    0         +0.150     0         0    2,119,662
32   32_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       1    2,119,662
33   33_estimate_133.rst    estimate    -0.349    -65.2     +0.173     0         0    2,119,662
34   34_layout_133.rst      timing      +0.427    0         +0.218     42        0    2,114,203
35   35_signoff_133.rst     sign-off    +0.382    0         +0.132     21        0    2,114,381
36   36_release_133.rst     release     +0.382    0         +0.132     21        0    2,114,381
37   37_drc_extra_133.rst   DRC         n/a       n/a       n/a        n/a       1    2,114,381
38   38_signoff_14.rst      sign-off    +0.662    0         +0.150     0         0    2,119,662
39   39_repeat_133.rst      sign-off    +0.382    0         +0.132     21        0    2,114,381
40   40_drc_extra_133.rst   DRC         n/a       n/a       n/a        n/a       1    2,114,381
41   41_signoff_133.rst     sign-off    +0.382    0         +0.132     21        0    2,114,381
42   42_layout_pdac.rst     ECO         +0.546    0         +0.377     2         0    2,143,476
43   43_power_parts.rst     power       +0.545    0         +0.386     2         0    2,143,476
44   44_rebuild_14_15.rst   rebuild     n/a       n/a       n/a        n/a       n/a  n/a
45   45_signoff_pdac.rst    sign-off    +0.545    0         +0.386     2         0    2,143,476
46   46_release_pdac.rst    release     +0.545    0         +0.386     2         0    2,143,476
47   47_drc_extra_pdac.rst  DRC         n/a       n/a       n/a        n/a       1    2,143,476
48   48_pass_time.rst       pass time   n/a       n/a       n/a        n/a       n/a  n/a
49   49_layout_repair.rst   ECO         +0.740    0         +0.381     5         0    2,149,068
50   50_signoff_133.rst     sign-off    +0.370    0         +0.378     18        0    2,140,517
51   51_signoff_pda.rst     sign-off    +0.740    0         +0.381     5         0    2,149,068
52   52_signoff_pdac.rst    sign-off    +0.681    0         +0.371     1         0    2,143,494
53   53_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       1    2,149,068
54   53_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       1    2,140,517
55   53_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       1    2,143,494
56   56_views.rst           views       n/a       n/a       n/a        n/a       n/a  n/a
57   57_release.rst         release     +0.740    0         +0.381     5         0    2,149,068
58   58_signoff_133.rst     sign-off    +0.348    0         +0.392     21        0    2,137,873
59   59_drc_extra_133.rst   DRC         n/a       n/a       n/a        n/a       1    2,137,873
60   60_release_133.rst     release     +0.348    0         +0.392     21        0    2,137,873
61   61_crossing_old.rst    crossings   n/a       n/a       n/a        n/a       n/a  n/a
62   62_signoff_pda.rst     sign-off    +0.529    0         +0.390     3         0    2,142,689
63   63_signoff_133.rst     sign-off    +0.405    0         +0.378     1         0    2,137,639
64   64_signoff_pdac.rst    sign-off    +0.640    0         +0.361     1         0    2,142,999
65   65_port_clock.rst      trial       +0.575    0         n/a        n/a       0    2,141,571
66   66_signoff_pda.rst     sign-off    +0.575    0         +0.383     7         0    2,141,571
67   67_signoff_133.rst     sign-off    +0.368    0         +0.388     3         0    2,136,228
68   68_signoff_pdac.rst    sign-off    +0.640    0         +0.361     1         0    2,142,999
69   69_views_release.rst   release     +0.575    0         +0.383     7         0    2,141,571
70   70_drc_extra.rst       DRC         n/a       n/a       n/a        n/a       1    2,141,571
===  =====================  ==========  ========  ========  =========  ========  ===  ==========

The synthesis slack is the synthesis tool's own estimate of the layout. The hold figures before the
clock tree are the SRAM write-data inputs, which are repaired with the tree. Run 10 gives the
flow's own figures, because it was not signed off; run 13 gives the flow's figures of its final
step (m) before the ECO, and run 14 the sign-off of that layout. Runs 16 to 18 share one layout
(commit cf1b234): run 16 gives sign-off's slack of it, run 17 the whole sign-off from a clean
checkout, and run 18 the release run. Run 19's DRC figure counts the density markers of the kit's whole
deck on that layout. Runs 20 to 23 share the layout with spare cells (commit b81b121): run 20 gives
sign-off's slack of it in the working build, run 21 the whole sign-off from a clean checkout, run 22
the release run and the views, and run 23 the density markers of the kit's whole deck. Runs 24 to
28 add decoupling cells and fill to that layout. Their slack is sign-off's, whose extraction reads
no fill (with fill, run 27: setup +0.661 ns, hold +0.180 ns at the slow corner). Run 25 counts the
61 filler spacing markers and TM2.c of the first fill, and run 26 TM2.c alone, on the corrected
fill of commit ca5afee, which runs 27 and 28 share. Runs 29 to 32 share the layout of release 1.4
(commit d35333d), release 1.3's with STATUS bit 11 wired from spare cells: run 29 gives the change
in the working build, with its own global route of the 40 touched nets (no overflow), run 30 the
whole sign-off from a clean checkout, run 31 the release run and the views, and run 32 TM2.c alone
in the kit's whole deck. Run 33 times release 1.4's layout at the 133 MHz grade's 7.50 ns, on the
parasitics with the fill. Runs 34 to 37 are of the grade ``pda133`` at 7.50 ns: run 34 its first layout,
timed by sign-off's timing group, with the area of its global route, run 35 the sign-off of its
second layout, with the pins of release 1.4, from a clean checkout, run 36 its release run and
views, and run 37 TM2.c alone in the kit's whole deck. Run 38 is release 1.4's sign-off from the tree
that holds both grades. Runs 39 and 41 repeat ``make pda133-signoff`` from clean checkouts of later
commits on the same layout as run 35, and run 40 the kit's whole deck with TM2.c listed as pending. Runs 42 to 47 are of the compact derivative ``pdac`` at 8.51 ns on
3,466.08 x 990.36 um: run 42 its layout (three attempts judged at global route, the third routed),
with the flow's figures after the ECO (hold at the slow corner, like every row's), run 43 the three
levels' power part by part, run 44 releases 1.4 and 1.5 rebuilt equal to their sums, run 45 the
whole sign-off from a clean checkout, run 46 its release run and views, and run 47 the kit's whole
deck on its GDS. Runs 48 to 57 are of release 1.7, the
repaired RTL: run 48 measures the pass time of the longest patterns known, run 49 lays the three
levels out in the working tree (its row gives ``pda``'s figures, the record all three), runs 50 to
52 are the whole sign-off of ``pda133``, ``pda`` and ``pdac`` from clean checkouts, runs 53 to 55
the kit's whole deck on their GDS files (in that order), run 56 their hand-off views, and run 57
their release runs (its row gives ``pda``'s figures). Runs 58 to 60 are of ``pda133``'s second layout
of release 1.7, with its pixel port registers built 0.5 ns early: its sign-off from a clean
checkout, the kit's whole deck on its GDS, and its views and release run; they replace runs 50, 54
and the grade's parts of runs 56 and 57. Runs 61 to 70 are of release 1.8, the RTL in which
``rst_n`` reaches the APB domain only through its synchronizer: run 61 shows the crossing check
failing on release 1.7's layout once its ``other`` entry is gone, runs 62 to 64 are the whole
sign-off of ``pda``, ``pda133`` and ``pdac`` from clean checkouts of commit 7a55ea9 (``pda133``
failed its port skew), run 65 the trial layouts of ``pda`` and ``pda133`` with the pixel port
registers 0.4 ns early (its row gives ``pda``'s), runs 66 to 68 the whole sign-off of the three
levels from clean checkouts of commit 73051c2, run 69 their port slacks, pictures, hand-off views
and release runs (its row gives ``pda``'s), and run 70 the kit's whole deck on their GDS files; runs
66 to 70 replace runs 51 to 60.
