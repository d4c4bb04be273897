Run 26: the kit's extra and density DRC rules on the 1.3 layout
================================================================

``make drc-extra`` (``signoff run signoff/pda-extra.toml --only drc``, ``patience = 20``) on the
final GDS of the working build of commit ca5afee, whose DEF equals that of run 27 byte for byte.
It was started at 15:53 UTC, as soon as that layout was fixed, and ran to its end after 52 min
15 s::

    OPEN  drc          3 of 4 items passed, 3128 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.20, 538.65) in pda
              [open: TopMetal2 is left empty for the chip's straps, as the specification requires, ...]
    SIGNOFF PARTIAL pda-extra (not signed off): 0 passed; open: drc; ...

=====================================  =========  ==========
Part of the deck                       Markers    Run time
=====================================  =========  ==========
main rules, back end                   0          510 s
main rules, front end                  0          513 s
wells                                  0          241 s
extra rules, part 0                    0          2,911 s
extra rules, part 1                    0          466 s
extra rules, part 2                    0          1,176 s
extra rules, part 3                    0          1,019 s
extra rules, latch-up part             0          945 s
extra rules, part 5 (filler rules)     0          505 s
density                                1 (TM2.c)  995 s
=====================================  =========  ==========

Every part ended. The extra rules found no marker in any of their six parts, so they are passed as
a whole on this block for the first time; the latch-up part (LU.c, LU.c1) ended in 945 s (see
run 25 for why it had not ended on the 1.1 and 1.2 layouts). The filler rules that run 25 found
broken (M2Fil.b to M5Fil.b, TM1Fil.b) now pass. The density rules pass on every layer but
TopMetal2:

==========  =======  ===============  =========
Layer       Density  Global limits    Run 23
==========  =======  ===============  =========
Activ       36.82%   35% to 55%       29.40%
GatPoly     23.90%   at least 15%     17.99%
Metal1      43.44%   35% to 60%       24.83%
Metal2      40.36%   35% to 60%       15.58%
Metal3      40.26%   35% to 60%       17.98%
Metal4      41.30%   35% to 60%       16.84%
Metal5      43.90%   35% to 60%       10.09%
TopMetal1   36.23%   25% to 70%       10.90%
TopMetal2   0.00%    25% to 70%       0.00%
==========  =======  ===============  =========

No 800 um window broke the window rules of Activ (25% to 65%) or Metal1 to Metal5 (25% to 75%).
``scripts/fill_density.py`` on the same GDS gives the window range: least 29.4% (Metal3) and
30.2% (Metal2), both in the window from (800, 277) um over the SRAMs of lanes 0 and 1, and most
51.6% (Metal5). TM2.c, the global minimum of TopMetal2, is the only marker. The specification
leaves TopMetal2 to the chip, so the row ``pda-extra:drc:rule/TM2.c`` stands in
``signoff/pending`` with that reason, and the command gives the run as OPEN rather than FAIL.

Before this run, the same target ran on the GDS of commit e01a6cd, whose geometry is the same
(the flow's GDS merge held the fill in a cell of its own under the top cell, which commit ca5afee
moves into the top cell; their XOR is empty on every layer). It gave the same markers (TM2.c
alone) and the same densities, in 2,958 s for the drc check.
