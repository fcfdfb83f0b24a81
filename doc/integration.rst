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

Figures in this document that rest on a layout name their run. The slice's
last sign-off run is slice-r4. The top's last run is top-r5, built on a
slice rebuilt from a clean checkout that repeats slice-r4, and routed to GDS
without the ECO stage. Its sign-off run is recorded, with the misses of
section 11. The top's figures come from top-r5 with the slice of slice-r4
where a run has measured them, and otherwise from top-r4 or top-r3, as each
says.

-------------------------
2  Clocks and resets
-------------------------

2.1  Clock root
~~~~~~~~~~~~~~~

``clk_core`` runs at 1.1 GHz (909 ps). It comes from the SoC clock root that
also feeds the encoder and the fusion head, so the block's insertion delay is
limited. From the ``clk_core`` pin to every flop and SRAM clock pin of both
levels, the insertion delay must be at most 595 ps and the skew at most
100 ps. The SoC balances its own tree to that insertion. The limits and
the figures of the last routed top are given below. They come from the
project's flat insertion check on routed top-r5 with the slice of slice-r4.

=====================  ==========  ====================  ==================
Item                   Limit       Slow corner (SS)      Fast corner (FF)
=====================  ==========  ====================  ==================
insertion delay        595 ps      529.3 ps              354.5 ps
skew                   100 ps      128.4 ps, missed      84.8 ps
=====================  ==========  ====================  ==================

The skew miss comes from the late branches of the top's tree. The slice's
own tree spans 76.5 ps at the slow corner by its view, so the top's registers
must see the edge within about 24 ps after the slices' latest register. The
last leaves of the top's free registers and the prefetch data gate's branch
end more than 24 ps after it. A tree trial with the slice trunk drawn at the
layer's own width and twice its spacing brought the slices' clock about
21 ps later, and all registers then spanned 102.7 ps at the slow corner by
the tree's estimate. No routed run has that trunk yet.

The top's clock port feeds two trunks. One passes the slice clock gate and a
balanced tree of five buffers to the four slice clock pins. The other carries
every other sink of the top behind a short chain of delay buffers, so that the
top's flops see the edge at about the time the slices' flops do. Each slice
has its own tree, built in the slice flow. Scan shift uses the same pin at
100 MHz (``clk_shift``), asynchronous to the functional clock and never in
the same mode. No port uses a divided clock. ``pwr_sw_good`` is the only
asynchronous input, and it is synchronized inside the block.

2.2  Block reset
~~~~~~~~~~~~~~~~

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

2.3  Slice reset
~~~~~~~~~~~~~~~~

Each slice's ``rst_n`` pin is driven only by the power sequencer in the top,
never by the SoC. It is held low for 8 cycles with the slice clock running
during each power-up. The slice registers it at its pin, so a slice leaves
reset one edge after its pin rises. The sequencer allows for that edge, and
the top issues into a slice from the first cycle of the aligned state
(section 6.2).

----------------------
3  Streams
----------------------

Both streams are AXI4-Stream with 256-bit data, two cells of 16 INT8 channels a
beat, ``s_axis_tuser`` of 1 bit and ``m_axis_tuser`` of 4 bits. Each carries at
most one beat a cycle (35.2 GB/s). Bypass frames pass at up to one beat a cycle.
With ``LANES`` = 4 aligned frames pass at one cell a cycle, half a beat
(17.6 GB/s). ``s_axis_tready`` falls only while the block's current-feature
queue is full or ``rst_n`` is low, and never for a power sequence.

Every cell reaches the output queue, or the output port register when the
queue is empty, 13 cycles after its issue, with the ports and the bank read
included. Aligned and bypassed beats have the same latency.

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
for their writes into the banks. Its reset is described in section 2.2.

On the sustained case the read data channel is busy for about 56% of the cycles
with ``LANES`` = 4, and for about 78% (about 28 GB/s) at the 8-lane goal. The
figures are derived in the specification (section 16.6) from the planned fill
traffic. The block's bench assumes 100 cycles from an address to its first data
beat and one beat a cycle after it.

