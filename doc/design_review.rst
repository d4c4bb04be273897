Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pins against the floorplan, budgets across boundaries and corners, the
clock and power plans, and the hazards of the design. Each finding below was
shown with a failing case and fixed in the plan (see Design). A second review
of the labeler and the resets found SR-1 and SR-2. SR-3 and SR-4 are faults
of the RTL, each with the case that shows it and the check that fails on the
RTL without its fix. Runs of the testbench are
named by their plusargs (``test`` and ``seed``) and exist in the testbench now.
Runs of the flow that do not exist yet are marked planned.

.. list-table::
   :header-rows: 1
   :widths: 12 34 9 25 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1 registered ``m_axis_tready`` duplicates or loses records
     - With ``tready`` registered at its pin the block learns a cycle late
       whether a record was taken. After ``tready`` low then high, the record
       taken is presented again. Assuming acceptance instead loses refused
       records, and halving the rate to stay legal takes the pass to about
       643 cycles.
     - high
     - ``m_axis_tready`` alone has no pin register and drives the output
       register's load enable and the FIFO pop through buffers, within 4.46
       ns.
     - ``test=backpressure,seed=1``, and the ``m_axis_tready`` path in the
       placed timing report (run 3, +2.02 ns at the slow corner)
   * - PR-2 32 labels cannot hold the provisional labels before a merge
     - 31 singles in row 1 (columns 1, 3, ... 61), row 3 at columns 1 and 5,
       row 4 at columns 2 to 4 joining both. The pixel at (3, 5) needs a 33rd
       label. The result should be 36 defects and 32 clusters, the last of 5
       pixels over columns 1 to 5, but 4 pixels over columns 1 to 4 and a
       false overflow are reported. A V after 31 singles fails alike, and a
       comb needs 47 live labels.
     - high
     - Labels are freed on merge, and only open clusters hold one (at most
       31 across 62 columns, in 32 slots). Closed clusters move to a store of
       32 records ranked by first pixel, sent at the end in that order.
       Further clusters are counted.
     - ``test=labels``
   * - PR-3 pausing reads by FIFO reservation misses 640 cycles or costs
       8,000 cells
     - A read can yield four defect records and a row record about 15 cycles
       after issue. Reserving that space in a 16-entry FIFO allows about four
       reads in flight, and 512 reads take about 1,900 cycles with no defect
       at all. Avoiding this needs about 106 entries (6,800 flops). The
       labeler FIFO has the same problem.
     - high
     - A registered stall holds every analysis stage through its clock gate
       and drops the SRAM read enables. The read data stays on the SRAM
       outputs. The result FIFO holds 16 records in four rows of four, and
       the stall is raised at three rows in use. Contrary to the plan, the
       stall does fire in the PR-4 worst case, but costs no output cycle.
     - ``test=backpressure,seed=1``, ``test=defects``, and
       ``FIGURE analysis_cycles`` of ``test=workload``
   * - PR-4 the worst pass time is 621 cycles and needs a labeler rate
     - 47 defects in 16 groups in row 30 and 16 single defects elsewhere
       (63 defects, 32 clusters). Row 30's flags arrive from cycle 517 and
       about 104 records follow. The pass ends near 621, not 605. A
       labeler that retires a pixel every second cycle ends near 644.
     - medium
     - The labeler takes one pixel a cycle, merges included. The worst case
       is stated as about 621 cycles.
     - ``test=workload`` (this pattern, ``FIGURE analysis_cycles`` held to
       640 and ``FIGURE capture_stall_cycles`` to 0)
   * - PR-5 cell area and outline underestimated
     - Storage, lane, port and label flops alone come to about 5,400 scan
       flops at 63.5 um\ :sup:`2`, so cells need about 0.7 mm\ :sup:`2`, not
       0.55. The earlier 3,440 x 985 um core would then sit at 57%, and the
       3.5:1 ratio had been applied to the core instead of the die.
     - medium
     - Area derived from flop counts (0.69 mm\ :sup:`2`, core about 3,620 x
       1,005 um, die about 3,660 x 1,046 um). The first synthesis fixes the
       figure, and the ratio applies to the die.
     - first synthesis run record (28,320 cells, 9,774 flops), and the
       floorplan check of utilization and aspect (``make check-floorplan``)
   * - window compare in one stage
     - The eight-neighbour sum and the compare take about 7 ns at the slow
       corner in one stage.
     - observation
     - Two pipeline stages.
     - ``test=extremes`` (N = 2 and 256, pixels 0 and 4095), and the placed
       timing report (run 3, window stages +1.51 ns)
   * - SRAM input hold
     - At the fast corner the SRAM inputs need about 0.7 ns of added delay on
       about 400 nets.
     - observation
     - Listed in the timing budgets, repaired with a 0.1 ns hold margin.
     - fast-corner hold repair in the flow and the ECO stage (run 9, hold
       +0.036 ns at the fast corner in sign-off)
   * - half-rate power
     - Half-rate capture is estimated at about 59% of full rate against the
       60% limit.
     - observation
     - Leaf gates held beside each lane's root gate, SRAM port clocks gated
       by their own access, valid chains gated. The target is still missed
       (65.7% in run 8) and stands as an open item.
     - activity of ``test=workload``, and the half-rate ratio of
       ``make check-power`` (runs 7 and 8)
   * - SR-1 labels run out with more than 64 clusters
     - Row 1 at columns 1, 3, ... 61, with column 1 continuing to row 7 as
       cluster A. Row 3 has singles at columns 3, 5, ... 61 and row 5 at 3,
       5 and 7. A and 63 closed clusters hold all 64 labels, so (7, 3) needs
       a 65th. Without one the pixel is lost from the counts, and from
       cluster A when a later pixel such as (8, 2) joins the two.
     - high
     - While more than 32 closed clusters are held, the one with the latest
       first pixel is counted and dropped, which frees its place. It cannot
       be among the first 32 records. The labeler keeps this rule in its
       32-record store.
     - ``test=labels`` (this case), ``test=defects``
   * - SR-2 a reset of one domain replays the last APB write or starts a
       phantom access
     - After an odd number of accesses both toggles are 1. ``rst_n`` alone
       clears the compute side, which then sees a request and repeats the
       last write. ``presetn`` alone drops the request toggle, which the
       compute side takes for a new access.
     - high
     - Either reset clears both ends of the handshake but not the
       configuration registers: each end at once on its own domain's reset,
       and on the other's through a two-flop synchronizer (SR-4). The bridge
       answers with ``apb_pslverr`` while the handshake is in reset.
     - ``test=resets,seed=3`` (each reset alone, minimum length, each cycle
       of a transfer, odd number of accesses then one reset),
       ``test=registers``
   * - SR-3 two malformed frames at one beat are counted a cycle apart
     - A beat with ``s_axis_tuser`` and ``s_axis_tlast`` high cuts a clean
       runt and starts a frame whose ``s_axis_tlast`` is wrong. Counted one
       a cycle after the other, a clear or a read of ``FRAMES_MALFORMED``
       that meets the beat finds 1.
     - medium
     - The capture sends a second pulse for that case in the same cycle and
       the counter adds 2, saturating.
     - ``test=framing`` (a clear and a read swept against the beat); the
       sign-off command plants the earlier count again as a fault
   * - SR-4 a reset of one domain alone corrupts the access it meets
     - ``presetn`` falls just before the ``clk`` edge of a write's execute
       cycle: the handshake reset clears ``execute`` between edges, and a
       counter, a configuration register or ``ARM`` takes a mix of old and
       new inputs. ``rst_n`` falls just before the ``pclk`` edge of an
       answer: ``apb_pslverr`` and ``apb_prdata`` change inside its setup
       window, up to an OKAY answer with wrong data.
     - high
     - Each domain's end of the handshake sees the other domain's reset
       only through a two-flop synchronizer behind its wrapper, at its own
       clock edge, and the bridge ends the access on that synchronizer's
       output. No register outside the synchronizer wrappers samples a reset
       port.
     - ``make check-reset-domains``: no input of one domain takes through
       logic a flop of the other domain's asynchronous reset, and none
       outside the synchronizer wrappers an asynchronous input port; it fails
       on the RTL of either earlier fix (18 inputs for the handshake reset
       cleared in both domains at once, one for a flop that samples
       ``rst_n`` in the bridge), each of which the sign-off command plants as
       a fault. The crossing check verifies every crossing of ``rst_n``.
       ``make reset-edges`` holds the APB answer around the compute reset to
       Interface, Resets

The other runs of the testbench cover the rest of the interface:
``test=framing`` (malformed and runt frames, stray beats),
``test=random,seed=5`` and ``test=random,seed=6``. ``test=workload`` also gives
the full-rate, half-rate and idle activity for the power figures, and
``test=defects`` covers images with 64 or more defects and more than 32
clusters.
