Run 29: STATUS bit 11 in metal alone on the filled layout of release 1.3
========================================================================

Release 1.4 adds STATUS bit 11, which reads 1 when the result stream was back-pressured in the
analysis state of the current or last run (Interface, Result stream). The change is made on spare
cells of release 1.3's filled layout, with no cell added, moved or removed, and new wiring only on
Metal1 to Metal4 and their vias. The figures are from the working build of commit d35333d; run 30
repeats them from a clean checkout.

Specification, bench and RTL
----------------------------

Interface gained the bit first (commit 5b872a4). The model and bench then predict it at every
STATUS read of the ten runs (5f6f684): 209 reads, 30 of them reading 1. On the RTL of release 1.3
six runs fail, each on the first STATUS read after a stall::

    +test=backpressure +seed=1: BENCH FAIL at 15882.130 ns: STATUS bit 11 (back-pressure in analysis)
        reads 0, expected 1; state 4, 222 stall cycles since the last clear
    +test=framing:   BENCH FAIL at 95782.130 ns: ... reads 0, expected 1; state 3, 544 stall cycles
    +test=registers: BENCH FAIL at 73462.130 ns: ... reads 0, expected 1; state 3, 64 stall cycles
    +test=resets +seed=3, +test=random +seed=5 and +seed=6 fail the same way; workload, labels,
    extremes and defects pass, since their result streams are always ready

The RTL change (78faf7b), the first since abbd901, is one register in ``pda_control`` with its set
term (analysis state, valid, not ready), its clear (``arm_accept``) and bit 11 of the STATUS read in
``pda_regs``. All ten runs pass on it. The layout keeps synthesizing release 1.3's RTL, whose three
changed files stay in ``release-1.3/rtl``, and ``make synth-rtl`` synthesizes the current RTL alone
as the reference of the change.

``make mutants-status`` runs thirteen hand-made mutants of the new logic through the ten runs:

==========================  ===============  ============================================
Mutant                      Verdict          Runs that fail
==========================  ===============  ============================================
set: analysis inverted      killed           6 of 10
set: analysis dropped       survives         0 of 10
set: valid inverted         killed           1 of 10
set: valid dropped          killed           1 of 10
set: ready inverted         killed           10 of 10
set: ready dropped          killed           10 of 10
clear dropped               killed           6 of 10
clear inverted              killed           10 of 10
stuck at 0                  killed           6 of 10
stuck at 1                  killed           10 of 10
reset value inverted        killed           2 of 10
read on bit 12              killed           6 of 10
read left 0                 killed           6 of 10
==========================  ===============  ============================================

The survivor drops the analysis term from the set condition. A record is offered only in the
analysis state, so the term adds nothing at the ports, and the bench checks that rule on every cycle
of every run. Proofs of the equivalence were tried and ended without an answer (see Open below), so
the mutant stands as a listed survivor that no test at the ports can kill. ``make
mutants-status-case`` fails, as it must, with the bit's compare compiled out of the bench (eleven
survivors).

The patch
---------

The two synthesized netlists differ all over, since synthesis is not incremental, but the new
logic is small. In the netlist of the current RTL the register ``u_control.status_backpressure``
takes ``a21o(Q, ~arm_accept, nor3(~m_axis_tvalid, nand3(~state[2], state[0], state[1]),
m_axis_tready))`` on the control clock, and bit 11 of the read joins the response register's
existing AND-OR tree. ``flow/patch_edits.tcl`` builds the same function from spare cells along the
data flow, on nets that the layout of release 1.3 already has:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - result_port_2 (1896, 1047)
     - inv, nor2, buf
     - valid and not ready, next to the port register and the tready input buffer
   * - result_port_0, reduction_5, analysis_3, reduction_2
     - buf each
     - repeaters over the 1,370 um from the north edge to the control logic
   * - reduction_0 (1003, 348)
     - inv, nor2, nand2, inv, a21o, sdfrbp_1, buf
     - analysis decode (``_01791_`` = state[0] and state[1], with state[2]), set, hold and clear
       (``_01945_`` = not arm_accept), the register, and a buffer towards the read
   * - control_1 (847, 397)
     - a21o, buf
     - bit 11 into the response register's D tree ahead of ``_24869_``

Sixteen cells of seven groups, seven of them buffers. The spare flop's clock comes from
``clknet_leaf_16__00516_``, a leaf of ``control_clk``. That clock is gated only by the compute reset
synchronizer (``u_gate_control``), so it runs in every state, the analysis state and the cycle of
ARM included, and it is the clock that the netlist of the current RTL gives the register. No other
clock of the control region serves: ``u_gate_config`` opens only at ARM, and ``u_gate_cycles`` and
the analysis clock only in analysis. The free-running ``clk`` ahead of the root gate is not used, so
the flop stops in reset as its neighbours do. The leaf had seven sinks and now has eight, the
fanout limit. ``RESET_B`` takes ``net8692``, the compute reset as the neighbouring flops have it,
and ``SCE`` the scan enable ``net5231``.

