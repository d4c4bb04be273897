Integration
===========

dodoma-pda is a hard macro for the site head of the tester, placed between the
deserializer to the south and the DMA engine to the north, with the APB bus on
its west side. It runs on one supply and two asynchronous clocks, and contains
eight SRAM macros. Its ports and registers are specified in Interface, and its
floorplan and clocking in Design.

Every figure of the final layout in this chapter comes from run 66, the whole
sign-off run of ``pda`` in release 1.8, ``make signoff`` from a clean checkout
of commit 73051c2: the block at 117.5 MHz, laid out from the current RTL on
release 1.4's outline and pins. Run 69 followed it in the same clone with
``make port-slacks``, ``make views`` and the sign-off command's release run.
Each figure names its run and the part of that run that gave it. The parts
are:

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
- port-slacks: ``make port-slacks`` in the same clone (run 69), on the sign-off
  command's extraction,
- flow: the flow's logs and reports of the same layout (floorplan log, routing
  log with the decoupling cells, scan chain report, clock report after the
  tree),
- final DEF: the final layout, read for pin, macro and cell places and for the
  clock of each flop.

Run 69 also built the hand-off views of the other two levels and ran their
release runs, and run 70 ran the kit's extra DRC rules and density rules on the
GDS files of all three. The figures of the 133 MHz grade are in Release 1.5
(run 67), those of the compact derivative in Release 1.6 (run 68), and what
release 1.8 changes in Release 1.8. A figure of an earlier layout names its
run. A figure that none of these gives is marked as not measured. Coordinates
are in um from the lower-left corner of the die.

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

In run 69 ``make views`` built every view of ``pda`` from the layout of run 66,
with the SPEF of that run's extraction with fill, and read each back: the LEF
and GDS against the layout (719,937 fill shapes in the GDS's top cell, as many
on each layer as the DEF holds), the LEF with both Liberty files in the timer,
each Liberty file's port timing against the block's own timing, the netlist
with SPEF and SDC against the layout's slacks in both modes, the ten bench runs
and the scan shift on the netlist, and the spare-cell listing, in which no cell
is used, against the netlist. In the same run ``make pda133-views`` did the
same for the grade's layout of run 67, and ``make pdac-views`` for the
derivative's layout of run 68.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 66
     - Source
   * - die
     - 3,770.40 x 1,077.30 um, long edges north and south, fixed
     - sign-off
   * - core
     - 3,730.08 x 1,031.94 um, at 20.16 um from the die in x and 22.68 um
       in y
     - sign-off, final DEF
   * - standard-cell area
     - 936,370 um\ :sup:`2`, 43,188 cells without fill and decoupling
       cells, 680 of them spare cells
     - sign-off
   * - SRAM area
     - 1,205,201 um\ :sup:`2`, eight macros
     - sign-off
   * - decoupling and filler cells
     - 1,488,733 um\ :sup:`2`, 134,757 cells (see Fill and decoupling cells)
     - final DEF
   * - utilization of the core
     - 52.48% at the floorplan, 55.6% final
     - floorplan check, sign-off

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
     - 1.929 to 2.445 ns, mean 2.276 ns
     - 0.516 ns
     - 0.776 to 1.036 ns, mean 0.960 ns
     - 0.261 ns
   * - ``pclk``
     - 20 ns / 40 ns
     - 0.560 to 0.597 ns, mean 0.585 ns
     - 0.037 ns
     - 0.217 to 0.256 ns, mean 0.247 ns
     - 0.039 ns

Source: check-clocks on the extraction with fill for the ranges and skews
(9,568 sinks on ``clk``, 9,552 flops and the 16 SRAM clock pins, and 115 on
``pclk``), and sign-off, without the fill, for the means (run 66). Sign-off also
reports a spread of 0.392 ns on ``clk`` and 0.026 ns on ``pclk`` between the
port registers and the mean arrival at slow_1p08V_125C (limits 0.5 ns and 0.6
ns), the earliest being the enable flop of lane 0's root gate, which
``m_axis_tready`` reaches, and a clock-pin slew of at most 86.0 ps at
typ_1p20V_25C (limit 150 ps). The constraints set no clock-path slew limit, so
none was checked.

