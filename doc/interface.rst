====================
Auburn-TAU interface
====================

---------------------
1  Ports of tau_top
---------------------

Every functional port of ``tau_top`` is synchronous to ``clk_core`` and
registered, apart from the exceptions named in the specification (section 16.8).
Transfers on the streams and on the AXI channels take place at an edge where
valid and ready are both high. An output with a reset value takes it at the
first clock edge that samples ``rst_n`` low and keeps it at every edge while
``rst_n`` stays low (section 6.1). Payload outputs have meaning only while their
valid is high. ``m_axis_tdata`` is not reset.

1.1  Streams
~~~~~~~~~~~~

The stream ports are listed below. The input is on the west edge and the output
on the east edge.

=================  ===  =====  ========  =====  ==============================================================
Name               Dir  Width  Clock     Reset  Meaning
=================  ===  =====  ========  =====  ==============================================================
``s_axis_tdata``   in   256    clk_core  none   two cells of one group (data beat) or packet fields
``s_axis_tvalid``  in   1      clk_core  none   beat offered
``s_axis_tready``  out  1      clk_core  0      beat accepted
``s_axis_tlast``   in   1      clk_core  none   ends a packet, ignored on data beats
``s_axis_tuser``   in   1      clk_core  none   1 for a packet beat, 0 for a data beat
``m_axis_tdata``   out  256    clk_core  none   output beat, same layout as the input
``m_axis_tvalid``  out  1      clk_core  0      beat offered
``m_axis_tready``  in   1      clk_core  none   beat accepted, drives the load enable of the port register
``m_axis_tlast``   out  1      clk_core  0      last beat of a frame
``m_axis_tuser``   out  4      clk_core  0      flags of the beat (section 1.4)
=================  ===  =====  ========  =====  ==============================================================

1.2  AXI read master
~~~~~~~~~~~~~~~~~~~~

The AXI4 read master is listed below. It sits in the middle of the north edge.
The port has no ID, lock, cache, protection or QoS signals, and the SoC ties
them to their defaults at the interconnect.

=================  ===  =====  ========  =====  ==============================================================
Name               Dir  Width  Clock     Reset  Meaning
=================  ===  =====  ========  =====  ==============================================================
``m_axi_araddr``   out  40     clk_core  0      burst byte address, a multiple of 32
``m_axi_arlen``    out  8      clk_core  0      beats minus one, at most 16
``m_axi_arsize``   out  3      clk_core  5      constant 5, beats of 32 bytes
``m_axi_arburst``  out  2      clk_core  1      constant 1, INCR
``m_axi_arvalid``  out  1      clk_core  0      address offered
``m_axi_arready``  in   1      clk_core  none   address accepted, drives the load enable of the port register
``m_axi_rdata``    in   256    clk_core  none   two prior cells of one row and group plane
``m_axi_rresp``    in   2      clk_core  none   any value but 0 (OKAY) marks the window row errored
``m_axi_rlast``    in   1      clk_core  none   last beat of a burst
``m_axi_rvalid``   in   1      clk_core  none   read beat offered
``m_axi_rready``   out  1      clk_core  0      read beat accepted, can also be high while no burst is outstanding
=================  ===  =====  ========  =====  ==============================================================

1.3  Power, status, test, clock and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remaining ports are listed below. They sit on the north edge.

================  ===  =====  ==========  =====  ================================================================
Name              Dir  Width  Clock       Reset  Meaning
================  ===  =====  ==========  =====  ================================================================
``clk_core``      in   1                  none   909 ps in align and bypass, ``clk_shift`` of 10 ns in shift
``rst_n``         in   1      clk_core    none   synchronous reset, active low, also of the AXI port's interconnect side
``pwr_sw_req``    out  1      clk_core    0      VDD_SW wanted, forced to 1 while ``test_mode`` is high
``pwr_sw_good``   in   1      async       none   VDD_SW within tolerance, through a two-flop synchronizer
``status_error``  out  1      clk_core    0      sticky AXI error or supply fault, cleared by the commit of a packet
``scan_en``       in   1      clk_shift   none   scan shift enable, low in align and bypass
``test_mode``     in   1      static      none   high for every scan test, low in align and bypass
``scan_in``       in   20     clk_shift   none   chain inputs, bits 3:0 top, bits 4k+7:4k+4 ``u_slice<k>``
``scan_out``      out  20     clk_shift   none   chain outputs, same assignment, slice bits through their clamps
================  ===  =====  ==========  =====  ================================================================

