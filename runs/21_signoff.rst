Run 21: make signoff from a clean checkout, release 1.2 layout
==============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit b81b121 (RTL abbd901, the spare
cells of run 20), with an empty build folder and an empty HOME, on 8 threads. ``make signoff`` now
runs the whole sign-off command, then its full-rate variant (``make ir-fullrate``), then the
project's own checks and the placed and floorplan checks.

The first attempt built the block from the RTL to the ECO stage's GDS and ended with exit status 2
after 1,631 s, because the sign-off command's ``mutants`` check could not start its bench: "the
bench did not start: prlimit: failed to execute .../mutants/bench0/test=random,seed=6.sh: Text
file busy" (status error, SIGNOFF FAIL, 28 other checks passed, nothing recorded). This is the
command's own runner failing to execute a script that it had just written, not a result of the
design. The second attempt, in the same clone with the flow's stages kept, ended with exit status
0 after 1,486 s. Its figures are committed in ``runs/signoff.csv``. The final DEF equals that of
run 20 in the working build (equal MD5 checksums), and the GDS has the same geometry (KLayout's
layout comparison; the files differ only in their time stamps).

Sign-off command
----------------

``SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. ``lock``
passed, 2 of 2 items. ``record`` wrote 23 figures and compared none, as a recording run does.
Times of the checks (s, from the start of the run)::

    PASS  bench        14 of 14 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  electrical   19 of 19 items passed, 146 s
    PASS  slack        36 of 36 items passed, 156 s
    PASS  gatesim      20 of 20 items passed, 207 s
    PASS  mutants      2 of 2 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 267 s
    PASS  power        4 of 4 items passed, 271 s
    PASS  routing      6 of 6 items passed, 376 s
    PASS  ir           2 of 2 items passed, 435 s
    PASS  lvs          10 of 10 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 904 s
    PASS  drc          3 of 3 items passed, 1075 s
    PASS  goals        3 of 3 items passed, 0 s

with lock, design, size, structure, placement, crossings, antenna, grid, parasitics, corners,
macros, exceptions, constrained and sdc also passed. In the RTL comparison (``rtl``) 254 of 31,607
compare points rest on 20,000 random cycles with no difference (255 in run 17). Goals:
``bench_analysis_cycles`` 614 (at most 640), ``bench_capture_stall_cycles`` 0 (at most 0),
``die_area_um2`` 4,061,852 (at most 4,062,000).

The full-rate variant: ``power`` 4 of 4 items and ``ir`` 2 of 2 items passed (SIGNOFF PARTIAL, as
``--only`` gives), 86.63 mW over 5,770 to 36,261 ns, drop 0.030% (0.362 mV) on VDD and 0.059%
(0.711 mV) on VSS.

=====================================  ==================  ==================
Figure                                 Run 17 (cf1b234)    Run 21 (b81b121)
=====================================  ==================  ==================
setup slack, func, slow (ns)           +0.621              +0.662
setup slack, shift, slow (ns)          +2.980              +3.058
hold slack, fast (ns)                  +0.059              +0.058
hold slack, slow (ns)                  +0.176              +0.157
clock arrival, clk, slow / fast (ns)   2.083 / 0.892       2.049 / 0.891
clock skew (ns)                        0.523               0.367
port skew (ns), limit 0.5              0.396               0.254
clock pin slew, typical (ps)           87.4                86.8
router violations, DRC markers         0, 0                0, 0
cell area (um2)                        909,677             914,461
placed cells                           40,318              40,461
utilization                            54.9%               55.1%
IR drop, whole workload                0.031% (0.369 mV)   0.032% (0.378 mV)
IR drop, full-rate window              not measured        0.059% (0.711 mV)
power, workload (mW)                   43.2 (35.2 SRAMs)   43.1 (35.2 SRAMs)
power, full-rate window (mW)           not measured        86.6 (74.2 SRAMs)
lines and branches covered             99.8%, 99.1%        99.8%, 99.1%
mutants caught                         100%, control 100%  100%, control 100%
=====================================  ==================  ==================

Own checks
----------

==================  ==========================================================================
Check               Result
==================  ==========================================================================
check-power         passed at both corners. slow_1p08V_125C: idle 5.8%, half rate 59.0% (F
                    8.399 mW, H 4.958 mW, 2H - F 1.517 against 1.680 mW). typ_1p20V_25C: idle
                    5.3%, half rate 58.7% (F 10.081, H 5.921, 2H - F 1.761 against 2.016 mW).
                    Each with sign-off's SPEF of that corner
check-gating        passed: 99.0% of flops behind a clock gate (9,644 of 9,746; the 80 spare
                    flops, clock tied, count as not gated; limit 85%)
check-clocks        passed: clk insertion 1.769 to 2.136 ns (skew 0.367) slow, 0.686 to 0.940 ns
                    (skew 0.254) fast; pclk 0.866 to 0.918 ns slow, 0.334 to 0.365 ns fast, in
                    both modes
check-scan          passed: 8 chains (3 x 1,365, 4 x 1,364 on clk, 115 on pclk), 1,621 shifts
check-xprop         passed: no control output unknown after reset
check-tm2           passed: nothing drawn on TopMetal2
check-placed        passed in both modes (design after the clock tree)
check-floorplan     passed, with 80 spare flops off the chains and every input of theirs tied
==================  ==========================================================================

Not run here: the kit's extra and density DRC rules (run 23), and the hand-off views (run 22).
