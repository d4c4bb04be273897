Interface
=========

The block is seen through four interfaces: the pixel input stream, the result
output stream, the APB configuration port and the test ports. This chapter
gives every port, register and record, and the outcome wherever two requests
can meet on one address or resource. The region width ``COLUMNS`` is 64, so a
region has 32 rows and a row has 16 beats. The figures for ``COLUMNS`` = 32
follow from the same rules (64 rows of 8 beats).

Ports
-----

Every stream and APB port is registered in a flop next to its pin, except
``m_axis_tready``, which acts on the output register in the cycle of the
transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - compute reset, active low, asynchronous assertion
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - four pixels; slot k in bits 16k+11 to 16k, bits 16k+15 to 16k+12 ignored
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat present
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - start of frame, on the first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - end of line, on the last beat of each row
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - high whenever the compute domain is out of reset
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - result record
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - record present
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - set on the summary record, the last record of a run
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - the DMA engine takes the record; may be low in any cycle
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer failed and had no effect
   * - ``test_mode``
     - in
     - 1
     -
     - scan test; bypasses the reset synchronizers. Held low in use
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift; opens every clock gate. Held low in use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Pixel input
-----------

The input stream is AXI4-Stream without back-pressure. ``s_axis_tready`` is
high in every cycle in which the compute domain is out of reset, so a beat is
transferred in every cycle with ``s_axis_tvalid`` high. Cycles without a beat
may appear anywhere, inside a frame or between frames.

A frame is 512 beats. Beat b of a frame holds row ``b / 16`` and columns
``4 (b mod 16)`` to ``4 (b mod 16) + 3``, slot k holding column
``4 (b mod 16) + k``. A frame is well formed when its first beat has
``s_axis_tuser`` high, no later beat of it has ``s_axis_tuser`` high, and
``s_axis_tlast`` is high on exactly the beats with ``b mod 16`` = 15.

Framing runs in every state of the block:

- A beat with ``s_axis_tuser`` high always starts a new frame at beat 0. If a
  frame was in progress and had fewer than 512 beats, that frame is malformed
  (a runt frame).
- A beat whose ``s_axis_tlast`` differs from the rule above makes its frame
  malformed.
- After beat 511 the frame is complete. Beats without ``s_axis_tuser`` that
  arrive while no frame is in progress (after reset, or after beat 511 of a
  frame, well formed or not) are stray beats. They are counted in ``STRAY_BEATS`` and
  otherwise ignored.

A malformed frame is counted once in ``FRAMES_MALFORMED``, at the beat at
which its first fault is seen (for a runt frame, the beat with
``s_axis_tuser`` that cut it short). A beat with ``s_axis_tuser`` that cuts a
runt and has a wrong ``s_axis_tlast`` itself shows two malformed frames, and
both are counted at that beat, so a clear or a read of the counter that meets
it takes both or neither. A well-formed frame that is not captured
is counted in ``FRAMES_DROPPED`` at its beat 511. A captured frame is counted
in neither.

Runs
----

The run state is read in ``STATUS.STATE``.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - idle
     - after reset; no run yet
   * - 1
     - armed
     - waiting for the next start of frame
   * - 2
     - capture
     - accumulating frames
   * - 3
     - analysis
     - reading the sums and sending records, or sending the summary of an
       aborted run
   * - 4
     - done
     - the last run's summary record has left the block

A write of ``CONTROL.ARM`` in idle or done samples ``CONFIG`` and the three
thresholds into the run's own copy, and moves to armed. The first beat with
``s_axis_tuser`` high that reaches the port after that starts capture, and its
frame is the run's frame 0. The run captures N = 2\ :sup:`k` well-formed
frames, k = ``CONFIG.LOG2_FRAMES``. Frame 0 writes each pixel p and p² to the
sums, and later frames add to them. After the last beat of frame N-1 the block
enters analysis. Frames that start during analysis, done, idle or armed (before
the start of frame) are not captured.

A run is aborted, and sends only its summary record, when:

