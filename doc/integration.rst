Integration
===========

dodoma-pda is a hard macro for the site head of the tester, placed between the
deserializer to the south and the DMA engine to the north, with the APB bus on
its west side. It runs on one supply and two asynchronous clocks, and contains
eight SRAM macros. Its ports and registers are specified in Interface, and its
floorplan and clocking in Design.

Every figure of the final layout in this chapter comes from run 30, the whole
sign-off run of release 1.4, ``make signoff`` from a clean checkout of commit
d35333d, or from run 27, the same run of release 1.3 (commit ca5afee), where
the change of release 1.4 left the figure as it was. Release 1.4 is release
1.3's layout with ``STATUS`` bit 11 wired from spare cells on Metal1 to Metal4
(see Release 1.4). Each figure names its run and the part of that run that
gave it. The parts are:

- sign-off: the sign-off command's report and its timing, power and IR drop
  tables, on its own extraction, which reads no fill,
- sign-off, full-rate window: the power and IR drop checks of the sign-off
  command's full-rate variant, which ``make signoff`` runs after the main run,
- fill-rc and fill-timing: the sign-off command's extraction repeated with
  every fill shape tied to VSS (``make fill-rc``), and the worst setup and hold
  slack of each mode and corner with and without the fill (``make
  fill-timing``),
- check-clocks, check-scan, check-power, check-gating, check-fill, check-tm2:
  the project's own checks on the same layout, run after the sign-off command,
  with check-power and check-clocks on the extraction with fill,
- flow: the flow's logs and reports of the same layout (floorplan log, routing
  log with the decoupling cells, scan chain report, clock report after the
  tree),
- final DEF: the final layout, read for pin, macro and cell places and for the
  clock of each flop.

