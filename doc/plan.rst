Design
======

dodoma-pda accumulates the per-pixel sum and sum of squares of a 64 x 32 pixel
region over N frames, where N = 2\ :sup:`k` and k = 1 to 8. After the last
frame, one analysis pass computes each pixel's mean and variance, flags hot,
dead and noisy interior pixels, groups them into 8-connected clusters and sums
the mean image by row and by column. The results leave as 64-bit records on the
result stream. The block is a flat hard macro, ``pda``, on IHP SG13G2 at 117.5
MHz, with eight two-port 512 x 32 SRAMs, 28,532 standard cells after synthesis
(about 32,000 planned) and 9,667 flops (run 66). What is seen at its ports is
specified in the Interface chapter. This chapter gives the implementation, its
floorplan and its clocking.

Figures measured on the design name the run that gave them (see runs/). Run 27
is the whole sign-off run on the final layout, ``make signoff`` from a clean
checkout of commit ca5afee with the RTL of commit abbd901, and run 28 is the
release run of the sign-off command and the build of the hand-off views on the
same layout. The RTL was changed after the freeze at commit e967244 because run
11, the sign-off run of that RTL, missed the half-rate power limit. Run 13 built
the layout of run 14 in steps, and run 16 sized the clock cells on the nets that
run on every edge, which gave the layout of release 1.1 (runs 17 and 18); each
gives the figures of its steps. Release 1.2 (runs 21 and 22) added 40 groups of
spare cells after global placement, with placement, clock tree and routing done
anew (run 20). The final layout, release 1.3, keeps the logic, placement and
clock tree of 1.2 and adds decoupling cells in the row gaps, metal fill, and an
extraction with the fill for timing and power (runs 24 to 26). Release 1.4
adds STATUS bit 11 by a change in metal alone on that layout (run 29), signed
off from a clean checkout in run 30 with its release run in run 31 and the
kit's whole DRC deck in run 32. A figure named for run 27 or 28 is one of
release 1.3's layout that the change left as it was. Release 1.7 mends two
faults of the RTL (Design, Resets; Interface, Pixel input) and lays every level
out again from it, ``pda`` on release 1.4's outline and pins, with one ECO for
all three (runs 48 to 57; ``pda``'s sign-off is run 51). Release 1.8 lets the
compute reset reach the APB domain only through the handshake's synchronizer
(Design, Resets) and lays every level out again from a clean checkout of
commit 73051c2 (runs 66 to 70; ``pda``'s sign-off is run 66, ``pda133``'s run
67 and ``pdac``'s run 68). A figure of an earlier run describes the layout of
that run. Limits are the specification's and are not changed by what a run
measured.

Data flow
---------

Pixels enter at the south edge, four to a beat. Each pixel slot has a lane with
a squarer and a pair of SRAMs, one for the 20-bit sum and one for the 32-bit
sum of squares. One SRAM word of a lane holds one pixel, and the word address
is the beat number in the frame. A frame of 512 beats fills each SRAM. During
capture each lane reads the stored words, adds the pixel and its square and
writes them back.

In the analysis pass the lanes read the sums row by row and return means and
variances. These travel to the analysis unit in the middle of the block, which
holds the 3 x 3 window, the labeler and the reductions. Records are formatted
and queued in the result unit and leave at the north edge. Registers sit in the
compute domain and are reached from the APB port on the west edge through a
handshake between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``pda``
     - top level, wiring, root clock gates and reset synchronizers
   * - ``pda_capture``
     - pixel port registers, framing, beat address, frame count
   * - ``pda_control``
     - run state machine, analysis read sequencer, per-lane control
       pipelines
   * - ``pda_lane`` (4)
     - squarer, read-add-write of both sums, mean and variance in the pass
   * - ``pda_window``
     - two line buffers of means in flops, 3 x 3 neighbourhood, flags
   * - ``pda_labeler``
     - 8-connected clustering into at most 32 cluster records
   * - ``pda_reduce``
     - 18-bit row and column sums of the mean image
   * - ``pda_result``
     - record formatting, result FIFO, analysis stall, stream master
   * - ``pda_regs``
     - configuration and status registers on ``clk``
   * - ``pda_apb_bridge``
     - APB slave on ``pclk``, toggle request and acknowledge
   * - ``pda_sram_2p``, ``pda_clock_gate``, ``pda_sync``,
       ``pda_reset_sync``
     - wrappers of the SRAM macro, the clock gate cell ``sg13g2_slgcp_1`` and
       the two-flop synchronizers

The region width is the parameter ``COLUMNS`` (64, or 32 after trial
synthesis). Rows are 2048 / ``COLUMNS``, which keeps a frame at 512 beats and
one word a lane per beat at either width. Figures in this chapter are for 64
columns.

Capture
-------

Pipeline
~~~~~~~~

The input never waits. ``s_axis_tready`` follows only the compute reset, and
every transferred beat is either captured or counted. A captured beat passes
through the lane pipeline below. Cycle 0 is the cycle in which the beat is on
the port, and each row names the register or SRAM port that is loaded at the
end of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - beat loaded into the port registers beside the south pins
   * - 1
     - framing decoded, then pixel, beat address, first-frame flag and valid
       bit loaded into each lane's transport register, which loads on one
       control signal, ``transport_enable``
   * - 2
     - port A of both SRAMs samples the read address, squarer stage 1
   * - 3
     - SRAM access, read data loaded into flops beside the SRAM pins,
       squarer stage 2
   * - 4
     - 20-bit and 32-bit additions loaded (the pixel and its square alone
       in frame 0 of a run)
   * - 5
     - port B of both SRAMs samples the write address and data

A beat's sums are written at the end of cycle 5, six cycles after it reached
the port. The bound is eight cycles, which leaves two stages for transport
should placement need them. ``transport_enable`` is high for a beat in capture
or a read in analysis, which never meet, because reads start only after the
lanes have drained, so that one control net, not two, runs to the four lanes
on every beat. Each lane tells the two apart with a register of its own,
``read_phase``, which follows the control's analysis state one cycle later.
Every other lane register loads only on the valid bit of its own stage through
a leaf clock gate. The squarer and adders therefore hold still in cycles
without a beat. Frame 0 of a run writes the pixel and its
square without using the read data, and no clear pass is needed between runs.

Address hazards
~~~~~~~~~~~~~~~

A word is read in cycle 2 and written in cycle 5 of its beat. A later beat with
the same address would read stale data if it arrived within three cycles, and
the SRAM does no conflict handling when both ports meet on one address in one
cycle. In a well-formed frame each address occurs once, and the same address
returns only with the next frame, at least 512 cycles later. No
read-after-write hazard exists and no bypass is provided.

A runt frame can break this. A start of frame that cuts a frame short after
fewer than four beats restarts the addresses while the last writes are still in
flight. During capture such a frame is malformed and the beat with
``s_axis_tuser`` that exposes it ends the run without being captured (see
Interface, Runs). The aborted run sends only its summary record and its sums
are not read. The next run's frame 0 overwrites each word without reading it.
Outside capture no beat reaches the SRAMs. A runt frame therefore cannot
corrupt a run.

The analysis pass starts once the last write of frame N-1 has landed, six
cycles after its last beat. Port B is then free when the pass first reads with
it.

Analysis pass
-------------

Reads and row alignment
~~~~~~~~~~~~~~~~~~~~~~~

The read sequencer in ``pda_control`` issues one beat address a cycle, for rows
r = 0 to 31 and 16 beats a row, 512 cycles in all. Each lane reads three words
per beat:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Port
     - Capture
     - Analysis
   * - sum
     - A
     - read the beat's word
     - read row r
   * - sum
     - B
     - write the beat's word
     - read row r-1
   * - sum of squares
     - A
     - read the beat's word
     - read row r-1
   * - sum of squares
     - B
     - write the beat's word
     - read at the held write address, data not used

From these a lane returns mean(r) = sum >> k, the new bottom row of the window,
and the variance of row r-1, the window's centre row, at the same columns. The
variance is (sumsq >> k) - mean(r-1)\ :sup:`2`, where mean(r-1) is formed again
from the port B read, and its square comes from the lane's squarer, idle in the
pass. Rows 0 and 31 are border rows. Row 31's variance is not formed, because
only defect records carry a variance and border pixels are not flagged.

Window
~~~~~~

The two line buffers hold the means of rows r-2 and r-1 in flops (2 x 64 x 12
bits). Each cycle the window evaluates four centre pixels of row r-1. It runs
one column behind the arriving beat, so that each centre pixel has its
right-hand neighbours, and a beat's means replace line-buffer entries only
after the window has read them. The flags are those of Interface, Analysis, for
rows 1 to 30 and columns 1 to 62.

The neighbour sum and the compare take two pipeline stages. The first adds the
eight neighbouring means (15 bits). The second forms 8 mean - nsum (16 bits,
signed) and compares it with the hot and dead thresholds, and the variance with
the noisy threshold. In one stage this path takes about 7 ns at the slow
corner, which leaves too little of the 7.9 ns budget for the scan mux and the
gate enables.

Labeler
~~~~~~~

The window pushes defect pixels in raster order, up to four a cycle, into the
labeler's input FIFO of 8 beat entries (each up to four pixels with the row-end
flags). The labeler takes one pixel a cycle, merges included, through two
stages. The lookup stage reads the row map at columns c-1, c and c+1. The row
map has one entry per interior column with a label, a valid bit and a bit that
says whether the entry was written in the current row, so that one map serves
for the previous and the current row. The update stage reads up to two labels
of the label table and writes one. A pixel with no labelled neighbour takes a
new label and becomes that cluster's first pixel. A pixel that touches two
labels merges them. The merged label keeps the earlier first pixel and the
combined count and box, the other label is freed, and its entries in the row
map are renamed in the same cycle.

The label table holds only open clusters, those with a pixel in the row just
ended or in the current row. Any two pixels in neighbouring columns of a
two-row strip touch, so the 62 interior columns hold at most 31 separate
groups, and 32 slots always leave one free. At each row end, labels that got
no pixel in that row are closed and move, one a cycle, into a store of 32
cluster records. The store keeps each record's rank by its first pixel. When
it is full, a newly closed cluster with an earlier first pixel takes the place
of the record of rank 31, and the displaced or the new cluster is only
counted. A closed cluster never changes, and an open cluster's first pixel can
only move earlier, so a cluster displaced this way has 32 closed clusters
before it and can never be among the first 32. The records are therefore exact
for every image, whatever the number of defects or clusters.

The total cluster count rises with every new label and falls with every merge.
After the pass end every open label closes, and the store offers its records
in rank order, one a cycle. The overflow flag is set when the total exceeds
32. A row end waits until the previous row end's closings have left, which is
bounded: a full image finishes 37 cycles and a lattice of 465 clusters 88
cycles after its last pixel. With the worst case for pass time (47 defects in
16 groups in row 30 and 16 single defects) the first cluster record is ready
70 cycles after the first pixel of row 30.

The plan had 64 provisional labels in one table. The split into 32 open slots
and a 32-record store keeps the same rule (the closed cluster with the latest
first pixel is counted and dropped once more than 32 are held) and needs no
64-way search at the end of the pass.

Reductions
~~~~~~~~~~

``pda_reduce`` adds the four means of each beat into the row sum of row r and
into four of the 64 column sums. Both are 18 bits, since 64 x 4095 = 262,080 is
below 2\ :sup:`18`. The row-sum record of row r follows the defect records of
row r-1, and the column sums are sent three to a record after the last row, 22
records in all. The record order is that of Interface, Result stream.

Result FIFO and stall
~~~~~~~~~~~~~~~~~~~~~

Records are queued in a result FIFO of four rows of four slots (16 records).
A row holds one beat's defect records in slot order, so no compaction is
needed. The row-sum record of row r rides in slot 0 of the first beat of row
r+1, whose pixel (column -1) is never a defect, so at most four records arrive
in a cycle. The FIFO drains one record a cycle into the output register.
``m_axis_tready`` reaches the enable of that register's clock gate
(``m_axis_tvalid ? m_axis_tready : fifo_not_empty``) and the FIFO pop,
because the master must see the live ``tready`` in the cycle of the transfer.
On the summary record it also ends the pass, which reaches the run state and
the enable flops of the root gates in the same cycle.

The pass is paused by a stall, not by reserving FIFO space when a read is
issued. ``pda_result`` registers ``analysis_hold`` when the result FIFO or the
labeler FIFO passes its high-water mark. While it is high, no analysis stage
advances. The lanes' analysis stages, the window, the reductions and the FIFO
pushes hold their values through their clock gates, and the sequencer drops the
SRAM read enables. The SRAM outputs then keep the last word read, and the flops
beside the pins take it when the stall ends. The FIFO outputs keep running. The
stall takes effect in the cycle after the level that causes it. The result
FIFO raises it with three or more rows in use, and the labeler while fewer
than two beat entries are free.

The stall does fire in the worst case for pass time, because row 30's 47
records arrive up to four a cycle and leave one a cycle. It costs no output
cycle there, because the stream stays busy while the reads are held.

Pass time
~~~~~~~~~

With the result stream ready the pass is bounded by its reads and by the
records that remain after them.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - last beat of frame N-1 to its write
     - 6
   * - reads, rows 0 to 31
     - 512
   * - pipeline from the last read to the last row-sum record
     - about 15
   * - column-sum records
     - 22
   * - cluster records
     - up to 32
   * - summary record
     - 1
   * - total
     - about 590

One case with fewer than 64 defects puts 47 defects in 16 groups in row 30 and
16 single defects elsewhere, 63 defects and 32 clusters. Row 30 is flagged only
when row 31 is read. Its flags arrive from cycle 517, and all its records follow
the reads. The stream then carries 47 defect records, the row sum of row 31, 22
column-sum records, 32 cluster records and the summary, 103 records at one a
cycle. With the output register the pass was estimated to end near cycle 621
against the limit of 640. The bench measures 614 cycles for it
(``bench_analysis_cycles``). The stall does fire here, because 47 records arrive
faster than one a cycle, but it costs no cycles because the stream stays busy
throughout. The labeler sees row 30's pixels at the same pace and has the 22
column-sum cycles to finish before the cluster records are due.

With d defects in row 30 in g groups and the rest single, the tail is d +
min(32, g + 63 - d) + 24 records, and d + g - 1 must not exceed the 62 interior
columns. Two-pixel clusters in the 31 odd columns of rows 29 and 30 and one
single defect elsewhere take 628 cycles in the bench
(``bench_analysis_cycles_pairs``). Neither pattern is the longest. 31 defects in
one run in row 28 (columns 1 to 31), 31 single defects in the odd columns of row
30 and one single defect at row 1, column 1 (63 defects, 33 clusters) take 631
cycles, and the same with that one defect at row 29, column 62 (32 clusters)
take 632, the longest pass known, 8 cycles within the limit (``make
pass-time``, run 48, at the ports and in ``ANALYSIS_CYCLES``). No pattern is
shown to be the longest. At 32 columns the tail is shorter.

The testbench's workload run uses the first pattern and reports the pass as
``FIGURE analysis_cycles``, and its ``test=defects`` run the second as
``FIGURE analysis_cycles_pairs``. The workload run also reports ``FIGURE
capture_stall_cycles``, the cycles in which a beat of a frame met
``s_axis_tready`` low, which must be 0 and is 0.

The bound holds only with the result stream ready. ``STATUS`` bit 11 records
whether it was: a register in ``pda_control`` is set by any analysis cycle
with ``m_axis_tvalid`` high and ``m_axis_tready`` low and cleared when ``ARM``
is accepted, so the host can tell a long ``ANALYSIS_CYCLES`` caused by the DMA
engine from one of the block's own.

Runs
----

The state codes and the register interface of a run are given in Interface,
Runs. The state machine in ``pda_control`` moves as follows.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Next state
   * - idle, done
     - ``ARM`` written (``CONFIG`` and thresholds sampled)
     - armed
   * - armed
     - start of frame at the port
     - capture, frame 0
   * - armed, capture
     - ``ABORT`` written
     - analysis, summary only
   * - capture
     - malformed frame of the run
     - analysis, summary only
   * - capture
     - last beat of frame N-1
     - analysis, full pass
   * - analysis
     - summary record transferred
     - done

Special cases behave as follows.

- A malformed frame outside capture, runt or not, is counted and has no other
  effect. During capture it aborts the run as described under Address hazards.
- Frames that arrive during analysis are accepted and counted as dropped.
  Capture does not write the SRAMs in this state, because the pass uses port B
  for reads.
- Back-pressure on the result stream delays only the pass, through the stall,
  and sets ``STATUS`` bit 11. Capture does not depend on the result stream.
- With 64 or more defects the records are complete and correct, but the pass
  may exceed 640 cycles, since the stall then pauses the reads while the stream
  carries the extra records.
- With more than 32 clusters the first 32 in raster order of their first pixels
  are sent, the rest are counted, and the overflow flag is set. The eviction
  rule keeps the labeler exact for any number of clusters.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func period
     - shift period
     - Uncertainty (hold, setup)
   * - ``clk``
     - port, south centre
     - 8.51 ns
     - 40 ns
     - 0.05 ns, 0.25 ns
   * - ``pclk``
     - port, west edge
     - 20 ns
     - 40 ns
     - 0.05 ns, 0.25 ns

The two clocks are asynchronous. The only crossing is the APB handshake. A
transfer sets a toggle request on ``pclk`` with its address and data held
stable, ``pda_regs`` takes the request through a two-flop synchronizer and
answers with a toggle acknowledge, which the bridge synchronizes in turn. Every
crossing, and every path from ``rst_n`` or ``presetn``, is bounded by a maximum
delay of 8.51 ns without clock latency, and hold is not checked on them. The
held bus is sampled no earlier than two ``clk`` edges after the request toggle
leaves the bridge, and a bound of one ``clk`` period on its wires is therefore
enough. No clock groups are declared.

Resets
~~~~~~

Each reset port feeds a two-flop reset synchronizer in its own domain, which
asserts asynchronously and releases on the domain's clock. A third and fourth
synchronizer, one in each domain, reset that domain's end of the APB handshake
(request, its synchronizer, the last request seen, the acknowledge and its
synchronizer, the execute and complete flops). Each is cleared asynchronously
by its own domain's reset and takes the other domain's reset as data through
its two stages, so the other reset clears that end just after the second or
third edge of the domain's clock after it falls. That synchronizer is the only
way in which a reset reaches the other domain: the bridge ends an access in
progress, and refuses a new one, from the fall of its end's handshake reset,
so an access that meets the compute reset alone ends with ``apb_pslverr`` at
the fourth ``pclk`` edge after the fall, or is answered by the third. Either
reset therefore clears the whole handshake, no register, clock-gate enable or
SRAM pin of one domain takes through logic a flop that the other domain's reset
clears between its edges, and none outside the synchronizer wrappers takes an
input port that is asynchronous to its clock (``make check-reset-domains``,
from the RTL; ``make reset-edges`` sweeps the fall and rise of ``rst_n`` over
APB transfers at the ports). The toggles cross through their
own two-flop synchronizers and a flop after them, a stage longer than the
reset's path, so the handshake restarts from matched toggles and no access is
repeated or invented. The configuration registers follow ``rst_n`` alone.
While the handshake is in reset the bridge answers every transfer with
``apb_pslverr``. What each reset alone does at the ports, to the edge, is given
in Interface, Resets.

Because every synchronizer asserts asynchronously on its own domain's reset,
each flop with a reset clears when that reset falls, without a clock edge. The minimum length is set by
what has no reset and must see clock edges while the reset is held. These are
the SRAM ports, which go quiet at the first edge after their enables clear, the
latches of the clock gates, which take the cleared enables in the next low
phase, and the bridge, which must sample the handshake reset on ``pclk`` to end
a transfer with ``apb_pslverr``. Each needs at most two edges of its clock.
Since either reset acts in both domains through the handshake synchronizers,
which must see it at a clock edge in the other domain, its length is counted in
both clocks. Four cycles of each give a margin of two,
and the slower clock sets the figure, 4 x 20 ns = 80 ns against 4 x 8.51 ns =
34 ns.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - 8.51 ns and 20 ns
     - operation
   * - ``shift``
     - 1
     - 1
     - 40 ns each
     - loading and unloading the scan chains

In ``test_mode`` the reset synchronizers are bypassed and each flop's reset
comes straight from its port. Both modes are timed at the slow corner
(slow_1p08V_125C, maximum RC) for setup and at the slow and fast corners
(fast_1p32V_m40C, minimum RC) for hold, with 5% early and late OCV on cells and
nets. Power is taken at typ_1p20V_25C.

Clock gating
------------

``clk`` enters at the south centre and runs as a trunk along the middle of the
block to six root gates: one per lane, one for the analysis unit (window,
labeler, reductions and result) and one for the registers and control. Each
root gate's enable is computed a cycle ahead and loaded into a flop on the
trunk. A lane's root gate is open while any of its stages holds a beat, and the
analysis gate while a pass or its summary is in progress.

The trunk's own registers, the five enable flops and the four flops of the two
``clk`` reset synchronizers, run on every edge, as do the registers straight on
the control root's net. The flow therefore places them beside the control root
gate, so that their branch of the tree is short, and builds them, with the
control's other registers and the lanes' registers, 0.3 ns earlier than the
tree's latency, and the 50 pixel port registers 0.4 ns earlier, as skew
(``PDA_CONTROL_CLOCK_EARLY``, ``PDA_LANE_CLOCK_EARLY`` and
``PDA_PORT_CLOCK_EARLY`` in ``flow/config.mk``, applied by
``flow/clock_gates_hold.tcl``). The compact derivative builds its pixel port
registers 0.3 ns early (``flow/pdac.mk``). Built at the full latency of the
gated lanes and analysis, these branches held chains of buffers on nets that
run on every edge (run 13). The enable flops then lie far from the lane and
analysis root gates, and that wire is in the gate's setup path, which sign-off
times. In run 27 (final DEF) the root gates stand in the middle strip:

.. list-table::
   :header-rows: 1

   * - Root gate
     - Place (um)
     - Enable flop from the gate (um)
     - Leaf gates below it (distance from the gate, um)
   * - lane 0
     - 588.48, 559.44
     - 681.2
     - 8 gates, 3.8 to 22.3
   * - lane 1
     - 1,312.32, 548.10
     - 442.9
     - 8 gates, 8.0 to 24.4
   * - lane 2
     - 2,179.20, 525.42
     - 1,290.9, through a buffer
     - 8 gates, 7.6 to 23.9
   * - lane 3
     - 3,066.24, 555.66
     - 2,191.4, through two inverters
     - 8 gates, 8.0 to 31.5
   * - analysis
     - 1,785.12, 551.88
     - 936.3, through four buffers or inverters
     - 175 gates, 20 of them in the lanes, and 75 flops with no leaf gate
   * - registers and control
     - 1,043.52, 374.22
     - not measured
     - 21 gates, 7.6 to 51.3, and 23 flops with no leaf gate

Places are cell origins, and distances are Manhattan between origins. The
enable flops stand between x 1,041.60 and 1,075.20 and y 351.54 and 359.10,
beside the control root gate.

The tree builder balances the branches below each gate with buffers, and on a
short branch it inserts large cells as delay. On the nets that run on every
edge through capture such a cell draws its internal power at both rates, and
its size is not needed for slew at a small load. ``flow/clock_power.tcl``,
sourced in the tree stage's hook (``flow/post_cts.tcl``) after the tree is built
and before the timing repair, therefore takes the clock buffers and inverters
on the trunks of ``clk`` and ``pclk`` up to the first gates and below the root
gates that stay open through capture (``u_gate_control`` and
``u_gate_lane_*``) down to their leaf gates. The analysis root gate rests
through capture, and its tree keeps the builder's cells. From the leaves
upwards, so that each cell is judged with the loads that it keeps, each is
sized to the smallest cell of its kind (``sg13g2_buf_1`` to ``_16``,
``sg13g2_inv_1`` to ``_16``) that keeps the slew at every pin of its net within
``PDA_ALWAYS_ON_SLEW`` = 0.15 ns at the slow corner (``flow/config.mk``). The
timing repair that follows restores setup and hold with the new arrivals. In
run 27, 53 of the 81 cells were sized down, and their area fell from 1,540.4 to
655.0 um\ :sup:`2` (the flow's log of the tree stage). The smaller cells make
the branch to the trunk's registers faster. The earliest port register is the
enable flop of lane 3's root gate, which ``m_axis_tready`` reaches. It takes
the clock 0.254 ns before the mean of ``clk`` at slow_1p08V_125C, within the
0.5 ns port skew limit (run 27, sign-off's port skew). It was 0.303 ns in run
14, before the sizing, and 0.396 ns, at lane 1's enable flop, on the layout of
release 1.1 (run 17).

Below the root gates, leaf gates (``sg13g2_slgcp_1``) enable each register
group from its stage's valid bit, and every group of eight or more flops that
loads on one condition is gated rather than fed back through a mux. Each lane
has 13 leaf gates. The eight on the lane's root gate serve the capture and
read stages: the transport stage, the write-valid chain, stages 2 and 3, the
read data, the write stage and the two SRAM port gates,
``u_gate_sram_a`` and ``u_gate_sram_b``, each of which clocks the same port of
both SRAMs of the lane. The five that serve only the analysis pass (read
valids, previous-row read, shift select, variance base and outputs) hang on
the analysis clock, which rests through capture. The capture ready register
sits behind a gate of its own, ``u_gate_ready``, which opens until the register
has loaded once after reset, so that its branch rests after that edge. The
flow places each lane's valid registers and the logic that makes its leaf
gates' enables (up to three levels, cells whose loads all lie in the lane)
beside the lane's leaf gates.

The synthesized netlist of run 27 holds 237 clock gates (``sg13g2_slgcp_1``
instances in the flow's synthesized netlist), and the final layout the same
number. Only 22 flops stay on free-running clocks (run 27: check-gating counts
them, and the final DEF names them): on ``clk`` the five enable flops of the
lane and analysis root gates and the four flops of the two reset synchronizers,
and on ``pclk`` seven flops of the bridge (its state, request, completion,
answer and the sample of ``apb_psel``), its acknowledge synchronizer and the
four flops of the domain's two reset synchronizers. The ``pclk`` domain holds
115 flops. The 79 unused spare flops have their clock tied low and count as
not gated, and the one that release 1.4 uses is behind the control clock's
root gate. In all, 9,645 of 9,746 flops, 99.0%, are gated against the 85%
required (run 30), and 9,645 of the design's 9,667 flops, 99.8%.

Half-rate capture is the tightest power ratio. Let a be the share of full-rate
standard-cell power that runs at the clock rate whatever the traffic (the
trunk, root gates, ungated flops and leakage), and let the rest scale with the
beat rate. Idle costs a, and half rate costs a + w + (1 - a - w) / 2, where w
is the share that runs at full rate in half-rate capture although it belongs to
the beats: the lane clock wiring between each root gate and its leaf gates,
because a beat in every other cycle keeps alternate stages busy and the lane's
root gate open every cycle, and the nets that toggle on every half-rate cycle.
The 60% limit needs a + w of at most 20%. The leaf gates are therefore placed
beside their lane's root gate, within 31.5 um of it in run 27. Most of the
lane's clock wiring then lies below them and toggles only with a beat.

The plan estimated 59%. On the RTL of the freeze, run 11 measured 65.2% with a
full-rate window that began with frame 0, in which the lanes read no word, and
run 12 measured 63.5% on the same layout with both windows on accumulating
frames. The limit is 2H - F <= 0.2 F, with F and H the standard-cell power at
full and half rate. Run 12 divided 2H - F by part of the block, and run 13
removed the largest parts in steps: SRAM enable and select pins held at one
level through a phase, one gate per port for both SRAMs of a lane, one
transport net across the lanes, the analysis-only lane gates on the analysis
clock, the gated ready register, the registers on the trunk and control root
beside the control root, the lanes' valid registers beside their leaf gates,
and the early build of the trunk, control, lane and pixel port registers. The
layout of run 14 still measured half rate at 60.3% of full rate (2H - F =
2.178 mW against 0.2 F = 2.114 mW), with the trunk (0.365 mW), the control
root tree (0.203 mW) and the lanes' root trees (0.226 mW) among the largest
parts (run 13, step m). Run 16, the fourth attempt, read these trees cell by
cell and found much of their power in the internal power of cells far larger
than their loads, such as drive-16 buffers before a single gate pin. Sizing
those cells to their load, as described above, brought the trunk to 0.195 mW,
the control root tree to 0.109 mW and the lanes' root trees to 0.093 mW, and
half rate to 58.7% of full rate with the parasitics that the power check
extracts itself (run 16). On the final layout the power check of run 30, with
the parasitics of each corner extracted with the fill (``make fill-rc``) and
with the leakage of the decoupling cells, measures idle at 6.0% and half rate
at 59.1% of full rate at slow_1p08V_125C (F = 8.530 mW, H = 5.046 mW, 2H - F =
1.562 mW against 0.2 F = 1.706 mW), and 6.1% and 59.1% at typ_1p20V_25C (F =
10.292 mW, H = 6.084 mW), which meets the limit at both corners. On the layout
of release 1.2, without either, run 21 measured 59.0% at the slow corner (2H -
F = 1.517 mW against 1.680 mW).

Scan
----

All flops are muxed-D scan flops, 9,607 ``sg13g2_sdfrbpq_1`` and 59
``sg13g2_sdfrbpq_2`` in run 27 (final DEF), and the 80 spare flops are
``sg13g2_sdfrbp_1``. There are eight chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold the 9,551 ``clk`` flops, 1,365 in each of
chains 0 to 2 and 1,364 in each of chains 3 to 6, and chain 7 holds the 115
``pclk`` flops (run 27, the flow's chain report). The spare flops are on no
chain, but for the one that release 1.4 puts on chain 1, which then holds
1,366 (run 30, check-scan). No chain crosses between clocks, and no lock-up
latches are needed. One load takes 1,366 x 40 ns = 54.64 us.

The chains are stitched by location in the clock-tree hook
(``flow/clock_gates_hold.tcl`` runs ``flow/scan_stitch.tcl``), after the clock
gates and the registers beside them have moved, which is the last move of a
register before the tree. Each scan port then gets a buffer beside its pin
(16 buffers), since the flow buffered its ports before the chains existed.
``flow/scan_report.tcl`` writes each chain's length and longest hop. In run 27
the longest hops of chains 0 to 7 are 347.2, 200.9, 236.8, 186.9, 256.0,
242.3, 359.5 and 97.6 um. Those over 200 um are the turns between the bands in
which the chains run. A chain does not end on the first stage of a
synchronizer. That stage then drives only its second stage and a nearby scan
input, not the wire to a pin, which would slow its settling.

``scan_en`` drives the scan enable of every flop except the spare flops, whose
scan enable is tied low, and the test enable of every clock gate through a
buffer tree, and all gates are open during shift.
``scan_en`` and ``test_mode`` are static in both timed modes. Capture cycles of
scan test run at the shift clock. In run 30 the shift mode has +3.058 ns of
setup slack at the slow corner and +0.060 ns of hold slack at the fast corner
in sign-off's timing, which does not see the fill, and +2.899 ns and +0.072 ns
with the fill's parasitics (``make fill-timing``).

Memories
--------

Each lane owns two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, 685.49 x 219.77
um or 150,650 um\ :sup:`2` each, 1.205 mm\ :sup:`2` for all eight (1,205,201
um\ :sup:`2` in run 27, sign-off). Each port takes a clock edge only in a cycle
of an access. Its clock comes from a leaf gate in the lane, ``u_gate_sram_a``
or ``u_gate_sram_b``, which serves the same port of both macros of the lane,
because the two macros are read in the same cycles and written in the same
cycles. The macros' enable and select pins stay at one level through a phase,
so that the per-cycle enables reach only the two gates. Port A always reads.
Port B writes, unless the lane's ``read_phase`` holds for an analysis pass,
and then it reads: the sum SRAM reads row r-1, and the sum-of-squares SRAM
reads at the held write address, a word that is not used. ``A_DLY`` and
``B_DLY`` are tied high, the bit masks to all ones and the BIST inputs
inactive. When a port takes no edge, its output holds the last word read,
which the stall relies on. The pins lie on one long edge in Metal2, bits 0 to
15 on one half, address and control in the middle and bits 16 to 31 on the
other half. Each lane's adders are laid out bit by bit along that edge. Metal1
to Metal4 are blocked over the macro.

The read path is the tightest in the block. At the slow corner the access takes
6.56 to 6.86 ns after the clock, depending on slew and load, and 5% OCV makes
it at most 7.20 ns. Of the 8.26 ns left after uncertainty, about 1 ns remains
for the wire, the setup of the capturing flop and any clock skew. Read data
therefore goes straight into a flop within about 50 um of its pin, with one
load on each output, and the SRAM clock pins should not arrive later than
those flops. In run 27 the 284 read-data flops stand at most 51.7 um from
their SRAM pins (``u_lane_0``'s sum-of-squares ``A_DOUT[29]``), 30.1 um at the
median (final DEF, Manhattan from the pin centre to the flop's origin). The
lanes' registers are built 0.3 ns early, and the flow's clock report after the
tree (``cts_sram_clock.txt``) has each port A clock pin 0.13 to 0.25 ns later
than the earliest read-data flop of its SRAM. The port B clocks of the sum SRAMs
of lanes 1 and 2 arrive before theirs, and those of lanes 0 and 3 0.056 and
0.025 ns after. The read path sets the block's worst setup slack, +0.662 ns
from ``u_lane_3``'s sum SRAM ``A_DOUT[4]`` in sign-off and +0.661 ns with the
fill's parasitics (run 27, ``make fill-timing``).

Inputs need the opposite care at the fast corner. The SRAM's address, data and
enable pins ask for 0.2 to 0.4 ns of hold, and the flow repairs hold to a 0.1
ns margin. The plan estimated about 0.7 ns of delay on about 400 nets (address,
write data and enables of the 16 ports). The final layout of run 27 holds 1,424
cells added by hold repair (1,221 after the clock tree and 203 after global
routing, the flow's logs and the final DEF), and sign-off measures the least
hold slack at an SRAM pin at +0.060 ns, at ``u_lane_0``'s sum-of-squares
``A_ADDR[7]`` at the fast corner. The least hold slack of release 1.3, +0.058
ns, was on the longest hop of scan chain 0, from the pixel port register
``u_capture.beat_pixels[2]`` to the scan input of a reductions flop at the fast
corner, in both modes; release 1.4 has +0.060 ns on both paths (run 30). Sign-off extracts at minimum RC for hold, where the
flow's repair uses nominal extraction, which explains the smaller margin (run
9). With the fill's parasitics no hold slack at the fast corner is below +0.072
ns in either mode (run 27, ``make fill-timing``), since the fill adds more
delay to the data paths than to the clocks. At the fast corner the kit
characterizes the SRAM at -55 C, against -40 C for the cells, and the block is
timed with both views as shipped.

Floorplan
---------

Outline
~~~~~~~

The die is a 3.5:1 rectangle, its long edges north and south, with a 20 um
margin between core and die for the power ring.

Before the first synthesis the plan estimated about 6,400 flops and 0.69
mm\ :sup:`2` of cells, which gave a die of about 3,662 x 1,046 um. The first
synthesis (run 1) found 9,774 flops, and from then on the outline was sized
from the synthesized area so that cells plus SRAMs filled 52% of the core at
the floorplan, counting each flop at its scan twin's area. At the RTL of the
freeze (run 11) that rule gave 3,770.40 x 1,077.30 um. The die is now fixed at
these dimensions (``PDA_DIE_WIDTH`` and ``PDA_DIE_HEIGHT`` in
``flow/config.mk``), the floorplan check holds the die to them, and the
utilization follows the cell area and is reported. The final design has
28,558 synthesized cells and 9,666 flops, and the layout adds 680 spare cells
with 80 flops:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Source
   * - die
     - 3,770.40 x 1,077.30 um, aspect 3.500
     - sign-off, floorplan log
   * - core
     - 3,730.08 x 1,031.94 um, 3,849,219 um\ :sup:`2`
     - sign-off
   * - margin, core to die
     - 20.16 um in x and 22.68 um in y, the 20 um rounded up to the site
       and row grid
     - floorplan log
   * - utilization at the floorplan
     - 52.1% (799,938 um\ :sup:`2` of cells and 1,205,201 um\ :sup:`2`
       of SRAMs)
     - floorplan log
   * - standard-cell area, final
     - 914,461 um\ :sup:`2`, 40,461 cells without decoupling cells and
       fillers
     - sign-off
   * - utilization, final
     - 55.1%, once the tree, repair, hold and spare cells are in
     - sign-off
   * - decoupling cells and fillers
     - 1,510,642 um\ :sup:`2`, 136,093 cells, not counted in the
       utilization
     - final DEF, check-clocks

SRAM rows
~~~~~~~~~

The SRAMs stand in two rows along the north and south core edges, their pin
edges facing the middle of the block. The north row holds the sum-of-squares
SRAMs unrotated, with pins on their south edge. The south row holds the sum
SRAMs mirrored about the X axis, with pins on their north edge. Lane k's pair
sits in one column, k = 0 to 3 from west to east, with the lane's logic between
its two SRAMs.

A row holds 4 x 685.49 = 2,742 um of SRAM. In each half of the row the two
SRAMs stand at least 60 um apart, a 20 um halo on each macro and a 20 um
channel between them that carries only wires (rows that narrow are removed).
The centre gap is at least 250 um, for the stream pins and the port registers.
The row is centred, and the rest of the core width is left at the two ends.
Each place is rounded up to the 0.48 um site grid. Keeping the SRAMs close to
the centre shortens the lanes' transport wires, and the west end holds the
bridge and registers beside their pins. The ends need 60 um as well, so the
arrangement holds for any core wider than 2,742 + 4 x 60 + 250 = 3,232 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27 (final DEF)
   * - west edge of lanes 0 to 3
     - x 328.32, 1,074.24, 2,009.76, 2,755.68
   * - south row, sum SRAMs
     - y 22.68, mirrored about the X axis
   * - north row, sum-of-squares SRAMs
     - y 834.85, unrotated
   * - gap between lanes 0 and 1, and between lanes 2 and 3
     - 60.43 um
   * - centre gap, lanes 1 and 2
     - 250.03 um
   * - west and east ends
     - 308.16 um and 309.07 um
   * - band between the rows, after the halos
     - 552.40 um deep (1,031.94 - 2 x 219.77 - 2 x 20)

The band holds the logic in three strips:

- the south strip, with the input stage above the south centre gap and each
  lane's sum datapath along its SRAM's pin edge,
- the middle strip, with the analysis unit in the centre, the bridge and
  registers at the west end and the lanes' transport registers,
- the north strip, with each lane's squarer and sum-of-squares datapath along
  its SRAM's pin edge and the result unit below the north centre gap.

Pixels come up through the south gap and spread east and west to the lanes.
Means and variances travel to the centre and records leave through the north
gap. The standard-cell rows of run 27 cover 2.425 mm\ :sup:`2` (final DEF) for
0.914 mm\ :sup:`2` of cells, a local density of 37.7%, which leaves room for the
long east-west wires of the lanes and the line-buffer taps. The rest of the
rows holds decoupling cells and fillers (see Fill and decoupling cells). Macro
and pin placement are scripts that find the SRAMs and ports by query.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span in run 27 (final DEF)
   * - south, centre gap
     - ``clk``, ``rst_n``, ``s_axis_*``
     - 70
     - x 1,780.32 to 1,989.60
   * - north, centre gap
     - ``m_axis_*``
     - 67
     - x 1,780.32 to 1,843.68
   * - west, along the band
     - ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 101
     - y 262.50 to 814.38
   * - east
     - none
     - 0
     -

Pins sit on Metal2 on the north and south edges and on Metal3 on the west edge,
below the ring. The stream pins keep a halo's width from the SRAMs, which
leaves 250 - 2 x 20 = 210 um of each gap. In run 27 the south pins spread over
209.3 um of it, 3.0 um a pin on average, and the north pins stand at a 0.96 um
pitch in its west 63.4 um. The west pins stay between the SRAM rows and spread
over 551.9 um of the band's 552.4 um, 5.5 um a pin on average.

Power grid
----------

A ring on Metal5 and TopMetal1 encloses the core. Its VDD and VSS lines are 5
um wide, 2 um apart and 4.5 um from the core, and take 16.5 um of the 20 um
margin. The edge pins pass below the ring.

TopMetal1 straps run north to south over the whole core, VDD and VSS in turn, 4
um wide with each net every 75.6 um. In run 27 there are 49 VDD and 50 VSS
straps, and with the ring's east and west sides VDD has 51 and VSS 52 TopMetal1
pin shapes (final DEF). They are the block's supply pins, and the chip joins
them from its TopMetal2. The Metal1 rails of the standard-cell rows reach
TopMetal1 through via stacks at every crossing. Metal5 straps, 2 um wide at a
20 um pitch, run east to west over each SRAM and connect down to the macro's
Metal4 supply pins and up to the TopMetal1 straps. Metal5 over the band is left
to signals. Nothing is drawn on TopMetal2 (run 27, check-tm2).

Static IR drop is at most 3% on VDD and on VSS, 36 mV at 1.2 V, measured from
the TopMetal1 straps down. The drop in the chip's grid to those straps adds to
it and is the chip's share. Between straps 75.6 um apart a Metal1 rail (0.44
um, 0.135 ohm per square) loses well under 1 mV, so the via stacks and the SRAM
connections take most of the block's drop. Run 27 measures 0.380 mV (0.032%)
on VDD and 0.322 mV (0.027%) on VSS (sign-off), with the power of the bench's
workload run, 43.2 mW at typ_1p20V_25C or 36.0 mA on average. Of that, 35.2 mW
is in the SRAMs, against 8.2 mW on the RTL of the freeze (run 11). Over the
full-rate capture window, 86.7 mW or 72.3 mA, it measures 0.775 mV (0.065%) on
VDD and 0.551 mV (0.046%) on VSS (run 27, the sign-off command's full-rate
variant). The sign-off command's power includes the leakage of the decoupling
cells but not the fill's capacitance, because its extraction does not read the
fill.

The plan estimated about 95 mA at full-rate capture, from about 74 mW in the
SRAMs, taken from their typical Liberty, and about 40 mW in the cells. On the
final layout the power check measures 10.288 mW in the cells and 74.19 mW in
the SRAMs at full rate at typ_1p20V_25C (run 27, check-power, with the fill's
parasitics and the decoupling cells), from the SRAMs' typical Liberty and the
bench's activity, so the block draws 84.48 mW, 70.4 mA, at full rate. The
sign-off command's full-rate variant gives 86.7 mW, 72.3 mA, over the same
window (run 27).

The SRAM figures follow from the Liberty's energy per access. The SRAMs' typical
Liberty gives 36.0099 pJ per clock rise for a read (``MEN`` and ``REN`` high,
``WEN`` low) and 42.3165 pJ for a write (``MEN`` and ``WEN`` high, ``REN`` low)
on each port. At full rate every lane reads port A and writes port B of both of
its SRAMs on each beat: 8 x 117.5 MHz x (36.0099 + 42.3165) pJ = 73.6 mW,
against 74.19 mW measured. At half rate it is half of that, 36.8 mW, against
37.16 mW measured. The present figures therefore count each access at the
Liberty's energy. On the RTL of the freeze the enable pins toggled with the
accesses, and the power analysis weights each clock edge by the average level of
the enable condition, not by its level at the edge. With the enables high in
about half the cycles at half rate, the estimate of that RTL (9.73 mW at half
rate, run 12) was near a quarter of the accesses' energy. The workload figure of
sign-off moved from 8.2 mW (run 11) to 35.2 mW (run 27) for this reason, not
because the SRAMs draw more. This is a computation from the Liberty, not a
measurement of silicon.

Fill and decoupling cells
-------------------------

The kit's density rules hold Activ between 35% and 55% of the die. The
block's cells and SRAMs alone gave 29.40% (run 23). Activ fill needs room
outside the rows, and the margin between core and die is only about 5% of the
die, too little to make up 5.6 points. The missing Activ therefore comes from
decoupling cells in the row gaps, which also add capacitance between the
supplies. ``flow/decaps.tcl`` fills every gap before detailed routing, so that
the router sees their Metal1, and puts the widest cell that fits first. Run 27
holds 111,205 ``sg13g2_decap_8`` and 7,038 ``sg13g2_decap_4``, 1.46
mm\ :sup:`2`, and plain fillers only in the gaps too narrow for either, 9,702
``sg13g2_fill_1`` and 8,148 ``sg13g2_fill_2`` (the flow's log of the routing
stage). They bring Activ above 35%, and no Activ or GatPoly fill shapes are
drawn.

The decoupling cells hold 3.876 nF between VDD and VSS at slow_1p08V_125C and
4.071 nF at typ_1p20V_25C, and leak 0.0226 mW and 0.0908 mW (``make
decap-cost``, run 24). Leakage L runs in every phase, so 2H - F grows by L
and 0.2 F by 0.2 L, and the half-rate margin 0.2 F - (2H - F) narrows by 0.8
L, 0.018 mW at the slow corner. The margin there was 0.163 mW on the layout of
release 1.2 (run 21), 0.147 mW with the decoupling cells and the fill (run 27,
check-power), and 0.144 mW with the change of release 1.4 (run 30).

Metal fill is a stage of its own after the ECO stage (``make fill``).
``flow/fill.py`` reads the repaired layout, with cells and SRAMs as their LEF
views, and tiles the free area of each of Metal1 to Metal5 and TopMetal1 with
rectangles along the layer's routing direction, 5 x 2 um first and smaller
ones in what is left, 0.6 um apart (10 x 5 um and 5 x 5 um, 3 um apart, on
TopMetal1). A shape is kept only if it clears every shape already taken by
the kit's filler spacing. ``flow/fill.tcl`` first takes off any fill that the
database holds and then writes the new shapes as database fill, so a changed
routing, such as a change in metal alone, is filled again by running the
stage once more. The final GDS carries the fill in datatype 22 of each layer.
check-fill holds every shape to the kit's filler spacing and width (run 27).
The fill keeps these distances:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - From
     - Distance
     - Reason
   * - wires, vias, cell pins and obstructions on the same layer
     - 1.0 um
     - coupling of a wire to fill at that distance is small next to its
       coupling to a neighbour on the next track
   * - the same, on Metal2
     - 0.6 um
     - the density windows over the SRAM rows reach 25% only with the closer
       fill
   * - the same, on TopMetal1
     - 3.0 um
     - the kit's TM1Fil.c
   * - clock wires, on their own layer and the layers above and below
     - 2.0 um
     - clock capacitance costs power at every edge
   * - signal pins of the block and of the SRAMs
     - 2.0 um
     - access to the pins
   * - spare groups, Metal2 to Metal4
     - 5.0 um round each group
     - room for a change in metal alone
   * - die edge
     - 1.0 um
     - spacing to the chip's fill across the edge

The kit's density deck on the final layout (run 26) gives Activ 36.82% against
35% to 55%, GatPoly 23.90% against at least 15%, Metal1 to Metal5 43.44%,
40.36%, 40.26%, 41.30% and 43.90% against 35% to 60%, and TopMetal1 36.23%
against 25% to 70%. TopMetal2 is at 0%, and its minimum of 25% (TM2.c), the
deck's only marker, is met by the chip's straps and fill over the block.

The sign-off command's extraction passes over database fill and gives the
same parasitics with and without it. ``make fill-rc`` repeats that extraction
with every fill shape tied to VSS as supply wiring, which the extractor does
read. Without the fill it equals sign-off's SPEF line for line. Tied fill is
the larger load, and so the bound for setup and power. At the slow corner the
fill adds 2.06% to the capacitance of the clock nets and 7.49% to that of the
other signal nets, and leaves their coupling to other signal nets almost as it
was (run 27). ``make fill-timing`` times both sets of parasitics in sign-off's
timer (see Timing budgets), and check-power and check-clocks read the one with
the fill.

Spare cells
-----------

After hand-off the block can be changed in metal alone, and only where spare
gates lie in the base layers. Groups of spare cells are therefore placed over
the standard-cell area, by region of the data flow and by where the region's
registers lie, since a fix to a region's logic is wired from cells near its
registers.

Each group holds the cells that a small functional change needs, in two rows
with one site between cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - gating, inversion, small decodes
   * - ``sg13g2_a21o_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND (the kit has the second only inverting)
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - compare, parity, select
   * - ``sg13g2_buf_2``
     - 1
     - a repeater or a hold fix
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a new register, with scan mux and reset
   * - ``sg13g2_tielo``
     - 4
     - inputs tied low, at most eight pins on a tie

A group takes 270.3 um\ :sup:`2` and about 42 x 7.6 um. Forty groups, 680
cells with 80 flops and 10,814 um\ :sup:`2`, are 1.2% of the final
standard-cell area, inside the usual 1% to 2%. The groups are shared out by the
regions' logic and by how likely a change is. The lanes' read-square-add-write
pipelines and the labeler carry the arithmetic and the rules that the
specification is most likely to revise, and the port regions carry the
protocol logic that integration tends to change.

.. list-table::
   :header-rows: 1

   * - Region
     - Registers that place it
     - Groups
   * - each lane (read, square, add, write)
     - ``u_lane_k``
     - 3 a lane, 12
   * - control and registers
     - ``u_control``, ``u_regs``, ``u_apb_bridge``, reset synchronizers
     - 4
   * - window and labeler
     - ``u_window``, ``u_labeler``
     - 10
   * - reductions and result logic
     - ``u_reduce``, ``u_result``
     - 7
   * - pixel port
     - ``u_capture``, the ``s_axis_*`` port cells
     - 4
   * - result port
     - the ``m_axis_*`` port cells
     - 3

``flow/spares.tcl`` adds the groups after global placement, once the port cells
are held at their pins. The registers of each region are clustered by place
(k-means), and each group goes to the nearest free place of the row grid to a
cluster centre, at least 5 um from any fixed cell and from the other groups.
Inputs are tied low and outputs left open. The cells are placed and locked, and
the logic cells, tie cells and tie nets are ``dont_touch``. The spare flops
are not ``dont_touch``, because the tree builder stops on a ``dont_touch``
flop. Their clock and reset are tied low, so they draw no clock power in any
phase, hold Q at 0, and stay off the scan chains and off ``scan_en``. A change
that uses one connects its clock to a leaf net of its region, its reset to its
domain's synchronized reset and, where it must be scanned, adds it to a chain.

The spares count as follows. Equivalence compares outputs and registers of the
RTL, and the spares reach neither. Every bench run on the netlist simulates
them with constant inputs. The gated-flop share counts the 79 spare flops
still unused as flops not behind a gate (99.0%); the one that release 1.4 uses
is behind the control clock's root gate. The scan check and the floorplan check set
flops with a tied clock apart and require all their inputs tied. Power counts
their leakage, since their inputs never toggle. Sign-off's cell count and area
include them.

Each group can be reached on Metal2 to Metal4 after routing and fill. Over a
group and 2 um round it, the share of tracks that no wire or fill shape takes
has a median of 62% on Metal2, 54% on Metal3 and 81% on Metal4 over the 40
groups. The least is over ``analysis_9`` at the east end of the labeler, 9% of
Metal2 and 11% of Metal3 tracks with 46% of Metal4 (run 28,
``scripts/spare_room.py`` in ``make views``). These equal the shares of release
1.2, because the fill keeps clear of the groups on these layers.

Changes in metal
----------------

This section describes release 1.4's layout, which release 1.7 no longer
builds: its files stand in ``archive/release-1.4`` and run at commit 9917eef,
where they stand under ``flow/``, ``scripts/`` and ``release-1.3/``. A later
change in metal would start from release 1.7's filled layout in the same way.

Release 1.4 adds ``STATUS`` bit 11 to release 1.3's filled layout without
touching the base layers, Via4 or any layer above it. The RTL change is the
least that spare cells can hold: one register with its set and clear terms and
one bit of the STATUS read. The current RTL is synthesized alone (``make
synth-rtl``) as the reference, and its new register's cone, ``Q and not
arm_accept, or valid and not ready in analysis``, is rebuilt from spare cells
on nets that the layout already has (``flow/patch_edits.tcl``):

- ``result_port_2``, beside the port register and the ``m_axis_tready`` input
  buffer at the north edge, forms valid and not ready,
- five buffers of the groups on the way (``result_port_0``, ``reduction_5``,
  ``analysis_3``, ``reduction_2``) carry it 1,370 um south to the control
  logic, at most 514 um a stage,
- ``reduction_0`` decodes the analysis state from the existing ``state[0]``
  and ``state[1]`` term and ``state[2]``, adds the set and the clear (the
  existing net for not ``arm_accept``) and holds the bit in its scan flop,
- ``control_1`` joins the bit to the response register's read tree for bit
  11 with its AND-OR, since the existing tree already includes the write
  strobe and the other registers' bit 11.

The flop is clocked from a leaf of ``control_clk``, whose root gate opens from
the compute reset synchronizer alone, so it runs in analysis and at ``ARM``,
where the bit changes, and stops in reset. The gated clocks of the control
region run either at ``ARM`` or in analysis, never in both. Its reset is the
compute reset, and it joins scan chain 1 next to ``u_regs.arm``, a flop on the
same leaf, which keeps its scan paths' hold margin: stitched beside an
analysis-clock flop it had been the block's worst hold (run 29).

``make patch`` applies the edits to the filled database, destroys the wiring
of the touched nets and routes them on Metal1 to Metal4 in a scratch copy in
which every other net is held as special wiring, because the router moves
neighbours' wires and clock trunks to make way otherwise. The new routes are
then spliced into the database, whose other nets keep their wiring unchanged,
and the fill is laid again only within 2 um of the touched nets' old and new
wires, with the fill stage's keep-outs, since a whole refill would change
every metal mask. ``make check-patch`` compares the two layouts and XORs their
GDS layer by layer, and the sign-off command's ``[frozen]`` section holds the
cells, places, pins, outline, clock tree (but for the new sink) and Via4 to
TopMetal2. The change took Metal1 to Metal4 and Via1 to Via3 (run 29).

Timing budgets
--------------

Port budgets follow from the input and output delays of the specification's
limits (see Interface, Ports for the ports). Budgets are at the slow corner
except the SRAM input hold. Run 27's slack is sign-off's, in the ``func`` mode,
on sign-off's own extraction, which does not read the fill. The slack in
parentheses is the worst of the mode and corner with the fill's parasitics
(``make fill-timing``), which reports only that worst path, so the port rows
have no figure with the fill.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Path
     - Budget
     - Run 27 slack
   * - register to register on ``clk``
     - 8.51 - 0.25 = 8.26 ns, about 7.9 ns of path after 5% OCV, scan mux
       included
     - +0.662 ns (+0.661 ns with fill), the SRAM read path below
   * - pixel input pin to first flop, and flop to ``s_axis_tready``
     - 8.51 - 3.4 - 0.25 = 4.86 ns, less OCV
     - +2.150 ns in, +3.791 ns out
   * - last flop to north pin
     - 8.51 - 3.8 - 0.25 = 4.46 ns, less OCV
     - +3.290 ns
   * - ``m_axis_tready`` to the output register's enable and the FIFO pop
     - 4.46 ns, less OCV and the time by which the clock gate's clock
       precedes that of its flops
     - +1.683 ns, to the enable flop of lane 3's root gate
   * - APB pin to flop and flop to pin
     - 20 - 9 - 0.25 = 10.75 ns
     - +9.764 ns in, +9.969 ns out
   * - SRAM clock to read data flop
     - 8.26 - 7.20 = 1.06 ns for wire, setup and skew
     - +0.662 ns (+0.661 ns with fill)
   * - SRAM input hold at the fast corner
     - delay added by hold repair, 0.1 ns margin in the flow
     - +0.060 ns, ``u_lane_0``'s sum-of-squares ``A_ADDR[7]`` (no hold
       slack below +0.072 ns with fill)
   * - crossings and reset ports
     - 8.51 ns without clock latency, no hold check
     - at least +0.662 ns in ``func``, +3.058 ns in ``shift`` (+0.661 ns
       and +2.899 ns with fill)

The port slacks are the worst of the endpoints whose worst path starts or ends
at those ports. Minimum input and output delays are 0 ns. Inputs are driven by
``sg13g2_buf_2``, outputs drive 20 fF, and the north outputs 40 fF because the
DMA engine sits farther off. Every stream and APB port except ``m_axis_tready``
has a flop beside its pin. ``s_axis_tvalid`` and ``apb_psel`` also drive the
enable of a clock gate beside their pins.

Power targets
-------------

The specification holds its targets at the slow corner, and the power check
judges them there, at slow_1p08V_125C, with the typical corner beside it.
Standard-cell power is taken from the activity of the testbench's workload run
on the final netlist, with the Liberty and the parasitics of each corner
extracted with the fill (``make fill-rc``), so that it counts the fill's
capacitance and the leakage of the decoupling cells. The run holds three
phases and prints their window edges as FIGURE lines. The full-rate window
holds frames 1 to 7 of its run, so that, like the half-rate window, it holds
only frames that read and add to the sums of earlier frames (run 12). SRAM
power is not part of the ratios.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Plan's estimate
     - Run 30, slow_1p08V_125C
     - Run 30, typ_1p20V_25C
   * - idle, clock running, no frames
     - at most 15% of full-rate capture
     - near 15%
     - 6.0% (0.514 of 8.530 mW)
     - 6.1% (0.632 of 10.292 mW)
   * - half-rate capture, a beat every other cycle
     - at most 60% of full-rate capture
     - 59%
     - 59.1% (5.046 of 8.530 mW)
     - 59.1% (6.084 of 10.292 mW)
   * - flops behind a clock gate
     - at least 85% of all flops
     - 96%
     - 99.0% (9,645 of 9,746, the 79 unused spare flops counted as not gated)
     -

At the slow corner 2H - F = 1.562 mW against 0.2 F = 1.706 mW. The cells draw
less dynamic power at 1.08 V. Leakage, with the decoupling cells, is 0.071 to
0.073 mW at the slow corner and 0.102 mW at the typical corner, at most 1% of
F. The two corners give the same half-rate ratio, and idle differs by 0.1
points between them. Half rate was 60.3% of full rate at the typical corner in
run 14 and missed the limit. Run 16 sized the clock cells on the nets that run
on every edge (see Clock gating), which brought it to 58.7%. ``make
power-table`` gives 2H - F by part at the slow corner.

Size estimates
--------------

The plan's estimate before the first synthesis:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flops
   * - lanes (4)
     - 8,000
     - about 900
   * - window
     - 4,500
     - 1,536 in the line buffers
   * - labeler
     - 6,500
     - about 2,100 in labels and records
   * - reductions
     - 2,500
     - 1,152 in the column sums
   * - result
     - 2,000
     -
   * - registers and bridge
     - 1,500
     -
   * - capture and control
     - 1,500
     -
   * - ports
     -
     - about 210
   * - control and the rest
     -
     - about 500
   * - transport, gates and synchronizers
     - 1,000
     -
   * - buffers added in synthesis
     - about 4,500
     -
   * - total
     - about 32,000
     - about 6,400

The locked ceiling is 64,000 cells. The estimate left out the result and
labeler FIFOs, and the synthesized figures set the floorplan.

The first synthesis of the whole block at 64 columns gave 28,320 cells and
9,774 flops (32 columns gave 23,193 cells), so the region width stays at 64
(run 1). The final RTL synthesizes to 28,558 cells, 27,258 of them other
than buffers and ties, and 9,666 flops (run 27, sign-off). The RTL of the
freeze gave 28,543 cells and 9,662 flops (run 11); the four more flops are the
lanes' ``read_phase`` registers. The labeler is about twice its estimate
because its 63 cluster records (31 open, 32 closed) of 34 to 39 bits need
about 2,300 flops with three 32-way read ports and 32 rank comparators, and
the lanes' pipelines hold 349 flops each. Flops by unit come from the final
DEF of run 27, which holds the 80 spare flops outside every unit. Cells by
unit were counted only when each unit was synthesized alone in run 1, on an
earlier RTL, and were not measured for the final RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops, run 27
     - Cells synthesized alone, run 1
   * - lane (each of 4)
     - 349
     - 1,558
   * - window
     - 2,174
     - 4,110
   * - labeler
     - 3,445
     - 12,437
   * - reductions
     - 1,258
     - 2,060
   * - result
     - 897
     - 2,107
   * - registers and bridge
     - 281 (170 and 111)
     - 799
   * - control
     - 140
     - not measured
   * - capture
     - 67
     - not measured
   * - reset synchronizers
     - 8
     - not measured
   * - total
     - 9,666
     -

The 133 MHz grade
-----------------

``pda133`` is a second speed grade of the block, with the compute clock at
7.50 ns (133.3 MHz). Function, ports, SRAMs, outline, modes and power targets
are those of release 1.4, and the limits are the specification's for the
grade (``signoff/pda133.limits.toml``). The port budgets stay in ns, because
they are the neighbours' and the wires' delays, and the frame time and the
640-cycle bound stay in cycles, so a capture and an analysis pass end sooner.
The grade has a layout of its own, built from the current RTL and synthesized
at 7.50 ns, with the constraints ``constraints/pda133_func.sdc`` and
``constraints/pda133_shift.sdc`` and the flow settings of ``flow/pda133.mk``.
``make pda133-TARGET`` runs any target for this grade, in ``build/pda133``.

As a first estimate, release 1.4's layout was timed at 7.50 ns on its
extraction with the fill, in both modes at both corners (run 33). Setup fails
by 0.349 ns in ``func`` at the slow corner. Hold is the same as at 8.51 ns,
+0.072 ns at the fast corner, and ``shift`` keeps +1.889 ns of setup, on the
crossing bound of 7.50 ns. The path classes that fail or come within 0.2 ns
are these:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Path class (run 33, ``func``, slow corner)
     - Endpoints
     - Worst slack
     - Fix
   * - sum SRAM read data to ``sum_rdata``
     - 80
     - -0.349 ns
     - SRAM clocks built early (below)
   * - sum-of-squares SRAM read data to ``sumsq_rdata``
     - 128
     - -0.344 ns
     - the same
   * - sum SRAM read data to ``previous_sum_rdata``
     - 76
     - -0.178 ns
     - the same
   * - labeler ``insert_first`` to ``store_rank``
     - 36
     - -0.005 ns
     - synthesis and repair at 7.50 ns
   * - labeler ``insert_first`` to the store's clock gate enables
     - 6
     - +0.103 ns
     - the same
   * - labeler ``next_rank`` to ``output_left``
     - 1
     - +0.127 ns
     - the same

Every other class keeps more than 0.2 ns at 7.50 ns. The port paths lose the
1.01 ns of the period: from run 30's figures the pixel inputs keep about
+1.14 ns, the north outputs +2.28 ns and ``m_axis_tready`` +0.67 ns. The
crossings and reset ports keep +1.333 ns against the bound of 7.50 ns.

Read path
~~~~~~~~~

The SRAM read is the longest path of the block. Its budget at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - clock period
     - 7.50
   * - setup uncertainty
     - -0.25
   * - access, ``A_CLK`` to ``A_DOUT``, at 0.09 ns clock slew and 9 fF (6.56
       to 6.86 ns over the Liberty's table of slew and load)
     - -6.59
   * - 5% late derate on the access
     - -0.33
   * - setup of the read-data flop (``sg13g2_sdfrbpq_1``, scan mux included)
     - -0.32
   * - wire from the SRAM pin to the flop beside it
     - under 0.01
   * - left with the SRAM clock and the flop clock arriving together
     - +0.01

The clock paths below their common point take 5% more on the SRAM's side and
5% less on the flop's, less the credit for the common path. In release 1.4
the lane registers are built 0.3 ns early and the SRAM clock pins are not, so
``A_CLK`` of ``u_lane_3``'s sum SRAM arrives 0.448 ns after its read-data
flops (2.218 against 1.770 ns), and with 0.111 ns of reconvergence credit the
path fails by 0.349 ns at 7.50 ns (run 33).

The grade therefore builds the SRAM clock pins (``A_CLK`` and ``B_CLK``) 0.8
ns early against the tree's latency, 0.5 ns ahead of the lane registers, as a
latency that the tree builder turns into skew (``PDA_SRAM_CLOCK_EARLY``). The
read path should then keep about +0.35 ns. The time comes from the paths into
the SRAMs, whose setup time is negative (about -0.5 ns at the slow corner). At
7.50 ns on release 1.4's layout their setup slack is at least +2.75 ns on
``A_ADDR``, +3.17 ns on ``B_ADDR``, +3.99 ns on ``B_WEN`` and +6.22 ns on
``B_DIN`` (run 33), so at least 1.9 ns remains. Their hold at the fast corner
is +0.08 ns on ``A_ADDR``, +0.09 ns on ``B_ADDR``, +0.11 ns on ``B_DIN`` and
+0.15 ns on ``B_WEN``, held by delay cells of hold repair. An earlier SRAM
clock moves those checks earlier by its lead at the fast corner, so hold
repair needs fewer cells there. The clock gates of the SRAM ports are clocked
earlier with the SRAMs, and their enables lose the same time, which the tree's
report must show as met.

The read-data flops keep the lanes' latency, so the paths after them do not
move. The worst of them at 7.50 ns is ``sumsq_rdata`` to ``write_sumsq`` at
+0.290 ns, with +1.236 ns from ``sum_rdata`` and +1.128 ns from
``previous_sum_rdata`` (run 33). Moving the flops later instead of the SRAM
earlier would take the read path's margin from the first of these.

Power at 7.50 ns
~~~~~~~~~~~~~~~~

Each phase of the workload has the same activity per cycle at either clock,
so dynamic power grows with the clock by 8.51 / 7.50 = 1.135 in every phase,
and leakage does not. On release 1.4's layout, with 0.071 mW of leakage at the
slow corner, full rate would rise from 8.530 to 9.669 mW and half rate from
5.046 to 5.716 mW, a share of 59.1% as before, with 2H - F at 1.763 mW against
0.2 F = 1.934 mW. The half-rate share is thus set by the layout, by how much
of the switched capacitance runs on every edge, and not by the clock. What
could raise it at 7.50 ns is a clock tree and repair that add more to the
nets that run on every edge: the trunk, the root and leaf gates of lanes and
control, and their enables. The grade keeps release 1.4's gating structure,
the clock cells on those nets sized down to 0.15 ns of slew, and the gates
beside their roots, and its power is read with the placement's parasitics
after the clock tree before it is routed.

Outcome
~~~~~~~

This part reads release 1.5's layout of the grade (runs 34 to 41). Release 1.8
lays it out again from the current RTL and signs it off in run 67, with the
derivative's ECO, which repairs hold to 0.15 ns in its own extraction, and
with the pixel port registers built 0.4 ns early, as in ``pda``
(``flow/config.mk``). An earlier port clock needs fewer hold cells on the pixel
inputs, which draw more at half rate than at full rate and count against the
half-rate target, and the port skew limit of 0.5 ns bounds how early the
registers may be built. The layout has a port skew of 0.414 ns, and its
half-rate power stands 0.063 mW under 0.6 F at the slow corner (run 67,
sign-off and check-power). Its figures stand in the README and in the
integration notes.

The first attempt met 7.50 ns, with no RTL change and none of the other two
attempts that the grade allowed (run 34). The SRAM clock pins came out 0.50 to
0.80 ns ahead of their earliest read-data flop, the read path kept +0.41 ns in
the flow against the +0.35 ns planned, and the labeler's ``insert_first``
paths, sized by synthesis and repair at 7.50 ns, were no longer among the
worst. The second layout, with the pins where release 1.4 has them, was
release 1.5's signed-off layout (run 35): setup +0.382 ns at slow_1p08V_125C in
sign-off's extraction and +0.349 ns with the fill, still on an SRAM read
(``u_lane_2``'s sum-of-squares SRAM), and hold +0.031 ns at fast_1p32V_m40C
(+0.051 ns with the fill), at an SRAM write-data pin. That hold margin is
below the 0.1 ns that hold repair aimed at before routing; the ECO stage
repairs only violations and found none.

The half-rate share came out at 59.6%, not the 59.1% that scaling release
1.4's layout predicted: full rate 9.459 mW and half rate 5.636 mW at the slow
corner with the fill, a margin of 0.079 mW on 2H - F (run 35, check-power).
Both phases came out below release 1.4's figures scaled to 7.50 ns (9.669 and
5.716 mW), full rate more so, which raises the share. The grade's first layout
had 557 hold cells against release 1.4's 920 and the signed-off layout has 993
(810 placed after the tree and 183 at global route, the flow's log), so hold
cells do not explain it alone; the layouts were not compared part by part, and
the cause is not traced. Of the plan's
measures for power, the gating structure and the sizing of the clock cells on
the nets that run on every edge were kept as in release 1.4.

The compact derivative
----------------------

``pdac`` is the 117.5 MHz block on an outline 15% smaller, for a chip that
places it between the same neighbours and wants the area back. Function,
ports, SRAMs, modes and targets are release 1.4's, and the limits are
release 1.4's with the die at most 3,450,000 um\ :sup:`2`
(``signoff/pdac.limits.toml``). It is laid out from the current RTL,
synthesized at 8.51 ns, with the constraints ``constraints/pdac_func.sdc`` and
``constraints/pdac_shift.sdc`` (release 1.4's, copied) and the flow settings
of ``flow/pdac.mk``, which reads release 1.4's ``flow/config.mk`` and replaces
what differs, so that no input of the other levels' layouts changes. ``make
pdac-TARGET`` runs any target for it, in ``build/pdac``. The cell keeps the
name ``pda``.

Floorplan at the area limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 3.5:1 the limit allows about 3,475 x 993 um. The core sits on the row and
site grid 22.68 um (six rows) and 20.16 um (42 sites) inside the die, as in
release 1.4, so the die is set from a whole number of rows and sites: 250 rows
(945.00 um) and 7,137 sites (3,425.76 um) give a die of 3,466.08 x 990.36 um,
3,432,667 um\ :sup:`2` at an aspect of 3.4998, 15.5% less than release 1.4's
4,061,852 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4
     - ``pdac``
   * - die (um)
     - 3,770.40 x 1,077.30
     - 3,466.08 x 990.36
   * - core (um)
     - 3,730.08 x 1,031.94
     - 3,425.76 x 945.00
   * - core area (um\ :sup:`2`)
     - 3,849,219
     - 3,237,343
   * - SRAM row with its gaps (4 x 685.49 + 2 x 60 + 250, on the site grid)
     - 3,113.88
     - 3,113.88
   * - core left at each end of a row (um)
     - 308.1
     - 155.9
   * - band between the rows, halos included (um)
     - 592.4
     - 505.5
   * - utilization at the floorplan (cells at their scan twins' area and SRAMs,
       floorplan check)
     - 52.48%
     - 62.41%

The SRAM rows keep release 1.4's spacing (60 um), centre gap (250 um) and halo
(20 um), so that the stream pins keep their gap and every channel its width;
the whole loss of width falls on the ends of the rows, which hold the APB
bridge and registers at the west and the labeler's tail at the east. The
band loses 87 um of depth. The power grid keeps its pitch (TopMetal1 straps of
4 um every 75.6 um, Metal5 stripes every 20 um over the SRAMs, the Metal5 and
TopMetal1 ring), so it has 4 straps fewer over the width and the same
resistance from any cell to its nearest strap.

The pins stay on release 1.4's edges in its order (``make pin-places-pdac``,
``scripts/pdac_pin_places.py``, from release 1.4's places). The south and
north pins move west by half the loss of width, 152.16 um or 317 tracks, so
each keeps its offset from the vertical centre line and the two streams stay
in the centre gap where the neighbours' routes reach them. The north pins move
down with the north edge, and a west pin keeps its distance to the nearer SRAM
row: the upper group (scan inputs, ``apb_paddr[1:0]``, ``apb_penable`` and the
upper ``apb_pwdata`` bits) moves down 86.94 um (207 tracks) with the north row,
the rest stays. ``make pdac-check-pin-order`` holds the layout's pins to
release 1.4's edges, order and centre-line offsets.

The units are not fenced; the placer puts them along the data flow as in
release 1.4. From the final layout (``scripts/unit_routing.py``, 5th to 95th
percentile of each unit's named cells, x in um):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Release 1.4 (run 30's layout, rebuilt)
     - ``pdac`` (run 42)
   * - APB bridge, west edge
     - 37 to 165
     - 36 to 95
   * - window (line buffers, statistics)
     - 367 to 1,686
     - 108 to 1,593
   * - lane 0 / lane 1, beside their SRAM columns
     - 413 to 808 / 1,116 to 1,572
     - 255 to 677 / 996 to 1,424
   * - control and registers
     - 151 to 1,534
     - 83 to 1,556
   * - reductions / result port, centre
     - 985 to 1,762 / 1,188 to 1,806
     - 870 to 1,744 / 932 to 1,664
   * - lane 2 / lane 3
     - 1,995 to 2,538 / 2,782 to 3,269
     - 1,825 to 2,295 / 1,950 to 3,079
   * - labeler, east half
     - 1,941 to 3,288
     - 1,832 to 3,349

Routing demand
~~~~~~~~~~~~~~

Release 1.4's global route left 1 track of overflow and ``pda133``'s first
layout 42 in the labeler at x 2,740 to 2,860 um, on the same outline. The
placement leaves the ends of the rows and parts of the band empty, so the
units keep the density they had and the smaller outline removes mostly empty
room: at the floorplan the movable cells fill 44.7% of the area that is free
for them (the global placer's figure). The routed wires over each unit's tiles of 50 um, as a share of the tracks over
them (``scripts/unit_routing.py``, mean and 95th percentile):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Metal2, 1.4
     - Metal2, pdac
     - Metal3, 1.4
     - Metal3, pdac
   * - labeler
     - 19% / 28%
     - 19% / 30%
     - 26% / 43%
     - 26% / 46%
   * - window
     - 14% / 19%
     - 14% / 19%
     - 16% / 29%
     - 17% / 29%
   * - result
     - 17% / 23%
     - 17% / 22%
     - 22% / 34%
     - 25% / 43%
   * - lanes (worst lane)
     - 16% / 25%
     - 17% / 25%
     - 16% / 37%
     - 19% / 36%
   * - control
     - 19% / 27%
     - 18% / 24%
     - 28% / 43%
     - 30% / 48%

The demand over the units is thus within a few points of release 1.4's, and
the global router's capacity on Metal2 and Metal3 is kept at 35% and 50% of
the tracks for the sake of detailed routing's time (release 1.4's layer
adjustments). So the derivative keeps release 1.4's placement density of 0.60,
its routability-driven placement and its layer adjustments, with no padding or
blockage for congestion. One trial at a density of 0.55 (run 42, attempt 2)
spread the cells, raised the global router's demand by 3.6% and its overflow
from 2 to 4 tracks, and was dropped.

Timing
~~~~~~

The paths of release 1.4 that bind are the SRAM reads (+0.661 ns with the
fill; the classes within 1.3 ns of failing at the slow corner, ``make
path-classes``, are below). The access time and the read-data flop's setup
are fixed, and the lanes' registers sit beside their SRAM columns as before,
so the read paths keep their length. The paths into the SRAMs (address, write
enable, write data; at least +2.75 ns at 7.50 ns, run 33) and the lanes'
paths beside the rows can only shorten with the band. The paths that cross
the block, such as the line-buffer taps of the window, the clock-gate enables
from ``m_axis_tready`` and the frame-start controls, shorten with the width
where their ends move with the units. The labeler, whose ``insert_first``
paths are the next class after the reads (+1.005 ns), keeps its density
(Routing demand), and is synthesized from the current RTL at 8.51 ns rather
than taken from release 1.3's netlist. The expected worst setup at 8.51 ns
is therefore release 1.4's, about +0.6 ns on an SRAM read, with the SRAM
clocks not moved early (the derivative needs no ``PDA_SRAM_CLOCK_EARLY``).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path class, ``func``, slow corner, with fill (release 1.4, run 30's
       layout rebuilt)
     - Endpoints
     - Worst slack
   * - sum SRAM read data to ``sum_rdata``
     - 80
     - +0.661 ns
   * - sum-of-squares SRAM read data to ``sumsq_rdata``
     - 128
     - +0.666 ns
   * - sum SRAM read data to ``previous_sum_rdata``
     - 76
     - +0.832 ns
   * - labeler ``insert_first`` to ``store_rank``
     - 98
     - +1.005 ns
   * - labeler ``insert_first`` to the store's clock gates
     - 16
     - +1.113 ns
   * - every other class
     - 
     - +1.137 ns or more

Hold is held to a margin of 0.1 ns at the fast corner in sign-off's
extraction, on top of the constraints' 0.05 ns of uncertainty. The flow's hold
repair before routing aims at 0.1 ns in its own estimate, which read about
0.05 to 0.07 ns above sign-off on the 133 MHz grade (+0.100 against +0.031
ns), so the derivative's ECO stage (release 1.4's ECO with this one
difference, which every level runs since release 1.7 as ``flow/eco.tcl``)
repairs every endpoint under 0.15 ns in its own extraction of the routed
layout, not only the violations.

Power
~~~~~

The 133 MHz grade came out at 59.6% at half rate where scaling release 1.4's
layout predicted 59.1%. Release 1.4's and ``pda133``'s power checks were
compared part by part (``make power-table`` and ``make power-parts`` at the
slow corner with the fill, on the layouts rebuilt equal to runs 30 and 35,
then ``make power-compare``; run 43). ``pda133`` runs 1.135 times as fast, so
its dynamic power is compared with release 1.4's scaled by that ratio
(leakage, about 0.07 mW, is not scaled):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part (mW, slow corner, with fill)
     - F, 1.4 scaled / pda133
     - H, 1.4 scaled / pda133
     - 2H - F, 1.4 scaled / pda133
   * - clock trunk
     - 0.179 / 0.193
     - 0.179 / 0.193
     - 0.179 / 0.193
   * - root gates and their trees
     - 0.191 / 0.194
     - 0.191 / 0.194
     - 0.191 / 0.194
   * - lanes' leaf gates and their trees
     - 2.673 / 2.605
     - 1.437 / 1.401
     - 0.201 / 0.197
   * - lanes' flops
     - 4.163 / 4.175
     - 2.260 / 2.269
     - 0.356 / 0.363
   * - lanes' hold cells (the SRAM inputs' delay cells among them)
     - 0.527 / 0.272
     - 0.287 / 0.152
     - 0.048 / 0.032
   * - hold cells of the capture (pixel inputs)
     - none / 0.020
     - none / 0.043
     - none / 0.066
   * - lanes' repair buffers
     - 0.320 / 0.383
     - 0.227 / 0.247
     - 0.134 / 0.111
   * - lanes' logic
     - 0.764 / 0.775
     - 0.444 / 0.460
     - 0.124 / 0.145
   * - all standard cells
     - 9.669 / 9.459
     - 5.716 / 5.636
     - 1.763 / 1.813

Two parts moved the share. The lanes' hold cells drew 0.255 mW less at full
rate: with the SRAM clocks built 0.8 ns early, the hold checks on the SRAMs'
address and data inputs moved earlier and needed fewer delay cells (523
against 1,003). Their power follows the data, so it counts in F and nearly
not at all in 2H - F, and taking it out raises the share; this is the most
of the 0.210 mW by which F fell. And 53 hold cells on the pixel inputs into
the capture registers, which release 1.4's layout does not have, add 0.066
mW to 2H - F: in the workload they draw twice as much at half rate as at
full rate (0.043 against 0.020 mW), so their power adds to the excess
rather than to F. The first takes about 0.051 mW from 0.2 F - (2H - F)
through F, the second 0.066 mW through the excess, against a net fall of
0.092 mW (from 0.171 mW, release 1.4 scaled, to 0.079 mW); the other parts
moved by less and partly cancel (in 2H - F the lanes' repair buffers and
the flops outside the lanes lower, the clock trunk and the lanes' logic
higher). The SRAMs' input nets count with the cells that
drive them (the lanes' logic, repair and hold cells), which the table holds.

The derivative keeps the SRAM clocks where release 1.4 has them, so its
lanes' hold cells stay, and its ECO adds hold cells wherever sign-off would
read less than 0.1 ns; both add power that follows the data and lower the
share. Its pixel inputs are repaired for hold as ``pda133``'s were, so the
capture's hold cells are the part to watch. The plan expects the half-rate
share at about release 1.4's 59.1%, under 60% by 0.15 mW or so, and idle at
about 6%, far under 15%; ``make pdac-power-table`` reads it part by part
before detailed routing is accepted.

IR drop
~~~~~~~

The same current flows through a grid of the same pitch over 15% less area.
The drop from a cell to its nearest TopMetal1 strap does not change, since the
straps stand 75.6 um apart as before; the ring and the straps carry the same
current over shorter lengths. Release 1.4's static drop was 0.032% of VDD over
the workload and 0.065% at full rate (run 30), so even a drop that rose with
the current density, by 1 / 0.845, stays under 0.1% against the limit of 3%.

Spare room
~~~~~~~~~~

``pda133`` left 7% of Metal3's tracks free over two spare groups, against 11%
at least in release 1.4. The derivative blocks a band of four Metal3 tracks
across each spare group and 2 um beyond its ends, centred on the boundary of
its two rows (``flow/pdac_place.tcl``, after the groups are placed in global
placement). Metal3 carries no pin of the spare cells and none of their tie
nets, so the cells stay reachable. The flow's final report step removes
routing blockages, so they shape detailed routing and the final layout holds
none. With the blockage, at least the four tracks of the band stay
free, of the 28 over a group and its 2 um margin (14%). ``make pdac-check-spares`` holds
every group to at least 9% of Metal2's and 11% of Metal3's tracks free.

Outcome
~~~~~~~

This part reads release 1.6's layout of the derivative (runs 42 to 47). Release
1.8 lays it out again from the current RTL with the same floorplan and
settings, the pixel port registers built 0.3 ns early (``flow/pdac.mk``), and
signs it off in run 68. Its figures stand in the README and in the integration
notes.

The first attempt met the area limit with the floorplan above, release 1.4's
placement density and layer adjustments, and no RTL change (runs 42 and 45).
Its global route left 2 tracks over the adjusted capacity, as release 1.4's
did 1, and detailed routing ended clean; a lower density, tried at global
route, made it worse. Sign-off passed on the derivative's filled layout
(run 45).

Timing came out as planned for the SRAM reads and not for the labeler. With
the fill, at the slow corner, the worst classes are (``make pdac-path-classes``
with a margin of 1.3 ns):

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Path class, ``func``, slow corner, with fill
     - Endpoints
     - ``pdac``
     - Release 1.4
   * - labeler ``table_closing`` to ``closing_slot``
     - 5
     - +0.518 ns
     - over +1.3 ns
   * - sum SRAM read data to ``sum_rdata``
     - 80
     - +0.543 ns
     - +0.661 ns
   * - sum-of-squares SRAM read data to ``sumsq_rdata``
     - 128
     - +0.551 ns
     - +0.666 ns
   * - result ``read_pointer`` to ``m_axis_tdata``
     - 15
     - +0.614 ns
     - over +1.3 ns
   * - sum SRAM read data to ``previous_sum_rdata``
     - 76
     - +0.615 ns
     - +0.832 ns
   * - labeler ``insert_first`` to ``store_rank``
     - 132
     - +0.720 ns
     - +1.005 ns
   * - labeler ``update_b`` to the label table (``first``, ``right``,
       ``top``, ``count``)
     - 529
     - +0.912 ns
     - over +1.3 ns
   * - ``m_axis_tready`` to the lanes' clock enables
     - 4
     - +1.093 ns
     - over +1.3 ns

The SRAM reads lost about 0.12 ns: the read path's cells are the same, and
the SRAMs' port A clock pins arrive 0.25 to 0.35 ns after their earliest
read-data flop, against 0.13 to 0.25 ns in release 1.4 (the flow's report
after the tree, ``cts_sram_clock.txt``); the latest sink on ``clk`` is an
SRAM clock pin. The labeler and the result FIFO's read
lost more, since they are synthesized from the current RTL rather than taken
from release 1.3's netlist and the labeler packs at its old density. The
worst setup is +0.518 ns with the fill, 0.14 ns under release 1.4's.

Hold was repaired by the ECO stage to 0.15 ns in its own extraction, which
read +0.110 ns at sign-off and +0.114 ns with the fill at the fast corner,
over the plan's margin; no hold endpoint is within 0.1 ns of failing in
either mode at either corner. It took 2,747 hold cells on 1,199 endpoints,
1.1% more cell area, after 1,614 placed by the flow before routing; the
margin is set by how far the ECO's extraction reads above sign-off's, about
0.05 ns here.

Power at the slow corner with the fill is 8.900 mW at full rate, 5.266 mW at
half rate (59.2%) and 0.536 mW idle (6.0%) (run 45): 2H - F is 0.148 mW under
its limit of 0.2 F, against release 1.4's 0.144 mW, and the half-rate power
0.074 mW under 0.6 F, as the plan expected: the hold cells
of the lanes and of the ECO add power that follows the data (run 43). The
80 hold cells on the pixel inputs add 0.053 mW to 2H - F. The static drop
is 0.046% at most (full rate, VSS), and every spare group keeps at least 25%
of each layer's tracks free.
