Run 10: port registers placed at their pins
===========================================

The RTL and synthesis of run 9 were taken through ``make eco`` with the new hook
``flow/port_registers.tcl``, which runs after the timing-driven global placement
(``POST_GLOBAL_PLACE_TCL``), once the pins are placed and the port buffers inserted.

Cause and fix
-------------

The global placer put the input buffers and port registers near their loads rather than near their
pins. At global placement the register of ``s_axis_tdata[6]`` sat 1,505 um from its pin and the
pixel registers had a median of 751 um. The wire between the pin and the port buffer was then part
of the block's input load, up to 209 fF on ``s_axis_tdata[8]`` in the extracted parasitics, and it
toggled with the source's data in every phase.

The hook finds every stream and APB port, its port buffer and the register whose D is fed from the
port through at most a buffer (inputs) or whose Q drives the port through at most a buffer
(outputs). The buffer is put on the core edge at the pin and the register one row further in, the
placement is legalized, and the cells are made FIRM, so that placement repair, the tree and the
timing repair after it leave them at the pin. Two inputs have no port register and only their
buffer is moved:

==================  ==========================================================================
Port                Loads of the port buffer
==================  ==========================================================================
``m_axis_tready``   load enable of the output register and the FIFO pop (``a21o``, ``nand3``)
``s_axis_tvalid``   an ``and2`` with ``s_axis_tready`` ahead of the capture registers
==================  ==========================================================================

The 27 inputs without loads (``s_axis_tdata`` bits 15:12 of each slot, ``apb_paddr[1:0]``,
``apb_penable`` and ``apb_pwdata[31:24]``) are left alone.

Results
-------

Distances are Manhattan, from the pin centre to the cell centre, and include the 20 um core margin.
Before is the global placement of this run, ahead of the hook, and after is the ECO's layout.

==========================================  =================  =================
Figure                                      Before             After
==========================================  =================  =================
pixel input registers (51), worst (um)      1,505              93
pixel input registers, median (um)          751                69
result output registers (66), worst (um)    912                100
result output registers, median (um)        514                69
APB registers (70), worst (um)              345                84
APB registers, median (um)                  163                66
input port net, worst (fF)                  209                8.5
input ports over 50 fF                      25                 0
setup, slow / fast (ns)                     +0.960 / +3.112    +0.993 / +3.190
hold, slow / fast (ns)                      +0.168 / +0.057    +0.162 / +0.066
tree latency, slow (ps)                     1,705 - 1,941      2,250 - 2,450
tree skew (ps)                              236                200
global route overflow, last pass (tracks)   71                 96
router violations by pass                   311, 22, 1, 0      331, 22, 4, 1, 1, 0
routed wire (mm)                            2,733              2,852
area with SRAMs (um2)                       2,098,915          2,105,392
cells at full rate (mW)                     10.32              11.13
clock tree at full rate (mW)                3.96               4.60
half-rate / full-rate                       65.7%              65.2% (limit 60%)
idle / full-rate                            9.8%               10.3% (limit 15%)
==========================================  =================  =================

The net capacitances are the wire of the port net in the extraction of ``make check-power``, without
the port buffer's input pin. The worst input after the fix is ``m_axis_tready``, whose buffer is an
``sg13g2_buf_2``. Timing and the flow's own figures come from the ECO's ``eco_before.txt``, and the
router ended with no violations. ``make check-placed check-floorplan`` passed.

The power check still fails::

    full       34.86       7.251      3.868     0.0108     11.129      4.596       62.889
    half       69.71       4.605      2.637     0.0109      7.253      3.109        9.733
    MISS  half-rate / full-rate 65.2% (limit 60%)

The ratio fell because the full-rate figure rose more than the half-rate one. The clock tree now
reaches the registers on the north edge, about 1 mm from ``clk`` on the south edge, and its latency
rose by about 540 ps. The previous figures were read off the layout of run 9, and the tree stage had
other changed inputs since then, so the rise in tree power is not attributed to this hook alone.

Unchecked
---------

Sign-off, ``make views`` and the timing models were not run, so the input pin capacitances of the
Liberty are not given. The scan chains are stitched before the port registers move, which leaves up
to two long scan hops per port register. Shift-mode timing was not looked at. The flow ran in its
own work folder, and the ECO's layout in ``build/flow`` was later rebuilt with the hook, so the
before figures of the layout are those of run 9 and of the check-power run on it.