Run 31 ran the sign-off command for release on the layout of release 1.4, and
``make views``, whose SPEF and timing models are on the extraction with fill;
run 28 did the same for release 1.3. Run 32 ran the kit's extra DRC rules and
density rules on the final GDS (run 26 on release 1.3's), run 29 developed the
change of release 1.4, and run 24 the fill and the decoupling cells. Run 13 built the layout of run 14
in steps, and run 16 sized the clock cells on the nets that run on every edge,
which gave the layout of release 1.1 (runs 17 and 18). Both give the power
figures of each step. Release 1.2 added 40 groups of spare cells after global
placement, with placement, clock tree and routing done anew (run 20). The final
layout keeps its logic, placement and clock tree, and adds decoupling cells in
the rows and metal fill (run 24). A figure of an earlier layout names its run.

The figures of the 133 MHz grade are in Release 1.5, each with its run. A
figure that none of these gives is marked as not measured. Coordinates are in
um from the lower-left corner of the die.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - final layout with the SRAMs, standard cells, decoupling cells and
       filler cells merged, Metal1 to TopMetal1, and the metal fill on
       datatype 22 in the top cell
   * - LEF
     - outline, signal pins, supply pins on TopMetal1, and obstructions on
       every layer from Metal1 to TopMetal1 over the whole block
   * - Liberty
     - timing model of the block in the ``func`` mode on the SPEF below, one
       at slow_1p08V_125C and one at fast_1p32V_m40C (SRAMs at their
       fast_1p32V_m55C view)
   * - netlist
     - Verilog of the final layout with the scan chains stitched and without
       fill or decoupling cells, and a listing of the flops of each chain in
       shift order
   * - SPEF
     - parasitics of the final layout with its metal fill at slow_1p08V_125C
       and fast_1p32V_m40C
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - spare cells
     - listing of every spare cell: instance, cell, place, orientation,
       region and group, with counts by region and cell (see Spare cells)

``make views`` builds these files from the final layout into ``build/views``
and reads each one back once before it reports the views as built. It also
writes a README there that gives the source of each file. The views are not
committed. The SPEF files are those of ``make fill-rc``, the sign-off
command's extraction with every fill shape tied to VSS, at maximum RC for the
slow corner and minimum RC for the fast one, when they are newer than the
layout. Otherwise they are extracted with the kit's rules without the fill,
and since the rules hold one nominal model, the two corners then have the same
parasitics. The timing models keep the constraints' OCV derates and leave out
the exceptions between ``clk`` and ``pclk``, so they are tighter than the
block. The read-back of the layout (``check-view-layout``) also counts the
fill shapes of each layer in the GDS's top cell against the fill of the DEF.
``check-view-layout-case`` runs it on a copy of the GDS without its Metal3
fill, which the check must report.

In run 31 ``make views`` built every view from the layout of release 1.4, with
the SPEF of run 30's extraction with fill, and read each back: the LEF and GDS
against the layout (723,252 fill shapes in the GDS's top cell, as many on each
layer as the DEF holds), the LEF with both Liberty files in the timer, each Liberty file's
port timing against the block's own timing, the netlist with SPEF and SDC
against the layout's slacks in both modes, the ten bench runs and the scan
shift on the netlist, and the spare-cell listing, which marks the 16 cells
used, against the netlist. ``check-view-layout-case``, ``check-view-timing-case``
and ``check-view-spares-case`` then failed as they must.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Source
   * - die
     - 3,770.40 x 1,077.30 um, long edges north and south, fixed
     - sign-off
   * - core
     - 3,730.08 x 1,031.94 um, at 20.16 um from the die in x and 22.68 um
       in y
     - sign-off, final DEF
   * - standard-cell area
     - 914,461 um\ :sup:`2`, 40,461 cells without fill and decoupling
       cells, 680 of them spare cells
     - sign-off
   * - SRAM area
     - 1,205,201 um\ :sup:`2`, eight macros
     - sign-off
   * - decoupling and filler cells
     - 1,510,642 um\ :sup:`2`, 136,093 cells (see Fill and decoupling cells)
     - flow
   * - utilization of the core
     - 52.1% at the floorplan, 55.1% final
     - flow, sign-off

Pins
----

Signal pins are 0.20 x 0.72 um on Metal2 on the north and south edges and 0.72
x 0.20 um on Metal3 on the west edge, at the die edge and below the power ring.
The positions below are pin centres along the edge.

.. list-table::
   :header-rows: 1
   :widths: 10 9 31 8 22 20

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge
     - Faces
   * - south
     - Metal2
     - ``clk``, ``rst_n``, ``s_axis_*``
     - 70
     - x 1,780.32 to 1,989.60
     - deserializer, pixel input
   * - north
     - Metal2
     - ``m_axis_*``
     - 67
     - x 1,780.32 to 1,843.68, at a 0.96 um pitch
     - DMA engine, result output
   * - west
     - Metal3
     - ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 101
     - y 262.50 to 814.38
     - APB bus
   * - east
     -
     - none
     - 0
     -
     -

Source: final DEF. The stream pins stand in the 250 um gap between the SRAMs of
lanes 1 and 2, at least 20 um from either SRAM. The west pins stand between the
two SRAM rows. Places of the clock, reset and test pins: ``clk`` at x 1,820.64
and ``rst_n`` at x 1,837.92 on the south edge; ``pclk`` at y 295.26,
``presetn`` at y 287.70, ``test_mode`` at y 294.42 and ``scan_en`` at y 536.34
on the west edge; ``scan_in`` between y 784.98 and 790.86, and ``scan_out``
at y 262.50 and 263.34 (chains 1 and 6) and between y 810.18 and 814.38.

The block routes signals on Metal2 to Metal5 and none on Metal1 or above Metal5
(sign-off routing). Its supply grid uses Metal5 and TopMetal1. The LEF
obstructs Metal1 to TopMetal1 over the whole block, so the chip may cross it on
TopMetal2 only.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. The only crossing is the
APB handshake inside the block, and the chip needs no timing relation between
the two clocks. Insertion delay is the clock arrival at the block's register
and SRAM clock pins, measured from the clock pin. Skew is the spread between
the earliest and the latest of those arrivals. The ``shift`` mode gives the
same figures as ``func``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 19 19 19 19

   * - Clock
     - Period, ``func`` / ``shift``
     - Insertion delay, slow_1p08V_125C
     - Skew, slow_1p08V_125C
     - Insertion delay, fast_1p32V_m40C
     - Skew, fast_1p32V_m40C
   * - ``clk``
     - 8.51 ns / 40 ns
     - 1.785 to 2.160 ns, mean 2.049 ns
     - 0.374 ns
     - 0.692 to 0.949 ns, mean 0.891 ns
     - 0.257 ns
   * - ``pclk``
     - 20 ns / 40 ns
     - 0.876 to 0.930 ns, mean 0.881 ns
     - 0.054 ns
     - 0.338 to 0.367 ns, mean 0.356 ns
     - 0.030 ns

Source: check-clocks on the extraction with fill for the ranges and skews
(9,567 sinks on ``clk``, 9,551 flops and the 16 SRAM clock pins, and 115 on
``pclk``), and sign-off, without the fill, for the means. The latest ``clk``
sink at slow_1p08V_125C is a lane 3 flop (``u_lane_3.transport_read``). Without
the fill the SRAM clock pins arrive within the range of the flops (run 21).
Sign-off, without the fill, also reports a clock skew figure of 0.367 ns, the
spread over the 9,551 flops on ``clk`` without the SRAM clock pins, a spread of
0.254 ns on ``clk`` and 0.034 ns on ``pclk`` between the port registers and the
mean arrival at slow_1p08V_125C (limits 0.5 ns and 0.6 ns), and a clock-pin
slew of at most 86.8 ps at typ_1p20V_25C (limit 150 ps). The constraints set no
clock-path slew limit, so none was checked.

The flow builds the registers on the trunk and below the control root gate,
the lanes' registers and the 50 pixel port registers 0.3 ns earlier than the
tree's latency, as skew. The spread of insertion delay on ``clk`` therefore
includes about 0.3 ns by design, and the pixel port registers take the clock
earlier than the block's mean. After the tree is built, the flow sizes the
clock buffers and inverters on the trunks and below the control and lane root
gates down to the smallest that keep 0.15 ns of slew at the slow corner, to
save power on the nets that run on every edge (``flow/clock_power.tcl``). The
branch to the trunk's registers is then faster, and the earliest port register
is the enable flop of lane 3's root gate, which ``m_axis_tready`` reaches,
0.254 ns before the mean. Sign-off's port skew figure above holds that within
its limit.

Resets
------

``rst_n`` (south edge) and ``presetn`` (west edge) are active low and asserted
asynchronously. Each is released through a two-flop reset synchronizer in its
own domain. The sequence, from Interface, Resets:

1. Start both clocks.
2. Hold the reset low for at least 4 cycles of ``clk`` and 4 of ``pclk``, 80
   ns at the specified frequencies, with both clocks running.
3. Release it. The compute domain leaves reset at most 3 ``clk`` cycles after
   ``rst_n`` rises, and ``s_axis_tready`` and ``m_axis_tvalid`` stay low until
   then.
4. Start APB transfers no earlier than the first ``pclk`` cycle after
   ``presetn`` rises. Which transfers after ``rst_n`` rises are carried out is
   given, by ``pclk`` edge, in Interface, Resets.

Either reset clears the APB handshake in both domains, and the two resets may
be applied independently: each reaches the other domain through a two-flop
synchronizer. What each does alone is given in Interface, Resets.
During scan shift both resets are held high, because ``test_mode`` connects
them straight to the flops.

Port budgets
------------

The block is designed to these budgets from the specification. They count from
the clock edge at the block's registers, at the mean insertion delay above, so
the chip meets them by balancing its clock to the block's registers. Minimum
input and output delays are 0 ns. The Liberty views time the ports from the
clock pins, with the insertion delay inside their arcs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 10 14 14 14

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver or load
     - Worst setup slack, slow_1p08V_125C
     - Worst hold slack, fast_1p32V_m40C
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - ``clk``
     - 3.4 ns
     -
     - ``sg13g2_buf_2``
     - +2.150 ns
     - +0.157 ns
   * - ``s_axis_tready``
     - ``clk``
     -
     - 3.4 ns
     - 20 fF
     - +3.791 ns
     - +0.178 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     -
     - 3.8 ns
     - 40 fF
     - +3.290 ns
     - +0.203 ns
   * - ``m_axis_tready``
     - ``clk``
     - 3.8 ns
     -
     - ``sg13g2_buf_2``
     - +1.683 ns
     - +0.444 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 9.0 ns
     -
     - ``sg13g2_buf_2``
     - +9.764 ns
     - +0.091 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 9.0 ns
     - 20 fF
     - +9.969 ns
     - +0.155 ns

Source of the slacks: sign-off, ``func`` mode, without the fill, from its table
of the worst path at each endpoint, taking the endpoints whose worst path
starts or ends at these ports. ``clk`` runs at 117.5 MHz (8.51 ns) and ``pclk``
at 50 MHz. The tightest input is ``m_axis_tready``, the one input without a
flop at its pin. It reaches the output register's load enable and the FIFO pop,
and on the summary record the end of the pass, which sets the run state and the
enable flops of the root clock gates, all within the same cycle. Its worst path
in run 27 ends at the enable flop of lane 3's root gate, which stands beside
the control root gate near the west end of the middle strip. The DMA engine
must therefore drive it within the 3.8 ns budget. ``s_axis_tvalid`` and
``apb_psel`` also drive the enable of a clock gate beside their pins. The scan
ports are constrained at 40% of the clock period in each mode.

Supply
------

VDD and VSS enter the block only through its TopMetal1 pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps, 4 um wide
     - Ring sides, 5 um wide
     - Pin shapes
   * - VDD
     - 49, left edges at x 69.56 to 3,698.36
     - x 3.66 and 3,761.74
     - 51
   * - VSS
     - 50, left edges at x 31.76 to 3,736.16
     - x 10.66 and 3,754.74
     - 52

Source: final DEF. The straps run north to south from y 6.18 to 1,071.12. Each
net repeats every 75.6 um, and the two nets alternate 37.8 um apart. The chip
joins them with TopMetal2 lines running east to west across the block and
should cross every strap with TopVia2.

TopMetal2 is kept free for the chip: check-tm2 found no shape on TopMetal2 or
TopVia2 in the GDS. The chip's straps over the block must keep the kit's TM2.bR
spacing: 5 um between two TopMetal2 lines where one of them is wider than 5 um
and they run side by side for more than 50 um. Two lines that both cross the
block run side by side for its whole width of 3,770 um, so the rule applies to
every such pair in which one line is wider than 5 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's share of the static IR drop
     - Whole workload, 43.2 mW (run 30)
     - Full-rate capture, 86.7 mW (run 30)
   * - VDD
     - 3%, 36 mV at 1.2 V
     - 0.380 mV (0.032%) at ``clkbuf_leaf_2__00627_``, (2,307.43, 298.18)
     - 0.775 mV (0.065%) at ``clkbuf_leaf_2__00627_``, (2,307.43, 298.18)
   * - VSS
     - 3%, 36 mV at 1.2 V
     - 0.322 mV (0.027%) at ``load_slew10286``, (1,790.91, 52.71)
     - 0.551 mV (0.046%) at ``load_slew10286``, (1,790.91, 52.71)

Source: sign-off, static analysis with ideal supplies on the TopMetal1 pins at
typ_1p20V_25C. The whole-workload figures are those of the main configuration.
The full-rate figures come from ``signoff/pda-fullrate.toml``, whose power
window runs from the bench's ``full_start_ns`` to ``full_end_ns`` (5,770 to
36,261 ns of the workload run), with ``make ir-fullrate``. Both include the
decoupling cells but leave out the fill's capacitance, because the sign-off
command's extraction reads no fill. The fill adds about 0.2% to the full-rate
power (run 24). The share is measured from the TopMetal1 pins down. The chip's
drop from its pads to those pins comes on top and is budgeted at chip level.

