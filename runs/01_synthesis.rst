Run 1: first synthesis of the RTL
=================================

The first complete RTL was synthesized with ``tools/synth.tcl`` at the slow corner, against the
functional SDC and the technology LEF, with the region width at its default of 64 columns. A second
synthesis with ``COLUMNS=32``, set only on the synthesis command line (``make synth-trial
COLUMNS=32``), gives the figures for the narrower region.

Results
-------

=======================  ==============  ==============
Figure                   COLUMNS = 64    COLUMNS = 32
=======================  ==============  ==============
cells                    28,320          23,193
flops                    9,774           7,429
clock gates              210             162 (later build)
cell area (um2)          659,930         517,261
area with SRAMs (um2)    1,865,132       1,722,463
estimated slack (ns)     +0.14           +0.12
=======================  ==============  ==============

Cell area is before scan replacement. The flops are ``sg13g2_dfrbpq_1`` (9,768) and
``sg13g2_dfrbpq_2`` (6), each of which has a scan twin. The estimated latest path ran from
``u_lane_0.sumsq_rdata[0]`` to ``u_lane_0.write_sumsq[31]``.

Decision
--------

At 64 columns the design has 28,320 cells, nearer to the planned 32,000 than the 23,193 at 32
columns, so the flow is sized for ``COLUMNS = 64``. There are 3,400 more flops than the plan's 6,400,
and replacing them with scan flops adds 142,000 um2. The floorplan counts each flop at its scan twin's
area from the start, which gives 802,000 um2 of cells and a die of 3,770.40 x 1,077.30 um (core
3,730.08 x 1,031.94 um), against the plan's 3,660 x 1,046 um.

Unchecked
---------

The RTL was still changing during the run. A later synthesis of the same width gave 28,357 cells with
the same flop count. No equivalence check has been run on either netlist.