------------------
5  Port budgets
------------------

Every port is budgeted from the mean clock arrival at the block's port
registers, not from the ``clk_core`` pin. In top-r5 with the slice of
slice-r4 that mean was 437.6 ps after the pin at the slow corner. The budgets
assume adjacent neighbors on the streams and a distant NoC port on AXI. The
delays outside the block in each mode are given below, with a minimum of 0 ps
on every port, and with the driver or load that the constraints assume.

====================================================  ==================  ===========  ==============
Ports                                                 align, bypass       shift        Driver or load
====================================================  ==================  ===========  ==============
``s_axis_`` inputs, ``m_axis_tready``                 364 ps              2 ns         BUFx4
``m_axis_`` outputs, ``s_axis_tready``                364 ps              2 ns         5 fF
``m_axi_`` inputs                                     500 ps              2 ns         BUFx4
``m_axi_`` outputs                                    500 ps              2 ns         10 fF
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``    500 ps              2 ns         BUFx4
``pwr_sw_req``, ``status_error``, ``scan_out``        500 ps              2 ns         5 fF
``pwr_sw_good``                                       500 ps at most to   as in align  BUFx4
                                                      the synchronizer
====================================================  ==================  ===========  ==============

The functional period of 909 ps with 27 ps of setup uncertainty leaves 518 ps
inside the block on the streams and 382 ps on the other ports. Shift runs at
10 ns. In align the setup paths from ``scan_in`` and to ``scan_out`` are
false, and in bypass those to ``scan_out``, because scan data moves only while
shifting. Their hold paths stay timed. ``pwr_sw_good`` has no hold check.
The slice's own port budgets face the top's registers at the slice edge and
are given in the specification (section 16.8).

The budgets hold only while the port registers see the clock together.
Sign-off allows each of them 45.45 ps from their mean arrival. In top-r5,
158 of the 1,106 port registers lay further out at the slow corner, the
latest (``u_prefetch.head_data[72]``, behind the prefetch data gate of
section 2.1) at 497.1 ps. The ``s_axis_tdata`` inputs miss hold into the
stream input's first entry, whose clock branch ends up to 31 ps after its
earliest register, and ``m_axis_tready`` misses setup into the enables of
the output queue's clock gates. These misses are open, with their figures in
section 11.

----------------------------------------
6  Power sequence and the regulator
----------------------------------------

6.1  Handshake
~~~~~~~~~~~~~~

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

VDD_AON stays on whenever the block is used.

6.2  Timing
~~~~~~~~~~~

The block's side of the handshake is timed in ``clk_core`` cycles as below.
The regulator's own ramp times are not limited. The block waits for
power-good in both directions for as long as it takes, and frames keep flowing
in bypass meanwhile. The bench and the power-cycle simulation ran with
power-good lagging the request by more than a frame both ways.

============================  ==================================================
Event                         Response of the block
============================  ==================================================
bypass flag clear committed   request rises once power-good has been seen low
``pwr_sw_good`` rises         aligned state (ON) about 11 cycles later, after
                              the two synchronizer cycles and 8 cycles of
                              slice reset
bypass flag set committed     the aligned frame in progress leaves the slices,
                              then the clamps close and the request falls
request falls                 waits for ``pwr_sw_good`` low before the request
                              may rise again
supply fault                  clamps close as the synchronized power-good
                              falls, the request falls 3 cycles after the pin,
                              and ``status_error`` is set
``rst_n`` low                 request low at the first edge that samples it
``test_mode`` high            request high without a clock edge
============================  ==================================================

Data in the two synchronizer cycles before a fault closes the clamps may be
wrong, but every valid and flag comes from the top. After a supply fault the
block may go on reading the faulted frame's prior map once the power is back,
until that frame has passed, so the SoC keeps that map readable as for any
frame.