- a frame of the run turns out malformed during capture (the beat that shows
  the fault ends the run, and the block does not capture that beat or any
  later one), or
- ``CONTROL.ABORT`` is written in armed or capture.

The block leaves analysis for done in the cycle in which the summary record is
transferred on the result stream. The run ends in that cycle, and ``RUNS``,
``DEFECTS``, ``CLUSTERS`` and ``STATUS`` bit 10 take its values then
(``DEFECTS`` and ``CLUSTERS`` only where the pass was completed).

Analysis
--------

For every pixel of the region, with k = ``LOG2_FRAMES`` of the run:

- mean = floor(sum / N) = sum >> k (12 bits)
- variance = floor(sumsq / N) - mean² = (sumsq >> k) - mean² (24-bit field;
  the value is never negative and is below 2\ :sup:`22`)

The sum is 20 bits and the sum of squares 32 bits, enough for N = 256 and
pixels of 4095.

Interior pixels are those of rows 1 to 30 and columns 1 to 62. For an interior
pixel let ``nsum`` be the sum of the means of its eight neighbours and
``diff`` = 8 mean - nsum (a signed value). The pixel is flagged:

- hot when ``diff`` > ``HOT_THRESHOLD``,
- dead when -``diff`` > ``DEAD_THRESHOLD``,
- noisy when variance > ``NOISY_THRESHOLD``.

A pixel with at least one flag is a defect. Border pixels are never flagged.

Defects that touch, including diagonally (8-connected), form a cluster. A
cluster's first pixel is its first pixel in raster order (lowest row, then
lowest column). Cluster records are sent for the first 32 clusters in raster
order of their first pixels, whatever the number of clusters. Further
clusters are counted and set the overflow flag. Cluster records are correct
for every image, also with 64 or more defects and with more than 64
clusters. With many clusters the pass can take longer, but it always ends.

The row sum of row r is the sum of the 64 means of that row, and the column
sum of column c the sum of the 32 means of that column, both over all pixels
including the border, both 18 bits.

Result stream
-------------

The result stream is AXI4-Stream. ``m_axis_tvalid`` stays high, with
``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the record is taken. The
DMA engine may hold ``m_axis_tready`` low for any number of cycles. Every
record is sent exactly once, in this order:

1. row-sum records of rows 0 and 1,
2. for r = 2 to 31: the defect records of row r-1 in column order, then the
   row-sum record of row r,
3. the column-sum records, 22 of them, three columns each, from column 0,
4. the cluster records, at most 32, in raster order of the clusters' first
   pixels,
5. the summary record, with ``m_axis_tlast`` high.

An aborted run sends the summary record alone.

Records are 64 bits. Bits 63 to 60 hold the record type, and bits not listed
are zero.

.. list-table:: Defect record, type 1
   :header-rows: 1

   * - Bits
     - Field
   * - 55:48
     - row
   * - 47:40
     - column
   * - 39
     - noisy
   * - 38
     - dead
   * - 37
     - hot
   * - 35:24
     - mean
   * - 23:0
     - variance

.. list-table:: Row-sum record, type 2
   :header-rows: 1

   * - Bits
     - Field
   * - 55:48
     - row
   * - 17:0
     - row sum

.. list-table:: Column-sum record, type 3
   :header-rows: 1

   * - Bits
     - Field
   * - 59:54
     - first column c (0, 3, 6, ...)
   * - 53:36
     - sum of column c
   * - 35:18
     - sum of column c+1 (zero past the last column)
   * - 17:0
     - sum of column c+2 (zero past the last column)

.. list-table:: Cluster record, type 4
   :header-rows: 1

   * - Bits
     - Field
   * - 59:48
     - pixel count
   * - 47:40
     - top row
   * - 39:32
     - bottom row
   * - 31:24
     - left column
   * - 23:16
     - right column