1.4  Output flags
~~~~~~~~~~~~~~~~~

``m_axis_tuser`` carries the flags below on each output beat.

====  ==================================================================================
Bit   Meaning
====  ==================================================================================
0     first beat of a frame
1     cell x (``tdata[127:0]``) was blended with history
2     cell x+1 (``tdata[255:128]``) was blended with history
3     the block's footprint did not fit and the block is masked whole, set only in aligned frames with valid history, also on the rest of a frame that a supply fault cut
====  ==================================================================================

A cell whose flag is clear leaves with its input bytes unchanged. In a bypass
frame bits 1 to 3 are clear on all beats.

-----------------------
2  Ports of tau_slice
-----------------------

All slice ports lie on the north edge and are driven by, or read by, the top.
Widths are given for ``LANES`` = 4, where ``CELLS`` = 1 and ``TAPS`` = 4, and the
lanes carry the cell issued in that cycle (cell x at a beat's first issue, cell
x+1 at its second). The inputs are registered at e3 (``issue_``, ``fill_``) or
e8 (``current_``), and ``result_data`` leaves the e10 register. While the slice
is off, in reset, or without a command, the top holds ``issue_read``,
``issue_write``, ``issue_blend`` and ``fill_valid`` low, and the slice then
ignores its other inputs.

===================  ===  =====  ==========  ==========  =========================================================================
Name                 Dir  Width  Clock       Reset       Meaning
===================  ===  =====  ==========  ==========  =========================================================================
``clk_core``         in   1                  none        clock from the slice clock gate in the top
``rst_n``            in   1      clk_core    none        slice reset from the power sequencer, active low, registered at the pin
``issue_read``       in   8      clk_core    0           bank b is read this cycle (bit b)
``issue_write``      in   8      clk_core    0           bank b writes the head of its write queue this cycle (bit b)
``issue_addr``       in   64     clk_core    none        read word of bank b at [8b+7:8b]
``issue_select``     in   12     clk_core    none        bank of tap t at [3t+2:3t], for cell t/4 and tap t mod 4
``issue_fraction``   in   12     clk_core    none        fractions of cell c, fx at [12c+5:12c] and fy at [12c+11:12c+6]
``issue_blend``      in   1      clk_core    0           cell c is blended, else out = cur (bit c)
``fill_valid``       in   2      clk_core    0           fill cell j is pushed, j = 0 for the even prior column (bit j)
``fill_bank``        in   6      clk_core    none        bank of fill cell j at [3j+2:3j]
``fill_word``        in   16     clk_core    none        word of fill cell j at [8j+7:8j]
``fill_data``        in   64     clk_core    none        the slice's four channels of fill cell j at [32j+31:32j]
``current_data``     in   32     clk_core    none        channel j of cell c (slice channel 4k+j) at [32c+8j+7:32c+8j]
``current_weight``   in   8      clk_core    none        beta of the frame
``result_data``      out  32     clk_core    none        same layout as ``current_data``, from the output register
``scan_en``          in   1      clk_shift   none        scan shift enable
``scan_in``          in   4      clk_shift   none        chain inputs
``scan_out``         out  4      clk_shift   none        chain outputs, tied to 0 in the RTL before scan insertion
===================  ===  =====  ==========  ==========  =========================================================================

At ``LANES`` = 8 both cells of a pair are carried at once (cell x as c = 0), and
the widths of ``issue_select``, ``issue_fraction``, ``issue_blend``,
``current_data`` and ``result_data`` are 24, 24, 2, 64 and 64. The reset values of the inputs are those the top drives during the slice reset.
The top takes ``result_data`` only for the beats that it issued, and clamps it
to zero while the clamps are closed. A cell whose blend flag is low returns its
current features, so an unread bank never reaches it.