The flop was first stitched between ``u_reduce.chain[5][7]`` and ``u_reduce.chain[11][19]``. The
second is on the analysis clock, whose leaves arrive 0.17 ns after the control clock's at
fast_1p32V_m40C, and the scan path into it became the block's worst hold, +0.043 ns. The flop now
sits between ``u_reduce.chain[5][8]`` and ``u_regs.arm``, which is on the same leaf: that path has
+0.195 ns, and the block's worst hold is +0.060 ns, elsewhere. Chain 1 grew from 1,365 to 1,366
flops, and a load takes 1,366 shifts.

Routing in metal alone
----------------------

``make patch`` reads release 1.3's filled DEF, applies the edits and destroys the wiring of every
touched net: 40 nets, 16 of them new. In a scratch copy every other signal net (40,303) becomes
special wiring with its shapes unchanged, which the router leaves where it is, and the fill is taken
off. The touched nets are routed on Metal1 to Metal4, the clock leaf on Metal1 to Metal3:

=================  =============
Global route       0.4 s, no overflow
Detailed route     2.5 s on 8 threads, 0 violations
Wire               5,277 um: Metal1 11, Metal2 1,231, Metal3 3,147, Metal4 887 um; 382 vias
=================  =============

``flow/patch_splice.py`` puts the 40 nets' new routes into the patched DEF, whose other nets keep
their text. ``flow/fill.py --window`` takes off every fill shape within 2.0 um of the old or new
wires of the touched nets (and, for the clock leaf, on the layers next to its own), and lays fill
again in the space they leave and in that window, under the same keep-outs as the fill stage. The
whole stage takes about 8 minutes, most of it in the final report and the GDS merge.

Nets routed anew: ``_01791_``, ``_01945_``, ``_06110_``, ``clknet_leaf_16__00516_``, ``net3705``
(m_axis_tready), ``net3858`` (m_axis_tvalid), ``net5231`` (scan enable), ``net6944``, ``net8692``
(reset), ``u_control.state[2]``, ``u_reduce.chain[5][8]``, 13 tie nets of the groups used, and the
16 new nets ``status_valid_n``, ``status_stall`` to ``status_stall_5``, ``status_state_n``,
``status_analysis``, ``status_set_n``, ``status_set``, ``status_next``,
``u_control.status_backpressure``, ``status_read``, ``status_rdata`` and ``status_rdata_1``.

``make check-patch`` compares the two layouts. Every cell, place, pin and supply wire is the same,
and 40,558 of 40,582 nets keep their wiring as it was. In the GDS the placed cells and macros are the
same, and the XOR of the wiring, vias and fill layer by layer is:

==========  ======  ============  ============  ============
Layer       Kind    Shapes 1.3    Shapes 1.4    XOR (um2)
==========  ======  ============  ============  ============
Metal1      wires   157,804       157,845       5.5
Via1        vias    234,413       234,423       2.7
Metal2      wires   516,490       516,603       192.5
Metal2      fill    173,004       172,946       1,141.3
Via2        vias    219,856       219,886       8.9
Metal3      wires   294,081       294,180       757.7
Metal3      fill    133,720       133,725       1,146.2
Via3        vias    115,000       115,018       1.1
Metal4      wires   99,433        99,466        285.8
Metal4      fill    151,260       151,107       1,541.8
==========  ======  ============  ============  ============

The masks that change are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. Via4, Metal5,
TopVia1, TopMetal1 and every base layer are unchanged. ``make check-patch-case`` fails, as it must,
on the patched DEF with one held net's wire shifted by a track and one cell moved.

Sign-off of the change
----------------------

``signoff run --only slack,electrical,frozen,equiv,routing,antenna`` on the patched layout: all
passed. ``[frozen]`` keeps base_layers, placement, pins, pin_order, outline, ports and clock_tree,
and holds Via4 to TopMetal2 unchanged, with the spare flop as the one allowed new clock sink:
cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 41 (the 40 nets
above and the fill). ``equiv`` against the netlist of the current RTL passed in 57 s, and ``make
equiv`` proved the layout's netlist equal to the current RTL (mode replace, 8 SRAM boxes).
``routing``: 0 of 40,598 nets open, 0 shorts, 0 violations. ``antenna``: 0 nets.

=================================  =========================  =========================
Figure                             Release 1.3 (run 27)       Change (this run)
=================================  =========================  =========================
setup, slow_1p08V_125C, func       +0.662 ns                  +0.662 ns
hold, fast_1p32V_m40C, func        +0.058 ns                  +0.060 ns
hold, slow_1p08V_125C              +0.157 ns                  +0.150 ns
clock skew clk, slow (own check)   0.374 ns                   0.377 ns
latest clk sink, slow              2.160 ns                   2.163 ns (the spare flop)
=================================  =========================  =========================

