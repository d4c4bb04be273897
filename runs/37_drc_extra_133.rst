Run 37: the kit's extra and density DRC rules on the 133 MHz grade
==================================================================

``make pda133-drc-extra`` (``signoff run signoff/pda133-extra.toml --only drc``, ``patience =
20``) in the clone of run 35 (commit 2b05464), on the final GDS of run 35, started at 21:27 UTC as
soon as the fill stage had written it. It ran to its end after 3,536 s::

    FAIL  drc          3 of 4 items passed, 3528 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.20, 538.65) in pda
    SIGNOFF FAIL pda133-extra (not signed off): 0 passed; failed: drc; ...

The verdict is FAIL and not OPEN because commit 2b05464 had no ``signoff/pending`` row for the
variant yet. The row ``pda133-extra:drc:rule/TM2.c``, with release 1.4's reason, was added in commit
18017a4.

=====================================  =========  ==========  ==================
Part of the deck                       Markers    Run time    Run 32 (1.4)
=====================================  =========  ==========  ==================
main rules, back end                   0          509 s       523 s
main rules, front end                  0          480 s       509 s
wells                                  0          257 s       217 s
extra rules, part 0                    0          3,172 s     2,464 s
extra rules, part 1 (LU.a)             0          769 s       316 s
extra rules, part 2 (LU.d)             0          1,498 s     863 s
extra rules, part 3 (LU.d1)            0          1,074 s     869 s
extra rules, part 4 (LU.c, LU.c1)      0          1,286 s     682 s
extra rules, part 5 (filler rules)     0          549 s       465 s
density                                1 (TM2.c)  1,328 s     683 s
=====================================  =========  ==========  ==================

The parts ran side by side with run 35's sign-off command and its release run, so their times are
longer than run 32's. Every part ended, and only TM2.c is listed, as for release 1.4:

==========  =======  ===============  =========
Layer       Density  Global limits    Run 32
==========  =======  ===============  =========
Activ       36.84%   35% to 55%       36.82%
GatPoly     23.93%   at least 15%     23.90%
Metal1      43.46%   35% to 60%       43.44%
Metal2      40.45%   35% to 60%       40.35%
Metal3      40.31%   35% to 60%       40.26%
Metal4      41.20%   35% to 60%       41.29%
Metal5      44.29%   35% to 60%       43.90%
TopMetal1   36.00%   25% to 70%       36.23%
TopMetal2   0.00%    25% to 70%       0.00%
==========  =======  ===============  =========
