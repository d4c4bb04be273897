Run 60: release run and hand-off views of pda133's layout of run 58
===================================================================

In the clone of run 58 (commit 0d2ba2a), with ``env -i``: ``make pda133-port-slacks`` (the figures
of run 58), ``make pda133-views``, then ``signoff run signoff/pda133.toml --release --out
build/pda133/signoff-release``.

The views were built from the final layout with the SPEF of the sign-off extraction with fill and
each read back: VIEW LAYOUT, VIEW LIB, VIEW TIMING (1,668 port figures and 476 pin capacitances of
each Liberty file), VIEW SDC (both modes), SCAN (8 chains, 1,621 shifts), VIEW NETLIST (10 bench
runs and the scan shift on ``pda133.v``) and VIEW SPARES (680 spare cells, none used) CHECK PASSED,
and VIEWS BUILT in ``build/pda133/views``. The least free share over a spare group is 10% of
Metal2's tracks (``analysis_9``) and 4% of Metal3's (``analysis_8``).

The release run started at 14:48 UTC and passed in 1,028 s::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pda133: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared 25 figures with the rows that run 58 wrote. Its RTL comparison left 198
of 31,613 compare points on random cycles, where run 58's left 252: which points the proofs settle
within their time varies from run to run. Runs 56 and 57 did the same for run 50's layout, which
this one replaces.
