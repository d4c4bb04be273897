Run 17: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit cf1b234 (RTL abbd901, layout
of run 16), with an empty build folder and an empty HOME, on 8 threads. It built the block from the
RTL to the ECO stage's GDS, ran the whole sign-off command, the project's own checks and the
placed and floorplan checks, and ended with exit status 0 after 1,276 s. The final DEF equals that
of run 16 in the working build (equal MD5 checksums). The figures of this run are committed in
``runs/signoff.csv``.

Sign-off command
----------------

``SIGNOFF PASS pda: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``.
``lock`` had no lock folder to compare against in this checkout; run in the working tree at the
same commit (``--only lock``) it passed, 2 of 2 items. ``record`` wrote 23 figures and compared
none, as a recording run does. Times of the checks (s, from the start of the run)::

    PASS  bench        14 of 14 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  electrical   19 of 19 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  gatesim      20 of 20 items passed, 187 s
    PASS  mutants      2 of 2 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 247 s
    PASS  power        4 of 4 items passed, 254 s
    PASS  routing      6 of 6 items passed, 364 s
    PASS  ir           2 of 2 items passed, 415 s
    PASS  lvs          10 of 10 items passed, 746 s
    PASS  rtl          7 of 7 items passed, 871 s
    PASS  drc          3 of 3 items passed, 1051 s
    PASS  goals        3 of 3 items passed, 0 s

with design, size, structure, placement, antenna, crossings, parasitics, corners, grid, macros,
exceptions, constrained and sdc also passed. The RTL comparison (``rtl``) proved 9,423 of 9,678
registers' next states and all 101 outputs; 255 of 31,607 compare points rest on 64 random runs of
20,000 cycles with no difference (254 in run 14). Goals: ``bench_analysis_cycles`` 614 (at most 640),
``bench_capture_stall_cycles`` 0 (at most 0), ``die_area_um2`` 4,061,852 (at most 4,062,000).

=====================================  ==================  ==================
Figure                                 Run 14 (f34a128)    Run 17 (cf1b234)
=====================================  ==================  ==================
setup slack, func, slow (ns)           +0.688              +0.621
setup slack, shift, slow (ns)          +3.034              +2.980
hold slack, fast (ns)                  +0.061              +0.059
hold slack, slow (ns)                  +0.188              +0.176
clock arrival, clk, slow / fast (ns)   1.967 / 0.859       2.083 / 0.892
clock skew (ns)                        0.415               0.523
port skew (ns), limit 0.5              0.303               0.396
clock pin slew, typical (ps)           57.9                87.4
router violations, DRC markers         0, 0                0, 0
cell area (um2)                        908,561             909,677
placed cells                           40,142              40,318
utilization                            54.9%               54.9%
IR drop                                0.030% (0.364 mV)   0.031% (0.369 mV)
power, workload (mW)                   43.5 (35.2 SRAMs)   43.2 (35.2 SRAMs)
clock power, workload (mW)             2.56                2.19
lines and branches covered             99.8%, 99.1%        99.8%, 99.1%
mutants caught                         100%, control 100%  100%, control 100%
=====================================  ==================  ==================

Own checks
----------

==================  ==========================================================================
Check               Result
==================  ==========================================================================
check-power         passed: idle 5.4% (limit 15%), half rate 58.7% of full rate (limit 60%):
                    F 10.194 mW, H 5.985 mW, 2H - F 1.776 mW against 2.039 mW allowed;
                    SRAMs 74.186, 37.155 and 0.003 mW (full, half, idle); typical corner with
                    sign-off's typical SPEF
check-gating        passed: 99.8% of flops behind a clock gate (9,644 of 9,666; limit 85%)
check-clocks        passed: clk insertion 1.663 to 2.267 ns (skew 0.604) slow, 0.675 to 0.938 ns
                    (skew 0.263) fast; pclk 0.786 to 0.923 ns slow, 0.325 to 0.360 ns fast, in
                    both modes
check-scan          passed: 8 chains (3 x 1,365, 4 x 1,364 on clk, 115 on pclk), 1,621 shifts
check-xprop         passed: no control output unknown after reset
check-tm2           passed: nothing drawn on TopMetal2
check-placed        passed in both modes (design after the clock tree)
check-floorplan     passed: die 3,770.40 x 1,077.30 um fixed, utilization 52.48% at the
                    floorplan, chains balanced
==================  ==========================================================================

The half-rate target is met, and ``signoff/pending`` no longer exists: no row was left under which
anything fails.

SRAM power
----------

Run 14 read the rise of the SRAMs' workload power (8.2 mW in run 11, 35.2 mW since the RTL change
abbd901) as an effect of the macro's timing model, not analysed. The check's figures now agree
with the model's energy per access: the typical Liberty of the SRAM gives 36.0099 pJ per clock
rise for a read (``MEN`` and ``REN`` high) and 42.3165 pJ for a write (``MEN`` and ``WEN``), on
each port. At full rate every beat reads port a and writes port b of both macros of every lane:
8 x 117.5 MHz x (36.0099 + 42.3165) pJ = 73.6 mW, against 74.19 mW in check-power; at half rate
36.8 mW, against 37.16 mW. Before abbd901 the enable pins toggled with the accesses, and the power
analysis weights the energy of each clock edge by the enable condition's average level rather than
by its level at that edge; with the enables high in about half of the half-rate cycles, run 12's
figure of 9.73 mW was near a quarter of the accesses' energy. The SRAMs draw what the accesses
cost, and the earlier figures were low.
