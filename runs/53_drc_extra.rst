Runs 53 to 55: the kit's whole DRC deck on the three levels' GDS files
======================================================================

Run 54's layout of ``pda133`` (run 50's) is replaced by run 58's, on which run 59 ran the same
deck.

``make drc-extra`` (run 53, ``pda``), ``make pda133-drc-extra`` (run 54) and ``make
pdac-drc-extra`` (run 55) in the working tree: ``signoff run signoff/LEVEL-extra.toml --only drc``,
the main rules, the extra rules in six parts on one core each, latch-up included, and the density
rules, on the final GDS of each level. Each GDS is the working tree's copy of the layout that runs
50 to 52 signed off (the final DEF equal byte for byte; run 49). Run 55 started at 12:03 UTC at the
flow inputs of commit 79e421d, which equal those of the later commits for every layout, and ran
beside runs 50 to 52; while it ran, a picture target rebuilt ``pdac``'s ECO and fill in the working
tree (run 49). The run had copied the GDS into its own folder at its start, and at its end its
``gds/wires`` and ``gds/cells`` items found the copy equal to the rebuilt database. Run 54 started at
12:35 with ``signoff/pda133-extra.toml`` as it stood before commit 1f82f30, which changed only its
crossing entries, which a DRC-only run does not read. Run 53 started at 13:05 at commit 1f82f30: its
first start, before that commit, stopped at once on ``signoff/pda-extra.toml``, which still named
release 1.4's patched layout.

Each ended OPEN on TM2.c alone, the row that ``signoff/pending`` lists for its variant::

    run 53  OPEN  drc  3 of 4 items passed, 2791 s   fail rule/TM2.c at (1885.20, 538.65) in pda
    run 54  OPEN  drc  3 of 4 items passed, 2333 s   fail rule/TM2.c at (1885.20, 538.65) in pda
    run 55  OPEN  drc  3 of 4 items passed, 2155 s   fail rule/TM2.c at (1733.04, 495.18) in pda

The deck ran 862 rules on each; every part ended ("completed" in each part's log: the front and
back end, the wells, the six extra parts and the density table), with no marker but TM2.c. The
global densities from the density table:

==========  ======  =======  ======  ======  ======  ======  ======  =========  =========
Level       Activ   GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
==========  ======  =======  ======  ======  ======  ======  ======  =========  =========
pda         36.79%  23.69%   43.37%  40.22%  40.11%  41.13%  44.41%  35.88%     0%
pda133      36.81%  23.74%   43.40%  40.32%  40.11%  41.32%  44.31%  35.98%     0%
pdac        36.02%  20.95%   42.93%  36.12%  36.69%  38.01%  41.99%  35.00%     0%
==========  ======  =======  ======  ======  ======  ======  ======  =========  =========

The longest part was the first extra part: 2,633 s on ``pda``, 2,132 s on ``pda133`` and 2,000 s
on ``pdac``. The kit's minimum is 35% on Activ and Metal1 to Metal5, 15% on GatPoly and 25% on
TopMetal1 and TopMetal2.
