Run 19: the kit's extra DRC rules and density rules on the final GDS
====================================================================

``make drc-extra`` runs ``signoff run signoff/pda-extra.toml --only drc`` on the final GDS. The
variant ``signoff/pda-extra.toml`` is ``signoff/pda.toml`` with ``[decks] extra_rules = true`` and
``density = true``; the main configuration leaves both out, as a release of over 10,000 cells
does. It ran on the layout of run 17 (commit cf1b234; the working build, whose final DEF equals
that of the clean checkout), started at 02:41 UTC.

Result, from the deck's own reports in the run's ``drc`` folder (the command had not ended when
this record was written, at 06:45 UTC, so it gave no verdict):

=======================================  =========  ===========================================
Part of the deck                         Markers    Run time
=======================================  =========  ===========================================
main rules, back end (542 rules)         0          361 s
main rules, front end (41 rules)         0          done at 03:17
wells (9 rules)                          0          724 s
extra rules, five of the six parts       0          407 to 936 s each, and 10,456 s for the
                                                    largest part (181 outputs, ended at 05:39)
extra rules, latch-up part (LU.c and     none yet   not finished after 4 hours on one core
LU.c1, tie extension beyond contact)
density                                  86         894 s
=======================================  =========  ===========================================

Density, against the kit's limits, over the whole die:

==========  =======  ===============
Layer       Density  Limits
==========  =======  ===============
Activ       29.38%   35% to 55%
GatPoly     18.01%   at least 15%
Metal1      24.80%   35% to 60%
Metal2      15.58%   35% to 60%
Metal3      17.94%   35% to 60%
Metal4      16.85%   35% to 60%
Metal5      10.08%   35% to 60%
TopMetal1   10.90%   25% to 70%
TopMetal2   0.00%    25% to 70%
==========  =======  ===============

The 86 markers are the global minimum of Activ (AFil.g), Metal1 to Metal5 (M1.j to M5.j),
TopMetal1 (TM1.c) and TopMetal2 (TM2.c), and the windowed minimum of Metal1 (M1Fil.h, 6 windows)
and of Metal2 to Metal5 (18 windows each). The block holds no metal or Activ fill: filler cells
only. TopMetal2 stays empty because the specification keeps it for the chip's straps, so TM2.c can
be met only at the chip level, with the chip's straps and fill over the block.

Reading: the extra rules found nothing in the parts that finished. The latch-up part was not
finished, so the extra rules are **not** passed as a whole. The density rules **fail** on the
block without fill; fill of Activ, GatPoly and Metal1 to TopMetal2 is left to the chip's fill step,
and the block's timing was signed off without fill, so a fill that adds coupling to the block's
wires is to be timed at the chip level.
