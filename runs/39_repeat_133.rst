Run 39: make pda133-signoff again from a clean checkout
=======================================================

``make pda133-signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7f29a7e, with an empty
build folder, from 22:42 UTC, on a newly started machine, in one piece (run 35's make process
had been stopped part way). It was started with ``env -i`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``TMPDIR`` and ``TERM`` set, so ``HOME`` was unset. The continuous
integration run and run 40 ran beside it.

The flow rebuilt the layout of run 35: the final DEF's SHA-256 is
``196ed52cef724ffcedd80bb232d85e651c01f3170dc0cd74d09c7df977f93c4e`` in both runs. Commits
2b05464 to 7f29a7e changed no input of the grade's layout.

The sign-off command did not pass::

    ERROR lvs          4 of 5 items passed, 470 s
            error run: magic exited with -11: Switching to BOX tool.; see build/signoff/pda133/lvs/extract.log
    SIGNOFF FAIL pda133 (not signed off): 28 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults, record

Magic, which the command runs to extract the layout for LVS, ended with a segmentation fault
right after it started, before it read the GDS. It does that whenever ``HOME`` is unset: ``magic
-dnull -noconsole`` on a script of one ``quit`` line exits with 139 under ``env -i`` and with 0
once ``HOME`` names an empty folder. Run 35 had ``HOME`` set. The Makefile now gives a run whose
environment has no ``HOME`` an empty folder under ``build`` (commit 45c3a3e), and ``.ci/run``
already set one.

Every other check of the command passed, with the figures of run 35 to the last digit (setup
+0.38195 ns, hold +0.030582 ns, 48.648 mW, 28,486 synthesized cells), and the ``pda133`` rows
that ``--record`` wrote to ``runs/signoff.csv`` equal run 35's. The target's later steps all
passed with run 35's figures: the full-rate variant (98.098 mW, PASS power and ir), ``FILL TIMING
PASSED``, ``OWN CHECKS PASSED`` (power, gating, clocks, scan, xprop, tm2, fill, pins),
``PLACED CHECK PASSED`` twice and ``FLOORPLAN CHECK PASSED``. The target ended with status 2
from the sign-off command.

LVS was then run alone on the same layout, in the same clone, with ``HOME`` set to an empty
folder (``signoff run signoff/pda133.toml --only lvs --out build/pda133/signoff-lvs``)::

    PASS  lvs          10 of 10 items passed, 730 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

So run 39 is not a sign-off on its own. With run 35's whole passing run on the same layout and
LVS passing alone here, the grade's layout stands signed off by run 35; run 41 repeats the whole
target from a clean checkout with the Makefile's ``HOME``.

Clock figures of the own checks (check-clocks, with fill), in both modes:

========  =================  ===========================  =========
Clock     Corner             Insertion delay              Skew
========  =================  ===========================  =========
clk       slow_1p08V_125C    1.624 to 2.616 ns            0.991 ns
clk       fast_1p32V_m40C    0.648 to 1.059 ns            0.410 ns
pclk      slow_1p08V_125C    0.604 to 0.638 ns            0.034 ns
pclk      fast_1p32V_m40C    0.231 to 0.262 ns            0.031 ns
========  =================  ===========================  =========

The range on ``clk`` takes in the 9,552 flops and the 16 SRAM clock pins, which the flow builds
0.8 ns early; after the tree the port A pins lead their earliest read-data flop by 0.47 to 0.54
ns and the port B pins by 0.75 to 0.83 ns (the flow's ``cts_sram_clock.txt``). The latest sink
is ``u_control.issue_delay[0]`` at the slow corner.

``make pda133-picture`` drew ``doc/layout_pda133.png`` and ``doc/layout_pda133_place.png`` from
this run's layout.
