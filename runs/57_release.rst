Run 57: release runs of the three levels
========================================

``signoff run signoff/LEVEL.toml --release --out ...`` with ``env -i`` in the clones of runs 50,
51 and 52, each at commit ea8fabe (pulled into the first two, which changes no input of their
layouts), after each level's sign-off run; the record check compares each run's figures with the
rows that its sign-off run had written with ``--record``. The three ran one after another:

==========  ===========  ========  ==================================================
Level       Start (UTC)  Time (s)  Verdict
==========  ===========  ========  ==================================================
pda133      12:51        934       SIGNOFF PASS pda133: 31 passed
pda         13:09        1,307     SIGNOFF PASS pda: 31 passed
pdac        13:35        918       SIGNOFF PASS pdac: 31 passed
==========  ===========  ========  ==================================================

Each passed every check of its sign-off run (the planted faults among them) and ``record``, 25 of
25 items, with "not applicable: frozen, rebuilt, levels". As for every level, the release leaves
out the kit's extra DRC rules, which a release of over 10,000 cells does not run; runs 53 to 55
run them. The run of ``pda`` overlapped CI's run of commit 1f82f30 and the whole-deck run of
``pda``, and took longer for it.
