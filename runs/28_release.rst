Run 28: release 1.3
===================

In the clean checkout of commit ca5afee of run 27, after ``make signoff SIGNOFF_ARGS=--record``
had built the layout and written ``runs/signoff.csv``, with an empty HOME:

- ``signoff run signoff/pda.toml --release --out build/signoff-release`` took 1,464 s and ended::

      PASS  record       25 of 25 items passed, 0 s
      SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults

  ``lock`` passed. The figures equal run 27's, and the record check found all 25 recorded figures
  again. The DRC notes read that the kit's extra rules were not run in a release of over 10,000
  cells and that density was not checked; run 26 ran both on this layout. The one row of
  ``signoff/pending`` belongs to the ``pda-extra`` variant, so no bar of this run was held by an
  open item.
- ``make views`` ended with exit status 0 after 75 s: ``VIEWS BUILT in build/views``. Each view
  was read back once:

  - LEF and GDS against the final DEF: ``VIEW LAYOUT CHECK PASSED``. The LEF has obstructions on
    Metal1 to Metal5 and TopMetal1 and nothing on TopMetal2, and the GDS holds in its top cell
    "metal fill 31502 on Metal1, 173004 on Metal2, 133720 on Metal3, 151260 on Metal4, 212095 on
    Metal5, 21877 on TopMetal1, nothing on TopVia2 or TopMetal2", as many as the DEF's fill;
  - LEF with both Liberty models in the timer: ``VIEW LIB CHECK PASSED: 238 pins alike``;
  - Liberty port timing against the block's own timing: ``VIEW TIMING CHECK PASSED: 1664 port
    figures and 476 pin capacitances`` within tolerance for each model, both on the extraction
    with fill (``build/fill-rc``);
  - netlist, SPEF and SDC of each mode against the layout's slacks: ``VIEW SDC CHECK PASSED`` for
    ``func`` and ``shift``, within 0.001 ns at the slow corner;
  - netlist in the simulator: ``VIEW NETLIST CHECK PASSED: 10 bench runs and the scan shift pass
    on pda.v``;
  - the spare-cell listing: ``VIEW SPARES CHECK PASSED: 680 spare cells listed``.

  Then ``make check-view-layout-case`` failed a copy of the GDS without its Metal3 fill ("MISS
  GDS: metal fill {'Metal1': 31502, 'Metal2': 173004, 'Metal4': 151260, ...}, the layout holds
  {... 'Metal3': 133720, ...}"), ``make check-view-timing-case`` the Liberty file with one arc
  moved by 0.2 ns ("VIEW TIMING CHECK FAILED: 2 of 2140 figures differ"), and ``make
  check-view-spares-case`` the listing without its first cell, as each must.

The routing room over the spare groups (``logs/spare_room.txt`` of the views, now counting fill as
taken) equals that of run 22: least 9% of Metal2, 11% of Metal3 and 46% of Metal4 tracks free over
``analysis_9``.

This is release 1.3 of ``pda``. The block is **signed off** at the specification's targets: the
sign-off command passes on its layout, every own check passes with the power targets judged at the
slow corner on the extraction with fill, timing with fill passes in both modes at both corners,
and the full-rate power and IR run passes (run 27). The kit's density rules pass on every layer
but TopMetal2, whose TM2.c the specification leaves to the chip (``signoff/pending``), and the
kit's extra rules pass in every part (run 26). The sign-off command's own extraction reads no
fill, so its timing, power and IR figures leave the fill out; the project's extraction with fill
stands in for timing, power and clocks, and the IR drop with fill is estimated from the power
that the fill adds, not measured.
