Run 40: the kit's extra and density DRC rules on the 133 MHz grade, with its pending row
========================================================================================

``make pda133-drc-extra`` (``signoff run signoff/pda133-extra.toml --only drc``) in a clean clone
of commit 7f29a7e, from 22:50 UTC, beside run 39 and the continuous integration run. The clone
built the grade's flow to the filled GDS first; its layout is that of runs 35 and 39. Commit
7f29a7e has the ``signoff/pending`` row ``pda133-extra:drc:rule/TM2.c`` that run 37's commit
lacked, so this run gives the variant's verdict with it. It ended after 3,519 s::

    OPEN  drc          3 of 4 items passed, 3519 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.20, 538.65) in pda [open: TopMetal2 is left empty for the chip's straps in the 133 MHz grade as in release 1.4, ...]
    SIGNOFF PARTIAL pda133-extra (not signed off): 0 passed; open: drc; ...

Every part ended, and the only marker is TM2.c, the one that the pending row lists:

=====================================  =========  ==========  ==========
Part of the deck                       Markers    Run time    Run 37
=====================================  =========  ==========  ==========
main rules, front end                  0          593 s       480 s
main rules, back end                   0          642 s       509 s
wells                                  0          312 s       257 s
extra rules, part 0                    0          3,222 s     3,172 s
extra rules, part 1 (LU.a)             0          474 s       769 s
extra rules, part 2 (LU.d)             0          1,269 s     1,498 s
extra rules, part 3 (LU.d1)            0          1,272 s     1,074 s
extra rules, part 4 (LU.c, LU.c1)      0          1,006 s     1,286 s
extra rules, part 5 (filler rules)     0          724 s       549 s
density                                1 (TM2.c)  1,040 s     1,328 s
=====================================  =========  ==========  ==========

The run times are from the first and last time stamp of each part's log. The densities equal run
37's: Activ 36.84%, GatPoly 23.93%, Metal1 43.46%, Metal2 40.45%, Metal3 40.31%, Metal4 41.20%,
Metal5 44.29%, TopMetal1 36.00% and TopMetal2 0.00%.
