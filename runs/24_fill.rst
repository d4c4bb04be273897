Run 24: decoupling cells, metal fill, and the fill in timing and power
======================================================================

Release 1.2 held no fill and failed the kit's density rules on every layer (run 23). This run puts
decoupling cells into the rows before detailed routing (commit 478022e), adds a fill stage after
the ECO stage (478022e), an extraction that sees the fill and timing on it (478022e), and the cost
of the decoupling cells (f0a7cbc). The netlist's logic, the die, the placement of every logic cell
and the clock tree are those of release 1.2. All figures are from the working build of commit
f0a7cbc. The kit's extra rules then found fill shapes closer than their spacing rule on this fill
(run 25), and commit e01a6cd corrected the fill stage; runs 26 to 28 give the figures of the
corrected fill, from the deck and from a clean checkout.

Decoupling cells
----------------

``flow/decaps.tcl`` runs as ``PRE_DETAIL_ROUTE_TCL``: ``filler_placement`` with
``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``, widest first, so
that a plain filler stands only where no decoupling cell fits. A first trial with the decoupling
cells alone stopped on "DPL-0002 Could not fill gap of 1 sites", since the placer fills every gap
or none. Flow log::

    fillers: sg13g2_decap_4       7038 cells      51079 um2
    fillers: sg13g2_decap_8     111205 cells    1412392 um2
    fillers: sg13g2_fill_1        9702 cells      17603 um2
    fillers: sg13g2_fill_2        8148 cells      29567 um2

Detailed routing ended with 0 violations, as before, and sign-off's routing check, its DRC and its
LVS passed on the filled layout (``signoff run --only routing,drc,lvs``: routing 6 of 6, drc 3 of
3, lvs 10 of 10 items).

``make decap-cost`` measures each cell between VDD and VSS in an AC run of the kit's SPICE models
(``scripts/decap_capacitance.py``: 33.8 fF for decap_8 and 17.1 fF for decap_4 at
slow_1p08V_125C, 35.5 and 17.9 fF at typ_1p20V_25C) and multiplies by the counts and the Liberty
leakage:

===================  ==============  ===========  ===================================
Corner               Capacitance     Leakage      Half-rate margin narrowed by 0.8 x
===================  ==============  ===========  ===================================
slow_1p08V_125C      3.876 nF        0.0226 mW    0.0181 mW
typ_1p20V_25C        4.071 nF        0.0908 mW    0.0726 mW
===================  ==============  ===========  ===================================

The margin of run 21 at the slow corner was 0.163 mW (0.2 F - (2H - F) = 1.680 - 1.517), so the
cells fit, and they were kept in every gap. The script was seen to fail on a layout without
decoupling cells ("DECAP COST FAILED: tests/cases/small_block.def places no decoupling cell").

Metal fill
----------

``make fill`` reads the repaired layout's DEF with its LEF views in KLayout
(``flow/fill.py``), computes for each of Metal1 to Metal5 and TopMetal1 the area that lies
outside every keep-out, and tiles it with 5 x 2 um shapes along the layer's direction, then
2 x 2, 1 x 2 and 1 x 1 um shapes in what is left, 0.6 um apart (TopMetal1: 10 x 5, then 5 x 5 um,
3 um apart). ``flow/fill.tcl`` writes them into the database as fill (``dbFill``), takes off any
fill that the database held before, and the flow's final report and GDS merge then run on it as
the variant ``fill``, which streams the fill to datatype 22. Keep-outs:

==============================  ======  ==================================================
From                            Space   Reason
==============================  ======  ==================================================
wires, vias, cells' pins and    1.0 um  coupling of a wire to a fill shape 1 um away is a
obstructions, same layer                fraction of its coupling to a neighbour on the
                                        next track; the kit's fill set-up uses 1 um too
the same on Metal2              0.6 um  the windows over the SRAM rows reach 25% only so
the same on TopMetal1           3.0 um  the kit's TM1Fil.c
clock wires, same layer and     2.0 um  clock capacitance is clock power at every edge and
the layers next to it                   insertion delay; see the table below
the block's and SRAMs' pins     2.0 um  room for the chip's wires and the router's access
spare groups, Metal2 to         5.0 um  room for a change in metal alone
Metal4, around each group box
die edge                        1.0 um  spacing to the chip's fill across the edge
==============================  ======  ==================================================