.. list-table:: Summary record, type 15
   :header-rows: 1

   * - Bits
     - Field
   * - 59:48
     - defects in the image
   * - 47:36
     - clusters in the image (all of them, not only those sent)
   * - 35:27
     - frames captured (N for a complete run)
   * - 26
     - aborted on a malformed frame
   * - 25
     - aborted by ``CONTROL.ABORT``
   * - 24
     - cluster overflow (more than 32 clusters)
   * - 7:0
     - run number, ``RUNS`` after this run

An aborted run's summary record has zero defects and clusters. Its frames
captured are the complete frames accumulated before the abort. A frame that
was in progress at an ``ABORT`` is not captured. If it goes on to end well
formed, it is counted as dropped at its beat 511. ``ABORT`` wins over a beat in
the same cycle, so that beat is not captured. An aborted run leaves
``DEFECTS`` and ``CLUSTERS`` unchanged, and its ``ANALYSIS_CYCLES`` counts
from the cycle of the abort.

With the result stream always ready and fewer than 64 defects, the summary
record is transferred at most 640 cycles after the last beat of the run's last
frame.

``STATUS`` bit 11 tells the host whether that bound applied to a run, which
``ANALYSIS_CYCLES`` alone does not. It reads 1 when, in the analysis state of
the current or last run, there was a cycle with ``m_axis_tvalid`` high and
``m_axis_tready`` low. The analysis state of an aborted run, in which only its
summary record is sent, counts as well. The bit is cleared when a write of
``ARM`` moves the block to armed, and is 0 after the compute reset. A write of
``ARM`` that the block ignores (in armed, capture or analysis) leaves it
unchanged, and back-pressure outside the analysis state does not set it. The
bit was added in release 1.4.

Registers
---------

The registers are read and written over APB. Offsets are byte addresses.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5044_4101
     - block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``ARM``, bit 1 ``ABORT``; reads return 0
   * - 0x008
     - ``CONFIG``
     - RW
     - 4
     - bits 3:0 ``LOG2_FRAMES`` (k, 1 to 8)
   * - 0x00C
     - ``HOT_THRESHOLD``
     - RW
     - 512
     - bits 14:0
   * - 0x010
     - ``DEAD_THRESHOLD``
     - RW
     - 512
     - bits 14:0
   * - 0x014
     - ``NOISY_THRESHOLD``
     - RW
     - 4096
     - bits 23:0
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - bits 2:0 ``STATE``, bit 8 last run aborted on a malformed frame,
       bit 9 last run aborted by ``ABORT``, bit 10 cluster overflow in the
       last run, bit 11 result stream back-pressured in the last run's
       analysis (see Result stream), bits 24:16 frames captured in the
       current or last run. Bits 8 to 10 are cleared by the ``ARM`` that
       moves the block to armed; bit 8 or 9 is set when the run is aborted,
       bit 10 when its summary record is transferred
   * - 0x01C
     - ``FRAMES_DROPPED``
     - RC
     - 0
     - bits 15:0, saturating
   * - 0x020
     - ``FRAMES_MALFORMED``
     - RC
     - 0
     - bits 15:0, saturating
   * - 0x024
     - ``STRAY_BEATS``
     - RC
     - 0
     - bits 15:0, saturating
   * - 0x028
     - ``DEFECTS``
     - RO
     - 0
     - bits 11:0, defects of the last completed pass
   * - 0x02C
     - ``CLUSTERS``
     - RO
     - 0
     - bits 11:0, clusters of the last completed pass
   * - 0x030
     - ``RUNS``
     - RO
     - 0
     - bits 7:0, runs ended since the compute reset, wrapping
   * - 0x034
     - ``ANALYSIS_CYCLES``
     - RO
     - 0
     - bits 15:0, clk cycles from the transfer of the run's last beat (or
       the cycle of its abort) to the transfer of its summary record,
       saturating; it counts during the analysis state and holds its value
       between passes

RO registers ignore writes and answer them with ``apb_pslverr``. RC counters
are cleared by a write of any value. A write of 0 to ``LOG2_FRAMES`` stores 1,
and a write of 9 to 15 stores 8. Field bits not listed read as 0. An address
not in the table answers with ``apb_pslverr``, reads 0 and has no effect.
``ARM`` and ``ABORT`` in one write act as ``ABORT`` alone.

