Run 8: half-rate power
======================

On the layout of run 7, ``make check-power`` gave a half-rate figure of 67.9% of full rate against a
limit of 60%. Idle was 10.9%. Half rate costs half the switched power of full rate plus everything
that runs on every cycle in both phases, so that always-on share must stay under 20% of full rate.
Here it was about 4.1 mW of 11.5 mW. Most of it was in three places: the root nets of the lanes,
which stay open at half rate because the stages alternate and which reached the SRAM clock pins and
about 24 ungated flops over the whole lane; the valid bits and SRAM enables, which are constant at
full rate and toggle on every cycle at half rate; and the clock trunk.

Changes
-------

The RTL changes keep every port function. Each was checked with the ten bench runs and with the
equivalence check of the placed netlist.

- ``pda_sram_2p`` gates each SRAM port clock with the access of that port, and takes ``scan_en``
  for the test enable. Port a reads and port b writes in alternate cycles at half rate, so a shared
  gate would stay open.
- In ``pda_lane``, the write and read valid chains and the two one-hot shift selects are behind
  gates of their own. A valid chain is clocked while it or its input holds a one. The selects load
  only when the decode of ``run_shift`` differs from them.
- Port b of the sum SRAM takes its address from the read phase (``transport_read``) and no longer
  from ``write_valid``. Between beats it then holds the write address, where the old select
  switched nine address bits and their hold buffers on every cycle at half rate.
- In ``pda_apb_bridge``, the access fields are sampled only with ``apb_psel``, the held request only
  at the start of a transfer, and the read data register only while ``answered`` or ``apb_pready``
  is high. The bridge takes ``scan_en``.
- In ``pda_control``, the read issue flops and the analysis stage valids are gated in the same way
  as the lane valids.
- ``flow/clock_gates_hold.tcl`` replaces ``flow/clock_gates.tcl`` as the pre-tree hook. It runs that
  script and then makes the root gates and the leaf gates of lanes and control firm. Without this
  the tree builder moved the leaf gates back towards their registers (the SRAM port gates of lane 1
  went 270 um north, next to the pins), and the root nets again spread over the lane.

Results
-------

Typical corner, extracted parasitics, activity of ``+test=workload`` on the final netlist. The
layouts were built in a separate work folder (``FLOW_WORK=build/flow-power``) and measured with
``CHECK_DEF`` pointing at their ECO DEF.

=====================  =========  ==========  ===============  ===============
Figure                 Run 7      RTL only    RTL, gates firm  Final (+ addr)
=====================  =========  ==========  ===============  ===============
full rate (mW)         11.47      10.365      10.885           10.319
half rate (mW)         7.79       6.909       7.073            6.783
idle (mW)              1.25       1.041       0.866            1.010
clock tree, full (mW)  4.65       3.959       4.446            3.964
clock tree, half (mW)  3.26       2.827       2.927            2.751
half / full            67.9%      66.7%       65.0%            65.7%
idle / full            10.9%      10.0%       8.0%             9.8%
always-on share (mW)   4.1        3.45        3.26             3.25
=====================  =========  ==========  ===============  ===============

The final check reports::

    ok    idle / full-rate 9.8% (limit 15%)
    MISS  half-rate / full-rate 65.7% (limit 60%)

The lane root nets fell from 1.0 mW to about 0.27 mW, and the bridge flops on ``pclk`` now clock
only during an access. A per-instance report of the layout with the gates held, before the address
change, shows what still runs on every cycle at half rate:

=================================================  ===========
Part                                               Always (mW)
=================================================  ===========
lane flops (valid chains and read data)            0.63
rebuffer cells on SRAM enables and gate enables    0.40
other logic (enables, address and select nets)     0.35
clock trunk to the six root gates                  0.35
leaf clock gates of the lanes (clock pin)          0.32
lane root nets                                     0.27
capture port registers and input buffers           0.23
control root net                                   0.14
hold cells                                         0.11
=================================================  ===========

The valid bits of the write chain and the SRAM enables toggle on every cycle at half rate by
design, and each drives a tree of rebuffer and hold cells. The read data flops load from the SRAM
outputs once per beat, but their data bits toggle more per load at half rate. The input buffers of
``s_axis_tdata`` switch more at half rate than at full rate, which follows the testbench's data
between beats.

Timing
------

The final layout needed no ECO repair. Slack with extracted parasitics and the functional SDC::

    u_lane_3.sumsq_rdata[7]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.70    8.74    0.96 (MET)
    u_lane_1.u_sram_sumsq.u_macro/B_ADDR[1] (RM_IHPSG13_2P_512x32_c2_bm_bist)    1.12    1.18    0.06 (MET)

==============================  =======  =======
Figure                          Slow     Fast
==============================  =======  =======
setup WNS, clk (ns)             +0.96    +3.11
setup TNS (ns)                  0        0
hold, clk (ns)                  +0.17    +0.06
hold, pclk (ns)                 +0.31    +0.10
==============================  =======  =======

The tree builder reports a latency of 1,705 to 1,941 ps for ``clk`` at the slow corner. Every SRAM
port clock still arrives before its read-data flops (the SRAM clock report lists no late port).

Not checked
-----------

The half-rate target is still missed. The shift mode, the clock-tree slew and the other own checks
were not run on these layouts, nor the sign-off command beyond ``lock,design,bench``. The CTS stamp
of the Makefile does not include ``flow/clock_gates_hold.tcl``, so an edit of that file alone does
not rebuild the tree.