The flow builds the registers on the trunk and below the control root gate and
the lanes' registers 0.3 ns earlier than the tree's latency, and the 50 pixel
port registers 0.4 ns earlier, as skew. The spread of insertion delay on
``clk`` therefore includes 0.3 to 0.4 ns by design, and the pixel port
registers take the clock earlier than the block's mean. After the tree is
built, the flow sizes the clock buffers and inverters on the trunks and below
the control and lane root gates down to the smallest that keep 0.15 ns of slew
at the slow corner, to save power on the nets that run on every edge
(``flow/clock_power.tcl``).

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
     - +2.258 ns
     - +0.189 ns
   * - ``s_axis_tready``
     - ``clk``
     -
     - 3.4 ns
     - 20 fF
     - +3.704 ns
     - +0.228 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     -
     - 3.8 ns
     - 40 fF
     - +3.202 ns
     - +0.189 ns
   * - ``m_axis_tready``
     - ``clk``
     - 3.8 ns
     -
     - ``sg13g2_buf_2``
     - +1.270 ns
     - +0.422 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 9.0 ns
     -
     - ``sg13g2_buf_2``
     - +9.812 ns
     - +0.156 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 9.0 ns
     - 20 fF
     - +9.960 ns
     - +0.162 ns

Source of the slacks: port-slacks (run 69, on run 66's layout), ``func`` mode,
on the sign-off command's extraction without the fill, the worst path that
starts or ends at each group of ports. ``clk`` runs at 117.5 MHz (8.51 ns) and
``pclk`` at 50 MHz.
The tightest input is ``m_axis_tready``, the one input without a flop at its
pin. It reaches the output register's load enable and the FIFO pop, and on the
summary record the end of the pass, which sets the run state and the enable
flops of the root clock gates, all within the same cycle. The DMA engine must
therefore drive it within the 3.8 ns budget. ``s_axis_tvalid`` and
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
     - Whole workload, 43.4 mW (run 66)
     - Full-rate capture, 87.0 mW (run 66)
   * - VDD
     - 3%, 36 mV at 1.2 V
     - 0.308 mV (0.026%) at ``_23592_``, (961.43, 426.75)
     - 0.493 mV (0.041%) at ``clkbuf_leaf_6__00628_``, (3,008.62, 804.69)
   * - VSS
     - 3%, 36 mV at 1.2 V
     - 0.378 mV (0.032%) at ``hold13689``, (1,971.33, 37.59)
     - 0.575 mV (0.048%) at ``hold13689``, (1,971.33, 37.59)

Source: sign-off, static analysis with ideal supplies on the TopMetal1 pins at
typ_1p20V_25C. The whole-workload figures are those of the main configuration.
The full-rate figures come from ``signoff/pda-fullrate.toml``, whose power
window runs from the bench's ``full_start_ns`` to ``full_end_ns`` (5,770 to
36,261 ns of the workload run), with ``make ir-fullrate``. Both include the
decoupling cells but leave out the fill's capacitance, because the sign-off
command's extraction reads no fill. The share is measured from the TopMetal1 pins down. The chip's
drop from its pads to those pins comes on top and is budgeted at chip level.

Current drawn, at 1.2 V:

- 36.1 mA on average over the bench's workload run: 43.4 mW at
  typ_1p20V_25C, 35.2 mW of it in the SRAMs (sign-off).
- 72.5 mA at full-rate capture, the most that the block draws in operation:
  87.0 mW (sign-off, full-rate window).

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
     - 0.601 mW
     - 0.015 mW
     - 0.616 mW, 0.57 mA
     - 6.9%
     - at most 15%
   * -
     - typ
     - 0.733 mW
     - 0.003 mW
     - 0.736 mW, 0.61 mA
     - 7.0%
     -
   * - half-rate capture, a beat every other cycle
     - slow
     - 5.193 mW
     - 30.463 mW
     - 35.66 mW, 33.0 mA
     - 59.5%, met
     - at most 60%
   * -
     - typ
     - 6.262 mW
     - 37.159 mW
     - 43.42 mW, 36.2 mA
     - 59.4%
     -
   * - full-rate capture
     - slow
     - 8.732 mW
     - 60.814 mW
     - 69.55 mW, 64.4 mA
     - 100%
     -
   * -
     - typ
     - 10.539 mW
     - 74.192 mW
     - 84.73 mW, 70.6 mA
     - 100%
     -

