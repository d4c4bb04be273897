Run 30: make signoff of release 1.4 from a clean checkout
=========================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit d35333d, with an empty build
folder and an empty HOME (``env -i``), from 18:37 UTC. The flow built release 1.3's layout from
``release-1.3/rtl``, the patch stage changed it, and the sign-off command, the comparison of
release 1.3 with its recorded sums, the new paths' timing, the full-rate power and IR variant, the
timing with fill and the own checks followed. It ended with exit 0 after 2,763 s. The patched DEF
and GDS equal those of run 29's working build (DEF ``dfda143a...``, GDS without time stamps
``78dc858c...``). ``runs/signoff.csv`` is from this run.

Sign-off command::

    PASS  frozen       14 of 14 items passed, 273 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  rtl          7 of 7 items passed, 922 s
    PASS  gatesim      20 of 20 items passed, 242 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  drc          3 of 3 items passed, 940 s
    PASS  lvs          10 of 10 items passed, 760 s
    PASS  routing      6 of 6 items passed, 1190 s
    SIGNOFF PASS pda: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check (lock, design, size, structure, placement, bench, antenna, parasitics,
electrical, corners, crossings, coverage, grid, macros, mutants, exceptions, constrained, clocks,
sdc, power, ir, goals) passed as well. ``frozen``: cells_added 0, cells_removed 0, cells_moved 0,
cells_resized 0, nets_rerouted 41 (the 40 nets of run 29 and the fill). ``equiv`` compared the
layout with ``build/flow/synth-rtl/pda.v``, the current RTL's netlist, and ``rtl`` with the current
RTL: 9,424 of 9,679 registers' next states proved, 255 of 31,610 compare points on 64 random runs
of 20,000 cycles with no difference, 101 of 101 outputs and every clock, reset and SRAM input
proved. gatesim ran the ten runs on both netlists from three random starts and all ones.

After it, in order::

    release 1.3: 6_final.def equals the recorded layout (631a5d76...), 6_final.gds equals the
        recorded layout (debc9fa7...), LAYOUT SUMS PASSED
    PATCH PATHS PASSED (the table of run 29, the same to the last digit)
    pda-fullrate: PASS power, PASS ir (86.7 mW; VDD 0.0646%, 0.775 mV; VSS 0.0459%, 0.551 mV)
    FILL TIMING PASSED
    OWN CHECKS PASSED (power, gating, clocks, scan, xprop, tm2, fill, patch)
    PLACED CHECK PASSED (func and shift), FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 27)
     - This run
     - With fill, this run
   * - setup, func, slow_1p08V_125C
     - +0.662 ns
     - +0.662 ns
     - +0.661 ns
   * - hold, func, fast_1p32V_m40C
     - +0.058 ns
     - +0.060 ns
     - +0.072 ns
   * - hold, func, slow_1p08V_125C
     - +0.157 ns
     - +0.150 ns
     - +0.173 ns
   * - setup, shift, slow_1p08V_125C
     - +3.058 ns
     - +3.058 ns
     - +2.899 ns
   * - port skew, slow_1p08V_125C
     - 0.254 ns
     - 0.252 ns
     -
   * - clock skew of clk, slow_1p08V_125C (own check)
     - 0.374 ns
     -
     - 0.377 ns
   * - IR drop, whole workload, VDD and VSS
     - 0.032% and 0.027%
     - 0.032% and 0.027%
     -
   * - IR drop, full rate, VDD and VSS
     - 0.065% and 0.046%
     - 0.065% and 0.046%
     -
   * - power full, half and idle, slow_1p08V_125C
     - 8.526, 5.042 and 0.511 mW
     -
     - 8.530, 5.046 and 0.514 mW
   * - half rate over full rate, slow_1p08V_125C
     - 59.1%
     -
     - 59.1%
   * - half-rate margin, slow_1p08V_125C
     - 0.147 mW
     -
     - 0.144 mW
   * - gated flops
     - 99.0%
     - 99.0% (9,645 of 9,746)
     -
   * - scan shifts for all chains
     - 1,621
     - 1,622 (chain 1: 1,366)
     -

The power check reads the fill extraction made from this layout, whose capacitance with fill rises
by 2.06% on clock nets and 7.49% on the other signal nets at slow_1p08V_125C, as for release 1.3.
The half-rate margin is 0.2 F - (2H - F) = 1.706 - 1.562 mW. The new flop and its 16 nets add
about 4 uW to each phase.

Nothing failed. Not run here: the kit's extra DRC rules (run 32) and the release run and views
(run 31).
