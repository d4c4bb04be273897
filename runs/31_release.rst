Run 31: release 1.4, the release run and the views
==================================================

In the clean checkout of run 30 (commit d35333d, the same build folder and the same empty HOME),
``signoff run signoff/pda.toml --release --out build/signoff-release`` ended after 1,183 s::

    PASS  frozen       14 of 14 items passed
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pda: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv`` from run 30: 25 of 25 alike.

``make views`` then built every view of the patched layout in ``build/views`` and read each back
(VIEWS BUILT): the LEF and GDS against the layout (723,252 fill shapes in the GDS's top cell, as
many on each layer as the DEF), the LEF with both Liberty models in the timer, each model's 1,664
port figures against the block's own timing, the netlist with SPEF and SDC against the layout's
slacks in both modes, the ten bench runs and the scan shift on the netlist, and the spare-cell
listing. The chain listing shows the new flop at position 1,155 of chain 1, between
``u_reduce.chain[5][8]`` and ``u_regs.arm``. ``check-view-timing-case``,
``check-view-spares-case`` and ``check-view-layout-case`` failed as they must.

The first listing of the spare cells, written by commit d35333d, marked all 160 tie cells as used
as well as the 16 cells of the change, because a tie cell's output drives a net, and its read-back
skipped tie cells and passed. Commit 4ce0d97 counts tie cells as free and makes the read-back
require it; that read-back failed on the first listing with 160 misses. The same clone, brought to
4ce0d97 with nothing in the flow to rebuild (``make -n patch``: nothing to be done), built the views
again: ``spare list: 680 cells in 9 regions, 16 used``, and every read-back passed again, the three
cases failing as they must. These are the views of release 1.4.
