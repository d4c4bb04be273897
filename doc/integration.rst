Integration
===========

dodoma-pda is a hard macro for the site head of the tester, placed between the
deserializer to the south and the DMA engine to the north, with the APB bus on
its west side. It runs on one supply and two asynchronous clocks, and contains
eight SRAM macros. Its ports and registers are specified in Interface, and its
floorplan and clocking in Design.

Every figure of the final layout in this chapter comes from run 17, the whole
sign-off run on that layout, ``make signoff`` from a clean checkout of commit
cf1b234 with the RTL of commit abbd901, and names the part of that run that
gave it:

- sign-off: the sign-off command's report and its timing, power and IR drop
  tables,
- check-clocks, check-scan, check-power, check-gating, check-tm2: the project's
  own checks on the same layout, run after the sign-off command with its
  parasitics,
- flow: the flow's logs and reports of the same layout (floorplan log, scan
  chain report, clock report after the tree),
- final DEF: the final layout, read for pin, macro and cell places and for the
  clock of each flop.

Run 18 ran the sign-off command for release on the same layout, which passed
with the figures that run 17 recorded, and ``make views``. Run 13 built the
layout of run 14 in steps, and run 16 sized the clock cells on the nets that run
on every edge, which gave this layout. Both give the power figures of each step.
A figure of an earlier layout names its run.

A figure that none of these gives is marked as not measured. Coordinates are in
um from the lower-left corner of the die.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - final layout with the SRAMs and standard cells merged, Metal1 to
       TopMetal1
   * - LEF
     - outline, signal pins, supply pins on TopMetal1, and obstructions on
       every layer from Metal1 to TopMetal1 over the whole block
   * - Liberty
     - timing model of the block in the ``func`` mode, one at
       slow_1p08V_125C and one at fast_1p32V_m40C (SRAMs at their
       fast_1p32V_m55C view)
   * - netlist
     - Verilog of the final layout with the scan chains stitched and without
       fill cells, and a listing of the flops of each chain in shift order
   * - SPEF
     - parasitics of the final layout at slow_1p08V_125C and
       fast_1p32V_m40C
   * - SDC
     - one file for each mode, ``func`` and ``shift``

``make views`` builds these files from the final layout into ``build/views``
and reads each one back once before it reports the views as built. It also
writes a README there that gives the source of each file. The views are not
committed. The SPEF files are those of the sign-off run, at maximum RC for the
slow corner and minimum RC for the fast one, when that run is newer than the
layout. Otherwise they are extracted with the kit's rules, which hold one
nominal model, and the two corners have the same parasitics. The timing models
keep the constraints' OCV derates and leave out the exceptions between ``clk``
and ``pclk``, so they are tighter than the block.

In run 18 ``make views`` built every view from this layout, with the SPEF of
run 17's sign-off, and read each back: the LEF and GDS against the layout, the
LEF with both Liberty files in the timer, each Liberty file's port timing
against the block's own timing, the netlist with SPEF and SDC against the
layout's slacks in both modes, and the ten bench runs and the scan shift on
the netlist.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Source
   * - die
     - 3,770.40 x 1,077.30 um, long edges north and south, fixed
     - sign-off
   * - core
     - 3,730.08 x 1,031.94 um, at 20.16 um from the die in x and 22.68 um
       in y
     - sign-off, final DEF
   * - standard-cell area
     - 909,677 um\ :sup:`2`, 40,318 cells without fill
     - sign-off
   * - SRAM area
     - 1,205,201 um\ :sup:`2`, eight macros
     - sign-off
   * - utilization of the core
     - 52.1% at the floorplan, 54.9% final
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
     - 1.663 to 2.267 ns, mean 2.083 ns
     - 0.604 ns
     - 0.675 to 0.938 ns, mean 0.892 ns
     - 0.263 ns
   * - ``pclk``
     - 20 ns / 40 ns
     - 0.786 to 0.923 ns, mean 0.840 ns
     - 0.137 ns
     - 0.325 to 0.360 ns, mean 0.342 ns
     - 0.035 ns

Source: check-clocks for the ranges and skews (9,567 sinks on ``clk``, 9,551
flops and the 16 SRAM clock pins, and 115 on ``pclk``), sign-off for the means.
The latest ``clk`` sink at slow_1p08V_125C is the port A clock pin of lane 3's
sum-of-squares SRAM. Sign-off also reports a clock skew figure of 0.523 ns,
the spread over the 9,551 flops on ``clk`` without the SRAM clock pins, a
spread of 0.396 ns on ``clk`` and 0.083 ns on ``pclk`` between the port
registers and the mean arrival at slow_1p08V_125C (limits 0.5 ns and 0.6 ns),
and a clock-pin slew of at most 87.4 ps at typ_1p20V_25C (limit 150 ps). The
constraints set no clock-path slew limit, so none was checked.

