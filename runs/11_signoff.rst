Run 11: whole sign-off of the first full pass
=============================================

``make signoff`` rebuilt the layout of run 10 from synthesis to the ECO's GDS, ran the whole
sign-off command on it in both modes, and then the project's own checks, the placed-design check
and the floorplan check. The RTL is that of commit e967244, proposed for RTL freeze. The flow and
sign-off configuration are those of commit 0b878a4.

Sign-off command
----------------

Every check that judges the design passed, in ``func`` and ``shift`` at the slow, typical and fast
corners. The one failure was ``record``, because the project had no ``runs/signoff.csv`` yet::

    PASS  drc          3 of 3 items passed, 968 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 832 s
            note: not a full proof: 200 of 31603 compare points rest on 20000 random cycles
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pda: run once with --record, and commit it
    SIGNOFF FAIL pda (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run was repeated on the same build with ``--record``, which wrote ``runs/signoff.csv`` (23
figures, committed with this record) and ended::

    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In that run 253 compare points of the RTL comparison rested on random cycles.

=====================================  ==================
Figure                                 Value
=====================================  ==================
setup slack, func, slow (ns)           +1.002
setup slack, shift, slow (ns)          +2.886
hold slack, fast (ns)                  +0.052
hold slack, slow (ns)                  +0.186
clock latency, slow (ns)               2.415
clock skew (ns)                        0.265
port skew (ns)                         0.147
clock slew at registers, typical (ps)  64
router violations, DRC markers         0, 0
die (um)                               3,770.40 x 1,077.30
core (um)                              3,730.08 x 1,031.94
cell area (um2)                        900,191
utilization                            54.7%
synthesized cells                      28,543
IR drop                                0.040% (0.48 mV)
power, workload (mW)                   17.2 (8.2 in the SRAMs)
lines and branches covered             99.8%, 99.1%
mutants caught                         100%, control 100%
bench_analysis_cycles                  614 (limit 640)
bench_capture_stall_cycles             0
=====================================  ==================

Own checks
----------

==================  ==========================================================================
Check               Result
==================  ==========================================================================
check-power         MISS: idle 10.3% (limit 15%), half-rate 65.2% of full rate (limit 60%)
check-gating        99.8% of flops behind a clock gate (limit 85%)
check-clocks        utilization, skew and insertion delay read in func and shift at both corners
check-scan          8 chains shifted through, 1,620 shifts, no X
check-xprop         no control output unknown after reset
check-tm2           no shape on TopMetal2, so TM2.bR holds by construction
check-placed        no unconstrained endpoint or unmatched constraint in either mode, macros
                    legal, every supply pin connected
check-floorplan     utilization 52.47% at the floorplan, aspect 3.500, SRAM rows and
                    orientation, pins, layers, 9,662 scan flops in 8 chains
==================  ==========================================================================

The half-rate power miss stands in ``signoff/pending``. Its cause and the three changes that were
tried are in runs 8 and 10.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run. The SRAMs are black boxes in DRC
and LVS. The RTL comparison rests on random cycles for 200 to 253 compare points. The crossing check does
not search the shift mode. No clock-path slew limit is set, so none was measured.