Source: check-power, run 66. Slow is slow_1p08V_125C at 1.08 V, typ is
typ_1p20V_25C at 1.2 V. The half-rate limit is H <= 0.6 F, or 2H - F <= 0.2 F,
with F and H the standard-cell power at full and half rate: at the slow corner
H is 0.046 mW under 0.6 F (2H - F = 1.654 mW against 0.2 F = 1.746 mW), at the
typical corner 0.061 mW under (2H - F = 1.985 mW against 0.2 F = 2.108 mW).
Leakage is 0.072 to 0.074 mW in each phase at the slow corner and 0.101 mW at
the typical one.

Over the whole workload run, sign-off gives 43.4 mW at typ_1p20V_25C: 2.23 mW
in the clock network, 35.2 mW in the SRAMs and 0.103 mW of leakage, without the
fill's capacitance. Its activity comes from a run without cell delays, so
glitch power is left out. check-gating finds 9,645 of the 9,667 flops in use
behind a clock gate, 99.0% of all 9,747 flops against at least 85%: the 80
unused spare flops, whose clock is tied, count as flops not behind a gate.

The SRAM figures follow from the Liberty's energy per access. The SRAMs'
typical Liberty gives 36.0099 pJ per clock rise for a read (``MEN`` and ``REN``
high, ``WEN`` low) and 42.3165 pJ for a write (``MEN`` and ``WEN`` high, ``REN``
low) on each port. At full rate every lane reads port A and writes port B of
both of its SRAMs on each beat: 8 x 117.5 MHz x (36.0099 + 42.3165) pJ = 73.6
mW, against 74.19 mW measured. At half rate it is half of that, 36.8 mW,
against 37.16 mW measured. The figures therefore count each access at the
Liberty's energy. This is a computation from the Liberty, not a measurement of
silicon.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 3
     - ``clk``
     - 1,365
   * - 4 to 6
     - ``clk``
     - 1,364
   * - 7
     - ``pclk``
     - 115

Source: check-scan (run 66) and the floorplan check's chain trace. All 9,667
flops of the design are on the eight chains, from ``scan_in[i]`` to
``scan_out[i]``, and no chain crosses between clocks. The 80 unused spare
flops, whose clock is tied, are on none (see Spare cells). Each scan port has a
buffer beside its pin. In shift, ``test_mode`` and ``scan_en`` are high, both
resets are held high and both clocks run at 25 MHz (40 ns). ``scan_en`` opens
every clock gate. One load takes 1,365 shifts, 54.6 us. Capture cycles run at
the shift clock. In use both test inputs are tied low. The chain order is in the
listing that ``make views`` writes beside the netlist.

check-scan shifted a pattern through all eight chains in 1,621 shifts with no
unknown value. Sign-off timed the ``shift`` mode at +2.874 ns of setup slack at
slow_1p08V_125C and +0.111 ns of hold slack at fast_1p32V_m40C, without the
fill. With the fill they are +2.700 ns and +0.112 ns (fill-timing, run 66).

Fill and decoupling cells
-------------------------

The block is delivered filled. Its rows hold the kit's decoupling cells
wherever one fits (109,348 ``sg13g2_decap_8`` and 7,127 ``sg13g2_decap_4``,
1.44 mm\ :sup:`2`), and plain filler cells (9,998 ``sg13g2_fill_1`` and 8,284
``sg13g2_fill_2``) only in the gaps too narrow for one (final DEF, run 66). The
ECO places them again before its routing. Together they add 3.81 nF between
VDD and VSS and draw 0.022 mW of leakage at slow_1p08V_125C, and 4.01 nF and
0.089 mW at typ_1p20V_25C (``make decap-cost``, run 69).
Metal1 to Metal5 and TopMetal1 carry metal fill in the top cell, stored in the
database as fill and streamed to datatype 22. The block draws no Activ or
GatPoly fill shapes, because the decoupling cells bring Activ over its minimum
(see below). Nothing is drawn on TopMetal2.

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