Current drawn, at 1.2 V:

- 36.0 mA on average over the bench's workload run: 43.2 mW at
  typ_1p20V_25C, 35.2 mW of it in the SRAMs (sign-off).
- 72.3 mA at full-rate capture, the most that the block draws in operation:
  86.7 mW, 74.2 mW of it in the SRAMs (sign-off, full-rate window).

Power
-----

check-power takes the activity of the bench's workload run on the final
netlist in three windows that the run marks, and computes power at
slow_1p08V_125C, where the specification holds its targets, and at
typ_1p20V_25C, each with the Liberty and the extraction with fill of that
corner (``make fill-rc``). Its figures include the decoupling cells and the
fill. The full-rate window holds frames 1 to 7 of its run, which read and add
to earlier frames as the half-rate frames do. The shares and their limits count
standard-cell power only. SRAM power is not part of the ratios.

.. list-table::
   :header-rows: 1
   :widths: 22 10 13 13 16 14 12

   * - Phase
     - Corner
     - Standard cells
     - SRAMs
     - Block, current
     - Standard cells, share of full rate
     - Limit
   * - idle, clock running, no frames
     - slow
     - 0.514 mW
     - 0.015 mW
     - 0.529 mW, 0.49 mA
     - 6.0%
     - at most 15%
   * -
     - typ
     - 0.632 mW
     - 0.003 mW
     - 0.635 mW, 0.53 mA
     - 6.1%
     -
   * - half-rate capture, a beat every other cycle
     - slow
     - 5.046 mW
     - 30.462 mW
     - 35.51 mW, 32.9 mA
     - 59.1%, met
     - at most 60%
   * -
     - typ
     - 6.084 mW
     - 37.158 mW
     - 43.24 mW, 36.0 mA
     - 59.1%
     -
   * - full-rate capture
     - slow
     - 8.530 mW
     - 60.812 mW
     - 69.34 mW, 64.2 mA
     - 100%
     -
   * -
     - typ
     - 10.292 mW
     - 74.190 mW
     - 84.48 mW, 70.4 mA
     - 100%
     -

Source: check-power, run 30. Slow is slow_1p08V_125C at 1.08 V, typ is
typ_1p20V_25C at 1.2 V. The half-rate limit is 2H - F <= 0.2 F, with F and H
the standard-cell power at full and half rate: at the slow corner 2H - F =
1.562 mW against 0.2 F = 1.706 mW, at the typical corner 1.876 mW against 2.058
mW. Leakage is 0.071 to 0.073 mW in each phase at the slow corner and 0.102 mW
at the typical one. Release 1.2, without decoupling cells and fill, kept a
margin of 0.163 mW at the slow corner (run 21), and the decoupling cells'
leakage and the fill's capacitance narrowed it to 0.147 mW (release 1.3, run
27). The change of release 1.4 adds about 4 uW to each phase, which leaves
0.144 mW. Run 14 measured
60.3% at the typical corner and missed the limit. Run 16, the fourth attempt at
this figure, sized the clock cells on the nets that run on every edge
(``flow/clock_power.tcl``) and measured 58.7%.

