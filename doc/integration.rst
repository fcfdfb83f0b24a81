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

Figures in this document that rest on a layout name their run. The release
figures come from the ``make signoff`` run of commit aa523b2. Its slice is
slice-r5, built from the flow of commit 3038b60, whose inputs are unchanged
since. Its top is top-r8, built from the flow of commit 3e65c05 and finished
without the ECO stage. Neither level is signed off, and the misses are listed
in section 11. A figure taken from an older run names that run.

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
the figures of the release are given below. They come from the project's
flat insertion check over the 24,673 clock sinks of top-r8 with slice-r5.

=====================  ==========  ====================  ==================
Item                   Limit       Slow corner (SS)      Fast corner (FF)
=====================  ==========  ====================  ==================
insertion delay        595 ps      546.5 ps              365.9 ps
earliest sink          none        429.9 ps              278.8 ps
skew                   100 ps      116.6 ps, missed      87.1 ps
=====================  ==========  ====================  ==================

The skew miss comes from the read clock pins of the queue SRAMs, which are
the latest sinks at the slow corner (528.8 to 546.5 ps). The tree step aims
them at the arrival floor of the top's free-running registers, 507.7 ps by
its estimate, and they routed 20 to 28 ps later. The write clock pins of the
same SRAMs see the edge at 494.1 to 510.6 ps. Sign-off's clock checks pass
at every corner, with a clock slew of 56.9 ps at the register clock pins
against the limit of 60 ps at the typical corner. The queue SRAMs' clock
pins, which that check does not read, see 77.8 to 80.7 ps there, so the
limit is missed at those eight pins.

The ``clk_core`` port drives two trees directly, with no delay stage in front
of either. The slice trunk passes the slice clock gate and five buffers (a
root buffer, two half buffers and one buffer for each pair of slices) to the
four slice clock pins. The top's own tree carries every other sink of the
top. The clock pins of the queue SRAMs are kept off the tree that the tree
builder draws and hang on the finished tree of the free-running registers.
The four write clocks share one buffer, aimed at those registers' mean
arrival, and the four read clocks share another, aimed at their floor.
Each slice has its own tree, built in the slice flow. Scan shift uses the
same pin at 100 MHz (``clk_shift``), asynchronous to the functional clock
and never in the same mode. No port uses a divided clock. ``pwr_sw_good``
is the only asynchronous input, and it is synchronized inside the block.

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
registers, not from the ``clk_core`` pin. In top-r8 with slice-r5 that mean
was 462.8 ps after the pin at the slow corner, 358.2 ps at the typical corner
and 301.4 ps at the fast corner. The budgets assume adjacent neighbors on
the streams and a distant NoC port on AXI. The delays outside the block in
each mode are given below, with a minimum of 0 ps on every port, and with
the driver or load that the constraints assume.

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
10 ns. In align and bypass the setup paths from ``scan_in`` and to
``scan_out`` are false, because scan data moves only while shifting. Their hold paths stay timed. ``pwr_sw_good`` has no hold check.
The slice's own port budgets face the top's registers at the slice edge and
are given in the specification (section 16.8).

The budgets hold only while the port registers see the clock together.
Sign-off allows each of them 45.45 ps from their mean arrival. The port skew
of top-r8 was 35.9 ps, and the clock checks passed at every corner. The
``s_axis_tdata`` inputs still miss hold into the stream input's first entry
(``u_stream_in.g_entry[0].data``) at the fast corner. This miss is open, with
its figure in section 11.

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
  ``status_error``. A fall that reaches the sequencer, after its synchronizer,
  once DRAIN has ended is not reported. Power-good may return while the request
  is still high, and the block then still waits for it to fall after the
  request has fallen.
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
``pwr_sw_good`` rises         aligned state (ON) at edge G+10, where G is the
                              first edge that samples it high, after the two
                              synchronizer cycles and 8 cycles of slice reset
bypass flag set committed     the aligned frame in progress leaves the slices,
                              then the clamps close and the request falls
