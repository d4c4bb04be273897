Run 23: the kit's extra DRC rules and density rules on the 1.2 layout
======================================================================

``make drc-extra`` (``signoff run signoff/pda-extra.toml --only drc``) on the final GDS of commit
b81b121, in the working build, whose final DEF equals that of runs 21 and 22 and whose GDS has the
same geometry. It started at 07:59 UTC, as soon as the layout was fixed, beside the other runs of
this release. The command had not ended when this record was written, at 12:06 UTC, so it gave no
verdict. The results below are read from the deck's own reports in the run's ``drc`` folder.

=======================================  =========  ===========================================
Part of the deck                         Markers    Run time
=======================================  =========  ===========================================
main rules, back end                     0          331 s
main rules, front end                    0          432 s
wells                                    0          746 s
extra rules, five of the six parts       0          421 to 956 s each, and 10,382 s for the
                                                    largest part (ended at 10:56)
extra rules, latch-up part (LU.c and     none yet   still running after 4 h 03 min on one core
LU.c1, tie extension beyond contact)                (started 08:03)
density                                  86         868 s
=======================================  =========  ===========================================

Density, against the kit's limits, over the whole die:

==========  =======  ===============
Layer       Density  Limits
==========  =======  ===============
Activ       29.40%   35% to 55%
GatPoly     17.99%   at least 15%
Metal1      24.83%   35% to 60%
Metal2      15.58%   35% to 60%
Metal3      17.98%   35% to 60%
Metal4      16.84%   35% to 60%
Metal5      10.09%   35% to 60%
TopMetal1   10.90%   25% to 70%
TopMetal2   0.00%    25% to 70%
==========  =======  ===============

The 86 markers are the same rules as in run 19: the global minimum of Activ (AFil.g), Metal1 to
Metal5 (M1.j to M5.j), TopMetal1 (TM1.c) and TopMetal2 (TM2.c), and the windowed minimum of Metal1
(M1Fil.h, 6 windows) and of Metal2 to Metal5 (18 windows each). The spare cells moved the figures
by at most 0.04 points. The block holds no metal or Activ fill, only filler cells, and TopMetal2
stays empty for the chip's straps, so TM2.c can be met only at the chip level.

Reading: on the 1.2 layout, as on the 1.1 layout (run 19), the extra rules found nothing in the
parts that finished, and the latch-up part did not finish in over four hours. The extra rules are
therefore **not** passed as a whole. The density rules **fail** on the block without fill; fill
is left to the chip, and a fill that adds coupling to the block's wires is to be timed at the chip
level, since the block was signed off without it.
