Runs
====

Slack is setup (WNS, TNS) and hold at the slow corner in the functional mode, with ideal clocks up to
placement and propagated clocks after the clock tree, 5% derates and the SDC's uncertainty. Area is
cells and SRAMs. Overflow is the global placer's final overflow. No run has been routed yet, so no
DRC count exists.

===  ==================  ==========  ========  ========  =========  ========  ===  ==========
Run  Record              Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
===  ==================  ==========  ========  ========  =========  ========  ===  ==========
1    01_synthesis.rst    synthesis   +0.14     0         not timed  n/a       n/a  1,865,132
2    02_placement.rst    placement   +0.882    0         -0.629     0.099     n/a  2,061,560
3    03_placement.rst    placement   +0.734    0         -0.636     0.099     n/a  2,062,267
4    04_clock_tree.rst   clock tree  +1.246    0         +0.100     0.099     n/a  2,097,225
5    05_placement.rst    placement   +0.900    0         -0.630     0.099     n/a  2,042,770
===  ==================  ==========  ========  ========  =========  ========  ===  ==========

The synthesis slack is the synthesis tool's own estimate of the layout. The hold figures before the
clock tree are the SRAM write-data inputs, which are repaired with the tree.
