Run 4: clock tree trial
=======================

The clock tree stage was run once on the placement of run 3 to try the post-tree hook
(``flow/post_cts.tcl``), which reads the functional SDC again with ``clock_tree_built`` set, so that
clocks are propagated and port budgets count from the mean clock arrival, and then repairs setup and
hold.

Results
-------

=============================  ==============  ==============
Figure                         After the tree  After the hook
=============================  ==============  ==============
setup WNS (ns)                 -0.02           +1.246
hold endpoints under 0.1 ns    433             0
worst hold slack (ns)          not read        +0.100
hold buffers                   0               456
area with SRAMs (um2)          2,094,439       2,097,225
=============================  ==============  ==============

The hold repair started at the SRAM write-data pins, and a margin of 0.1 ns (``HOLD_SLACK_MARGIN``)
was met with 456 buffers. The endpoints left at the margin are scan inputs (``SCD``) at the fast
corner, for example::

    u_reduce.chain[6][42]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)    0.854    0.954    0.100 (MET)

Unchecked
---------

Clock skew, insertion delay and the SRAM clock arrival against their read-data flops were not read,
and the run is not part of ``make place``.
