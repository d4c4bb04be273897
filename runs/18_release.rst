Run 18: release 1.1
===================

In the clean checkout of commit cf1b234 of run 17, after ``make signoff SIGNOFF_ARGS=--record``
had built the layout and written ``runs/signoff.csv``:

- ``signoff run signoff/pda.toml --release --out build/signoff-release`` took 1,083 s and ended::

      PASS  record       25 of 25 items passed, 0 s
      SIGNOFF PASS pda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  With ``--release`` the DRC notes read "the kit's extra rules were not run: this is a release of
  over 10,000 cells" and "density was not checked"; ``lock`` had no lock folder to compare against
  in this checkout (it passed in the working tree, run 17). The figures equal run 17's (setup
  +0.621 ns, hold +0.059 ns, 28,558 synthesized cells, 43.2 mW workload power), and the record
  check found all 25 recorded figures again. No row stands in ``signoff/pending``, so no release
  bar was held by an open item.
- ``make views``, beside the release run, ended with exit status 0 after 52 s: ``VIEWS BUILT in
  build/views``. Each view was read back once:

  - LEF and GDS against the final DEF: ``VIEW LAYOUT CHECK PASSED``;
  - LEF with both Liberty models in the timer: ``VIEW LIB CHECK PASSED: 238 pins alike in the LEF
    and 2 Liberty models, timed through the block at each corner`` (98 of 127 inputs end in a
    check of the model; the other 29 are the 27 unread inputs listed for sign-off, ``scan_en`` and
    ``test_mode``, which the functional model holds by case);
  - Liberty port timing against the block's own timing of the same ports: ``VIEW TIMING CHECK
    PASSED: 1664 port figures and 476 pin capacitances`` within tolerance, for the slow and the
    fast model; each model was written in a session of its own;
  - netlist, SPEF and SDC of each mode against the layout's slacks: ``VIEW SDC CHECK PASSED`` for
    ``func`` and ``shift``, within 0.001 ns at the slow corner;
  - netlist in the simulator: the ten bench runs (``BENCH PASS`` each) and the shift through all
    eight chains (``SCAN CHECK PASSED: 8 chains, 1621 shifts``).

  ``make check-view-timing-case`` then failed the Liberty file with one arc moved by 0.2 ns:
  "VIEW TIMING CHECK FAILED: 2 of 2140 figures differ or lack a counterpart in
  pda_slow_1p08V_125C.lib".

This is release 1.1 of ``pda``. The block is **signed off**: the sign-off command passes on its
layout, every own check passes (run 17), and nothing is listed as open in ``signoff/pending``.
Release 1.0 (run 15, commit 282bd8b) was not signed off, for half-rate power at 60.3% of full rate.

Not run: the kit's extra DRC rules and its density rules.
