Run 47: the kit's whole DRC deck on the derivative's GDS
========================================================

``make pdac-drc-extra`` in the working tree of commit 4be3bae (``signoff run
signoff/pdac-extra.toml --only drc``: the main rules, the extra rules on one core each, latch-up
included, and the density rules), on the final GDS of run 42. That GDS equals run 45's but for its
time stamps (the GDS records without BGNLIB and BGNSTR hash alike, ``scripts/layout_sums.py``'s
digest ``55dada4b...``), and the DEF is the same byte for byte. It started at 02:44 UTC, first of
this session's sign-off commands, and ran beside run 45, the power tables of run 43 and CI. It
ended after 3,541 s::

    OPEN  drc          3 of 4 items passed, 3541 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1733.04, 495.18) in pda [open: ...]
    SIGNOFF PARTIAL pdac-extra (not signed off): 0 passed; open: drc; ...

The GDS holds every shape and cell of the database (``gds/wires``, ``gds/cells``), and the deck
ran 862 rules. Every part ended; the marker files of the main rules (front and back end), the
wells, the six parts of the extra rules and the density rules hold no marker but TM2.c, which
``signoff/pending`` lists for ``pdac-extra``. The parts, started together at about 02:44, ended
at (UTC, their logs' times): extra rules part 1 02:55, density 03:03, extra part 4 03:05, part 2
03:08, wells 03:13, part 3 03:16, part 5 03:17, main rules front end 03:22 and back end 03:26,
extra part 0 (the longest) 03:42, and the command at 03:42.

Global densities (the density part's log):

=========  =======  ===============  ================
Layer      pdac     pda133 (run 37)  limits
=========  =======  ===============  ================
Activ      36.02%   36.84%           35% to 55%
GatPoly    20.95%   23.93%           at least 15%
Metal1     42.94%   43.46%           35% to 60%
Metal2     36.08%   40.45%           35% to 60%
Metal3     36.76%   40.31%           35% to 60%
Metal4     37.73%   41.20%           35% to 60%
Metal5     41.86%   44.29%           35% to 60%
TopMetal1  35.00%   36.00%           25% to 70%
TopMetal2  0.00%    0.00%            25% to 70% (TM2.c, left to the chip)
=========  =======  ===============  ================

Activ (36.02%) and Metal2 (36.08%) stand about 1 point over their minimum of 35%, closer than on
the other levels. The derivative has fewer decoupling cells (68,116 against 118,822), whose
diffusion fills the rows' gaps, which is the likely cause for Activ; why Metal2 to Metal5 came out
2.4 to 4.4 points lower than on ``pda133`` was not traced.