6.3  Domains and clamps
~~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has no power switch cell, so VDD_SW is switched off chip. The kit has
no isolation cell either, and every slice output is clamped to zero in the
top by an ordinary AND gate on an always-on enable. Each slice has its own clamp
(``u_clamp0`` to ``u_clamp3``) with its own enable register. The clamp gates
are the only loads of the slice outputs. No always-on net enters a slice
except through its ports, and the banks lose their contents when VDD_SW falls.

-------------------------
7  Power intent (UPF)
-------------------------

The UPF of each level is in two files, read in the order below. The first
holds the domains and the isolation strategies, in the subset of IEEE 1801
that OpenROAD's ``read_upf`` accepts. The second holds the supply network and
the power states in standard IEEE 1801 (version 3.0). OpenROAD knows none of
its commands, so no installed tool has read it.

=========================  ================================================  ===================
File                       Content                                           Read by
=========================  ================================================  ===================
``tau_top.upf``            domains PD_TOP and PD_SLICE0 to PD_SLICE3,         OpenROAD
                           isolation strategies ISO_SLICE0 to ISO_SLICE3
``tau_top_supply.upf``     supply ports, nets and sets, domain supplies,     no installed tool
                           isolation supply, port attributes, power states
``tau_slice.upf``          domain PD_SLICE                                   OpenROAD
``tau_slice_supply.upf``   supply ports, nets and set, domain supply,        no installed tool
                           output clamp value, power states
=========================  ================================================  ===================

Each placed slice is an element of its own domain on VDD_SW in the top's UPF,
because each has its own clamp enable. The top's UPF does not load the
slice's, which describes the slice for its own implementation. Each isolation
strategy states the clamp as the RTL builds it. It applies to the outputs of
its slice domain, clamps to 0, sits in the parent, and is active while
``u_clamp<k>/enable`` is low. That enable exists in the RTL only, because
synthesis merges it with ``test_mode`` into the clamp gates. No cell is mapped
to the strategies. The power states are ALL_ON (align, shift and bypass) and
SLICES_OFF (bypass after a power-down).

``make handoff`` reads the first file of each level with ``read_upf`` on that
level's routed database and stops when OpenROAD rejects it or warns. It also
checks that every domain element is an instance of the level, and that every
output of a slice domain loads only gates of the clamp named by its isolation
signal. When the hand-off views of the slice and of top-r5 were written,
the first file of each level was read on its routed database without a
warning, and each slice's 36 outputs loaded only their own clamp.

------------------
8  Bump map
------------------

The bump map of the top is delivered as ``tau_top_bumps.csv``, with the name,
net, pad centre, region and load current of every bump. The bumps are 16 um
pads on a 50 um grid, in three rows of eleven at y = 20.2, 70.2 and 120.2 um
and x = 10.334 um plus multiples of 50 um. Rows A and B lie over the slices
and row C over the top band along the north edge. Their nets are counted
below.

=========  =====  ==========  ================================================
Net        Bumps  Rows        Placement
=========  =====  ==========  ================================================
VDD_SW     8      A, B        two over each slice, none elsewhere
VDD_AON    5      C           over the top band, alternating with VSS
VSS        20     A, B, C     between the others and between the slices
=========  =====  ==========  ================================================

Both rails are 0.7 V with a shared VSS. M8 and M9 of the top carry the mesh
from the bumps, which reaches the slices' M6 power pins through M7 vias. The
slices repeat every 130.1 um against the 50 um bump pitch, so each of the four
meets the grid at a different offset and has its own pattern. The map's
currents are the loads at the workload's power (23.9 mW a slice and 31.3 mW
for the top's own logic and SRAMs), each taken by the nearest bump of its net.
A slice then draws about 34 mA from its two VDD_SW bumps, between 11.0 and
23.2 mA a bump. This map, with five VDD_AON bumps in row C, is the one of
the power grid of top-r4 and top-r5. Top-r3 had six.