Density over the die, from the kit's density deck on the final GDS (run 70):

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's global limits
   * - Activ
     - 36.80%
     - 35% to 55%
   * - GatPoly
     - 23.75%
     - at least 15%
   * - Metal1, Metal2, Metal3
     - 43.40%, 40.35%, 40.09%
     - 35% to 60%
   * - Metal4, Metal5
     - 41.26%, 44.09%
     - 35% to 60%
   * - TopMetal1
     - 36.06%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 25% to 70%, met by the chip

Every 800 um window of the block lies within the kit's window limits on Activ
and Metal1 to Metal5, and TM2.c is the deck's only marker (run 70). The least
window is 29.1% on Metal3 and 29.9% on Metal2, both in the window from x 800 to
1,600 um and y 277 to 1,077 um, and the largest 51.6% on Metal5
(``scripts/fill_density.py`` on run 66's GDS). The fill's coupling is in the views: the SPEF and
the Liberty models come from the extraction of ``make fill-rc``, which ties
each fill shape to ground. The sign-off command's own extraction does not read
fill.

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
     - (516, 745), (549, 310), (755, 782)
   * - lane 1
     - 3
     - (1,219, 756), (1,262, 321), (1,568, 801)
   * - lane 2
     - 3
     - (2,028, 325), (2,122, 756), (2,316, 284)
   * - lane 3
     - 3
     - (2,885, 284), (3,087, 325), (3,114, 752)
   * - control and registers
     - 4
     - (142, 348), (918, 438), (1,054, 431), (1,614, 435)
   * - window and labeler
     - 10
     - (435, 514), (682, 488), (881, 692), (1,400, 612), (1,989, 518),
       (2,286, 665), (2,385, 427), (2,667, 601), (2,937, 552), (3,230, 491)
   * - reductions and result logic
     - 7
     - (983, 333), (1,116, 567), (1,320, 420), (1,340, 616), (1,551, 374),
       (1,578, 669), (1,736, 465)
   * - pixel port
     - 4
     - (1,065, 344), (1,783, 91), (1,933, 79), (1,942, 94)
   * - result port
     - 3
     - (1,783, 971), (1,819, 987), (1,899, 1,043)

Source: ``pda_spare_cells.txt``, the hand-off view that ``make views`` writes
with each cell's instance, cell, place, orientation, region, group and state,
free or used (run 69). An instance is named ``spare_<region>_<group>_<cell>``.
A group is two rows, about 42 x 7.6 um, with one site between cells. No spare
cell is used in release 1.8.

Every input is tied low by a ``sg13g2_tielo`` of its group, and every output is
open. The cells are placed as FIXED, and the logic cells, tie cells and tie
nets are ``dont_touch``. The spare flops have ``CLK`` and ``RESET_B`` tied low,
so they hold Q at 0, draw no clock power and are on no scan chain. To use one,
connect its clock to a leaf net of its region and its reset to its domain's
synchronized reset, and move its ``D`` and ``SCE`` off the tie. A flop that
is left off the chains is not tested by scan.

Routing room over each group and 2 um round it, as the share of tracks that no
wire or fill shape of the final layout takes (``scripts/spare_room.py`` in
``make views``, run 69): median 59% on Metal2, 50% on Metal3 and 81% on
Metal4. The most crowded groups are ``lane2_0`` on Metal2 (22%) and
``analysis_6`` on Metal3 (4%) and Metal4 (45%). The fill keeps 5 um clear round
every group on Metal2 to Metal4, so the room left is the signal wiring's.

Release 1.8
-----------

Release 1.8 mends one fault of the RTL that the three levels share, and lays
each level out again from it (runs 66 to 68). For the host's software, the
compute reset alone now reaches the APB side only through the handshake's
reset synchronizer on ``pclk``. An access whose ``apb_pready`` is high at the
first, second or third ``pclk`` edge after ``rst_n`` falls ends as answered,
one at the fourth ends with ``apb_pslverr`` (or as answered where the fall met
the setup time of the first edge), and every later one, and every access whose
setup phase is sampled after the fall, ends with ``apb_pslverr``. Release 1.7
ended such an access one edge earlier, through a flop that sampled ``rst_n``
outside the synchronizer wrappers. The release of ``rst_n`` and ``presetn``
alone behave as before (Interface, Resets).

For the chip, each level keeps its outline, supply pins and straps, the LEF's
obstructions, the 238 signal pins on their places and layers, and the cell name
``pda``. Every other view is new: the GDS, the netlist and its chain order
(1,365 or 1,364 flops on each ``clk`` chain and 115 on the ``pclk`` chain),
the Liberty files and the SPEF. The pixel port registers of ``pda`` and
``pda133`` take the clock 0.4 ns before the tree's latency (0.3 ns and 0.5 ns
in release 1.7), and those of ``pdac`` 0.3 ns, as before. No spare cell is
used.

