Run 7: first route, ECO and sign-off of the layout
==================================================

The tree of run 6 was taken through global routing (``make grt``), detailed routing with antenna
repair, fill cells and the GDS merge (``make route``), and the ECO stage (``make eco``). Sign-off then
ran ``--only timing,layout`` on the ECO's DEF and ``--only drc,lvs`` on its GDS.

Global route
------------

The global route was judged from its congestion report and a picture of the estimated congestion
before detailed routing. The remaining overflow lies within the capacity that the layer adjustments
of ``flow/layers.tcl`` hold back (0.65 on Metal2, 0.5 on Metal3, 0.15 above)::

    [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 36 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2836.8, 604.8) (2865.6, 633.6) um: 108% of what detailed routing
                    can fill; 0.0% of the die is above 100%.

The tightest place is the labeler, east of the centre, with the per-label ``first`` and ``left``
buses. Setup was +0.978 ns and hold +0.100 ns on the global routes, so detailed routing was started.

Detailed route
--------------

The router went from 288 violations to none in its second pass and stayed there. Antenna repair
added 115 jumpers and 7 diodes for 109 nets, and ``check_antennas`` found nothing afterwards. No
signal wire lies on Metal1 or above Metal5.

=====================  ==============
Layer                  Wire (um)
=====================  ==============
Metal1                 0
Metal2                 580,344
Metal3                 867,528
Metal4                 527,580
Metal5                 708,491
TopMetal1, TopMetal2   0
=====================  ==============

ECO and its fault
-----------------

The first ECO judged the routed design with hold at -0.369 ns (slow) and -0.170 ns (fast), 82
endpoints, all at SRAM address and data pins::

    u_lane_3.u_sram_sumsq.u_macro/A_ADDR[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)    2.010    1.641   -0.369 (VIOLATED)

It added 43 hold buffers, resized 38 cells and rerouted 125 nets, with no router violation left.
The same path on the global routes had +0.445 ns, with 0.90 ns from the launching flop's clock pin
to its output on a 0.153 pF load, against 0.32 ns on 0.010 pF in the ECO's report. The ECO had read
no wire parasitics at all: ``extract_parasitics`` alone leaves timing on the estimates until the
SPEF is read back, and the ECO's timer had then seen pin loads only. ``flow/eco.tcl`` now writes
and reads back the SPEF of its extraction. On the same routed database it then finds no violation
and hands the database on unchanged.

========================  ==================  =================
Figure                    ECO before the fix  ECO after the fix
========================  ==================  =================
setup WNS, slow (ns)      +0.992              +0.974
hold, slow (ns)           -0.369              +0.144
hold, fast (ns)           -0.170              +0.062
hold TNS (ns)             -20.903             0
hold buffers added        43                  0
========================  ==================  =================

Sign-off
--------

``--only timing,layout`` on the ECO of the first kind ended in SIGNOFF FAIL on one check::

    FAIL  sdc          19 of 23 items passed, 198 s
            fail input_delay/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 33 more: no [[timing.port]] gives input_ns

The port entries of the limits hold for the functional mode only. ``signoff/pda.toml`` now gives
the shift mode the functional port delays, loads and drivers, and a catch-all entry for the scan,
test and reset ports in both modes. Every other check of the two groups passed:

=======================  ==========
Figure                   Value
=======================  ==========
setup, slow (ns)         +0.970
hold, fast (ns)          +0.071
hold, slow (ns)          +0.202
clock latency (ns)       2.114
clock skew (ns)          0.217
port skew (ns)           0.086
clock slew (ps)          63
router violations        0
utilization              54.4%
IR drop                  0.026%
=======================  ==========

The ``drc,lvs`` run on this GDS was stopped after LVS had passed (10 of 10 items), because the RTL
changed before DRC ended.
