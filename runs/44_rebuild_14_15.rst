Run 44: releases 1.4 and 1.5 rebuilt from the tree of the derivative
====================================================================

In the working tree of commit 325add1, from an empty build folder, at 8 threads: ``make
release-1.3 patch`` (release 1.4) and then ``make pda133-fill`` (release 1.5), while the
derivative's grade was being added to the Makefile. Adding it left every stage key of the other
two levels as it was (the keys of synthesis to detailed routing computed with the Makefile before
and after the change were equal), and no file that their layouts read differs between the commits
of their last sign-offs (7f29a7e for release 1.4, run 38; 45c3a3e for ``pda133``, run 41) and
commit 4be3bae (``git diff --stat`` over the RTL, ``release-1.3/``, ``tools/``, the constraints,
design descriptions, sign-off configurations and every script of their flow stages: no change).
The derivative's own files (``flow/pdac*``) belong to no stage of theirs.

Release 1.4 (started 02:10 UTC, 580 s)::

    .../pda/fill/6_final.def equals the recorded layout (631a5d76...)
    .../pda/fill/6_final.gds equals the recorded layout (debc9fa7...)
    LAYOUT SUMS PASSED

and the patch stage on it. ``signoff run signoff/pda.toml --only frozen --out
build/signoff-frozen14`` on the patched layout::

    PASS  frozen       14 of 14 items passed, 107 s
            note: clock_tree: frozen.except allows 1 changes

The patched DEF has SHA-256 ``dfda143a...`` (not recorded before). Release 1.5: the final DEF of
``make pda133-fill`` (335 s) has SHA-256 ``196ed52cef724ffcedd80bb232d85e651c01f3170dc0cd74d09c7df977f93c4e``,
that of runs 35, 39 and 41. The power checks of both layouts (run 43) gave run 30's and run 35's
figures. Since no input of their layouts changed, neither level was signed off again.