``make patch-paths`` times the worst path through each new net in sign-off's extraction (func),
at both corners, with the largest slew on the net's pins (ns):

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
     - Slew, slow
     - Slew, fast
   * - status_valid_n
     - +5.067
     - +6.982
     - +2.168
     - +0.867
     - 0.111
     - 0.040
   * - status_stall to status_stall_5
     - +1.660
     - +3.352
     - +1.828
     - +0.719
     - 0.090 to 0.278
     - 0.033 to 0.097
   * - status_state_n
     - +5.912
     - +7.383
     - +1.241
     - +0.461
     - 0.127
     - 0.045
   * - status_analysis
     - +5.912
     - +7.383
     - +1.006
     - +0.371
     - 0.125
     - 0.049
   * - status_set_n, status_set
     - +1.660
     - +3.352
     - +1.006
     - +0.371
     - 0.089, 0.045
     - 0.035, 0.018
   * - status_next (flop D)
     - +1.660
     - +3.352
     - +0.706
     - +0.257
     - 0.060
     - 0.025
   * - u_control.status_backpressure
     - +5.890
     - +7.396
     - +0.557 (scan)
     - +0.195 (scan)
     - 0.130
     - 0.051
   * - status_read
     - +5.890
     - +7.396
     - +1.657
     - +0.583
     - 0.131
     - 0.048
   * - status_rdata, status_rdata_1
     - +3.597
     - +6.706
     - +1.657
     - +0.583
     - 0.071, 0.281
     - 0.029, 0.097
   * - clknet_leaf_16__00516_
     - clock
     - clock
     - clock
     - clock
     - 0.159
     - 0.065

The worst setup, +1.660 ns, runs from ``m_axis_tready`` with its 3.8 ns input budget through the
five repeaters to the flop. Every new net's slew is below 0.29 ns.

Own checks on the working build, with sign-off's extraction of this run and the fill extraction
made from it: power idle 6.0% and half rate 59.1% at slow_1p08V_125C (full 8.530, half 5.046, idle
0.514 mW; run 27: 8.526, 5.042, 0.511), so the half-rate margin is 0.144 mW against release 1.3's
0.147. Gating 99.0% (9,645 of 9,746; 79 spare flops tied). Scan: 8 chains, 1,622 shifts for all
flops. Clocks, four-state, TopMetal2 and fill passed.

Routing room over the groups used (``scripts/spare_room.py``, free tracks of Metal2, Metal3 and
Metal4 over each group's box widened by 2 um):

==============  ===============  ===============
Group           Release 1.3      Release 1.4
==============  ===============  ===============
result_port_2   88%, 82%, 100%   77%, 75%, 100%
result_port_0   58%, 75%, 61%    53%, 71%, 61%
reduction_5     43%, 46%, 82%    42%, 36%, 82%
analysis_3      44%, 43%, 66%    39%, 36%, 66%
reduction_2     64%, 21%, 71%    62%, 18%, 70%
reduction_0     56%, 54%, 77%    40%, 32%, 75%
control_1       77%, 61%, 80%    70%, 50%, 78%
==============  ===============  ===============

The full-rate drop of release 1.3
---------------------------------

Run 27 gave 0.065% of VDD at full rate against 0.030% in run 21 (release 1.2), and 0.046% of VSS
against 0.059%, while power rose by 0.1%. Both drop maps and their resistor networks were read. The
grid, the source points and the current per instance are the same in both runs (identical supply
wiring in the DEF, the same 51 and 52 TopMetal1 sources, a byte-identical instance power list; the
decoupling cells get no current). The worst VDD node moved from (1156.0, 804.8), 0.362 mV, to a
flop on the Metal1 rail at (2307.4, 298.2), 0.775 mV, which read 0.222 mV in run 21.

The cause is the analysis's model of the decoupling cells' Metal1 pins. Where a decap_8's VDD
finger overlaps a flop's finger by 5 nm on the shared rail, the rail is cut into a 5 nm wide, 1.42
um long piece of about 38 ohm, and the rail current has to pass through it: 485 such pieces in run
27's VDD network, none in run 21. Two of them carry 14.1 uA each next to the new worst node and
account for its 0.55 mV. At VSS the decaps' pins tie extra rail nodes together and bypass rail
segments, which lowers the drop. Taking the 118,243 decoupling cells out of run 27's layout in the
analysis gives 0.361 mV (VDD) and 0.728 mV (VSS), run 21's figures. The doubling is therefore an
effect of how the analysis meshes overlapping pin shapes, not of the layout's rails, and both runs
stay far below the 3% limit. It does not bear on this change: the analysis sees only supply wiring
and cell power pins, which the change leaves as they were, and its two areas lie at 0.16 mV
(control) and under 1 uV (result port) in both runs.

Open
----

- The mutant that drops the analysis term survives every run. Proofs that it changes no output
  ended without an answer: the equivalence checker on its synthesized netlist against the RTL found
  no relation between the registers in mode replace, in mode reset with both resets held for 4
  cycles, and in mode reset with the unset registers chosen after reset (each within its 900 s
  budget, exit 2), and property-directed reachability on the whole design was stopped after 22
  minutes. The argument that a record is offered only in analysis rests on the
  bench's check of every cycle of the ten runs, not on a proof.
- The decoupling cells' effect on the drop analysis was not corrected in a resolved network, and
  the dynamic drop was not analysed.