Release 1.7
-----------

Release 1.7 mends two faults of the RTL that the three levels share, and lays
each level out again from it (runs 49 to 52 and 58). For the host's software:

- ``FRAMES_MALFORMED``: a beat with ``s_axis_tuser`` that cuts a clean runt
  and has a wrong ``s_axis_tlast`` itself shows two malformed frames. Both are
  now counted at that beat, so a clear or a read of the counter that meets it
  takes both or neither; before, the second was counted a cycle later.
- A reset of one domain alone: each end of the APB handshake sees the other
  domain's reset through a two-flop synchronizer, and the APB side also samples
  ``rst_n`` at every ``pclk`` edge, so no register of one domain sees its
  inputs change between its clock edges when the other domain alone is reset.
  Before, a fall of ``presetn`` just before a ``clk`` edge could leave a
  counter or a configuration register with some bits old and some new, and a
  fall of ``rst_n`` just before a ``pclk`` edge could give an OKAY read with
  wrong data. Interface, Resets gives, by clock edge after each fall, which
  accesses end as answered, end with ``apb_pslverr`` or take effect.
- ``STATUS`` bit 11, added in release 1.4, is unchanged: it reads 1 when the
  result stream was held back (``m_axis_tvalid`` high, ``m_axis_tready`` low)
  in any cycle of the analysis state of the current or last run, an aborted
  run's summary included, and is cleared by the ``ARM`` that moves the block to
  armed and by the compute reset. Read after the summary record, a 0 says that
  the pass met the 640-cycle bound's condition of a ready stream, so
  ``ANALYSIS_CYCLES`` can be judged against that bound.

