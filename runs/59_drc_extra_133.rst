Run 59: the kit's whole DRC deck on pda133's GDS of run 58
==========================================================

``make pda133-drc-extra`` in the working tree at commit 0d2ba2a, on the grade's final GDS, whose
DEF equals run 58's byte for byte (SHA-256 ``6932ac1f...``), started at 14:19 UTC after the working
tree's flow had rebuilt that layout. It ended OPEN on TM2.c alone, the row that
``signoff/pending`` lists for ``pda133-extra``::

    OPEN  drc          3 of 4 items passed, 2478 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.20, 538.65) in pda [open: ...]

The deck ran 862 rules; every part ended, the longest the first extra part (2,263 s), and the GDS
held every shape and cell of the database. Global densities: Activ 36.81%, GatPoly 23.76%, Metal1
43.41%, Metal2 40.31%, Metal3 40.16%, Metal4 41.19%, Metal5 44.26%, TopMetal1 36.02%, TopMetal2 0%.
Run 54 ran the same deck on run 50's layout of the grade, which this one replaces.
