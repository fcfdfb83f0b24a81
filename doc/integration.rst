=================================
Auburn-TAU integration notes
=================================

--------------
1  The block
--------------

Auburn-TAU is the temporal alignment unit of the SoC's bird's-eye-view path. It
takes the current feature map as a stream, reads the previous frame's output
from memory over an AXI4 read port, and streams out the aligned and blended map.
It is delivered as two hardened levels. The top (``tau_top``) is always on, on
VDD_AON. The four slices (``tau_slice``, placed four times inside the top) are
on VDD_SW, which the board regulator switches off when the car runs without
temporal fusion. The top then passes the current features through. Ports,
registers and their outcomes are given in the interface document, and the
design in the specification.

The SoC connects the ports listed below.

========================  ========  ==================================================
Interface                 Edge      Connects to
========================  ========  ==================================================
``s_axis_``               west      upstream neighbor
``m_axis_``               east      downstream neighbor
``m_axi_``                north     NoC read port
``pwr_``                  north     board regulator of VDD_SW, through SoC logic
``status_error``          north     SoC status or interrupt logic
``scan_``, ``test_mode``  north     SoC test controller
``clk_core``              north     SoC clock root shared with encoder and fusion head
``rst_n``                 north     SoC reset controller
========================  ========  ==================================================

-------------------------
2  Clocks and resets
-------------------------

2.1  Clocks
~~~~~~~~~~~

``clk_core`` runs at 1.1 GHz (909 ps). Inside the block the clock reaches all
flops and SRAMs within 595 ps of the ``clk_core`` pin, with at most 100 ps of
skew across both levels. The SoC balances its own tree to the block's
pin-to-flop latency, which the block's Liberty view gives once it is built. Scan
shift uses the same pin at 100 MHz, asynchronous to ``clk_core``, in the shift
mode only. No port uses a divided clock. ``pwr_sw_good`` is the only
asynchronous input, and it is synchronized inside the block.

2.2  Resets
~~~~~~~~~~~

``rst_n`` is active low and synchronous to ``clk_core``. The SoC releases it
synchronously and keeps ``clk_core`` running while it is low, because the
flops of the block reset at a clock edge. Every ready and valid output of the
block goes low at the first edge that samples ``rst_n`` low and stays low while
it is low. A transfer can complete at that first edge only, and the block drops
what it takes there. ``rst_n`` is registered once inside the block, so
``s_axis_tready`` rises only at the second edge that samples it high. A reset of
one clock cycle is enough.

``rst_n`` is also the reset of the AXI read port. The SoC must reset the
interconnect side of that port with the same signal, so that no response is
owed to the block after the reset. An interconnect that cannot be reset with the
block must discard every outstanding response to this port before ``rst_n`` is
released. Otherwise old read data would be taken as fills of new bursts and
blended without any error.

After ``rst_n`` the block has no settings, drops data beats until a packet
commits, and drops the power request, so a reset while aligning costs a full
power cycle of VDD_SW. The output of a frame cut by the reset stops without
``m_axis_tlast``, and the SoC discards that partial frame. The host sends a
configuration packet before the next frame.

-----------------
3  Stream ports
-----------------

Both streams are AXI4-Stream with 256-bit data, two cells of 16 INT8 channels a
beat, ``s_axis_tuser`` of 1 bit and ``m_axis_tuser`` of 4 bits. Each carries at
most one beat a cycle (35.2 GB/s). Bypass frames pass at up to one beat a cycle.
With ``LANES`` = 4 aligned frames pass at one cell a cycle, half a beat
(17.6 GB/s). ``s_axis_tready`` falls only while the block's current-feature
queue is full or ``rst_n`` is low, and never for a power sequence.

The port budgets, taken from the mean clock arrival at the block's port
registers, are given below. They assume adjacent neighbors.

===================  ===========================  =============================
Ports                Delay outside the block      Driver and load in the SDC
===================  ===========================  =============================
``s_axis_`` inputs   364 ps of 909 ps             BUFx4, 5 fF
``m_axis_`` outputs  364 ps of 909 ps             BUFx4, 5 fF
===================  ===========================  =============================

The host must keep to the packet rules of the interface document. A packet has
at least two beats, and no data beat is sent while a packet is open. WB and HB
lie between 1 and 8, and bases and pitch are multiples of 32.

The SoC stores every output frame, aligned, masked or bypassed, as the prior map
of the next frame. Each group plane is row-major with 16 bytes a cell, and the
next packet points its bases and pitch at it. Two buffers alternate, because the
block reads the previous output while the next one is written. The block reads a
stored cell back at the earliest two passes (576 beats) after its beat was
issued. At most 17 beats (16 credits and the port register) lie between issue
and the port, so the beat left the block at least 559 beats before the read.
With ``LANES`` = 4 aligned beats issue one every two cycles, which gives at
least about 1.0 us. At 8 lanes it is about 0.5 us. This extreme case needs a
pose that maps the first block of a frame onto the last block of the previous
frame. With ordinary motion the distance is close to a frame. The SoC's write
path from ``m_axis_`` to memory must be shorter.

-------------------
4  AXI read port
-------------------