For the chip, each level keeps its outline, supply pins and straps, the LEF's
obstructions, the 238 signal pins on their places and layers, and the cell name
``pda``. Every other view is new: the GDS, the netlist and its chain order
(1,365 or 1,364 flops on each ``clk`` chain and 116 on the ``pclk`` chain,
which now holds the bridge's sample of ``rst_n``), the Liberty files and the
SPEF, so the chip takes the views of release 1.7 as a whole. No spare cell is
used. Release 1.4's layout, release 1.3's changed in metal, is not built any
more; the files of that change stand in ``archive/release-1.4`` and run at
commit 9917eef.

Release 1.5: the 133 MHz grade
------------------------------

Release 1.5 adds a second speed grade, ``pda133``, with the compute clock at
7.50 ns (133.3 MHz), beside ``pda`` at 8.51 ns. The figures of this section
are those of release 1.8's layout of the grade: run 67, ``make pda133-signoff``
from a clean checkout of commit 73051c2, with the same parts as above
(sign-off, fill-timing, check-clocks, check-power and the flow's reports of
that layout), and runs 69 (port slacks, views and release run) and 70 (the
kit's extra rules).

What stays the same for the chip:

- the function and the registers of Interface, ``STATUS`` bit 11 included,
  from the same RTL as ``pda``; the frame time and the 640-cycle bound of
  the analysis pass count in cycles, so at 7.50 ns a capture and an analysis
  pass end sooner,
- the outline, the supply pins and the LEF's obstructions, and the 238 signal
  pins on the same places and layers (both floorplans place them by
  ``flow/pin_places.tcl``, and ``check-pins`` compares each final layout with
  it),
- the cell name ``pda`` in the LEF, the Liberty files and the netlist, so the
  chip picks a grade by its files,
- ``pclk`` at 50 MHz, the ``shift`` mode at 25 MHz, the resets, the scan ports
  and eight chains, seven on ``clk`` and one on ``pclk``, and the port budgets
  in ns (pixel input 3.4 ns, result output 3.8 ns, APB 9 ns), which are the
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
  places differ from ``pda``'s. The chains hold 1,365 flops (four chains) and
  1,364 (three) on ``clk`` and 115 on ``pclk``, so a load takes 1,365 shifts;
  none of the 680 spare cells is used.
- The clock: ``clk`` at 7.50 ns in ``func``, with the same 0.25 ns of setup
  and 0.05 ns of hold uncertainty and 5% OCV. The scan ports on ``clk`` keep
  their 3.4 ns, the larger of that and 40% of the period.
- Insertion delay and skew on ``clk``: 1.397 to 2.347 ns at slow_1p08V_125C
  and 0.572 to 1.057 ns at fast_1p32V_m40C over the flops and SRAM clock pins
  (check-clocks, with fill), mean 2.211 ns at slow_1p08V_125C and 0.971 ns at
  fast_1p32V_m40C (sign-off), and a port skew of 0.414 ns against the limit of
  0.5 ns. The pixel port registers take the clock 0.4 ns before the tree's
  latency, as in ``pda``. ``pclk``: 0.593 to 0.624 ns at slow_1p08V_125C and
  0.227 to 0.258 ns at fast_1p32V_m40C. The chip balances its clock to the
  mean, as for ``pda``, and the Liberty files carry the insertion delay in
  their arcs.
- The SRAMs' clocks: the flow builds each SRAM clock pin 0.8 ns earlier than
  the tree's latency, so that the read path gains the time. After the tree,
  port A clock pins arrive 0.47 to 0.53 ns and port B pins 0.82 to 0.88 ns
  before the earliest read-data flop of their SRAM (the flow's report after
  the tree, ``cts_sram_clock.txt``). The spread of insertion delay above
  includes that lead. The paths into the SRAMs pay for it; their setup time is
  negative.
- Port timing, worst slack by group of ports in ``func`` (``make
  pda133-port-slacks`` in run 69 on run 67's layout, sign-off's extraction):

  .. list-table::
     :header-rows: 1
     :widths: 40 15 15 15 15

     * - Ports
       - Setup, slow
       - Hold, slow
       - Setup, fast
       - Hold, fast
     * - pixel inputs (``s_axis_tdata``, ``tvalid``, ``tuser``, ``tlast``)
       - +1.649 ns
       - +0.442 ns
       - +2.925 ns
       - +0.208 ns
     * - ``s_axis_tready``
       - +2.040 ns
       - +1.549 ns
       - +3.313 ns
       - +0.425 ns
     * - result outputs (``m_axis_tdata``, ``tvalid``, ``tlast``)
       - +2.382 ns
       - +0.596 ns
       - +3.058 ns
       - +0.189 ns
     * - ``m_axis_tready``
       - +0.510 ns
       - +0.905 ns
       - +2.224 ns
       - +0.411 ns
     * - APB inputs
       - +9.797 ns
       - +0.457 ns
       - +10.373 ns
       - +0.155 ns
     * - APB outputs
       - +9.809 ns
       - +0.472 ns
       - +10.397 ns
       - +0.164 ns

  The period, 1.01 ns shorter than ``pda``'s, takes 0.61 to 1.66 ns off the
  setup slack of the ``clk`` ports at slow_1p08V_125C. ``m_axis_tready``,
  which reaches clock-gate enables and the end of the pass within the cycle,
  keeps +0.510 ns at slow_1p08V_125C, so the DMA engine must
  meet the 3.8 ns budget with no more slack than that.
- Power at the new clock, with fill at slow_1p08V_125C (check-power): full-rate
  capture 9.549 mW, half rate 5.666 mW (59.3%, 0.063 mW under 0.6 F), idle
  0.580 mW (6.1%), against 8.732, 5.193 and 0.601 mW for ``pda``. At
  typ_1p20V_25C the sign-off command measured 48.7 mW over the whole workload
  and 98.2 mW over the full-rate capture window (43.4 and 87.0 mW for
  ``pda``), with a static drop of 0.029% and 0.057% of the supply (without the
  fill's capacitance). Dynamic power scales with the clock, so the chip's
  supply must deliver about 13% more to the block at full rate.
- Timing margins: setup +0.368 ns at slow_1p08V_125C (+0.239 ns with fill),
  hold +0.118 ns at fast_1p32V_m40C (+0.124 ns with fill).

Release 1.6: the compact derivative
-----------------------------------

Release 1.6 adds the compact derivative ``pdac``: the 117.5 MHz block on an
outline 15% smaller, for a chip that places it between the same neighbours.
The figures of this section are those of release 1.8's layout of the
derivative: run 68, ``make pdac-signoff`` from a clean checkout of commit
73051c2, with the same parts as above (sign-off, fill-timing, check-clocks,
check-power and the flow's reports of that layout), and runs 69 (port slacks,
views and release run) and 70 (the kit's extra rules).

What stays the same for the chip:

- the function and the registers of Interface, ``STATUS`` bit 11 included,
  from the same RTL as ``pda``, at the same clocks (``clk`` at 8.51 ns,
  ``pclk`` at 50 MHz, ``shift`` at 25 MHz) and port budgets (pixel input 3.4
  ns, result output 3.8 ns, APB 9 ns),
- the ports, the edge of each pin and the order of the pins along each edge,
  the pin layers and sizes, and the offset of every south and north pin from
  the vertical centre line, so the two streams still arrive in the centre gap
  between the SRAMs of lanes 1 and 2 (``make pdac-check-pin-order`` compares
  the final layout's pins with release 1.4's, which ``pda`` keeps),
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
  cells' places differ from ``pda``'s.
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
- Insertion delay and skew on ``clk`` (check-clocks, with fill): 1.742 to
  2.253 ns at slow_1p08V_125C and 0.690 to 0.970 ns at fast_1p32V_m40C over
  the 9,568 flops and SRAM clock pins; mean 2.126 ns at slow_1p08V_125C and
  0.915 ns at fast_1p32V_m40C (sign-off), and a port skew of 0.415 ns against
  the limit of 0.5 ns. ``pclk``: 0.571 to 0.603 ns and 0.221 to 0.257 ns, mean
  0.592 and 0.248 ns. At the slow corner the mean of ``clk`` is 0.150 ns below
  ``pda``'s and that of ``pclk`` 0.007 ns above it, so a chip that balanced its
  clocks to ``pda`` moves the derivative's ``clk`` pin 0.150 ns later and its
  ``pclk`` pin 0.007 ns earlier. The pixel port registers take the clock 0.3
  ns before the tree's latency (``flow/pdac.mk``), against 0.4 ns in ``pda``,
  and the SRAM clocks are built as in ``pda``, not early.
- Port timing, worst slack by group of ports in ``func`` (``make
  pdac-port-slacks`` in run 69 on run 68's layout, sign-off's extraction):

  .. list-table::
     :header-rows: 1
     :widths: 40 15 15 15 15

     * - Ports
       - Setup, slow
       - Hold, slow
       - Setup, fast
       - Hold, fast
     * - pixel inputs (``s_axis_tdata``, ``tvalid``, ``tuser``, ``tlast``)
       - +2.740 ns
       - +0.461 ns
       - +3.997 ns
       - +0.201 ns
     * - ``s_axis_tready``
       - +3.459 ns
       - +1.162 ns
       - +4.434 ns
       - +0.320 ns
     * - result outputs (``m_axis_tdata``, ``tvalid``, ``tlast``)
       - +3.202 ns
       - +0.580 ns
       - +4.014 ns
       - +0.189 ns
     * - ``m_axis_tready``
       - +1.058 ns
       - +1.133 ns
       - +3.118 ns
       - +0.398 ns
     * - APB inputs
       - +9.749 ns
       - +0.450 ns
       - +10.361 ns
       - +0.154 ns
     * - APB outputs
       - +9.924 ns
       - +0.504 ns
       - +10.425 ns
       - +0.175 ns

  ``m_axis_tready`` keeps +1.058 ns of setup at slow_1p08V_125C, against
  +1.270 ns in ``pda``.
- Power, with fill at slow_1p08V_125C (check-power): full-rate capture 8.613
  mW, half rate 5.102 mW (59.2%, 0.066 mW under 0.6 F), idle 0.526 mW (6.1%),
  against 8.732, 5.193 and 0.601 mW for ``pda``. At typ_1p20V_25C the sign-off
  command measured 43.2 mW over the whole workload and 86.8 mW over the
  full-rate capture window, against 43.4 and 87.0 mW for ``pda``, so the
  chip's supply delivers about the same to the block.
- Static IR drop at typ_1p20V_25C, without the fill's capacitance (sign-off):
  VDD 0.257 mV (0.021%) and VSS 0.347 mV (0.029%) over the whole workload,
  VDD 0.531 mV (0.044%) and VSS 0.509 mV (0.042%) over the full-rate capture,
  against the block's share of 3%.
- Spare cells: the same 40 groups by region, none used. During routing each
  group stood under a routing blockage on Metal3, four tracks high across the
  group and 2 um beyond its ends; the flow's final report step removes
  routing blockages, so the final DEF, the LEF and the GDS hold none, and a
  change in metal finds the tracks free without removing anything. Over every
  group at least 29% of Metal2's tracks (``analysis_9``) and 25% of Metal3's
  (``analysis_7``) are free (``make pdac-check-spares``, against release 1.4's
  least of 9% on Metal2 and 11% on Metal3).
- Density: the kit's extra and density rules find nothing but TM2.c on the
  derivative's GDS (run 70); its global Activ and Metal2 densities, 36.02%
  and 36.06%, stand about one point over the minimum of 35%, so fill that the
  chip adds round the block does not need to make up for it, but leaves it
  little room to take any away.
- Timing margins: setup +0.640 ns at slow_1p08V_125C in sign-off's extraction
  (+0.637 ns with fill), hold +0.113 ns at fast_1p32V_m40C (+0.112 ns with
  fill).

Known limits
------------

No limit of the specification is missed on the layouts of release 1.8: the
sign-off command passed, and so did the project's own checks, on each level
(runs 66, 67 and 68), and each level's release run passed with the record
check (run 69). What was not checked, and the smallest margins, are these:

- TopMetal2 is left empty for the chip, so the kit's global TopMetal2 density
  rule (TM2.c) fails on the block alone and stays open for the chip to meet.
  It is the only marker of the kit's whole deck on each level (run 70).
  The SRAMs are black boxes in DRC and LVS.
- The sign-off command's extraction reads no fill, so its own timing, power
  and IR drop leave the fill out. The project's extraction with fill (``make
  fill-rc``) stands in for it. Without the fill it equals the sign-off
  command's extraction line for line, and with the fill the capacitance at
  slow_1p08V_125C rises by 1.94% on the clock nets and 7.43% on the other
  signal nets (fill-rc, run 66). check-power, check-clocks, fill-timing and the
  views read it. The chip's straps and fill on TopMetal2 over the block add
  coupling that neither extraction sees.
- In the comparison of the layout with the RTL, 206 of 31,610 compare points
  rest on 20,000 random cycles rather than proof (run 66, sign-off). Both
  equivalence checks compare with ``scan_en`` and ``test_mode`` low and leave
  out ``scan_out``, whose path check-scan covers by simulation.
- The crossing check does not search the ``shift`` mode.
- No clock-path slew limit is set, so none was checked.
- The 680 spare cells are not used and not tested: their logic is not
  simulated with toggling inputs, and a spare flop put to use is on no scan
  chain until a change adds it to one.
- One mutant of ``STATUS`` bit 11's logic, the set condition without its
  analysis term, survives every bench run, since a record is offered only in
  analysis; the proofs of that ended without an answer (run 29).
- At the fast corner the kit characterizes the SRAM at -55 C and the cells at
  -40 C, and the block is timed with both views as shipped.
- The smallest margins inside the block are hold at fast_1p32V_m40C, +0.111 ns
  without the fill and +0.112 ns with it (sign-off and fill-timing, run 66),
  and the half-rate power, H 0.046 mW under 0.6 F at the slow corner
  (check-power, run 66). At the ports, setup on ``m_axis_tready`` is +1.270 ns
  at slow_1p08V_125C and hold on the APB inputs +0.156 ns at fast_1p32V_m40C
  (port-slacks, run 69).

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
