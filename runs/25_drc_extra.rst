Run 25: the kit's extra and density DRC rules on the first filled layout
========================================================================

``make drc-extra`` (``signoff run signoff/pda-extra.toml --only drc``) on the final GDS of the
working build of commit f0a7cbc (run 24), started at 14:01 UTC as soon as that layout had passed
sign-off's routing, DRC and LVS checks. ``patience`` of the variant was raised from 3 to 20, so
that no time-out of the command could end the latch-up part before the session. The command ended
after 49 min 6 s with SIGNOFF FAIL::

    FAIL  drc          3 of 9 items passed, 2942 s
            fail rule/M2Fil.b: 29 of 'Min. Metal2:filler space = 0.42' at (1547.43, 397.92) in pda, ...
            fail rule/M3Fil.b: 17 of 'Min. Metal3:filler space = 0.42' at (1664.25, 365.83) in pda, ...
            fail rule/M4Fil.b: 7 of 'Min. Metal4:filler space = 0.42' at (484.30, 454.78) in pda, ...
            fail rule/M5Fil.b: 4 of 'Min. Metal5:filler space = 0.42' at (1612.96, 563.05) in pda, ...
            fail rule/TM1Fil.b: 4 of 'Min. TopMetal1:filler space = 3.00' at (2009.41, 466.57) in pda, ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.20, 538.65) in pda
              [open: TopMetal2 is left empty for the chip's straps, ...]

=====================================  =========  ==========
Part of the deck                       Markers    Run time
=====================================  =========  ==========
extra rules, part 0                    0          2,732 s
extra rules, part 1                    0          369 s
extra rules, part 2                    0          940 s
extra rules, part 3                    0          1,044 s
extra rules, latch-up part (LU.c,      0          776 s
LU.c1), part 4
extra rules, part 5 (filler rules)     61         613 s
density                                1 (TM2.c)  885 s
=====================================  =========  ==========

The main rules (back end, front end, wells) found no marker. The run's folder was emptied by the
next run of the same target, so the times of the main parts are not kept.

Filler spacing
--------------

At each marker two fill shapes of one round stood closer than the rule, such as the Metal2 shapes
(1545.23, 396.47)-(1547.23, 398.47) and (1547.63, 397.37)-(1549.63, 399.37), 0.40 um apart. The
tiling lays out the fill of each separate part of the free area with its own origin, so two parts
that nearly touch can get shapes closer than the spacing between rounds. The fill stage now keeps a
shape only if it clears every shape already taken, and fills what is left in the next round, and
``flow/fill.py --check`` counts the spacing and width of the shapes as the filler rules do. On the
fill of this run it gives the same 29, 17, 7, 4 and 4, and on the new fill none (commit e01a6cd).
Run 26 repeats this target on the new fill.

Latch-up part
-------------

The latch-up part ended for the first time on this block, in 776 s. On the 1.1 and 1.2 layouts
(runs 19 and 23) it had run for over four hours. To see what it was doing, its deck part was run
by hand in KLayout, flat and on one core as the command runs it, with a time stamp after each
derived layer, on the GDS of run 23 and on this one:

==========================  ===================  ======================
Step                        1.3 layout (run 24)  1.2 layout (run 23)
==========================  ===================  ======================
NWell, pSD polygons         176,572, 363,178     462,011, 934,056
NAct polygons               248,357              533,796
``Abut_NWell_Tie_PAct``     38 s                 49 s
``Abut_PWell_Tie_NAct``     81 s                 not ended in 2 h 26 min
contact growth, 29 steps    4 to 8 s each        not reached
whole part                  13 min               over 4 h (runs 19, 23)
==========================  ===================  ======================

``Abut_NWell_Tie_PAct`` keeps the p-type active polygons that touch an abutted n-well tie, and
``Abut_PWell_Tie_NAct`` the n-type ones that touch an abutted substrate tie. The contact growth
then widens the ties' contacts by 0.21 um at a time inside the active area, up to 6 um.

The hand run on the 1.2 GDS was stopped after 2 h 26 min in that step, at 16:51 UTC. The step that
holds the 1.2 layout is an interaction test of every n-type active polygon with the
abutted substrate ties, run as one flat operation. The 1.2 rows held 421,532 plain filler
cells, each with its own small well, implant and active pieces, which more than doubled the
polygons that the step walks. The decoupling cells of 1.3 take those places with far fewer,
larger polygons. The cause is therefore the layout's content under the deck's flat, one-core
operation, not the command. Both LU rules found no marker on the 1.3 layout.
