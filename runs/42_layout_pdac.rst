Run 42: the compact derivative's first layout
=============================================

``make pdac-grt`` and then ``make pdac-fill`` in the working tree between commits 325add1 and
4be3bae, at 8 threads: synthesis of the current RTL at 8.51 ns, release 1.4's flow on the outline
3,466.08 x 990.36 um (``flow/pdac.mk``), with the pins from release 1.4's (``make
pin-places-pdac``). Each attempt below was judged at global route, from the router's congestion
report and picture and the worst paths at the slow corner (scan flops, clock gates, 5% derates and
the SDC's uncertainty in). This is the first of the three attempts that the derivative allows, and
it met the area limit: every later attempt kept this floorplan and grid.

==========  ==================================  ==========  =========  ========  ===============
Attempt     Change                              Setup (ns)  Hold (ns)  Overflow  Where
==========  ==================================  ==========  =========  ========  ===============
1           none (release 1.4's settings)       +0.523      +0.101     2         labeler
2           placement density 0.55, Metal3      +0.600      +0.100     4         labeler, west
            blockages over the spare groups                                      pins
3           density 0.60, the blockages         +0.536      +0.101     2         labeler
==========  ==================================  ==========  =========  ========  ===============

Setup and hold are the flow's estimates after global route at the slow corner (hold at both
corners). Overflow counts tracks over the router's capacity as adjusted on each layer (35% of
Metal2's tracks and 50% of Metal3's are held back for detailed routing's time), in single cells of
the router's grid, none over the full capacity ("0.0% of the die is above 100%"). Synthesis gave
28,504 cells, 9,667 of them registers (its own estimate of the layout: the clock met with 0.13 ns
to spare); the floorplan check reads 62.41% utilization at the floorplan.

Attempt 1 left one track over on Metal3 at x 2,981, y 504 um and one on Metal2 at x 2,261, y 382
um, both in the labeler (``gen_label``, ``store_rank``); the router's tightest area, at x 2,894 to
2,923 um, was at 95% of what detailed routing can fill. The placement left the ends of the SRAM
rows and parts of the band empty (picture ``doc/layout_pdac_place.png``), so attempt 2 lowered the
placement density to 0.55 to spread the labeler, and added the Metal3 blockages over the spare
groups (``flow/pdac_place.tcl``, four tracks each). The spread raised the router's demand from
367,985 to 381,052 and its overflow to 4 (3 on Metal2, including one at the west pins at y 274 um,
and 1 on Metal5), so attempt 3 went back to 0.60 and kept the blockages: 2 tracks over, on Metal2
at the labeler's x 2,261 um and on Metal5 at x 3,017 um, tightest area 96%.

Attempt 3 went on to detailed routing with those two tracks over the adjusted capacity, none over
the full capacity, since the demand by unit matched release 1.4's (``scripts/unit_routing.py``,
plan section "The compact derivative"), which routed with 1 to 96 such tracks. Detailed routing
ended with no violation. The clock tree placed 1,162 hold cells and global route 452.

The ECO stage (``flow/pdac_eco.tcl``) read hold +0.074 ns in its extraction of the routed layout,
under its target of 0.15 ns, and repaired 1,199 endpoints with 2,747 hold cells, cell area from
2,121,121 to 2,143,476 um2 (+1.1%), rerouting 5,602 nets with no violation left; its hold after was
+0.158 ns and setup +0.546 ns. Its first form took the decoupling cells out with the fill and put
back only fill cells, which the power table showed as no leakage in "fill and ties"; since commit
4be3bae it places them again before its routing (68,116 decoupling cells in the final layout). The
ECO's rerouted DEF was the same before and after that change of its script, and the fill stage
then ran on it.

The sign-off command's timing groups on the first filled layout (``signoff run signoff/pdac.toml
--only slack,electrical,clocks``): every item passed, setup +0.545 ns and hold +0.110 ns. The
floorplan and placed checks passed (``make pdac-check-floorplan pdac-check-placed``), the pins
stand where ``flow/pdac_pin_places.tcl`` puts them and in release 1.4's order, and the least free
share of Metal2, Metal3 or Metal4 tracks over any spare group is 25% (``make pdac-check-spares``).
