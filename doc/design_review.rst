========================
Auburn-TAU design review
========================

The architecture plan was reviewed against the requirements before design work.
Three reviews worked concrete cases through it: ordinary operation, limits,
errors and mode changes, and budgets. Their fourteen findings are R1 to R14. A
second review of the plan added four cases, S1 to S4. Each row gives the failing
case, its severity, what the design does now, and the run or check that covers
it. Bench runs are named by ``+test=NAME``. Checks of later work that do not
exist yet are marked "not built yet", and a part of a case that no run covers
yet is named in its row.

-------------
1  Findings
-------------

The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The output path had no storage. A beat popped from a slice reached the
       port about six cycles later with only two registers to hold it, which
       gave 0.57 cells a cycle or lost beats when ``m_axis_tready`` fell for one
       cycle.
     - high
     - A 16-beat output queue in the top behind the clamps. Credits count every
       beat in flight, and the slices keep no queue.
     - ``+test=workload``, ``+test=stalls``
   * - R2
     - The stage table gave the bank read no clock edge, so the output register
       loaded at edge 14 against the limit of 13.
     - high
     - The bank read is stage 4. The clamp moved in front of the return
       register and the bypass multiplexer in front of the port register. Since
       C3 the blend product and its sum share stage 10, and a beat enters the
       output queue or port register at e12.
     - latency assertions in the RTL (``tau_output``) on every beat of every
       bench run, including beats issued as two cells (every aligned beat at
       ``LANES`` = 4) and the first beats after the resets of ``+test=reset``,
       and the per-cell probe ``tb/latency/latency.sh``
   * - R3
     - The return register sat ahead of the clamp, so about 260 always-on flops
       sampled slice nets while the slices were off.
     - high
     - AND clamps sit on the slice output pins, and the return register takes
       the clamped value.
     - ``scripts/check_floorplan.tcl`` (each slice output pin loads one clamp
       gate only), four-state power-cycle simulation
       (``scripts/power_cycle/power_cycle.sh``, run on routed top-r4 with
       slice-r4, brown-out included)
   * - R4
     - After a one-frame bypass (about 17 us) power-good could still be high
       when the request rose again. The slices were then reset and unclamped,
       and the late fall of the rail leaked unknowns.
     - high
     - Four-phase handshake. After the request falls the sequencer waits for
       power-good low, it resets the slices only on a rise seen after the
       request rose, and after ``rst_n`` the request is low and the clamps are
       closed.
     - ``+test=power`` (power-good lagging by more than a frame, the request
       never raised on a stale power-good), ``+test=reset`` (an aligning packet
       in the first cycle after ``rst_n``), four-state power-cycle simulation
       (``scripts/power_cycle/power_cycle.sh``, run on routed top-r4 with
       slice-r4, brown-out included)
   * - R5
     - A change of grid from 96 to 192 read cells of the old map as if they
       matched, and three quarters of the frame blended wrong cells.
     - high
     - A change of grid size invalidates the history.
     - ``+test=grids``
   * - R6
     - With the identity pose the last row and column were always masked,
       because their zero-weight taps lay off the map.
     - high
     - Only a nonzero-weight tap off the map masks a sample. Zero-weight taps
       are moved onto the map.
     - ``+test=identity`` (blend flags of the last row and column)
   * - R7
     - Reads outstanding at ``rst_n`` came back as answers to new bursts, and an
       error response was blended as data.
     - medium
     - ``rst_n`` also resets the interconnect side of the AXI port. A row whose
       fill returned an error is masked and sets ``status_error``.
     - ``+test=reset`` (``rst_n`` with 16 bursts outstanding), ``+test=axi_error``
   * - R8
     - Fill writes starved, because a run of pairs reads both column parities
       and every fill beat needs one of each. A cycle model gave 1.21 cells a
       cycle at 5 degrees with two-entry queues, and less at 0 degrees.
     - medium
     - A write queue of 6 entries for each bank in the slice, counts in the top,
       up to eight writes a cycle, and issue held for a cycle when a queue is
       full. The throughput model tracks every bank and chose the depth.
     - throughput model (``model/tau_cycle.py``), ``+test=workload`` and
       ``+test=zero_deg`` with the bench's frame-duration check, frame 0x705
       of ``+test=identity`` (full write queues at 4 lanes)
   * - R9
     - ``LANES`` of 6 or 7 could not reach the scaled goal, because a pipeline
       that never stalls issues whole cells and peaks at 1.0 cell a cycle.
     - medium
     - ``LANES`` is 4 or 8, and 4 after the first synthesis. Latency counts
       from the issue of a beat's last cell.
     - ``+test=workload`` at 4 lanes and at 8, throughput model at both
       values, first synthesis of the slice at both (run record "First
       synthesis and the choice of LANES")
   * - R10
     - The queue SRAMs stand 33.6 um tall with pins and stripes in M4, so they
       did not fit a 30 um band.
     - medium
     - A band of about 42 um and a die of about 520 x 140 um. The floorplan
       has a die of 520.668 x 140.4 um with a band of 50.8 um, after a die
       133.92 um tall overflowed in global routing under the SRAMs.
     - top flow through global placement (an illegal macro fails),
       ``scripts/check_floorplan.tcl`` (macro orientation)
   * - R11
     - Two VDD_SW bumps a slice at 15 to 20 mA each gave 2.3% to 4% of drop,
       above the top's share of 2.0%.
     - medium
     - A bump map for each slice copy, straps under each bump sized for its
       current, and a split moved from a measured run with the total kept at
       2.4%.
     - ``signoff`` ir at both levels with the specified SRAM power (stand-in
       configurations, since the command refuses the limits' negative SRAM
       offsets) and the total per rail (``scripts/ir_total.py``), run on
       top-r4 and slice-r4: 1.967% at the top and 2.149% in total on VSS,
       the worst rail
   * - R12
     - The outline was sized from synthesis area, and the growth of 8 to 24%
       through scan, tree and repair put the routed slice at 56 to 60%.
     - medium
     - Slice of about 120 x 86 um at a planned 54%, 120.096 x 86.4 um in the
       first floorplan. The outline joins the limits from measured area at RTL
       freeze.
     - ``scripts/check_floorplan.tcl`` (utilization), ``signoff`` placement
   * - R13
     - ``pwr_sw_req`` came from a scan flop and toggled during shift, which
       could drop VDD_SW under test.
     - medium
     - ``test_mode`` forces ``pwr_sw_req`` high.
     - bench port rule in every run (``test_mode`` held in ``+test=power``),
       scan shift simulation (``scripts/scan_shift/scan_shift.sh``, run on
       routed top-r4 with slice-r4, ``pwr_sw_req`` high throughout)
   * - R14
     - No logic between pin and flop is possible on ``m_axis_tready`` and
       ``m_axi_arready``, because the port register must hold while ready is
       low.
     - medium
     - Ready inputs drive the load enable of their port register, within the
       port budget.
     - ``signoff`` sdc, slack and clocks, ``+test=stalls``
   * - S1
     - A supply fault while aligning sent clamped zeros out as valid data.
       Nothing lowered the request or reset the slices, so a later power-up
       waited for a rise of a power-good that was already high, and the bypass
       packet that could recover it was held.
     - high
     - Beats in flight and the rest of the frame take the bypass path, and the
       request falls. The sequencer waits for power-good low and then runs a
       full power-up, in which the slices are reset and the top's fill state and
       write-queue counts are cleared.
     - ``+test=fault`` (the rest of the frame on the bypass path, the request
       dropped, a full power-up with traffic flowing, faults around the take of
       an aligned frame and in RESET). A fault in DRAIN has no run yet.
   * - S2
     - Packets held during a long power-up broke framing (a 48 x 48 frame
       counted as 96 x 96) or gave later frames old poses and bases. Stalling
       the input instead stopped bypass, and a bypass packet could not cancel
       the power-up.
     - high
     - Packets are never held. Each packet's settings apply to its own frame in
       input order, only the sequencer's wish follows the newest bypass flag,
       and a bypass flag cancels a power-up that waits for power-good.
     - ``+test=power`` (a bypass frame and an aligning packet during a
       power-down, new grids and poses committed while the request waits for
       power-good, and a bypass packet that cancels that wait),
       ``+test=fault`` (a frame flowing through a power-up)
   * - S3
     - After ``rst_n`` alone with 16 bursts outstanding, the old read data were
       taken as the first new fills and later blended without error. A memory
       model that resets with the block hides the fault.
     - high
     - The same case as R7, whose fix the plan's text had not carried. ``rst_n``
       is the reset of the AXI port and of its interconnect side, which the
       integration notes require. The bench resets its memory model with
       ``rst_n`` as that rule states, and checks the first blended frame.
     - ``+test=reset`` (reset mid-burst)
   * - S4
     - Under output backpressure a packet sent early in frame N+1 replaced the
       pending settings of that same frame, because the issue side had not yet
       reached its start.
     - high
     - Settings are latched with the first input beat of each frame and carried
       to the issue side in a second register set. The input stalls when both
       sets are occupied, which legal frames cannot reach.
     - ``+test=stalls`` (packets sent early under backpressure)

--------------------------------------
2  Later architecture changes
--------------------------------------

The later architecture changes (fractions on the issue bus with separable
lanes, four lanes with one cell an issue, and write queues of six entries) were
reviewed in the same way. Its three findings, C1 to C3, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - History survived a power-down. A frame taken in the first cycle of ON
       after a bypass period was blended with the prior map of an earlier
       power-up.
     - high
     - History is cleared in every cycle in which the slices are not on.
     - ``+test=bypass`` (aligning frames sent 5 to 9 cycles after power-good
       rises, of which the 7-cycle one is taken in the first cycle of ON),
       which failed on the earlier RTL
   * - C2
     - The issue side and the rest of the top sampled the alignment of a frame
       a cycle apart. A bypass packet that committed in the cycle of the take
       ended the drain inside an aligned frame, and a take in the last cycle
       of RESET could leave the history of the top marked valid.
     - medium
     - The top takes the alignment and history of each frame from the latch
       of the issue side, valid with the take.
     - ``+test=bypass`` (bypass packets sent after 125, 126 and 127 beats of
       an aligned frame), which failed on the earlier RTL. The take in the
       last cycle of RESET is shown only by a directed probe, and no bench run
       covers it.
   * - C3
     - At four lanes the first cell of a beat reaches the output 13 cycles
       after its own issue plus the wait for the second cell. That wait is at
       least one cycle, and longer while a full write queue holds the second
       cell. The plan's bound of 13 cycles counted from each cell's own issue
       is therefore not met for the first cell.
     - low
     - The blend register is removed, so the blend product and its sum share
       stage 10, and a full write queue holds only the first cell of a beat.
       Every cell enters the output queue or port register at most 12 edges
       after its own issue, 13 cycles from issue to output.
     - RTL assertions ``issue_to_output`` and ``first_issue_to_output``
       (``tau_output``) on every beat of every bench run, and the per-cell
       probe ``tb/latency/latency.sh`` (every cell of the twelve runs, first
       cells 13 cycles, second cells 12). With the old arbiter rule put back,
       ``first_issue_to_output`` fails in ``+test=identity``.

--------------------------------------
3  Review of the shortened pipeline
--------------------------------------

The removal of the blend register and the change to the arbiter's hold (C3)
were reviewed in the same way by a review that had no part in them. It worked
first and second cells, split pairs at ``LANES`` = 8, the first pair after
reset, backpressure, full write queues at depths of two and six, the output
credit loop and the order of clamp, return register and bypass multiplexer,
and found no fault in the RTL. Its findings on the documents and the cycle
model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The interface said that no first cell of a beat issues while a queue is
       full. The RTL issues the first cell of a beat that reads no bank, and
       every beat on the bypass path.
     - low
     - The interface and section 10 of the specification say so.
     - document fix
   * - D2
     - The interface and section 11 said that a beat reaches the output port
       register 12 edges after the issue of cell x. With ``m_axis_tready`` low
       or beats already queued it reaches the port later.
     - low
     - Both say that the beat enters the output queue, or the port register
       when the queue is empty, at e12.
     - ``+test=stalls`` with the RTL assertions, which check entry at e12
   * - D3
     - The cycle model checks only cell x's row before the first issue of a
       split beat, where the RTL waits for the rows of both cells. At
       ``LANES`` = 8 and six-entry queues the model then holds a second cell
       for fills 12 times in 41,738 cycles of the workload, which the RTL
       never does. At ``LANES`` = 4 it occurs in every case but workload and
       zero_deg (10 to 401 times a case), where cell x reads no bank.
     - low
     - The first slot of a split beat carries the higher row of the two
       cells, and the model waits on a slot's row whether or not the slot
       reads. The earlier attempt waited only in slots that read, so a
       first cell that read nothing let its second cell read a row not yet
       written. The bench's case files were written again from the model
       (frame durations moved by 1 to 5 cycles in 9 of 12 cases).
     - the model's own check, which stops a run when a second cell would
       wait for fills, and its read-before-write check
   * - D4
     - The cycle model holds every first issue while a write queue is full,
       also for a beat that reads no bank, which the RTL and section 10 do
       not hold.
     - low
     - Open.
     - none yet
   * - D5
     - The cycle model sees a row's fill in the cycle that it completes,
       while the RTL registers the row check (``cand_rows_ok``) and sees it
       one cycle later.
     - low
     - Open. The bench allows 2% between a frame's duration in the RTL and
       in the model.
     - none yet
