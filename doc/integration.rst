Integration
===========

dodoma-pda is a hard macro for the site head of the tester, placed between the
deserializer to the south and the DMA engine to the north. It runs on one
supply and two asynchronous clocks, and contains eight SRAM macros. Its ports
and registers are specified in Interface, and its floorplan and clocking in
Design.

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
     - outline, signal pins, supply pins on TopMetal1, obstructions
   * - Liberty
     - timing model of the block at slow_1p08V_125C and fast_1p32V_m40C
   * - netlist
     - Verilog of the final layout, scan chains stitched
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - SPEF
     - parasitics extracted from the final layout

``make views`` builds these views from the final layout into ``build/views``,
together with a README that gives the source of each file.

The outline is a 3.5:1 rectangle of 3,770.40 x 1,077.30 um with its long edges
north and south, and the core is 3,730.08 x 1,031.94 um. These follow from 52%
utilization of the synthesized cells and the SRAMs at the RTL proposed for
freeze.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - south, centre
     - ``clk``, ``rst_n``, ``s_axis_*``
   * - north, centre
     - ``m_axis_*``
   * - west
     - ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - east
     - none

Signal pins are on Metal2 on the north and south edges and on Metal3 on the
west edge. The block routes signals on Metal1 to Metal5 and supplies on Metal5
and TopMetal1, so the chip may cross it on TopMetal2 only.

Supply
------

VDD and VSS are TopMetal1 straps that run north to south over the whole core,
the two nets in turn. They are the block's supply pins. The chip joins them
with TopMetal2 lines running east to west across the block, and should cross
every strap. The block draws nothing on TopMetal2. The kit's TM2.bR spacing (5
um between two lines that run side by side for more than 50 um where one of
them is wider than 5 um) is the chip's to keep over the block as anywhere else.

The block is signed off at a static IR drop of 3% per rail (36 mV at 1.2 V),
measured from its TopMetal1 straps down. Drops add across levels, so the chip's
drop from its pads to the straps comes on top of the block's and must be
budgeted at chip level. The block's own drop is expected to stay well below its
limit (see Design, Power grid). At full-rate capture the block draws about 95
mA, which is an estimate.

Port budgets
------------

The block is designed to these budgets, relative to the clock at its clock
pins. Minimum input and output delays are 0 ns. The Liberty model carries the
block's clock insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver or load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - ``clk``
     - 3.4 ns
     -
     - ``sg13g2_buf_2``
   * - ``s_axis_tready``
     - ``clk``
     -
     - 3.4 ns
     - 20 fF
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     -
     - 3.8 ns
     - 40 fF
   * - ``m_axis_tready``
     - ``clk``
     - 3.8 ns
     -
     - ``sg13g2_buf_2``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 9.0 ns
     -
     - ``sg13g2_buf_2``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 9.0 ns
     - 20 fF

``clk`` runs at 117.5 MHz (8.51 ns) and ``pclk`` at 50 MHz, asynchronous to
each other. ``m_axis_tready`` is the one input without a flop at its pin. It
reaches the output register's load enable within the same cycle, so the DMA
engine must drive it within the 3.8 ns budget. The scan ports are constrained
at 40% of the clock period in each mode.

Resets
------

``rst_n`` and ``presetn`` are active low and asserted asynchronously. Each must
be held low for at least 80 ns, which is four cycles of ``clk`` and four of
``pclk``, with both clocks running. Either reset clears the APB handshake in
both domains, and the two resets may be applied independently. What each does
alone is given in Interface, Resets. During scan shift both are held high,
because ``test_mode`` connects them straight to the flops.

Scan
----

There are eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
are on ``clk`` with about 890 flops each, and chain 7 is on ``pclk`` with about
130. In shift, ``test_mode`` and ``scan_en`` are high and both clocks run at 25
MHz. ``scan_en`` opens every clock gate. Capture cycles run at the shift clock.
In use both test inputs are tied low. The chain order is that of the hand-off
netlist.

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