The slice has no valid and does not stall. The top does not send a read and a
write to one bank in one cycle, and pops a write queue only when the entry is
there. A fill cell sent at top edge t may be popped by a command issued at top
edge t+1 or later. A push is written into the queue at e4 from the e3 fill
register, and the head that a pop selects drives the SRAM at e4.

---------------
3  Registers
---------------

The block has no register bus. The configuration packet in the input stream is
its register interface, and ``status_error`` is its only status. The fields
below are written by a packet and take effect per frame in input order
(specification, section 4.3). None has a value after ``rst_n``, because data
beats are dropped until the first packet commits.

==========  ====  ===========  =====  =================================  ===============================================
Register    Beat  Bits         Width  Format                             Use
==========  ====  ===========  =====  =================================  ===============================================
a_xx        0     [17:0]       18     signed, 16 fraction bits           transform, prior x per output x
a_xy        0     [35:18]      18     signed, 16 fraction bits           transform, prior x per output y
a_yx        0     [53:36]      18     signed, 16 fraction bits           transform, prior y per output x
a_yy        0     [71:54]      18     signed, 16 fraction bits           transform, prior y per output y
t_x         0     [97:72]      26     signed, 16 fraction bits           prior x of output cell (0, 0)
t_y         0     [123:98]     26     signed, 16 fraction bits           prior y of output cell (0, 0)
beta        0     [131:124]    8      unsigned, 1/256                    weight of history in the blend
WB          0     [135:132]    4      unsigned, 1 to 8                   grid width in blocks of 24 cells
HB          0     [139:136]    4      unsigned, 1 to 8                   grid height in blocks of 24 cells
bypass      0     [140]        1      bit                                1 asks for bypass, acts on the power sequencer at commit
base0       1     [39:0]       40     byte address, multiple of 32       prior-map plane of channels 0 to 15
base1       1     [79:40]      40     byte address, multiple of 32       prior-map plane of channels 16 to 31
base2       1     [119:80]     40     byte address, multiple of 32       prior-map plane of channels 32 to 47
base3       1     [159:120]    40     byte address, multiple of 32       prior-map plane of channels 48 to 63
pitch       1     [183:160]    24     bytes, multiple of 32, >= 16·W     row pitch of the prior map
==========  ====  ===========  =====  =================================  ===============================================

Bits not listed, and beats after the second, are ignored. A packet has at least
two beats, and no data beat is sent while a packet is open.

The settings pass through the three register sets below on their way to a frame.

==============  ==============================================  =============================================
Set             Loaded                                          Read by
==============  ==============================================  =============================================
committed       at the last beat of a packet                    the next frame start at the input
next            with the first data beat of a frame             the issue side when it starts that frame
issue           when the issue side starts a frame              transform, tap generator, prefetch, blend
==============  ==============================================  =============================================

``status_error`` is set by an errored read response or a supply fault and
cleared by the commit of a packet. When both happen in one cycle it stays set.

