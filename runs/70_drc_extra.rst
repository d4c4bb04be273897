Run 70: the kit's whole DRC deck on the three levels' GDS files
================================================================

In the clones of runs 66, 67 and 68 (commit ``73051c2``), with ``env -i``: ``signoff run
signoff/LEVEL-extra.toml --only drc``, as ``make drc-extra`` runs it, on each level's final GDS: the
main rules, the extra rules in six parts on one core each, latch-up included, and the density rules.
The ``pdac`` run went from 17:43 to 18:21 UTC, beside runs 68 and 69, ``pda`` from 18:09 to 18:44
and ``pda133`` from 18:21 to 18:55.

Each ended OPEN on TM2.c alone, the row that ``signoff/pending`` lists for its variant::

    pda     OPEN  drc  3 of 4 items passed, 2074 s   fail rule/TM2.c at (1885.20, 538.65) in pda
    pda133  OPEN  drc  3 of 4 items passed, 2043 s   fail rule/TM2.c at (1885.20, 538.65) in pda
    pdac    OPEN  drc  3 of 4 items passed, 2274 s   fail rule/TM2.c at (1733.04, 495.18) in pda

Every part ended ("completed" in each part's log), with no marker but TM2.c. The global densities
from the density table:

==========  ======  =======  ======  ======  ======  ======  ======  =========  =========
Level       Activ   GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
==========  ======  =======  ======  ======  ======  ======  ======  =========  =========
pda         36.80%  23.75%   43.40%  40.35%  40.09%  41.26%  44.09%  36.06%     0%
pda133      36.81%  23.77%   43.40%  40.29%  39.93%  41.06%  44.04%  36.12%     0%
pdac        36.02%  20.95%   42.93%  36.06%  36.97%  38.02%  42.26%  34.75%     0%
==========  ======  =======  ======  ======  ======  ======  ======  =========  =========

The kit's minimum is 35% on Activ and Metal1 to Metal5, 15% on GatPoly and 25% on TopMetal1 and
TopMetal2. The longest part was the first extra part: 1,920 s on ``pda``, 1,894 s on ``pda133``
and 2,122 s on ``pdac``. ``scripts/fill_density.py`` on ``pda``'s GDS, an estimate, puts the least
800 um window at 29.1% on Metal3 and 29.9% on Metal2 (x 800 to 1,600 um, y 277 to 1,077 um) and
the largest at 51.6% on Metal5; the deck found no window marker.