The flow builds the registers on the trunk and below the control root gate,
the lanes' registers and the 50 pixel port registers 0.3 ns earlier than the
tree's latency, as skew. The spread of insertion delay on ``clk`` therefore
includes about 0.3 ns by design, and the pixel port registers take the clock
earlier than the block's mean. After the tree is built, the flow sizes the
clock buffers and inverters on the trunks and below the control and lane root
gates down to the smallest that keep 0.15 ns of slew at the slow corner, to
save power on the nets that run on every edge (``flow/clock_power.tcl``). The
branch to the trunk's registers is then faster, and the earliest port register
is the enable flop of lane 1's root gate, which ``m_axis_tready`` reaches,
0.396 ns before the mean. Sign-off's port skew figure above holds that within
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
   then. Seen from the APB side, it leaves reset 3 ``pclk`` cycles after
   ``rst_n`` rises.
4. Start APB transfers no earlier than the first ``pclk`` cycle after
   ``presetn`` rises. After ``rst_n`` rises, a transfer whose setup phase
   starts 3 ``pclk`` cycles later or after is carried out normally. One that
   starts earlier ends with ``apb_pslverr``, or, if it starts within those 3
   cycles, may be carried out.

Either reset clears the APB handshake in both domains, and the two resets may
be applied independently. What each does alone is given in Interface, Resets.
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
     - +2.362 ns
     - +0.143 ns
   * - ``s_axis_tready``
     - ``clk``
     -
     - 3.4 ns
     - 20 fF
     - +3.687 ns
     - +0.247 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     -
     - 3.8 ns
     - 40 fF
     - +3.310 ns
     - +0.209 ns
   * - ``m_axis_tready``
     - ``clk``
     - 3.8 ns
     -
     - ``sg13g2_buf_2``
     - +1.543 ns
     - +0.409 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 9.0 ns
     -
     - ``sg13g2_buf_2``
     - +9.793 ns
     - +0.117 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 9.0 ns
     - 20 fF
     - +9.882 ns
     - +0.168 ns

Source of the slacks: sign-off, ``func`` mode, from its table of the worst path
at each endpoint, taking the endpoints whose worst path starts or ends at these
ports. ``clk`` runs at 117.5 MHz (8.51 ns) and ``pclk`` at 50 MHz. The tightest
input is ``m_axis_tready``, the one input without a flop at its pin. It reaches
the output register's load enable and the FIFO pop, and on the summary record
the end of the pass, which sets the run state and the enable flops of the root
clock gates, all within the same cycle. Its worst path in run 17 ends at the
enable flop of lane 1's root gate, which stands beside the control root gate
near the west end of the middle strip. The DMA engine must therefore drive it
within the 3.8 ns budget. ``s_axis_tvalid`` and ``apb_psel`` also drive the
enable of a clock gate beside their pins. The scan ports are constrained at 40%
of the clock period in each mode.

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
     - Measured, run 17
     - Worst place
   * - VDD
     - 3%, 36 mV at 1.2 V
     - 0.213 mV (0.018%)
     - ``clkbuf_0__00736_`` at (1,328.75, 555.33)
   * - VSS
     - 3%, 36 mV at 1.2 V
     - 0.369 mV (0.031%)
     - ``clkbuf_4_2__f__00700_`` at (1,974.22, 52.63)

Source: sign-off, static analysis with ideal supplies on the TopMetal1 pins
and the power of the sign-off workload. The share is measured from the
TopMetal1 pins down. The chip's drop from its pads to those pins comes on top
and is budgeted at chip level.

Current drawn, at 1.2 V:

- 36.0 mA on average over the bench's workload run: 43.2 mW at
  typ_1p20V_25C, 35.2 mW of it in the SRAMs (sign-off). The IR drop
  above is measured at this current.
- 70.3 mA at full-rate capture, the most that the block draws in operation
  (see Power, check-power). At that current the measured drop, scaled in
  proportion, would be about 0.7 mV on VSS. This is an estimate, not a
  measurement.

Power
-----

check-power takes the activity of the bench's workload run on the final
netlist at typ_1p20V_25C, with the parasitics of the sign-off run's typical
corner, in three windows that the run marks. The full-rate window holds frames
1 to 7 of its run, which read and add to earlier frames as the half-rate frames
do. The shares and their limits count standard-cell power only. SRAM power is
not part of the ratios. The SRAMs' power comes from their typical Liberty and
the bench's activity.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 14 10

   * - Phase, typ_1p20V_25C
     - Standard cells
     - SRAMs
     - Block, current at 1.2 V
     - Standard cells, share of full rate
     - Limit
   * - idle, clock running, no frames
     - 0.549 mW
     - 0.003 mW
     - 0.552 mW, 0.46 mA
     - 5.4%
     - at most 15%
   * - half-rate capture, a beat every other cycle
     - 5.985 mW
     - 37.155 mW
     - 43.14 mW, 36.0 mA
     - 58.7%, met
     - at most 60%
   * - full-rate capture
     - 10.194 mW
     - 74.186 mW
     - 84.38 mW, 70.3 mA
     - 100%
     -