Over the whole workload run, sign-off gives 43.2 mW at typ_1p20V_25C: 2.18 mW
in the clock network, 35.2 mW in the SRAMs and 0.104 mW of leakage, without the
fill's capacitance. Its activity comes from a run without cell delays, so
glitch power is left out. check-gating finds 9,645 of 9,746 flops behind a
clock gate, 99.0% against at least 85%. The 79 unused spare flops, whose clock is
tied, count as flops not behind a gate.

The SRAM figures follow from the Liberty's energy per access. The SRAMs'
typical Liberty gives 36.0099 pJ per clock rise for a read (``MEN`` and ``REN``
high, ``WEN`` low) and 42.3165 pJ for a write (``MEN`` and ``WEN`` high, ``REN``
low) on each port. At full rate every lane reads port A and writes port B of
both of its SRAMs on each beat: 8 x 117.5 MHz x (36.0099 + 42.3165) pJ = 73.6
mW, against 74.19 mW measured. At half rate it is half of that, 36.8 mW,
against 37.16 mW measured. The present figures therefore count each access at
the Liberty's energy. On the RTL of the freeze the enable pins toggled with the
accesses, and the power analysis weights each clock edge by the average level
of the enable condition, not by its level at the edge. With the enables high in
about half the cycles at half rate, the estimate of that RTL (9.73 mW at half
rate, run 12) was near a quarter of the accesses' energy. The SRAMs' share of
sign-off's workload figure, 8.2 mW on the RTL of the freeze (run 11) and 35.2
mW now, moved for this reason, not because the SRAMs draw more. This is a
computation from the Liberty, not a measurement of silicon.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 and 2
     - ``clk``
     - 1,365
   * - 1
     - ``clk``
     - 1,366, with the flop of ``STATUS`` bit 11
   * - 3 to 6
     - ``clk``
     - 1,364
   * - 7
     - ``pclk``
     - 115

Source: check-scan (run 30) and the flow's chain report. All 9,666 flops of
release 1.3's design and the spare flop that release 1.4 uses are on the eight
chains, from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses between
clocks. The 79 unused spare flops, whose clock is tied, are on none (see Spare
cells). Each scan port has a buffer beside its pin. In shift, ``test_mode`` and
``scan_en`` are high, both resets are held high and both clocks run at 25 MHz
(40 ns). ``scan_en`` opens every clock gate. One load takes 1,366 shifts, 54.64
us. Capture cycles run at the shift clock. In use
both test inputs are tied low. The chain order is in the listing that ``make
views`` writes beside the netlist.

check-scan shifted a pattern through all eight chains in 1,622 shifts with no
unknown value. Sign-off timed the ``shift`` mode at +3.058 ns of setup slack at
slow_1p08V_125C and +0.060 ns of hold slack at fast_1p32V_m40C, without the
fill. With the fill they are +2.899 ns and +0.072 ns (fill-timing, run 30).

Fill and decoupling cells
-------------------------

The block is delivered filled. Its rows hold the kit's decoupling cells
wherever one fits (111,205 ``sg13g2_decap_8`` and 7,038 ``sg13g2_decap_4``,
1.46 mm\ :sup:`2`), and plain filler cells (9,702 ``sg13g2_fill_1`` and 8,148
``sg13g2_fill_2``) only in the gaps too narrow for one (flow log, run 27). The
decoupling cells hold 3.88 nF between VDD and VSS at slow_1p08V_125C and 4.07
nF at typ_1p20V_25C, and leak 0.023 and 0.091 mW (``make decap-cost``, run 24).
Metal1 to Metal5 and TopMetal1 carry metal fill in the top cell, stored in the
database as fill and streamed to datatype 22. The block draws no Activ or
GatPoly fill shapes, because the decoupling cells bring Activ to 36.8%. Nothing
is drawn on TopMetal2.

The fill keeps these distances:

.. list-table::
   :header-rows: 1

   * - From
     - Distance
     - Reason
   * - wires, vias, cell pins and obstructions on the same layer
     - 1.0 um (0.6 um on Metal2, 3.0 um on TopMetal1)
     - limits the added coupling; Metal2 needs the closer fill to reach 25% in
       the windows over the SRAM rows, and TopMetal1 keeps the kit's TM1Fil.c
   * - clock wires, on their layer and the layers above and below
     - 2.0 um
     - clock capacitance costs power on every edge and moves insertion delay
   * - signal pins of the block and of the SRAMs
     - 2.0 um
     - access for the chip's wires and for a later change in the block
   * - spare groups, Metal2 to Metal4
     - 5.0 um round each group
     - room to reach the group in a change in metal alone
   * - die edge
     - 1.0 um
     - spacing to the chip's fill across the edge

Density over the die, from the kit's density deck on the final GDS (run 26):

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's global limits
   * - Activ
     - 36.82%
     - 35% to 55%
   * - GatPoly
     - 23.90%
     - at least 15%
   * - Metal1, Metal2, Metal3
     - 43.44%, 40.36%, 40.26%
     - 35% to 60%
   * - Metal4, Metal5
     - 41.30%, 43.90%
     - 35% to 60%
   * - TopMetal1
     - 36.23%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 25% to 70%, met by the chip

Every 800 um window of the block lies within the kit's window limits on
Activ and Metal1 to Metal5, and TM2.c is the deck's only marker. The least
window is 29.4% on Metal3 and 30.2% on Metal2, both over the SRAMs of lanes 0
and 1, and the largest 51.6% on Metal5 (``scripts/fill_density.py``, run 26's
GDS). The fill's
coupling is in the views: the SPEF and the Liberty models come from the
extraction of ``make fill-rc``, which ties each fill shape to ground (see the
sign-off notes in runs/24_fill.rst). The sign-off command's own extraction
does not read fill.

The chip must fill TopMetal2 over the block as over the rest of the die, with
its straps, keeping TM2.bR (see Supply). It must not add fill inside the
outline on Metal1 to TopMetal1, which the LEF obstructs; the block's own fill
there is timed, and chip fill would add coupling that the block's sign-off did
not see. Across the outline the block's fill stands at least 1 um inside it.
On Metal1 to Metal5 the kit asks 0.42 um between fill shapes, so chip fill may
come up to the outline. On TopMetal1 it asks 3 um, so chip fill must stay 2 um
outside the outline. The kit's fill set-up keeps 1 um (4.9 um on TopMetal1)
from any obstruction, which meets both. The kit's 800 um density windows that
straddle the outline count both fills. The block's own windows lie above the
minima, so chip fill at its usual density keeps a straddling window above them
too.