request falls                 reads ``pwr_sw_good`` from the third edge after
                              the fall, the first whose synchronized sample was
                              taken after it, and waits for it low before the
                              request may rise again
supply fault                  clamps close as the synchronized power-good
                              falls, the request falls 3 cycles after the pin,
                              and ``status_error`` is set
``rst_n`` low                 request low and clamps closed at the first edge
                              that samples it
``test_mode`` high            request high without a clock edge
============================  ==================================================

The beats that may carry wrong data after a fault are bounded in section 13.5
of the specification, and every valid and flag comes from the top. After a
supply fault the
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
``u_clamp<k>/enable`` is low. That enable is the output of a kit OR cell in
each clamp (``u_clamp<k>/u_enable``, the enable register OR ``test_mode``),
which synthesis keeps, so the net is in the delivered netlist. No isolation
cell is mapped to the strategies. The power states are ALL_ON (align, shift and bypass) and
SLICES_OFF (bypass after a power-down).

``make handoff`` reads the first file of each level with ``read_upf`` on that
level's routed database and stops when OpenROAD rejects it or warns. It also
checks that every domain element is an instance of the level, that each
isolation signal is a net of the level with one driver in its clamp, and that
every output of a slice domain loads only gates of that clamp. It fails on a
copy of the top's UPF whose isolation signal names ``u_clamp2/enable_q``, a net
that the netlist does not have (on the top's floorplan database of the make
signoff run of efd4782). In the release run the first file of each level was
read on the routed databases of top-r8 and slice-r5 without a warning, and
each slice's 36 outputs loaded only their own clamp.

------------------
8  Bump map
------------------

The bump map of the top is delivered as ``tau_top_bumps.csv``, with the name,
net, pad centre and region of every bump, and its load current at the
workload's power and at 1.25 times that power. The bumps are 16 um pads on a
50 um grid, in three rows of eleven at y = 20.2, 70.2 and 120.2 um and
x = 10.334 um plus multiples of 50 um. Rows A and B lie over the slices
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
map's currents are the loads that it assumes at the workload's power
(23.9 mW a slice and 31.3 mW for the top's own logic and SRAMs), each taken
by the nearest bump of its net. A slice then draws about 34 mA from its two
VDD_SW bumps, between 11.0 and 23.2 mA a bump, and between 13.7 and 28.9 mA
at 1.25 times that power. Both currents are estimates. The map of 33 bumps,
five of them VDD_AON in row C, is unchanged from top-r4 on.

The slices stand 130.096 um apart against the 50 um bump pitch, so each of the
four copies meets the bumps at its own offset. The slice's map,
``tau_slice_bumps.csv``, therefore lists the VDD_SW and VSS bump sites over
each copy, relative to that copy's origin (its lower-left corner in the
top), with the origin and the bump's name in the top's map. The origins and
the bumps over each copy are given below.

==========  ==================  ==============  ==============
Copy        Origin (x, y)       VDD_SW bumps    VSS bumps
==========  ==================  ==============  ==============
u_slice0    5.142, 1.080 um     A2, B3          A3, B2
u_slice1    135.238, 1.080 um   A5, B4          A4, B5
u_slice2    265.334, 1.080 um   A7, B8          A8, B7
u_slice3    395.430, 1.080 um   A10, B9         A9, B10
==========  ==================  ==============  ==============

The static drop limit is 3% a rail at 1.25 times the sustained-run power,
which is 2.4% at the workload's power, shared as 2.0% in the top and 0.4% in
the slice. At the specified SRAM power (section 10) slice-r5 reads 0.202% on
VDD and 0.183% on VSS. Top-r8 with slice-r5 reads 1.410% on VDD_AON, 1.601%
on VDD_SW and 1.862% on VSS in the top. Its worst VSS and VDD_AON points lie
at the clock buffers of the queue SRAMs on the north edge of the band. Top
and slice together read 1.410% on VDD_AON, 1.804% on VDD_SW and 2.045% on
VSS by the project's own check, so both levels meet their shares and every
rail meets 2.4%. These figures are estimates (section 10).

-----------
9  Test
-----------