---------------------------------------
4  Requests on one address or resource
---------------------------------------

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The two cells of one beat on the slice path
     - At ``LANES`` = 4 they never issue together. Cell x issues first and cell
       x+1 in the next cycle, even while a write queue is full. The beat holds
       one credit, and cell x waits one cycle in the return register until cell
       x+1 arrives. The beat enters the output queue, or the output port
       register when the queue is empty, 12 edges after the issue of cell x
       and 11 after that of cell x+1.
   * - Both cells of a pair read the same bank and word (``LANES`` = 8)
     - One read is made, and both taps take its word.
   * - Both cells of a pair need different words of one bank (``LANES`` = 8)
     - Cell x issues now. Cell x+1 is held and issues alone in the next cycle.
       Credit, latency and return register as for the two issues at
       ``LANES`` = 4.
   * - Two taps of one sample in one bank
     - Cannot occur. The four taps of a sample always lie in four banks.
   * - A fill write and a read for one bank in one cycle
     - Never sent together. The read goes first and the write waits in the
       bank's write queue. When any queue is full, no first cell of a beat
       that reads a bank issues in that cycle, and every bank with a queued
       write that is not read writes. A beat that reads nothing, or a beat on
       the bypass path, still issues.
   * - A read of a word whose fill write is still queued
     - The read waits. A row is read only after all fill writes of it and of
       the rows before it have been issued, and a write issued at an earlier edge
       reaches the SRAM at an earlier edge, so the read returns the new word.
   * - The two cells of one fill beat
     - They lie in columns of different parity, so in different banks, and
       both are pushed in the same cycle.
   * - Writes into different banks in one cycle
     - Order free. Each bank has its own queue and port.
   * - A push and a pop of one write queue in one cycle
     - Both happen. The pop takes the head, which is an entry pushed at an
       earlier edge.
   * - A window row handed over while it is still being read
     - Cannot occur. Fills for pass p start only after pass p-2 has issued its
       last pair, and reads and writes reach each bank in the arbiter's order,
       so every read of the old window reaches the bank before the first write
       of the new one.
   * - Output credits at zero
     - No new beat issues. The second cell of a beat still issues, because its
       beat took its credit at the first issue. Input continues into
       the current-feature queue until it is full, and then ``s_axis_tready``
       falls.
   * - One entry of the current-feature queue written and read in one cycle
     - Never. An entry is readable only after it has been written, and is
       written again only after the last issue of its beat.
   * - A push and a pop of the output queue in one cycle
     - Both happen. An arriving beat passes straight to the port register when
       the queue is empty.
   * - A configuration packet among the data beats of a frame
     - The frame keeps the settings latched at its first beat. The packet
       applies to the next frame in input order. Its commit clears
       ``status_error`` and sets the sequencer's wish at once.
   * - Two packets between the same two frames
     - The later packet applies to the next frame.
   * - A bypass packet during a power-up
     - While the sequencer waits for power-good (UP), the request falls and the
       sequencer goes to DOWN without resetting or unclamping the slices. In
       RESET the reset completes, and the sequencer passes through ON and DRAIN
       to DOWN, unless a later packet has cleared the flag before ON. Frames keep their own settings in input order, and frames taken
       before ON pass through.
   * - A packet without bypass during a power-down
     - The power-down completes to OFF, and a new power-up follows.
   * - A rise of power-good and a bypass packet's commit in the same cycle of UP
     - The cancellation wins when the packet commits no later than G, the
       first edge that samples ``pwr_sw_good`` high. The request falls and the
       slices are neither reset nor unclamped. A later commit lets RESET
       complete.
   * - A supply fault and a wish to power down in the same cycle
     - The fault is handled (specification, section 13.5).
   * - ``status_error`` set and cleared in the same cycle
     - It stays set.
   * - An AXI error response
     - The window row of that burst is marked errored in its buffer, and
       ``status_error`` is set. The burst and the rest of the fill complete
       normally. Samples with a nonzero-weight tap in that row are masked. The
       mark is cleared when the buffer is taken for a new pass.
   * - Read data with no burst outstanding
     - Not expected. The interconnect side of the port is reset with
       ``rst_n``, so no response is owed after a reset. The outcome of such a
       response is not specified.
   * - Arrival order of read data
     - In the order of the bursts, because all bursts have the same ID.
   * - A row completed while four completed rows wait for their bank writes
     - The beat that completes it waits in the port register, and
       ``m_axi_rready`` stays low until the oldest of the four rows has all its
       writes issued (specification, section 9.3).
   * - A supply fault with bursts outstanding
     - The data still owed is taken and discarded, and an error response among
       it sets ``status_error``. No burst is sent until the slices are on again.
   * - The later passes of a faulted frame once the slices are on again
     - They are filled and written to the banks, and nothing reads the fills,
       because the rest of the frame issues on the bypass path (specification,
       section 13.5).

-----------------
5  Backpressure
-----------------