APB transfers
-------------

Every transfer has a setup phase and at least one wait state. The block
answers with ``apb_pready`` high for one cycle together with ``apb_prdata``
and ``apb_pslverr``, and holds ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` low between transfers. A transfer is
carried to the compute domain by a toggle request through a two-flop
synchronizer and answered by a toggle acknowledge, so it takes about eight
``pclk`` cycles. Transfers are taken one at a time in the order issued.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to ``CONFIG`` or a threshold during a run
     - stored at once and read back, used from the next ``ARM``
   * - counter increment in the cycle of its clearing write
     - the clear wins and the event is not counted
   * - ``ARM`` against a start of frame at the port
     - a frame whose first beat arrives after the ``ARM`` transfer has ended
       is captured; one that arrives during the transfer may or may not be
   * - ``ABORT`` against the last beat of the run
     - an ``ABORT`` transfer that ends before the last beat of frame N-1
       aborts the run; one that starts after it is ignored; in between either
       may occur, and the summary record says which
   * - ``ARM`` in armed, capture or analysis
     - ignored
   * - ``ABORT`` in idle, analysis or done
     - ignored
   * - frames during analysis
     - accepted at the port, not captured, counted as dropped
   * - back-pressure against capture
     - none: the result stream's back-pressure delays only the analysis pass

Resets
------

Each reset is asserted asynchronously in its own clock domain and released
through a two-flop reset synchronizer there. Each reset must be held low for at least
4 cycles of ``clk`` and 4 cycles of ``pclk`` (80 ns at the specified
frequencies), with both clocks running. An access may start in the first
``pclk`` cycle after ``presetn`` is released.

The request and acknowledge of the APB crossing are cleared by either reset, on
both sides, so the handshake always restarts from a matched state and no
access is repeated or invented. Each side clears them at once on the reset of
its own domain, and on the other domain's reset through a two-flop
synchronizer, just after the second or third rising edge of its own clock
after that reset falls. Each reset reaches the other domain only through that
synchronizer, so no register of one domain sees its inputs change between its
clock edges when the other domain alone is reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Compute side
     - APB side
   * - ``rst_n`` alone
     - run state, registers, counters, FIFOs and the result stream are
       cleared; ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
       assertion until the domain leaves reset, at most 3 ``clk`` cycles
       after release
     - counting the rising edges of ``pclk`` after ``rst_n`` falls, an access
       whose ``apb_pready`` is high at the first, second or third edge ends as
       the block answered it; at the fourth, with ``apb_pslverr``, or as
       answered where ``rst_n`` fell within the setup time of the first edge.
       Every access not answered by then, and every access whose setup phase
       is sampled after the fall or while the compute domain is in reset,
       ends with ``apb_pslverr`` and has no effect: what the compute side
       carried out of it before the fall is cleared by the reset
   * - ``presetn`` alone
     - registers and the run are kept. Counting the rising edges of ``clk``
       after ``presetn`` falls, a write that the compute side carries out at
       the first or second edge takes effect, one at the third may, and none
       later, so a transfer that was in progress may or may not have taken
       effect
     - the bridge is cleared, ``apb_pready`` is low
   * - both
     - as for ``rst_n``
     - as for ``presetn``

Counting the rising edges of ``pclk`` after ``rst_n`` rises, a transfer whose
setup phase is sampled at the first ends with ``apb_pslverr``, one sampled at
the second may be carried out (it ends with ``apb_pslverr`` where the
synchronizer's first stage misses the rise), and one sampled at the third or
later is carried out normally.

Test modes
----------

In use, ``test_mode`` and ``scan_en`` are held low. In scan shift, both are
high and both clocks run at 25 MHz. ``scan_en`` opens every clock gate and
``test_mode`` drives every flop's reset straight from its reset port. There
are eight chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk``
and chain 7 on ``pclk``. The resets must be held high during shift.