The block has 20 scan chains of muxed scan flops, four in the top and four in
each slice, on ``scan_in[19:0]`` and ``scan_out[19:0]``. Bits 3:0 belong to
the top and bits 4k+7 to 4k+4 to ``u_slice<k>``. No chain crosses the domain
boundary. The top's chains are stitched one clock source at a time within
each band. The scan shift simulation on the final netlists of top-r8 with
slice-r5 passed through all 20 chains. Their lengths are given below, as
that simulation reported them (``build/scan_sim/tau_top/sim.log``).

================================  ================  ======================
Chains                            Flops a chain     Run
================================  ================  ======================
top, bits 3:0                     3,124 to 3,125    top-r8 with slice-r5
each slice, bits 19:4 of the top  758 to 759        top-r8 with slice-r5
================================  ================  ======================

The test controller holds ``test_mode`` high for all scan tests and shifts at
100 MHz with ``scan_en`` high. ``test_mode`` opens the clamps, keeps the slice
clock gate on and holds ``pwr_sw_req`` high, so shifting never asks the
regulator to drop VDD_SW. A slice's ``scan_out`` bits pass its clamp. In
functional operation both ``test_mode`` and ``scan_en`` are low, and
``scan_out`` carries no meaning. The power-cycle simulation of the RTL top
showed bits 5, 9, 13 and 17 unknown while the slices ran, because each
slice's chain 1 ends on a lane register that follows unfilled bank words.
With the final netlists of top-r5 and the slice of slice-r4 no scan output
of a powered slice was unknown. Resets are synchronous, and no chain ends on a
synchronizer's first stage.

------------------------
10  Hand-off views
------------------------

``make handoff`` builds the views below for the top and for the slice from the
routed databases. They are not committed. The views of the release were
written by ``make handoff`` within the ``make signoff`` run of aa523b2, from
top-r8 and slice-r5, built without the ECO stage, so the release has no
ECO. From commit aac8604 the default build runs the ECO stage on the top
(``TOP_ECO=0`` leaves it out); a build of a later commit therefore differs
from the release views. In the ``make signoff`` run of 995e1fa (top-r9,
not a release) the top built with the ECO stage met setup (+8.7 ps at SS),
hold (+3.7 ps at FF) and the slew limit at sign-off, with 566,441 um of
wire against the release's 567,551 um; its flat timing missed hold by
0.9 ps at FF in align (``m_axi_rdata[75]``) and its flat skew read 116.4 ps
at SS. In the ``make signoff`` run of 0222e38 (top-r10, with the slice trunk
options on, not a release) flat skew read 93.1 ps at SS and flat hold was
met, but sign-off read -28.9 ps of setup at SS on 12 endpoints, from
``rst_n`` into the AXI address registers ``u_prefetch.m_axi_araddr``,
through a buffer that the ECO stage's repair had cloned on the reset net.
Without cloning (trial eco-r10b, not a release) sign-off read -15.5 ps
on 6 endpoints of the same path. The ECO stage now repairs setup by
sizing and swaps only: in the ``make signoff`` run of e3f6646 (top-r11,
not a release) sign-off read -12.5 ps of setup at SS on 1 endpoint, from
``rst_n`` into the enable of ``u_prefetch.u_address_gate``, with hold met
(+0.7 ps at FF).

==========  ==============================================================
View        Content
==========  ==============================================================
GDS         layout of the level, the top with the slices merged
LEF         abstract with pins, blockages and power pins
Liberty     timing model of the level at each corner below, one corner a
            session, from the routed layout with extracted parasitics and
            the level's own clock tree
netlist     final Verilog netlist
SPEF        one file for each corner below, all copies of one extraction,
            because the kit has one set of extraction rules (a note file in
            the folder says so)
SDC         the modes align, bypass and shift of the top, align and shift of
            the slice
UPF         the two files of each level (section 7)
bump map    bump sites, nets and currents of the top, and the bump sites
            over each slice copy (section 8)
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
workload, of which the banks draw 14.4 mW (slice-r5). The block draws
123.8 mW, of which the SRAMs and the slices, the top's macros, draw 99.5 mW
(top-r8 with slice-r5). Because the SRAMs' power is the specification's
estimate, these power and drop figures are estimates.