Spare cells
-----------

The block holds 40 groups of spare cells for changes in metal alone, 680 cells
in all with 80 flops, 10,814 um\ :sup:`2`. Every group has the same 17 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - In the block
   * - ``sg13g2_nand2_1``
     - 2
     - 80
   * - ``sg13g2_nor2_1``
     - 2
     - 80
   * - ``sg13g2_inv_1``
     - 2
     - 80
   * - ``sg13g2_a21o_1`` (AND-OR)
     - 1
     - 40
   * - ``sg13g2_o21ai_1`` (OR-AND, inverting)
     - 1
     - 40
   * - ``sg13g2_xor2_1``
     - 1
     - 40
   * - ``sg13g2_mux2_1``
     - 1
     - 40
   * - ``sg13g2_buf_2``
     - 1
     - 40
   * - ``sg13g2_sdfrbp_1`` (scan flop with reset)
     - 2
     - 80
   * - ``sg13g2_tielo``
     - 4
     - 160

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Region
     - Groups
     - Lower-left corner of each group (um)
   * - lane 0
     - 3
     - (525, 745), (548, 306), (784, 798)
   * - lane 1
     - 3
     - (1,160, 306), (1,277, 767), (1,364, 325)
   * - lane 2
     - 3
     - (2,048, 726), (2,136, 310), (2,490, 805)
   * - lane 3
     - 3
     - (2,762, 287), (3,049, 321), (3,114, 756)
   * - control and registers
     - 4
     - (153, 344), (847, 397), (949, 457), (1,234, 427)
   * - window and labeler
     - 10
     - (425, 510), (669, 499), (873, 688), (1,437, 627), (1,982, 507),
       (2,321, 680), (2,393, 431), (2,700, 575), (2,964, 571), (3,233, 476)
   * - reductions and result logic
     - 7
     - (1,003, 348), (1,081, 593), (1,266, 518), (1,463, 665), (1,481, 389),
       (1,663, 635), (1,676, 420)
   * - pixel port
     - 4
     - (1,199, 370), (1,784, 91), (1,930, 83), (1,943, 98)
   * - result port
     - 3
     - (1,783, 968), (1,809, 983), (1,896, 1,047)

Source: ``pda_spare_cells.txt``, the hand-off view that ``make views`` writes
with each cell's instance, cell, place, orientation, region, group and state,
free or used (run 31). An instance is named ``spare_<region>_<group>_<cell>``.
A group is two rows, about 42 x 7.6 um, with one site between cells.

Release 1.4 uses 16 of the cells (see Release 1.4), which the listing marks
as used: ``spare_result_port_2`` inv_0, nor2_0 and buf, the buf of
``spare_result_port_0``, ``spare_reduction_5``, ``spare_analysis_3`` and
``spare_reduction_2``, ``spare_reduction_0`` inv_0, inv_1, nor2_0, nand2_0,
ao21, buf and flop_0, and ``spare_control_1`` ao21 and buf. The other 664
cells, 79 of them flops, are as follows.

Every input is tied low by a ``sg13g2_tielo`` of its group, and every output is
open. The cells are placed as FIXED, and the logic cells, tie cells and tie
nets are ``dont_touch``. The spare flops have ``CLK`` and ``RESET_B`` tied low,
so they hold Q at 0, draw no clock power and are on no scan chain. To use one,
connect its clock to a leaf net of its region and its reset to its domain's
synchronized reset, and move its ``D`` and ``SCE`` off the tie. A flop that
is left off the chains is not tested by scan.

Routing room over each group and 2 um round it, as the share of tracks that no
wire or fill shape of the final layout takes (``scripts/spare_room.py``, run
28): median 62% on Metal2, 54% on Metal3 and 81% on Metal4. The most crowded
group is ``analysis_9``, at the east end of the labeler, with 9% of Metal2, 11%
of Metal3 and 46% of Metal4 tracks free. These equal the figures of release
1.2 (run 22), because the fill keeps 5 um clear round every group on Metal2 to
Metal4. The change of release 1.4 took some of the room over the seven groups
it used, most over ``reduction_0``, whose free tracks fell from 56%, 54% and
77% to 40%, 32% and 75% on Metal2, Metal3 and Metal4 (``make patch-paths``,
run 30); the other groups are unchanged.

Release 1.4
-----------

Release 1.4 adds STATUS bit 11 by a change in metal alone on the layout of
release 1.3 (runs 29 and 30). For the host's software the bit reads 1 when
the result stream was held back (``m_axis_tvalid`` high, ``m_axis_tready``
low) in any cycle of the analysis state of the current or last run, an
aborted run's summary included. It is cleared by the ``ARM`` that moves the
block to armed and by the compute reset. Read after the summary record, a 0
says that the run's analysis pass met the 640-cycle bound's condition of a
ready stream, so ``ANALYSIS_CYCLES`` can be judged against that bound; a 1
says that the DMA engine stretched the pass, and ``ANALYSIS_CYCLES`` then
includes the cycles it held the stream. Software that masks STATUS with the
bits of release 1.3 sees no change, since bit 11 read 0 before.

For the chip, the change takes the masks Metal1, Via1, Metal2, Via2, Metal3,
Via3 and Metal4. Every base layer, Via4, Metal5, TopVia1, TopMetal1 and the
empty TopMetal2 are the same as in release 1.3, and so are the outline, the
pins, the LEF's obstructions and every cell and its place. A layer-by-layer
XOR of the two GDS files (``make check-patch``, run 30) finds differences on
those seven layers only:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area, wiring and vias (um\ :sup:`2`)
     - XOR area, fill (um\ :sup:`2`)
   * - Metal1
     - 5.5
     - none
   * - Via1
     - 2.7
     - none
   * - Metal2
     - 192.5
     - 1,141.3
   * - Via2
     - 8.9
     - none
   * - Metal3
     - 757.7
     - 1,146.2
   * - Via3
     - 1.1
     - none
   * - Metal4
     - 285.8
     - 1,541.8

