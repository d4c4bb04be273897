Run 22: release 1.2
===================

In the clean checkout of commit b81b121 of run 21, after ``make signoff SIGNOFF_ARGS=--record``
had built the layout and written ``runs/signoff.csv``, with an empty HOME:

- ``signoff run signoff/pda.toml --release --out build/signoff-release`` took 1,095 s and ended::

      PASS  record       25 of 25 items passed, 0 s
      SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults

  ``lock`` passed in this checkout. The figures equal run 21's (setup +0.662 ns, hold +0.058 ns,
  28,558 synthesized cells, 43.1 mW workload power), and the record check found all 25 recorded
  figures again. With ``--release`` the DRC notes read that the kit's extra rules were not run in
  a release of over 10,000 cells and that density was not checked; run 23 runs both. No row
  stands in ``signoff/pending``, so no release bar was held by an open item.
- ``make views`` then ended with exit status 0 after 35 s: ``VIEWS BUILT in build/views``. Each
  view was read back once:

  - LEF and GDS against the final DEF: ``VIEW LAYOUT CHECK PASSED``;
  - LEF with both Liberty models in the timer: ``VIEW LIB CHECK PASSED: 238 pins alike in the LEF
    and 2 Liberty models, timed through the block at each corner``;
  - Liberty port timing against the block's own timing of the same ports: ``VIEW TIMING CHECK
    PASSED: 1664 port figures and 476 pin capacitances`` within tolerance, for the slow and the
    fast model, each written in a session of its own;
  - netlist, SPEF and SDC of each mode against the layout's slacks: ``VIEW SDC CHECK PASSED`` for
    ``func`` and ``shift``, within 0.001 ns at the slow corner; 855 drivers without a load have
    no parasitics, the spare cells' open outputs among them;
  - netlist in the simulator: the ten bench runs (``BENCH PASS`` each) and the shift through all
    eight chains (``SCAN CHECK PASSED: 8 chains, 1621 shifts``);
  - the spare-cell listing (``pda_spare_cells.txt``, 680 cells in 9 regions) against the netlist:
    ``VIEW SPARES CHECK PASSED: 680 spare cells listed, inputs tied, outputs open``.

  ``make check-view-timing-case`` then failed the Liberty file with one arc moved by 0.2 ns
  ("VIEW TIMING CHECK FAILED: 2 of 2140 figures differ or lack a counterpart in
  pda_slow_1p08V_125C.lib"), and ``make check-view-spares-case`` failed the listing without its
  first cell ("MISS  spare_analysis_0_ao21 is in the netlist but not listed").

The routing room over the spare groups (``logs/spare_room.txt`` of the views) equals that of run
20: the least free share is 9% of Metal2, 11% of Metal3 and 46% of Metal4 tracks, over
``analysis_9``; the medians are 62%, 54% and 81%.

This is release 1.2 of ``pda``. The block is **signed off** at the specification's targets: the
sign-off command passes on its layout, every own check passes with the power targets judged at the
slow corner, and the full-rate power and IR run passes (run 21). Release 1.1 (runs 17 and 18)
judged power at the typical corner only and had no spare cells.

Not run here: the kit's extra DRC rules and its density rules (run 23).