The outcome of backpressure on each port is given below. No port loses or
repeats a transfer under backpressure.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Port
     - Ready held low by
     - Outcome
   * - ``s_axis_``
     - the block, while the current-feature queue is full, while both
       settings sets are occupied (not reachable with legal frames), and while
       ``rst_n`` is low
     - The source holds its beat. Two port entries in front of the queue hold
       two more beats. Packets never wait for a power sequence.
   * - ``m_axis_``
     - the SoC, with ``m_axis_tready``
     - The port register holds its beat and the output queue fills. Issue stops
       when the 16 credits are taken, and output resumes at full rate when
       ready returns.
   * - ``m_axi_`` address
     - the interconnect, with ``m_axi_arready``
     - ``m_axi_arvalid`` and the address fields stay stable until accepted.
       Later bursts wait in order.
   * - ``m_axi_`` read data
     - the block, while the fill beat at the head cannot yet be sent to the
       write queues, while four completed rows wait for their bank writes, and
       while ``rst_n`` is low
     - The interconnect holds its beat. Fills resume in order.
   * - slice ports
     - nobody
     - The slice takes a command every cycle. All flow control is in the top.
   * - ``pwr_``
     - nobody
     - The handshake is on levels (specification, section 13.3).

-------------
6  Resets
-------------

6.1  Ports during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronous. It is registered once at its pin, so the units of the
top are reset at the edge after each edge that samples it low and leave reset
at the second edge that samples it high. The outputs below are registers that
also take ``rst_n`` itself. They take their reset values at the first edge that
samples ``rst_n`` low and keep them until their unit leaves reset. A transfer
can therefore complete at that first edge only, where both sides still show
their values from before it. The slices are reset from the edge after the first
edge that samples ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Output
     - Value
     - A transfer at the first edge that samples ``rst_n`` low
   * - ``s_axis_tready``
     - 0
     - A beat offered with ``s_axis_tready`` high is taken and dropped with the
       rest of the cut frame.
   * - ``m_axis_tvalid``
     - 0
     - A beat offered with ``m_axis_tready`` high leaves. It belongs to the cut
       frame.
   * - ``m_axi_arvalid``
     - 0
     - An address offered with ``m_axi_arready`` high is accepted by an
       interconnect that is reset at the same edge.
   * - ``m_axi_rready``
     - 0
     - A read beat offered with ``m_axi_rvalid`` high is taken and dropped.
   * - ``m_axis_tuser``, ``m_axis_tlast``, ``m_axi_araddr``, ``m_axi_arlen``
     - 0
     - No transfer of their own.
   * - ``pwr_sw_req``, ``status_error``
     - 0
     - Levels. ``pwr_sw_req`` stays high while ``test_mode`` is high.

6.2  First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first cycle after ``rst_n`` ends is the cycle that closes with the first
edge that samples ``rst_n`` high. An access in that cycle has the outcome below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Port
     - Outcome
   * - ``rst_n``
     - ``s_axis_``
     - ``s_axis_tready`` is low in that cycle and the next, and rises at the
       second edge that samples ``rst_n`` high. A beat offered in the first
       cycle is therefore taken two edges later. A packet beat is decoded, and
       a data beat is dropped because there are no settings yet.
   * - ``rst_n``
     - ``m_axis_``
     - ``m_axis_tvalid`` is low. The state of ``m_axis_tready`` has no effect.
   * - ``rst_n``
     - ``m_axi_``
     - ``m_axi_arvalid`` and ``m_axi_rready`` are low. No burst is sent before
       an aligned frame with valid history starts, and no read data is owed.
   * - ``rst_n``
     - ``pwr_sw_good``
     - The sequencer is in DOWN with the request low. A high power-good is
       waited out until it falls, and a low one moves the sequencer to OFF.
   * - slice reset
     - ``issue_``, ``fill_``, ``current_``
     - The slice takes a command at the first edge at which its reset is
       released, and the top may issue in the first cycle of ON.
   * - slice reset
     - ``result_data``
     - The top uses it only for beats issued after the reset, 10 edges after
       their issue. A write queue takes no push or pop in the first cycle
       after the reset.

6.3  Rest of a frame cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` drops the beats held in the input, the queues and the pipeline. The
output stops without ``m_axis_tlast``, and the SoC discards the partial frame.
Beats of the cut frame that arrive after the reset are accepted and dropped
until a packet commits, and the next data beat starts a frame.

A slice reset cannot cut an aligned frame, because it only runs during a
power-up. A supply fault cuts the aligned part of a frame. The beats in flight
then leave through the bypass path with their blend flags clear, the rest of the
frame passes through, and each beat leaves once.
