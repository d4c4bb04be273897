Run 32: the kit's extra and density DRC rules on the 1.4 layout
===============================================================

``make drc-extra`` (``signoff run signoff/pda-extra.toml --only drc``, ``patience = 20``) on the
final GDS of the working build of commit d35333d, started at 18:22 UTC as soon as the patched
layout was fixed, before the other runs of release 1.4. Its DEF and GDS equal those of run 30's
clean checkout (the same sums, DEF ``dfda143a...`` and GDS without time stamps ``78dc858c...``).
It ran to its end after 44 min 13 s::

    OPEN  drc          3 of 4 items passed, 2649 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.20, 538.65) in pda
              [open: TopMetal2 is left empty for the chip's straps, as the specification requires, ...]
    SIGNOFF PARTIAL pda-extra (not signed off): 0 passed; open: drc; ...

=====================================  =========  ==========  ==================
Part of the deck                       Markers    Run time    Run 26 (1.3)
=====================================  =========  ==========  ==================
main rules, back end                   0          523 s       510 s
main rules, front end                  0          509 s       513 s
wells                                  0          217 s       241 s
extra rules, part 0                    0          2,464 s     2,911 s
extra rules, part 1                    0          316 s       466 s
extra rules, part 2                    0          863 s       1,176 s
extra rules, part 3                    0          869 s       1,019 s
extra rules, latch-up part             0          682 s       945 s
extra rules, part 5 (filler rules)     0          465 s       505 s
density                                1 (TM2.c)  683 s       995 s
=====================================  =========  ==========  ==================

Every part ended, and only TM2.c is listed, as on release 1.3. The filler rules pass on the fill
that the change laid again. The densities moved by at most 0.01 point:

==========  =======  ===============  =========
Layer       Density  Global limits    Run 26
==========  =======  ===============  =========
Activ       36.82%   35% to 55%       36.82%
GatPoly     23.90%   at least 15%     23.90%
Metal1      43.44%   35% to 60%       43.44%
Metal2      40.35%   35% to 60%       40.36%
Metal3      40.26%   35% to 60%       40.26%
Metal4      41.29%   35% to 60%       41.30%
Metal5      43.90%   35% to 60%       43.90%
TopMetal1   36.23%   25% to 70%       36.23%
TopMetal2   0.00%    25% to 70%       0.00%
==========  =======  ===============  =========

No 800 um window broke the window rules. The run times are shorter than in run 26 because fewer
other runs shared the machine; the two layouts differ only in the change's wiring and fill.