The read port is an AXI4 master with 40-bit addresses and 256-bit data. Its
bursts have the properties below.

=======================  =================================================
Property                 Value
=======================  =================================================
burst type               INCR, 32-byte beats (``arsize`` 5)
length                   1 to 17 beats
alignment                32 bytes, never across a 4 KB boundary
ID                       one, so data return in order
outstanding bursts       up to 16
errors                   any response but OKAY masks one window row
=======================  =================================================

The port has no ID, lock, cache, protection or QoS signals. The SoC ties them
at the interconnect to the AXI4 defaults, with ID 0. ``m_axi_rready`` may
fall while fill data cannot yet be taken, and while four completed rows wait
for their writes into the banks. The port is budgeted with 500 ps outside the
block, a BUFx4 driver and 10 fF of load, because the NoC port is distant.

On the sustained case the read data channel is busy for about 56% of the cycles
with ``LANES`` = 4, and for about 78% (about 28 GB/s) at the 8-lane goal. The
figures are derived in the specification (section 16.6) from the planned fill
traffic. The block's bench assumes 100 cycles from an address to its first data
beat and one beat a cycle after it.

----------------------------------------
5  Power handshake and the regulator
----------------------------------------

The block asks for VDD_SW with ``pwr_sw_req`` and learns that the rail is good
from ``pwr_sw_good``. The two follow a four-phase handshake. The host asks for
bypass through a packet's bypass flag, and the block drains, clamps the slices
and drops the request. A packet with the flag clear raises the request again.

The regulator, with whatever SoC logic sits between it and the block, has the
duties below:

* Raise ``pwr_sw_good`` only after ``pwr_sw_req`` has risen and VDD_SW is within
  its tolerance.
* Keep VDD_SW up while ``pwr_sw_req`` is high. If the rail leaves its tolerance
  while the request is high, drop ``pwr_sw_good`` at once. The block treats this
  as a supply fault, passes the current features through and sets
  ``status_error``.
* After ``pwr_sw_req`` falls, VDD_SW may be dropped, and ``pwr_sw_good`` must
  fall and stay low until the request rises again. The block does not raise the
  request again until it has seen power-good low, so a power-good left high
  holds the slices off.
* Keep every level of ``pwr_sw_good`` for at least two ``clk_core`` cycles, so
  that the synchronizer sees it.
* Keep VDD_SW up while ``test_mode`` is high. The block then holds the request
  high.

VDD_AON stays on whenever the block is used. The block reaches its aligned
state about 11 cycles after ``pwr_sw_good`` rises. A power-down waits for the
aligned frame in progress to leave the slices before the request falls. Frames
keep flowing, in bypass, through each sequence. After a supply fault the block
may go on reading the faulted frame's prior map once the power is back, until
that frame has passed, so the SoC keeps that map readable as for any frame.

------------------
6  Bump plan
------------------

The bumps are on a 50 um grid. VDD_SW bumps are placed only over the slices and
VDD_AON bumps over the top band along the north edge, with VSS between them.
Both rails are 0.7 V with a shared VSS. M8 and M9 of the top carry the mesh from
the bumps, which reaches the slices' M6 power pins through M7 vias.

The slices repeat every 130 um, so each of the four meets the bump grid at a
different offset and has its own bump pattern. Each slice is planned at 30 to
40 mA from two VDD_SW bumps, 15 to 20 mA a bump, and the straps under each bump
are sized for that. The static drop limit is 3% a rail at 1.25 times the
sustained-run power, shared between the levels as 2.0% in the top and 0.4% in
the slice at the workload's power. The bump map is delivered with the other
views.

-----------
7  Test
-----------

The block has 20 scan chains, four in the top and four in each slice, on
``scan_in[19:0]`` and ``scan_out[19:0]``. Bits 3:0 belong to the top and bits
4k+7 to 4k+4 to ``u_slice<k>``. No chain crosses the domain boundary. The test
controller holds ``test_mode`` high for all scan tests and shifts at 100 MHz
with ``scan_en``. In functional operation both are low.

------------------------
8  Hand-off views
------------------------

The flow builds the views below for the top and for the slice. The Makefile
builds them from the routed databases, and they are not committed.

==========  ==============================================================
View        Content
==========  ==============================================================
GDS         layout of the level
LEF         abstract with pins, blockages and power pins
Liberty     timing model of the level, with the clock pin's latency
netlist     final Verilog netlist
SPEF        parasitics extracted from the final layout
SDC         constraints of the modes align, bypass and shift
UPF         VDD_AON and VDD_SW domains, with no isolation, retention or
            switch cells
bump map    bump sites and nets of the top, a pattern for each slice copy
==========  ==============================================================

The SRAMs have a typical Liberty view only, so the timing and power figures of
these views that rest on them are estimates.

--------------------
9  Not yet built
--------------------

The following are later work and do not exist yet:

* the hand-off views of section 8,
* the four-state power-cycle simulation on the final netlists,
* the scan shift simulation through every chain,
* the static IR-drop runs at both levels and the total per rail,
* sign-off of either level.

The figures given here as planned are estimates from the plan until a measured
run replaces them.