The new logic uses 16 spare cells of seven groups (see Spare cells): the scan
flop and five gates of group ``reduction_0``, which hold the bit, two gates of
``result_port_2`` beside the result port register, the AND-OR of
``control_1`` ahead of the STATUS read's response register, and seven
buffers, five of them repeaters on the 1,370 um from the north edge. The flop
is clocked from a leaf of ``control_clk`` and is on scan chain 1, between
``u_reduce.chain[5][8]`` and ``u_regs.arm``, so chain 1 holds 1,366 flops and
a load takes 1,366 shifts (``pda_scan_chains.txt``). The change adds no port.
Of the ports' paths only that from ``m_axis_tready`` gains a branch, whose
setup slack at slow_1p08V_125C is +1.660 ns against +1.683 ns on the port's
worst path before (run 29), so the timing models' setup arc of that input
grows by 0.023 ns.

Release 1.5: the 133 MHz grade
------------------------------

Release 1.5 adds a second speed grade, ``pda133``, with the compute clock at
7.50 ns (133.3 MHz), beside release 1.4 at 8.51 ns. The figures of this
section come from run 35, ``make pda133-signoff`` from a clean checkout of
commit 2b05464, with the same parts as above (sign-off, fill-timing,
check-clocks, check-power and the flow's reports of that layout), and from
runs 36 (views) and 37 (the kit's extra rules). Runs 39 and 41 built the
same layout again from clean checkouts of commits 7f29a7e and 45c3a3e, with
the same figures, and run 40 ran the kit's extra rules on it again.

What stays the same for the chip:

- the function and the registers of Interface, release 1.4's ``STATUS`` bit
  11 included, from the same RTL; the frame time and the 640-cycle bound of
  the analysis pass count in cycles, so at 7.50 ns a capture and an analysis
  pass end sooner,
- the outline, the supply pins and the LEF's obstructions, and the 238 signal
  pins on the same places and layers (the grade's floorplan places them from
  release 1.4's final layout, and ``check-pins`` compares the two),
- the cell name ``pda`` in the LEF, the Liberty files and the netlist, so the
  chip picks a grade by its files,
- ``pclk`` at 50 MHz, the ``shift`` mode at 25 MHz, the resets, the scan ports
  and eight chains on ``clk`` plus one on ``pclk``, and the port budgets in ns
  (pixel input 3.4 ns, result output 3.8 ns, APB 9 ns), which are the
  neighbours' and the wires' delays,
- the power targets' shares, the supply and the decoupling cells, fill and
  spare groups by region.

What differs:

- The files: ``pda133.gds``, ``pda133.lef``,
  ``pda133_slow_1p08V_125C.lib``, ``pda133_fast_1p32V_m40C.lib``,
  ``pda133.v``, ``pda133_scan_chains.txt``, ``pda133_spare_cells.txt``,
  ``pda133_slow.spef``, ``pda133_fast.spef``, ``pda133_func.sdc`` and
  ``pda133_shift.sdc``, from ``make pda133-views`` in
  ``build/pda133/views``. The layout is the grade's own, synthesized from the
  current RTL at 7.50 ns, so the netlist, the chain order and the spare cells'
  instances differ from release 1.4's. The chains hold 1,365 flops (four
  chains) and 1,364 (three) on ``clk`` and 115 on ``pclk``, so a load takes
  1,365 shifts; none of the 680 spare cells is used.
- The clock: ``clk`` at 7.50 ns in ``func``, with the same 0.25 ns of setup
  and 0.05 ns of hold uncertainty and 5% OCV. The scan ports on ``clk`` keep
  their 3.4 ns, the larger of that and 40% of the period.
- Insertion delay and skew on ``clk``: 1.624 to 2.616 ns at slow_1p08V_125C
  and 0.648 to 1.059 ns at fast_1p32V_m40C over the flops and SRAM clock pins
  (check-clocks, with fill), mean 2.401 ns at slow_1p08V_125C (sign-off), and
  a port skew of 0.388 ns against the limit of 0.5 ns. ``pclk``: 0.604 to
  0.638 ns at slow_1p08V_125C and 0.231 to 0.262 ns at fast_1p32V_m40C. The
  chip balances its clock to the mean, as for release 1.4, and the Liberty
  files carry the insertion delay in their arcs.
- The SRAMs' clocks: the flow builds each SRAM clock pin 0.8 ns earlier than
  the tree's latency, so that the read path gains the time. After the tree,
  port A clock pins arrive 0.47 to 0.54 ns and port B pins 0.75 to 0.83 ns
  before the earliest read-data flop of their SRAM (the flow's report after
  the tree, ``cts_sram_clock.txt``), where release 1.4's arrived 0.13 to 0.25
  ns after them. The spread of insertion delay above includes that lead. The
  paths into the SRAMs pay for it; their setup time is negative, and their
  hold at fast_1p32V_m40C is the block's smallest margin (below).
- Port timing, worst slack by group of ports in ``func`` (``make
  pda133-port-slacks`` on run 35's layout, sign-off's extraction):

  .. list-table::
     :header-rows: 1
     :widths: 40 15 15 15 15

     * - Ports
       - Setup, slow
       - Hold, slow
       - Setup, fast
       - Hold, fast
     * - pixel inputs (``s_axis_tdata``, ``tvalid``, ``tuser``, ``tlast``)
       - +1.301 ns
       - +0.310 ns
       - +2.876 ns
       - +0.126 ns
     * - ``s_axis_tready``
       - +2.708 ns
       - +0.901 ns
       - +3.513 ns
       - +0.228 ns
     * - result outputs (``m_axis_tdata``, ``tvalid``, ``tlast``)
       - +2.228 ns
       - +0.542 ns
       - +2.995 ns
       - +0.193 ns
     * - ``m_axis_tready``
       - +0.687 ns
       - +0.903 ns
       - +2.307 ns
       - +0.375 ns
     * - APB inputs
       - +9.814 ns
       - +0.312 ns
       - +10.372 ns
       - +0.097 ns
     * - APB outputs
       - +9.792 ns
       - +0.456 ns
       - +10.393 ns
       - +0.154 ns

  The 1.01 ns shorter period comes off the setup slack of every ``clk`` port.
  ``m_axis_tready``, which reaches clock-gate enables and the end of the pass
  within the cycle, keeps +0.687 ns at slow_1p08V_125C, so the DMA engine must
  meet the 3.8 ns budget with no more slack than that.
- Power at the new clock, with fill at slow_1p08V_125C (check-power): full-rate
  capture 9.459 mW, half rate 5.636 mW (59.6%), idle 0.619 mW (6.5%), against
  8.530, 5.046 and 0.514 mW for release 1.4. At typ_1p20V_25C the sign-off
  command measured 48.6 mW over the whole workload and 98.1 mW over the
  full-rate capture window (43.2 and 86.7 mW for release 1.4), with a static
  drop of 0.034% and 0.051% of the supply (without the fill's capacitance).
  Dynamic power scales with the clock, so the chip's supply must deliver about
  13% more to the block at full rate.
- Timing margins: setup +0.382 ns at slow_1p08V_125C (+0.349 ns with fill) on
  an SRAM read, hold +0.031 ns at fast_1p32V_m40C (+0.051 ns with fill) at an
  SRAM write-data pin. That hold margin is the grade's smallest, below release
  1.4's +0.060 ns.

Release 1.6: the compact derivative
-----------------------------------

Release 1.6 adds the compact derivative ``pdac``: the 117.5 MHz block on an
outline 15% smaller, for a chip that places it between the same neighbours.
Releases 1.4 and 1.5 stay as they are. The figures of this section come from
run 45, ``make pdac-signoff`` from a clean checkout of commit 4be3bae, with
the same parts as above (sign-off, fill-timing, check-clocks, check-power and
the flow's reports of that layout), from run 46 (release run and views) and
run 47 (the kit's extra rules).

What stays the same for the chip:

- the function and the registers of Interface, release 1.4's ``STATUS`` bit
  11 included, from the same RTL, at the same clocks (``clk`` at 8.51 ns,
  ``pclk`` at 50 MHz, ``shift`` at 25 MHz) and port budgets (pixel input 3.4
  ns, result output 3.8 ns, APB 9 ns),
- the ports, the edge of each pin and the order of the pins along each edge,
  the pin layers and sizes, and the offset of every south and north pin from
  the vertical centre line, so the two streams still arrive in the centre gap
  between the SRAMs of lanes 1 and 2 (``make pdac-check-pin-order`` compares
  the final layout's pins with release 1.4's),
- the cell name ``pda`` in the LEF, the Liberty files and the netlist, so a
  chip's library holds one of the three levels, not two,
- the supply pins on TopMetal1, the straps' width, pitch and order, nothing
  on TopMetal2, the resets, the scan ports and chains, the decoupling cells,
  fill and spare groups by region.

What differs:

- The files: ``pdac.gds``, ``pdac.lef``, ``pdac_slow_1p08V_125C.lib``,
  ``pdac_fast_1p32V_m40C.lib``, ``pdac.v``, ``pdac_scan_chains.txt``,
  ``pdac_spare_cells.txt``, ``pdac_slow.spef``, ``pdac_fast.spef``,
  ``pdac_func.sdc`` and ``pdac_shift.sdc``, from ``make pdac-views`` in
  ``build/pdac/views``. The layout is the derivative's own, synthesized from
  the current RTL at 8.51 ns, so the netlist, the chain order and the spare
  cells' instances differ from release 1.4's.
- The outline: die 3,466.08 x 990.36 um (3,432,667 um\ :sup:`2`, against
  4,061,852), core 3,425.76 x 945.00 um at the same 20.16 and 22.68 um from
  the die, 62.4% of the core in cells and SRAMs at the floorplan (floorplan
  check). The SRAM rows keep their spacing and centre gap; 156 um of core are
  left at each end of a row, against 308 um.
- Pin coordinates (final DEF): south pins from x 1,628.16 to 1,837.44
  (``clk`` at x 1,668.48, ``rst_n`` at 1,685.76), north pins from x 1,628.16
  to 1,691.52 at y 990.00, each 152.16 um west of its place in release 1.4;
  west pins from y 262.50 to 727.44: those below the middle of the die
  (``apb_*`` from y 264.18, ``pclk`` at 295.26, ``presetn`` at 287.70,
  ``test_mode`` at 294.42, ``scan_en`` at 536.34, ``scan_out[1]`` and
  ``[6]`` at 262.50 and 263.34) where release 1.4 has them, those above it 86.94
  um lower, with the north SRAM row (``scan_in`` from y 698.04 to 703.92, the
  other ``scan_out`` from 723.24 to 727.44, ``apb_paddr[1:0]``,
  ``apb_penable`` and the upper ``apb_pwdata`` bits).
- Supply straps (final DEF): 45 VDD straps at x 69.56 to 3,395.96 and 46 VSS
  straps at x 31.76 to 3,433.76 (left edges), 4 um wide, every 75.6 um, from
  y 6.18 to 984.18; the TopMetal1 ring's sides at x 3.66 and 3,457.42 (VDD)
  and 10.66 and 3,450.42 (VSS). The chip's TopMetal2 lines cross 3,466 um of
  block.
- Insertion delay and skew on ``clk`` (check-clocks, with fill): 1.660 to
  2.253 ns at slow_1p08V_125C and 0.700 to 0.933 ns at fast_1p32V_m40C over
  the 9,568 flops and SRAM clock pins, the latest an SRAM's ``A_CLK``; mean
  1.996 ns at slow_1p08V_125C and 0.881 ns at fast_1p32V_m40C (sign-off), and
  a port skew of 0.314 ns against the limit of 0.5 ns. ``pclk``: 0.787 to
  0.822 ns and 0.307 to 0.342 ns, mean 0.803 and 0.331 ns. The means are
  0.053 ns (``clk``) and 0.078 ns (``pclk``) below release 1.4's at the slow
  corner, so a chip that balanced its clock to release 1.4 moves the
  derivative's clock pin that much later. The SRAM clocks are built as in
  release 1.4, not early.
- Port timing, worst slack by group of ports in ``func`` (``make
  pdac-port-slacks`` on run 45's layout, sign-off's extraction):

  .. list-table::
     :header-rows: 1
     :widths: 40 15 15 15 15

     * - Ports
       - Setup, slow
       - Hold, slow
       - Setup, fast
       - Hold, fast
     * - pixel inputs (``s_axis_tdata``, ``tvalid``, ``tuser``, ``tlast``)
       - +2.161 ns
       - +0.463 ns
       - +3.840 ns
       - +0.169 ns
     * - ``s_axis_tready``
       - +3.640 ns
       - +0.958 ns
       - +4.480 ns
       - +0.261 ns
     * - result outputs (``m_axis_tdata``, ``tvalid``, ``tlast``)
       - +3.107 ns
       - +0.659 ns
       - +3.969 ns
       - +0.229 ns
     * - ``m_axis_tready``
       - +1.176 ns
       - +1.165 ns
       - +3.165 ns
       - +0.408 ns
     * - APB inputs
       - +9.740 ns
       - +0.473 ns
       - +10.362 ns
       - +0.149 ns
     * - APB outputs
       - +9.713 ns
       - +0.479 ns
       - +10.393 ns
       - +0.159 ns

  The ECO's hold repair to 0.1 ns at sign-off raises the hold slack of every
  group at the fast corner above release 1.4's (+0.091 ns on the APB inputs
  there). ``m_axis_tready`` keeps +1.176 ns of setup at slow_1p08V_125C,
  against +1.660 ns in release 1.4.
- Power, with fill at slow_1p08V_125C (check-power): full-rate capture 8.900
  mW, half rate 5.266 mW (59.2%), idle 0.536 mW (6.0%), against 8.530, 5.046
  and 0.514 mW for release 1.4; hold cells (+0.177 mW at full rate), the
  lanes' leaf gates and their trees (+0.095 mW) and the lanes' flops (+0.081
  mW) make most of the difference (run 43). At
  typ_1p20V_25C the sign-off command measured 43.4 mW over the whole workload
  and 87.2 mW over the full-rate capture window (43.2 and 86.7 mW for release
  1.4), so the chip's supply delivers the same to the block.
- Static IR drop at typ_1p20V_25C, without the fill's capacitance (sign-off):
  VDD 0.276 mV (0.023%) and VSS 0.369 mV (0.031%) over the whole workload,
  VDD 0.453 mV (0.038%) and VSS 0.554 mV (0.046%) over the full-rate capture,
  against the block's share of 3%.
- Spare cells: the same 40 groups by region, none used. During routing each
  group stood under a routing blockage on Metal3, four tracks high across the
  group and 2 um beyond its ends; the flow's final report step removes
  routing blockages, so the final DEF, the LEF and the GDS hold none, and a
  change in metal finds the tracks free without removing anything. Over every
  group at least 25% of each layer's tracks are free (``make
  pdac-check-spares``, against release 1.4's least of 9% on Metal2 and 11% on
  Metal3).
- Density: the kit's extra and density rules find nothing but TM2.c on the
  derivative's GDS (run 47); its global Activ and Metal2 densities, 36.02%
  and 36.08%, stand about one point over the minimum of 35%, so fill that the
  chip adds round the block does not need to make up for it, but leaves it
  little room to take any away.
- Timing margins: setup +0.545 ns at slow_1p08V_125C in sign-off's extraction
  (+0.518 ns with fill, on the labeler's ``table_closing`` to
  ``closing_slot`` paths), hold +0.110 ns at fast_1p32V_m40C (+0.114 ns with
  fill).

Known limits
------------

No limit of the specification is missed on this layout: the sign-off command
passed, and so did the project's own checks on the layout (run 30). What was
not checked, and the smallest margins, are these:

- TopMetal2 is left empty for the chip, so the kit's global TopMetal2 density
  rule (TM2.c) fails on the block alone and stays open for the chip to meet.
  Every other density rule and every part of the kit's extra DRC rules,
  latch-up (LU.a, LU.c, LU.c1, LU.d, LU.d1) included, found no marker on the
  final GDS (run 32). The SRAMs are black boxes in DRC and LVS.
- The sign-off command's extraction reads no fill, so its own timing, power
  and IR drop leave the fill out. The project's extraction with fill (``make
  fill-rc``) stands in for it. Without the fill it equals the sign-off
  command's extraction line for line, and with the fill the capacitance at
  slow_1p08V_125C rises by 2.06% on the clock nets and 7.49% on the other
  signal nets (fill-rc). check-power, check-clocks, fill-timing and the views
  read it. The chip's straps and fill on TopMetal2 over the block add coupling
  that neither extraction sees.
- In the comparison of the layout with the RTL, 255 of 31,610 compare points
  rest on 20,000 random cycles rather than proof (run 30, sign-off). Both
  equivalence checks compare with ``scan_en`` and ``test_mode`` low and leave
  out ``scan_out``, whose path check-scan covers by simulation.
- The crossing check does not search the ``shift`` mode.
- No clock-path slew limit is set, so none was checked.
- The 664 unused spare cells are not tested: their logic is not simulated
  with toggling inputs, and a spare flop put to use is on no scan chain until
  a change adds it to one, as release 1.4 did. Over the most crowded group,
  ``analysis_9``, 9% of the Metal2 tracks are free (see Spare cells).
- One mutant of ``STATUS`` bit 11's logic, the set condition without its
  analysis term, survives every bench run, since a record is offered only in
  analysis; the proofs of that ended without an answer (run 29).
- At the fast corner the kit characterizes the SRAM at -55 C and the cells at
  -40 C, and the block is timed with both views as shipped.
- The port A clock pins of the SRAMs arrive 0.13 to 0.25 ns after the earliest
  read-data flop of their SRAM, and the port B clock pins of the sum SRAMs of
  lanes 0 and 3 0.056 and 0.025 ns after theirs (the flow's clock report after
  the tree), since the lanes' registers are built 0.3 ns early. The read path
  keeps +0.662 ns of setup slack at slow_1p08V_125C (sign-off), and +0.661 ns
  with the fill (fill-timing).
- The smallest margins inside the block are hold at fast_1p32V_m40C and setup
  at slow_1p08V_125C. Without the fill (sign-off, run 30), hold is +0.060 ns
  at an SRAM address pin and on the scan path from a pixel port register to a
  reductions flop, and setup is +0.662 ns on an SRAM read path. That scan path
  had +0.058 ns in release 1.3; the pixel port's clock gate now drives 0.8 fF
  more, from a wire of the change that runs beside its output net, which
  delays the launching clock by 2.5 ps. With the fill (fill-timing), hold is
  +0.072 ns and setup +0.661 ns. At the ports, setup on ``m_axis_tready`` is
  +1.660 ns at slow_1p08V_125C, on the change's new path to the bit's flop
  (+1.683 ns in release 1.3), and hold on ``apb_pwdata`` +0.091 ns at
  fast_1p32V_m40C (sign-off, run 27).

Not provided
------------

- Liberty at the typical corner.
- Test patterns. Only a shift simulation through every chain is run.
- Test of the SRAM arrays. Their BIST inputs are tied inactive, and scan does
  not reach the arrays.
- Anything on TopMetal2, and the connection of the supply straps to the chip's
  grid.
- Power intent for more than one supply. The block has no power switches or
  retention.
