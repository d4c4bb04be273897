Run 49: the three levels laid out from the repaired RTL
=======================================================

``make fill``, ``make pda133-fill`` and ``make pdac-fill`` side by side in the working tree, at 8
threads each, from commit 5c8b3e5 (the RTL with both mends, every level laid out from it, one ECO
script with a hold target of 0.15 ns in its own extraction), then from commit 79e421d. No setting of
the floorplans, placement, clock tree or routing changed: ``pda`` and ``pda133`` take release 1.4's
outline and pins from ``flow/pin_places.tcl``, ``pdac`` its own. Each stage took minutes; a whole
flow from synthesis to the filled GDS took 431 to 477 s with the three running together.

First pass (commit 5c8b3e5). ``signoff run --only slack,electrical`` on each filled layout: slack
passed on all three (setup +0.743, +0.357 and +0.683 ns, hold +0.115, +0.086 and +0.118 ns for
``pda``, ``pda133`` and ``pdac``), electrical on ``pda`` and ``pdac``, and on ``pda133`` failed
``port_buffers``: "1 ports meet logic with no buffer or pad between: presetn". The placed design had
``presetn`` on one slew buffer; the timing repair after the clock tree ("Removed 1042 buffers")
took it away and left the port on that buffer's loads, the input buffer and the two flops of the
APB reset synchronizer. Since commit 79e421d the clock-tree stage sets each input port's net
``dont_touch`` before that repair (``flow/post_cts.tcl``).

Second pass (commit 79e421d, from the clock tree on). Every input port now meets one buffer, and
slack and electrical passed on all three levels:

=======  ==========  =========  =========  ========  ==========  ==============  ==========
Level    Setup (ns)  Hold (ns)  Overflow   Tightest  ECO hold    ECO's hold      Decoupling
                                           area      cells       before, after   cells
=======  ==========  =========  =========  ========  ==========  ==============  ==========
pda      +0.740      +0.098     5          94%       3,268       +0.066, +0.143  115,771
pda133   +0.370      +0.097     18         104%      2,869       +0.066, +0.151  116,541
pdac     +0.681      +0.117     1          98%       2,782       +0.074, +0.159  68,019
=======  ==========  =========  =========  ========  ==========  ==============  ==========

Setup and hold are the sign-off command's, at slow_1p08V_125C and fast_1p32V_m40C. Overflow counts
tracks over the global router's adjusted capacity, none over the full capacity ("0.0% of the die is
above 100%"), and the tightest area is the router's share of what detailed routing can fill there.
Detailed routing ended with no violation on each. The ECO's hold is its own extraction's worst
slack at both corners before and after its repair, whose target is 0.15 ns.

The working tree's ``pda133`` power check then read half rate at 60.0% of full rate at
slow_1p08V_125C (5.738 of 9.567 mW), within the limit by 0.002 mW. A trial with the ECO's hold
target at 0.10 ns for ``pda133`` alone placed 1,375 hold cells instead of 2,869 and gave the same
sign-off hold (+0.097 ns), but half rate at 5.718 of 9.528 mW, over the limit by 0.001 mW (MISS in
the power check), so the trial was dropped and the target stays 0.15 ns for every level. While the
trial ran, a picture target started on the changed settings rebuilt the ECO and fill of
``pda133`` and ``pdac`` beside it; all three levels were then built again from commit 110895b, and
the final DEFs are these (SHA-256): ``pda`` ``1e74daf7...``, ``pda133`` ``895d87f9...``, ``pdac``
``1d939de7...``. The clean checkouts of runs 50 to 52 build the same files.