The static drop limit is 3% a rail at 1.25 times the sustained-run power,
which is 2.4% at the workload's power, shared as 2.0% in the top and 0.4% in
the slice. At the specified SRAM power (section 10) slice-r4 reads 0.202% on
VDD and 0.183% on VSS. Top-r5 with the slice of slice-r4 reads 1.289% on
VDD_AON, 1.601% on VDD_SW and 1.505% on VSS in the top. Top and slice
together read 1.804% on VDD_SW and 1.687% on VSS, so both levels meet their
shares and every rail meets 2.4%. These figures are estimates (section 10).

-----------
9  Test
-----------

The block has 20 scan chains of muxed scan flops, four in the top and four in
each slice, on ``scan_in[19:0]`` and ``scan_out[19:0]``. Bits 3:0 belong to
the top and bits 4k+7 to 4k+4 to ``u_slice<k>``. No chain crosses the domain
boundary. The top's chains are stitched one clock source at a time within
each band. The scan shift simulation on the final netlist of top-r5 with the
slice of slice-r4 passed through all 20 chains, whose lengths are given
below.

================================  ================  =================================
Chains                            Flops a chain     Run
================================  ================  =================================
top, bits 3:0                     3,124 to 3,125    top-r5 with the slice of slice-r4
each slice, bits 19:4 of the top  758 to 759        top-r5 with the slice of slice-r4
================================  ================  =================================

The test controller holds ``test_mode`` high for all scan tests and shifts at
100 MHz with ``scan_en`` high. ``test_mode`` opens the clamps, keeps the slice
clock gate on and holds ``pwr_sw_req`` high, so shifting never asks the
regulator to drop VDD_SW. A slice's ``scan_out`` bits pass its clamp. In
functional operation both ``test_mode`` and ``scan_en`` are low, and
``scan_out`` carries no meaning. The power-cycle simulation of the RTL top
showed bits 5, 9, 13 and 17 unknown while the slices ran, because each
slice's chain 1 ends on a lane register that follows unfilled bank words.
With the final netlists of top-r5 and its slice no scan output of a powered
slice was unknown. Resets are synchronous, and no chain ends on a
synchronizer's first stage.

------------------------
10  Hand-off views
------------------------

``make handoff`` builds the views below for the top and for the slice from the
routed databases. They are not committed. The views on disk are those of
top-r5 and of the slice rebuilt as slice-r4. They were written by the
rule's commands run one by one, because ``make handoff`` first runs the
ECO stage, which top-r5 has not had.

==========  ==============================================================
View        Content
==========  ==============================================================
GDS         layout of the level, the top with the slices merged
LEF         abstract with pins, blockages and power pins
Liberty     timing model of the level at each corner below, from the routed
            layout with extracted parasitics and the level's own clock tree
netlist     final Verilog netlist
SPEF        parasitics extracted from the final layout with the kit's one
            set of extraction rules
SDC         the modes align, bypass and shift of the top, align and shift of
            the slice
UPF         the two files of each level (section 7)
bump map    bump sites, nets and currents of the top (section 8)
==========  ==============================================================

The Liberty views are written at the three corners of the kit's libraries
listed below. Sign-off times setup and hold at all three, with the slow
corner at the functional clock target.

=========  =======  ========  ===========
View       Corner   Supply    Temperature
=========  =======  ========  ===========
slow       SS       0.63 V    100 C
typical    TT       0.70 V    25 C
fast       FF       0.77 V    0 C
=========  =======  ========  ===========

Only ``clk_core`` is constrained when a view is written. Drivers, loads,
derates and uncertainty belong to the level that times the view. Each arc
carries the level's clock insertion.