Four trials led to these values, each read from the GDS by ``scripts/fill_density.py`` (global, and
800 um windows in steps of 400 um as in the kit's deck):

=====  ==================================================  =============  ====================
Trial  Change                                              Metal2         Clock nets' C
=====  ==================================================  =============  ====================
1      shapes 1.2 um apart, 1 um from wires everywhere     31.7%, worst   not extracted
                                                           window 23.0%
2      shapes 0.6 um apart                                 37.3%, 25.5%   +10.3% (one trunk
                                                                          net +53%)
3      clock wires also clear on the adjacent layers       37.0%, 24.8%   +1.5%
4      0.6 um from wires on Metal2                         39.1%, 28.2%   +1.5%
=====  ==================================================  =============  ====================

In trial 2 the clock nets gained mostly from fill directly above and below them. The worst
Metal2 window lies over the SRAMs of lanes 0 and 1, whose own Metal2 (40.5% of the macro) can't
take fill, so the routed logic beside them must carry it. Trial 4 is the stage as committed.
Fill report of the stage (areas from the LEF views, so the SRAMs count as full
obstruction on Metal1 to Metal4)::

    Metal1     drawn 55.65%  fill  6.30%  total 61.95%  fill shapes 29601
    Metal2     drawn 33.20%  fill 23.54%  total 56.74%  fill shapes 144138
    Metal3     drawn 34.07%  fill 21.51%  total 55.58%  fill shapes 115923
    Metal4     drawn 30.71%  fill 23.64%  total 54.35%  fill shapes 133009
    Metal5     drawn 10.09%  fill 32.25%  total 42.34%  fill shapes 178036
    TopMetal1  drawn 10.90%  fill 24.96%  total 35.86%  fill shapes 21278

The kit's density deck on this GDS (run 25) gives Activ 36.82%, GatPoly 23.90%, Metal1 to
Metal5 39.12% to 43.36%, TopMetal1 35.86% and TopMetal2 0%, with TM2.c its only marker. Activ
reaches 35% from the decoupling cells alone (29.40% in run 23), so no Activ or GatPoly fill was
added.

The routing over the spare groups is that of release 1.2, and no fill lies within 5 um of a group
on Metal2 to Metal4, so ``scripts/spare_room.py`` (which now counts fill as taken tracks) gives the
same free shares as run 20 for every group, the least being ``analysis_9`` with 9% of its Metal2,
11% of its Metal3 and 46% of its Metal4 tracks. One 5 x 5 um Metal4 fill shape added by hand over
that group took its Metal4 share to 43%, which shows the fill being counted.

The extraction and the fill
---------------------------

Sign-off's extraction does not see the fill. ``signoff run --only slack`` on the layout before fill
(``-D layout=eco``) and with it gave the same slack (+0.66171 and +0.05768 ns), and its SPEF files
of both runs are byte for byte the same. Its script reads the database and runs
``extract_parasitics`` with the kit's OpenRCX rules, which pass over ``dbFill`` shapes.

``make fill-rc`` (``scripts/fill_extract.tcl``) runs the same extraction, with the same rules and
cut resistances, on the filled DEF twice: once as it is, and once with every fill shape added to
VSS as supply wiring, which the extractor does read. The first result must equal sign-off's SPEF
line for line (it does, but for the date), and each corner's SPEF takes the capacitance scale of
sign-off's SPEF of that corner (1.12 slow, 0.88 fast, 1.0 typical). The fill is modeled as tied to
ground. The timer takes every coupling capacitance as grounded in any case, so a floating model
would differ only in the series capacitance of each fill shape to its other neighbours, which
makes tied fill the larger load and so the bound for setup and power. Capacitance at the slow
corner (``scripts/fill_parasitics.py``)::

    nets                                count   C before    C after   change  Cc before   Cc after
    clock nets                           2743     43.464     44.117    1.50%      0.890      0.890
    other signal nets                   37584    370.505    393.902    6.32%    100.029     99.954
    20 largest signal nets                 20      5.381      5.863    8.95%      1.918      1.929

Cc is the part coupled to other signal nets, which the fill leaves as it was; the fill adds
ground capacitance. Of the 20 largest nets, the change runs from 2.9% (``net9494``) to 19.6%
(``net6708``).

Worst slack in the sign-off run's timer (``make fill-timing``, ``scripts/fill_timing.tcl``: the
same SDC, Liberty, DEF and propagated clocks; without fill it gives sign-off's figures to 0.1 ps):

======  ================  =============  =============  =============  =============
Mode    Corner            Setup, no      Setup, fill    Hold, no fill  Hold, fill
                          fill (ns)      (ns)           (ns)           (ns)
======  ================  =============  =============  =============  =============
func    slow_1p08V_125C   +0.6617        +0.6614        +0.1570        +0.1789
func    fast_1p32V_m40C   +3.3117        +3.2575        +0.0577        +0.0719
shift   slow_1p08V_125C   +3.0583        +2.9261        +0.1570        +0.1789
shift   fast_1p32V_m40C   +6.5730        +6.5204        +0.0577        +0.0719
======  ================  =============  =============  =============  =============

The worst setup path, from lane 3's sum SRAM to ``u_lane_3.sum_rdata[4]``, lost 0.3 ps. Hold
gained, since the fill slows data more than clocks.

Power with the fill, at the slow corner (``check-power`` on the sign-off SPEF of that layout and on
the one with fill), in mW:

=====================  ==============  ==============  ==============
Figure                 Run 21 (1.2)    1.3, no fill    1.3, fill
=====================  ==============  ==============  ==============
full rate, F           8.399           8.422           8.511
half rate, H           4.958           4.980           5.032
idle                   0.486           0.508           0.510
leakage (each phase)   0.048 to 0.050  0.071 to 0.073  0.071 to 0.073
H / F                  59.0%           59.1%           **59.1%**
2H - F, 0.2 F          1.517, 1.680    1.538, 1.684    1.553, 1.702
=====================  ==============  ==============  ==============

The decoupling cells took 0.022 mW of the margin, as computed, and the fill 0.003 mW more; the
margin is now 0.149 mW. At the typical corner, with fill: idle 6.1%, half rate 59.1% (2H - F
1.867 against 2.054 mW). ``check-power`` and ``check-clocks`` now read the SPEF with the fill.

Checks
------

``check-view-layout`` now also holds the GDS's fill shapes, by layer and in the top cell, to the
DEF's fill, and fails on a GDS without its Metal3 fill (``make check-view-layout-case``, run 27).

Not done here: the sign-off command's own power and IR figures are without the fill's capacitance,
since its extraction is the one above. The fill adds 1.1% to the slow corner's full-rate power of
the standard cells and nothing to the SRAMs' (60.8 mW of the full-rate window's 69.3 mW), so the
static IR drop scales by under 0.2%.