---------------------
11  Not yet run
---------------------

Neither level is signed off. The sign-off command (version 1.6d) refuses the
limits' negative SRAM power offsets, so its power and ir checks cannot run at
either level. Their stand-in runs with SRAM views at the specification's
power pass at both levels (sections 8 and 10). Slice-r5 passes every other
check, with setup at +53.3 ps at the slow corner and hold at +3.4 ps at the
fast corner.

The sign-off run of top-r8 with slice-r5 is of the stock finish, without the
ECO stage. The top was routed with no violation after seven passes, with
567,551 um of wire and 496,622 vias, in 63 min on 12 threads. The run passed
DRC with no width marker on the slice trunk, LVS, gatesim (24 of 24),
equivalence, the ``rtl`` check, mutants (27 of 30 and 17 of 20), crossings,
coverage, routing and the clock checks. Setup was met at the typical
(+82.3 ps) and fast (+127.6 ps) corners, hold at the slow (+21.0 ps) and
typical (+3.6 ps) corners, and setup of the shift mode at the slow corner
(+416.0 ps). The misses that stand open are listed below.

=================  ============================================================
Check              Figure
=================  ============================================================
setup              -23.9 ps at SS in align and bypass on 4 of 26,317
                   endpoints (``u_issue.u_frame.frame_take`` into
                   ``u_clamp0/open_q``)
hold               -5.8 ps at FF in align, bypass and shift on 12 endpoints
                   (``s_axis_tdata`` into ``u_stream_in.g_entry[0].data``)
slew               over 0.32 ns on 4 pins at SS, worst 0.3506 ns at
                   ``u_dist1/_659_/Y`` on the issue distribution
levels             open, because the slice's own run stays open on its power
                   and ir checks
power and drop     not run at either level, because the command refuses the
                   negative SRAM power offsets of the limits
flat skew          116.6 ps at SS against 100 ps (section 2.1)
flat timing        setup -23.9 ps at SS in align and bypass, hold -8.8 ps at
                   FF in align and -5.9 ps in bypass (``s_axis_tdata`` into
                   ``u_stream_in.g_entry[0].data``), shift mode met
=================  ============================================================

The ECO stage repairs the routed database and then routes the changes
incrementally. On top-r8 its own timer read -23.9 ps of setup, -5.9 ps of
hold and 4 slew pins before its repair, and +10.5 ps, +3.1 ps and no slew pin
after it. Its incremental routing then stopped in the third pass with
DRT-1231, a scan input of a register that the ECO had not changed without an
access point. A second attempt, which also rerouted the nets of every cell
within 1 um of a changed one, stopped the same way on another scan input.
The release therefore has no ECO. From commit aac8604 the stage routes the
whole top again on its guides after the repair, which routed with no
violation (top-r9).

The following have not been run or have not passed:

* The power and drop figures of sections 8 and 10 come from stand-in runs of
  the command's own power and ir checks with SRAM views at the
  specification's power, at both levels. They are estimates, because the
  SRAMs' power is estimated.
* The supply files of the UPF, with the supply network and the power states,
  have been read by no tool, and no power-aware simulation has read either
  level's UPF. The power-cycle simulation models the off slices by forcing
  their outputs unknown. On the final netlists of top-r8 and slice-r5 in
  the release run it passed in 1,453 s, with no always-on storage cell or
  output unknown, 9,215 of 9,216 output beats equal to the model and
  power-good 5,121 cycles after each request. In its brown-out case
  (power-good falls while aligning) the one other beat carried unknown data,
  within the bound of section 13.5 of the specification.
* Flat timing does not time the slices' registers in the shift mode, because
  the slice clock gate's arc is disabled while ``scan_en`` is held at 1.
* The clock-tree arcs of the Liberty views have not been compared with the
  flat insertion delay.
* The bench cases that the specification lists as not yet built (section
  17.3).

The figures given here as planned are estimates from the plan until a measured
run replaces them.