Source: check-power. The half-rate limit is 2H - F <= 0.2 F, with F and H the
standard-cell power at full and half rate: 2H - F = 1.776 mW against 0.2 F =
2.039 mW. Run 14, on the layout before the clock cells on the nets that run on
every edge were sized to their load, measured 60.3% and missed the limit. Run
16, the fourth attempt at this figure, sized those cells
(``flow/clock_power.tcl``) and measured 58.7% on this layout with parasitics
that the check extracted itself (F = 10.262 mW, H = 6.025 mW). In its table of
2H - F the clock trunk fell from 0.365 to 0.195 mW, the tree below the control
root gate from 0.203 to 0.109 mW, and the trees below the four lane root gates
from 0.226 to 0.093 mW.

Over the whole workload run, sign-off gives 43.2 mW at typ_1p20V_25C: 2.19 mW
in the clock network, 35.2 mW in the SRAMs and 0.014 mW of leakage. Its
activity comes from a run without cell delays, so glitch power is left out.
check-gating finds 9,644 of 9,666 flops behind a clock gate, 99.8% against at
least 85%.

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
   * - 0 to 2
     - ``clk``
     - 1,365
   * - 3 to 6
     - ``clk``
     - 1,364
   * - 7
     - ``pclk``
     - 115

Source: check-scan and the flow's chain report. All 9,666 flops are on the
eight chains, from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses
between clocks. Each scan port has a buffer beside its pin. In shift,
``test_mode`` and ``scan_en`` are high, both resets are held high and both
clocks run at 25 MHz (40 ns). ``scan_en`` opens every clock gate. One load
takes 1,365 shifts, 54.60 us. Capture cycles run at the shift clock. In use
both test inputs are tied low. The chain order is in the listing that ``make
views`` writes beside the netlist.

check-scan shifted a pattern through all eight chains in 1,621 shifts with no
unknown value. Sign-off timed the ``shift`` mode at +2.980 ns of setup slack at
slow_1p08V_125C and +0.059 ns of hold slack at fast_1p32V_m40C.

Known limits
------------

No limit of the specification is missed on this layout: the sign-off command
passed, and so did the project's own checks on the layout (run 17). What was
not checked, and the smallest margins, are these:

- The block holds no fill and fails the kit's density rules (run 19, ``make
  drc-extra``): over the die Activ is at 29.38% and Metal1 to Metal5 at 24.80%,
  15.58%, 17.94%, 16.85% and 10.08% against at least 35%, TopMetal1 at 10.90%
  and TopMetal2 at 0% against at least 25%, with 18 windows under the minimum
  on each of Metal2 to Metal5 and 6 on Metal1. Fill is the chip's step; the
  chip's fill and straps over the block add coupling that the block's sign-off
  did not see.
- The kit's extra DRC rules found no marker in five of their six parts; the
  latch-up part (LU.c, LU.c1) had not finished after four hours (run 19). The
  SRAMs are black boxes in DRC and LVS.
- In the comparison of the layout with the RTL, 255 of 31,607 compare points
  rest on 20,000 random cycles rather than proof (run 17, sign-off). Both
  equivalence checks compare with ``scan_en`` and ``test_mode`` low and leave
  out ``scan_out``, whose path check-scan covers by simulation.
- The crossing check does not search the ``shift`` mode.
- No clock-path slew limit is set, so none was checked.
- The IR drop at full-rate capture was not measured (see Supply).
- At the fast corner the kit characterizes the SRAM at -55 C and the cells at
  -40 C, and the block is timed with both views as shipped.
- The port A clock pins of the SRAMs arrive 0.23 to 0.30 ns after the earliest
  read-data flop of their SRAM, and the port B clock pins of the sum SRAMs of
  lanes 0 and 3 0.01 and 0.10 ns after theirs (the flow's clock report after the
  tree), since the lanes' registers are built 0.3 ns early. The read path keeps
  +0.621 ns of setup slack at slow_1p08V_125C (sign-off).
- The smallest margins are, inside the block, hold at fast_1p32V_m40C, +0.059
  ns from ``scan_in[1]`` to a window flop, and +0.067 ns at an SRAM address
  pin, and setup at slow_1p08V_125C, +0.621 ns on an SRAM read path; at the
  ports, setup on ``m_axis_tready``, +1.543 ns at slow_1p08V_125C, and hold on
  ``apb_pwdata``, +0.117 ns at fast_1p32V_m40C (sign-off).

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