The SRAMs have a typical Liberty view only. The SDC gives them a derate of
10% in place of the 5% of on-chip variation, and the timing of these views
that rests on them is an estimate. For power and static drop each bank counts
1.8 mW and each queue SRAM 2.6 mW, the specification's figures at full
access. The kit's
SRAM views charge more (3.09 mW and 6.05 mW at 909 ps), and the sign-off
command refuses the negative offsets that would correct them, so the power
and drop figures come from stand-in runs of the command's own power and ir
checks with SRAM views written at the specification's power. The slices'
views carry no power, so each slice enters the top's run at the power of the
slice's own stand-in run. At that power a slice draws 22.23 mW at the
workload (slice-r4), and the block draws 123.7 mW, of which the four slices
draw 88.9 mW (top-r5 with the slice of slice-r4). Because the SRAMs' power is
the specification's estimate, these power and drop figures are estimates.

---------------------
11  Not yet run
---------------------

Neither level is signed off. Slice-r4 passes every check that the command
runs. The sign-off run of top-r5 with the slice of slice-r4, without the ECO
stage, passed every other check, among them gatesim (24 of 24), LVS,
equivalence, the ``rtl`` check and mutants (27 of 30 and 17 of 20), and
missed those below. The ECO stage has not run on top-r5. It now also swaps
clock gates whose enable misses setup to the SLVT gate, which took the worst
enable path from -62.9 to -27.5 ps in a trial on top-r5's global route. A
clean build runs the stage before the finish, so its top differs from
top-r5.

The misses of top-r5 with the slice of slice-r4 that stand open are listed
below. The port skew and the flat skew come from the clock branches of
sections 2.1 and 5, and the ECO stage's repairs address the timing and slew
misses.

=================  ============================================================
Check              Figure
=================  ============================================================
setup and hold     setup -31.7 ps at SS in align and bypass on 14 endpoints
                   (``m_axis_tready`` into the output queue gates' enables),
                   hold -23.2 ps at FF on 110 endpoints, -20.6 ps at TT on 25
                   and -12.1 ps at SS on 6 (``s_axis_tdata`` into
                   ``u_stream_in.g_entry[0].data``)
slew               over 0.32 ns on 18 pins at SS and 1 at TT and FF, worst
                   0.428 ns
port skew          59.5 ps at SS and 49.2 ps at TT against 45.45 ps, met at
                   FF (section 5)
DRC                14 width markers (6 M4.W.3, 8 M5.W.3) on the slice trunk,
                   in the 159 of 795 windows that the deck ran, drawn at
                   twice the minimum width, which the deck forbids.
                   The trunk rule keeps the layer's width at twice its
                   spacing from commit 9020250, which no routed top has yet.
levels             open, because the slice's own run stays open on its power
                   and ir checks
flat skew          128.4 ps at SS against 100 ps (section 2.1)
flat timing        setup -32.6 ps at SS in bypass (``m_axis_tready``), hold
                   -23.2 ps at FF (``s_axis_tdata``), shift mode met
power and drop     not run, because the command (version 1.6d) refuses the
                   negative SRAM power offsets of the limits at both levels
=================  ============================================================

The following have not been run or have not passed:

* The power and drop figures of sections 8 and 10 come from stand-in runs of
  the command's own power and ir checks with SRAM views at the
  specification's power, at both levels. They are estimates, because the
  SRAMs' power is estimated.
* The supply files of the UPF, with the supply network and the power states,
  have been read by no tool, and no power-aware simulation has read either
  level's UPF. The power-cycle simulation models the off slices by forcing
  their outputs unknown. It passed on the final netlists of top-r5 and its
  slice in a run of 1,105 s, with no always-on storage cell or output
  unknown, as did the scan shift simulation through all 20 chains. In its
  brown-out case (power-good falls while aligning) one output beat within 24
  cycles of the fall carried unknown data. The specification allows up to
  three, since the clamps close only after power-good has passed its
  synchronizer (specification, section 13.5).
* Flat timing does not time the slices' registers in the shift mode, because
  the slice clock gate's arc is disabled while ``scan_en`` is held at 1.
* The clock-tree arcs of the Liberty views have not been compared with the
  flat insertion delay.
* The bench cases that the specification lists as not yet built (section
  17.3).

The figures given here as planned are estimates from the plan until a measured
run replaces them.
