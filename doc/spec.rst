========================
Auburn-TAU specification
========================

-----------------------
1  Overview and levels
-----------------------

Auburn-TAU aligns the previous bird's-eye-view feature map of the SoC with the
current one and blends the two. Each output cell is mapped into the previous
frame by an affine transform that the host derives from ego-motion and sends in
the input stream. The four prior cells around the mapped point are read from the
previous frame's output in memory, weighted bilinearly and blended with the
current cell. Features are signed INT8 with 64 channels a cell, carried as four
groups of 16 channels.

The block is built at two levels, which are hardened separately. They are listed
below with their planned sizes.

=============  =========  =======  =============  ==========================================
Level          Instances  Supply   Planned cells  Contents
=============  =========  =======  =============  ==========================================
``tau_top``    1          VDD_AON  16,000         stream ports, packet decoder, current-feature queue, transform, tap generator, issue arbiter, prefetch, power sequencer, distribution, clamps, output queue
``tau_slice``  4          VDD_SW   24,000 each    bank write queues, eight bank SRAMs, 8 x 8 gather crossbar, ``LANES`` interpolation lanes, blend
=============  =========  =======  =============  ==========================================

The slices are the instances ``u_slice0`` to ``u_slice3``, placed west to east.
Slice k holds channels 4k to 4k+3 of every group, so the four slices work in
lockstep on the same cell pair and receive the same commands. The top is always
on. While the slices are off it passes the current features through. The design
holds 36 SRAMs: 32 single-port banks of 256 x 32 bits in the slices and four
two-port 128 x 64 macros in the top. Both macros have a typical Liberty view
only, so the figures that rest on them are estimates.

``LANES`` in the package ``tau_pkg`` sets the interpolation lanes of a slice. At
8, the planned value, a slice forms two cells a cycle. At 4 it forms one cell a
cycle, and each cell's latency counts from its own issue. Other values are not
supported, because a pipeline that never stalls must issue whole cells.

The block runs in the three modes below, each with its own constraints.

======  ==============================  =========  ===============================
Mode    Clock                           Slices     Use
======  ==============================  =========  ===============================
align   ``clk_core``, 909 ps            on         alignment and blend
bypass  ``clk_core``, 909 ps            off        current features pass through
shift   ``clk_shift``, 10 ns, same pin  on         scan shift with ``test_mode`` high
======  ==============================  =========  ===============================

This specification refines the architecture plan (Auburn-TAU architecture) in
five rules, after the second review recorded in the design review (cases S1 to
S4). Packets are never held during a power sequence (section 13.4). Settings
follow the input stream frame by frame (section 4.3). A supply fault takes the
bypass path and is followed by a full power-up (section 13.5). The AXI read port
is reset with ``rst_n`` (section 14.4). Fills hand over whole windows, which is
stricter than the plan's row rule (section 9.3).

-------------------------------
2  Floorplan and clocking
-------------------------------

2.1  Slice
~~~~~~~~~~

The slice outline is about 120 x 86 um (1.4:1), planned at 54% utilization
counting the macros. The eight banks (8.36 x 42.0 um each, pins on one long edge
in M4) stand in a row along the south edge. They are mirrored in pairs, so that
the pin edges of each pair face a shared channel of about 8 um that takes the
hold buffers of the bank pins. The crossbar and lanes sit in the band above the
banks, the blend above them, and the port registers along the north edge, where
all slice ports lie. Signals route on M1 to M6. The power grid is M1 rails
with M5 and M6 straps, and the M6 straps are the slice's power pins.

2.2  Top
~~~~~~~~

The top die is about 520 x 140 um. The four slices are placed in a row along
the south edge, 10 um apart (at most 12 um), at a pitch of 130 um. The top logic
fills a band of about 42 um along the north edge. The band height is set by the
queue SRAMs, which stand upright (33.6 um tall, pins and stripes in M4) with
their rows and halo. The remaining 12 um of the die height holds the channel
between the slice row and the band and the die margins.

The four queue SRAMs stand side by side in the middle of the band, together with
the transform, tap generator, issue arbiter and prefetch. The stream input sits
at the west end of the band, and the output queue and output port at the east
end. Over each slice's port edge the band holds that slice's distribution
registers, clamps and return registers. The wires from the arbiter
to the outer slices (about 200 um) therefore end in a register next to the slice,
and each slice output meets a clamp before it meets an always-on flop.

Signals use M1 to M7 in the top. M8 and M9 carry only the power mesh from the
bumps, which reaches the slices' M6 pins through M7 vias.

2.3  Pins
~~~~~~~~~

Pins are placed by interface as given below. The counts are for ``LANES`` = 8.

=============  =============  ===============================================  ====
Level          Edge           Interface                                        Pins
=============  =============  ===============================================  ====
``tau_top``    west           ``s_axis_``                                      260
``tau_top``    east           ``m_axis_``                                      263
``tau_top``    north, middle  ``m_axi_``                                       316
``tau_top``    north, middle  ``pwr_``, ``status_``, scan, ``clk_core``,       47
                              ``rst_n``
``tau_slice``  north          ``issue_``, ``fill_``, ``current_``,             445
                              ``result_``, scan, ``clk_core``, ``rst_n``
=============  =============  ===============================================  ====

The 445 slice pins on the 120 um north edge average one every 0.27 um. At
``LANES`` = 4 the slice has 316 pins.

2.4  Clock targets
~~~~~~~~~~~~~~~~~~

The clock targets below apply from the block's ``clk_core`` pin to every flop and
SRAM clock pin, across both levels.

=====================  ==========================================
Item                   Target
=====================  ==========================================
``clk_core`` period    909 ps (1.1 GHz) at SS, 0.63 V, 100 C
``clk_shift`` period   10 ns on the ``clk_core`` pin, mode shift
Uncertainty            27 ps setup, 8 ps hold
On-chip variation      5%
Insertion delay        at most 595 ps
Skew                   at most 100 ps
=====================  ==========================================

The insertion limit is tight because the encoder and the fusion head share the
SoC's clock root. Each slice tree is built in the slice flow, and its insertion
enters the top as the latency of the slice's clock pin. The top tree then
balances its own flops to the mean arrival at the slice flops, so the path to a
slice pin and the slice tree together stay within 595 ps. ``clk_shift`` is
asynchronous to ``clk_core`` and is not active in the same mode.

2.5  Clock gating of the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four slice clocks pass one clock gate (``tau_clock_gate``) in the top. The
top tree balances the four slice clock pins behind it against its own flops.
The gate is enabled by the power sequencer in the states RESET, ON and DRAIN
(section 13.2). Its test enable is ``scan_en`` OR ``test_mode``, so the slice
clock runs in scan tests. No clock edge reaches a slice while it is
unpowered.

-----------------------------
3  Stream format and order
-----------------------------

Both streams are AXI4-Stream with 256-bit data. A data beat carries two
horizontally adjacent cells of one channel group, laid out as below.

===================  ==========================================================
Signal               Content
===================  ==========================================================
``tdata[127:0]``     cell x, channel c of the group in byte c, signed INT8
``tdata[255:128]``   cell x+1, same layout
``s_axis_tuser``     0 for a data beat, 1 for a configuration packet beat
``s_axis_tlast``     ends a configuration packet, ignored on data beats
===================  ==========================================================

A frame is a grid of W x H cells, where W = 24·WB and H = 24·HB with WB and HB
from 1 to 8 (section 4). It is sent in blocks of 24 x 24 cells in raster order of
blocks. Each block is sent as four group passes, channels 0 to 15 first, and
each pass is 24 rows of 12 beats in raster order. A frame is therefore
1,152·WB·HB beats, which is 18,432 beats for 96 x 96. The input finds the end of
a frame by counting data beats against the frame's own grid.

The output has the input's order and data layout. Every data beat accepted
within a frame leaves once, apart from the beats that ``rst_n`` drops
(section 14.1). Packets do not appear at the output. The output sidebands are
defined below.

===================  ==========================================================
Signal               Meaning
===================  ==========================================================
``m_axis_tuser[0]``  first beat of a frame
``m_axis_tuser[1]``  cell x was blended with history
``m_axis_tuser[2]``  cell x+1 was blended with history
``m_axis_tuser[3]``  the block's footprint did not fit and the block is masked
                     whole (set only in aligned frames with valid history)
``m_axis_tlast``     last beat of a frame
===================  ==========================================================

The prior map is the previous frame's output as the SoC stored it. It has four
group planes, row-major with 16 bytes a cell, and cell (x, y) of plane g lies at
byte address base_g + y·pitch + 16·x.

-----------------------------
4  Configuration packet
-----------------------------

4.1  Fields
~~~~~~~~~~~

A configuration packet is a run of input beats with ``s_axis_tuser`` set, ended
by a beat with ``s_axis_tlast`` set. Its first two beats carry the fields below.
Beats after the second are ignored, and bits not listed are reserved and
ignored.

====  ===========  ========  ================================  =============================================
Beat  Bits         Field     Format                            Meaning
====  ===========  ========  ================================  =============================================
0     [17:0]       a_xx      signed 18 bits, 16 fraction bits  prior x per output x
0     [35:18]      a_xy      signed 18 bits, 16 fraction bits  prior x per output y
0     [53:36]      a_yx      signed 18 bits, 16 fraction bits  prior y per output x
0     [71:54]      a_yy      signed 18 bits, 16 fraction bits  prior y per output y
0     [97:72]      t_x       signed 26 bits, 16 fraction bits  prior x of output cell (0, 0)
0     [123:98]     t_y       signed 26 bits, 16 fraction bits  prior y of output cell (0, 0)
0     [131:124]    beta      unsigned 8 bits, 1/256            weight of history in the blend
0     [135:132]    WB        unsigned 4 bits                   grid width in blocks of 24 cells, 1 to 8
0     [139:136]    HB        unsigned 4 bits                   grid height in blocks of 24 cells, 1 to 8
0     [140]        bypass    1 bit                             1 asks for bypass with the slices off
1     [39:0]       base0     byte address, multiple of 32      prior-map plane of channels 0 to 15
1     [79:40]      base1     byte address, multiple of 32      prior-map plane of channels 16 to 31
1     [119:80]     base2     byte address, multiple of 32      prior-map plane of channels 32 to 47
1     [159:120]    base3     byte address, multiple of 32      prior-map plane of channels 48 to 63
1     [183:160]    pitch     bytes, multiple of 32             row pitch of the prior map
====  ===========  ========  ================================  =============================================

4.2  Rules for the host
~~~~~~~~~~~~~~~~~~~~~~~

The host must keep to the rules below. The block's behaviour is not specified
for a stream that breaks them.

* A packet has at least two beats, and no data beat is sent while a packet is
  open.
* WB and HB lie between 1 and 8. Bases and pitch are multiples of 32, and the
  pitch is at least 16·W.
* A packet precedes the first frame after ``rst_n``.

4.3  Settings of each frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet commits with its last beat. Its settings apply to the next frame in
input order, which is the frame whose first data beat follows the packet. The
input latches the newest committed settings with the first data beat of each
frame and carries them to the issue side in a second register set, which the
issue side takes when it starts walking that frame. A frame with no packet since
the previous frame reuses the previous settings. When two packets arrive between
frames, the later one applies. A packet that arrives among the data beats of a
frame applies to the next frame and leaves the current one unchanged.

The input stalls when both register sets are occupied. This cannot happen with
legal frames. A third frame can only begin after at least 1,152 beats of the
second have passed the input, and with 128 beats of queue ahead of the issue
side, the issue side has taken the second frame by then.

Two effects act at the commit itself rather than at a frame start. The commit
clears ``status_error``, and the packet's bypass flag becomes what the power
sequencer wants (section 13.3). After ``rst_n`` there are no settings. Data
beats are then accepted and dropped until the first packet commits, and the next
data beat starts a frame.

A frame whose WB or HB differs from those of the last aligned frame starts with
invalid history, because the prior map no longer matches the grid.

-------------
5  Numerics
-------------

5.1  Formats
~~~~~~~~~~~~

The quantities of the datapath have the fixed-point formats and ranges below. The
model and the RTL are bit-exact.

====================  ===================================  ==============================
Quantity              Format                               Range
====================  ===================================  ==============================
a_xx, a_xy, a_yx,     signed 18 bits, 16 fraction bits     [-2, 2)
a_yy
t_x, t_y              signed 26 bits, 16 fraction bits     [-512, 512)
px, py                signed 28 bits, 16 fraction bits     within (-1,276, 1,276)
ix, iy                signed 12 bits                       within [-1,276, 1,275]
fx, fy                unsigned 6 bits, 1/64                0 to 63
w0 to w3              unsigned 13 bits, 1/4096             0 to 4,096, sum exactly 4,096
p0 to p3, cur         signed 8 bits                        -128 to 127
s                     signed 21 bits                       -524,288 to 520,192
interp                signed 8 bits                        -128 to 127
beta                  unsigned 8 bits, 1/256               0 to 255
blend sum + 128       signed 16 bits                       -32,640 to 32,640
out                   signed 8 bits                        -128 to 127
====================  ===================================  ==============================

5.2  Transform
~~~~~~~~~~~~~~

The prior position of output cell (x, y), with 0 <= x < W and 0 <= y < H, is

.. code-block:: text

   px = a_xx * x + a_xy * y + t_x
   py = a_yx * x + a_yy * y + t_y

The transform adds a_xx and a_yx for each cell and a_xy and a_yy for each row,
so its accumulators are exact. The largest grid gives abs(px) < 2·191 + 2·191
+ 512 = 1,276, which a signed 28-bit accumulator with 16 fraction bits holds.

5.3  Taps and weights
~~~~~~~~~~~~~~~~~~~~~

The integer part is ix = px >>> 16 (arithmetic shift, so it is the floor). The
fraction is truncated to six bits, fx = px[15:10], and iy and fy are formed the
same way. The four taps and their weights are

.. code-block:: text

   w0 = (64 - fx) * (64 - fy)    tap 0 at (ix,     iy)
   w1 = fx * (64 - fy)           tap 1 at (ix + 1, iy)
   w2 = (64 - fx) * fy           tap 2 at (ix,     iy + 1)
   w3 = fx * fy                  tap 3 at (ix + 1, iy + 1)

Tap 0 always has a nonzero weight. A sample is on the map when
0 <= ix <= W-1, 0 <= iy <= H-1, ix+1 <= W-1 or fx = 0, and iy+1 <= H-1 or
fy = 0. A tap with zero weight that would lie off the map is moved onto it. Taps 1 and 3 take x = ix
when ix+1 > W-1, and taps 2 and 3 take y = iy when iy+1 > H-1. A read therefore
always hits a filled word, and the last row and column of the grid can be
blended.

5.4  Masking
~~~~~~~~~~~~

A cell is blended when all of the following hold:

* the frame is aligned (section 13.3),
* the history is valid (section 13.6),
* the block's footprint fits a window (section 8.1),
* the sample is on the map,
* no tap with a nonzero weight lies in a window row whose fill returned an AXI
  error.

A masked cell leaves with out = cur exactly, and its sample issues no bank read.

5.5  Interpolation and blend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel, with p_i the prior bytes of the taps and cur the current byte,

.. code-block:: text

   s      = w0 * p0 + w1 * p1 + w2 * p2 + w3 * p3
   interp = (s + 2048) >>> 12
   out    = (cur * (256 - beta) + interp * beta + 128) >>> 8

Both roundings add half and shift, which rounds halves upward. A blended cell
with beta = 0 leaves with out = cur and is still flagged as blended.

5.6  Ranges
~~~~~~~~~~~

No stage saturates, because each result stays inside its format. The weights
sum to 4,096, so s lies between 4,096·(-128) = -524,288 and 4,096·127 =
520,192, which a signed 20-bit word already holds. s + 2,048 then lies within
plus or minus 522,240, which divided by 4,096 is plus or minus 127.5, and its
floor lies in [-128, 127]. The blend weights sum to 256, so the blend sum lies
between -32,768 and 32,512. With 128 added it lies within plus or minus 32,640,
and after the shift of 8 within [-128, 127] for the same reason.

-----------------------------
6  Frame walk and passes
-----------------------------

The issue side walks each frame in input order. Passes are numbered from 0 at
each frame start, so pass p covers block p / 4 (rounded down) in raster order of
blocks and group p mod 4, and a frame has 4·WB·HB passes. In pass p of block
(bx, by), the pair at row r and beat b holds cells x = 24·bx + 2·b and x+1 in
row y = 24·by + r. A pass holds 288 pairs, or 576 cells.

Pass p uses window buffer p mod 2. Because a frame has a multiple of four
passes, the buffers alternate without a break across frame boundaries, and
pass 0 of a frame uses the buffer of the previous frame's second-last pass.

Bypass frames, and the beats of an aligned frame after a supply fault, issue one
beat a cycle with no bank read and no fill.

-------------------------------
7  Windows and bank mapping
-------------------------------

A window is a region of 32 x 32 cells of one group plane, at the origin
(wx, wy) that the footprint rule gives (section 8). A slice holds two windows,
one for each buffer. In each word a bank holds the slice's four channels of one
cell, so two windows of 1,024 cells fill the eight banks of 256 words exactly.

A tap at window-local (u, v) = (x - wx, y - wy) lies in the bank and word below.

.. code-block:: text

   bank = {v[0], u[1:0]}
   word = {buffer, v[4:1], u[4:2]}

The four taps of one sample lie in four different banks, because u and u+1
differ in u[1:0] and v and v+1 differ in v[0]. At small yaw the two samples of a
pair share their middle column. Equal bank and word addresses are merged, so
such a pair reads six banks. When the floor of y differs between the two samples,
rows v and v+2 meet in one bank at different words, and the pair is split over
two cycles (section 10). At 5 degrees of yaw this happens to one pair in 11.6
over a 96 x 96 frame, as computed from the rules of this section and section 8.

----------------------------------
8  Footprint and row spans
----------------------------------

8.1  Footprint
~~~~~~~~~~~~~~

The four group passes of a block share one footprint. It is formed from the
prior positions of the block's corner cells (x0, y0), (x0+23, y0),
(x0, y0+23) and (x0+23, y0+23):

.. code-block:: text

   fx_lo = floor(min px)        fx_hi = floor(max px) + 1
   fy_lo = floor(min py)        fy_hi = floor(max py) + 1
   wx    = clamp(fx_lo, 0, W-1) ex    = clamp(fx_hi, 0, W-1)
   wy    = clamp(fy_lo, 0, H-1) ey    = clamp(fy_hi, 0, H-1)
   fits  = (ex - wx <= 31) and (ey - wy <= 31)

A block whose footprint does not fit is masked whole and flagged in
``m_axis_tuser[3]``. A block that lies wholly off the map needs no rule of its
own, because the off-map rule masks all of its samples.

8.2  Row spans
~~~~~~~~~~~~~~

Fills read only the part of each window row that the block needs. For each
output row y of the block, the segment from P(x0, y) to P(x0+23, y) has a tap box
of columns floor(min px) to floor(max px) + 1 and rows floor(min py) to
floor(max py) + 1, clamped to the map. Each window row v inside the box's rows
has its span [lo, hi] widened to cover the box's columns, both in window-local
coordinates. Rows that no box touches are not filled. The union of the spans
covers all taps that unmasked samples read.

8.3  Fill of a row
~~~~~~~~~~~~~~~~~~

A row's span is rounded out to whole beats of the prior map and read as one AXI
INCR burst of 32-byte beats:

.. code-block:: text

   xs      = (wx + lo) & ~1
   xe      = (wx + hi) | 1
   beats   = (xe - xs + 1) / 2
   address = base_g + (wy + v) * pitch + 16 * xs

A burst is split in two where it crosses a 4 KB boundary. Fill beat k of the row
carries prior cells xs + 2·k and xs + 2·k + 1. A cell whose window column
u = x - wx lies outside 0 to 31 is dropped. Each other cell is pushed into the
write queue of bank {v[0], u[1:0]} at word {buffer, v[4:1], u[4:2]}. No fill is
made for a block that does not fit, in a frame that is not aligned, or while the
history is invalid.

-------------------------------
9  Fills and hand-over
-------------------------------

9.1  Prefetch
~~~~~~~~~~~~~

The prefetch turns the row spans of each pass into read bursts in increasing
window row. Bursts use one ID, so data return in order, and up to 16 are
outstanding. A burst has at most 17 beats (``m_axi_arlen`` up to 16), because a
span of 32 cells rounded out to whole beats covers at most 34 cells.

9.2  Write queues
~~~~~~~~~~~~~~~~~

A fill beat holds two cells of one row, one in an even and one in an odd column.
A run of pairs reads three of the four column classes (u mod 4) in every cycle.
The idle class alternates between the two classes of one parity as the run
advances, so the banks of the other parity stay busy. Fill writes therefore
wait in a write queue for each bank in the slice, ``WQ_DEPTH`` entries
deep (8 in ``tau_pkg``, at least 6). The top keeps the count of each queue.
The prefetch sends a fill beat only when both target queues have room for it in
the worst case. A fill cell sent at top edge t can be written by a command that
is issued at edge t+1 or later. Up to eight queued writes are made in a cycle,
one into each bank that the reads leave idle.

9.3  Hand-over
~~~~~~~~~~~~~~

The fill side hands over whole windows. Fill requests for pass p may start once
pass p-2 has issued its last pair. The issue side may read window row v of
pass p once all fill writes of rows 0 to v of pass p have been issued to the
banks, since rows are filled in increasing v. Reads and fill writes reach the
banks through the same command stage, so their order at each bank is the
arbiter's order.

This rule is a stricter form of the plan's row rule, under which a row could be
refilled as soon as its last read had issued. It cannot let a fill overwrite a
row that is still to be read, because all reads of the old window issue before
the first write of the new one. The throughput model checks that it is enough
to hold the goal (section 16.5). Across a frame boundary the passes two before
pass 0 and pass 1 are the last two passes of the previous frame.

9.4  Read errors
~~~~~~~~~~~~~~~~

A response other than OKAY (``m_axi_rresp`` not 0) on any beat of a row's
bursts marks that window row as errored for its buffer and sets
``status_error``. A sample with a nonzero-weight tap in an errored row is masked.
The marks of a buffer are cleared when the buffer is taken for a new pass.

-----------------------
10  Issue arbiter
-----------------------

The arbiter decides one issue each cycle. Its candidate is the next pair of the
frame walk, or the held second cell of a split pair. The candidate issues when
all of the following hold:

* the current-feature queue holds the candidate's beat,
* for a beat's first issue, an output credit is free (section 12),
* in an aligned frame, the window rows that the candidate reads are ready in the
  buffer of the current pass, and that buffer is tagged with this pass,
* no write queue is full.

Reads of the two cells are merged where bank and word are equal. When two
different words meet in one bank, cell x issues now and cell x+1 is held and
issues alone in the next cycle. Each bank that is not read in a cycle and whose
write-queue count is nonzero gets a write. When any count equals ``WQ_DEPTH``,
the arbiter issues no read in that cycle and every bank with a queued write
writes, so fills cannot starve. A read and a write are not sent to one bank in
the same cycle.

A candidate whose samples are all masked reads nothing, and so does not wait for
fills.

----------------------------------
11  Pipeline and latency
----------------------------------

The pipeline has 13 stages from the issue register to the output. Edges are
counted from the issue register at e1.

=====  ========================================================  =====
Edge   Stage                                                     Level
=====  ========================================================  =====
e1     issue register, arbiter decision                          top
e2     distribution register, one per slice                      top
e3     slice input register (``issue_`` and ``fill_`` ports)     slice
e4     bank SRAM clock edge                                      slice
e5     crossbar, tap register                                    slice
e6     weight products, four per lane                            slice
e7     partial sums                                              slice
e8     sum and rounding to interp, ``current_`` port register    slice
e9     blend products                                            slice
e10    blend sum, rounding, mask select                          slice
e11    slice output register (``result_``)                       slice
e12    clamp on the slice pin, return register                   top
e13    bypass multiplexer, output queue or port register         top
=====  ========================================================  =====

A beat reaches e13 exactly 12 edges after the issue edge of its last cell, which
is 13 cycles from issue to output with the ports and the bank read included. The
first cell of a split pair issues one cycle earlier and waits one cycle in the
return register. An RTL assertion checks this latency on each beat.

The current-feature queue is read in each issue cycle of a beat, so a split pair
reads its entry twice, and the entry is freed when the last cell issues. The top
times the current bytes and the blend weight to the slice's ``current_``
register at e8. It also carries the current beat from its queue read to e13 in
its own delay line for the bypass multiplexer. Every beat, aligned or not,
therefore has the same latency, and a beat in flight can fall back to the
current features.

The slice pipeline never stalls and holds no valid bit. Tap selects, weights and
blend flags are delayed inside the slice to their stages. In a cycle without an
issue the top drives the blend flags low, and the slice selects the current
features whenever a blend flag is low. An unread bank, whose output is unknown
after power-up, therefore never reaches the result of an unblended cell. The top
takes ``result_data`` only for the beats that it issued.

-----------------------------------
12  Output credits and queue
-----------------------------------

The output queue holds 16 beats (``OUTQ_DEPTH``) in front of the port register,
behind the clamps. A beat takes a credit at its first issue. The arbiter issues
a new beat only while the beats in flight and the queue occupancy together are
fewer than 16. The held second cell of a split pair needs no further credit.
The queue passes a beat straight to the port register when it is empty.

Output backpressure therefore does not reach the bank read, and no beat is lost
or repeated while ``m_axis_tready`` is low. The slices keep no queue and no
credit.

-----------------------
13  Power sequence
-----------------------

13.1  Domains and clamps
~~~~~~~~~~~~~~~~~~~~~~~~

VDD_AON feeds the top and VDD_SW the four slices, both at 0.7 V with a shared
VSS. VDD_SW is switched by the board regulator, because the PDK has no power
switch cell. The PDK has no isolation cell either, so each slice output is
clamped to zero in the top by an AND gate on the slice pin. The gate's other
input is the clamp enable from an always-on flop. The clamp is the first gate
that a slice output meets, so no always-on flop samples an unpowered net. No
always-on net enters a slice except through its ports. The banks do not retain
data while off.

13.2  States
~~~~~~~~~~~~

The sequencer (``tau_power_seq``) has the states below. Its power-good input
passes a two-flop synchronizer (``tau_sync``), and "good" below means the
synchronized value.

=====  ==============  ======  ===========  ===========  ==============================
State  ``pwr_sw_req``  Clamps  Slice clock  Slice reset  Waits for
=====  ==============  ======  ===========  ===========  ==============================
OFF    0               closed  off          asserted     a wanted power-up
UP     1               closed  off          asserted     good to rise
RESET  1               closed  on           asserted     8 cycles
ON     1               open    on           released     bypass wanted
DRAIN  1               open    on           released     no aligned beat in flight
DOWN   0               closed  off          asserted     good to fall
=====  ==============  ======  ===========  ===========  ==============================

The transitions are listed below in priority order within each state.

=====  ===============================================================  ======
State  Condition                                                        Next
=====  ===============================================================  ======
OFF    power wanted                                                     UP
UP     power no longer wanted (a bypass flag cancels the power-up)      DOWN
UP     good rises                                                       RESET
RESET  good falls (fault)                                               DOWN
RESET  eighth cycle                                                     ON
ON     good falls (fault)                                               DOWN
ON     power no longer wanted                                           DRAIN
DRAIN  good falls (fault)                                               DOWN
DRAIN  issue side outside an aligned frame and no aligned beat in       DOWN
       flight
DOWN   good low                                                         OFF
=====  ===============================================================  ======

After ``rst_n`` the sequencer is in DOWN with the request low and the clamps
closed, so a power-good left high from before the reset is waited out. With
``test_mode`` high, ``pwr_sw_req`` is forced high, the clamps are open and the
slice clock gate is on.

13.3  Handshake and aligned frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequence with the regulator is a four-phase handshake. The request rises
only from OFF, after good has been seen low. The slices are reset and
unclamped only on a rise of good seen after the request rose. After the request
falls, the sequencer waits in DOWN for good to fall before it may raise the
request again. A power-up takes about 11 cycles from the rise of
``pwr_sw_good`` to ON (synchronizer and 8 cycles of reset).

Power is wanted when the newest committed packet has its bypass flag clear, and
is not wanted before the first packet. A frame is aligned when, as the issue
side takes it, the sequencer is ON and the frame's settings say align. Frames
taken in any other state pass through as in bypass. A bypass flag always
completes a power-down, even when a later packet clears it before DRAIN ends.

13.4  Packets during a sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets are never held. Each packet commits at the input and its settings apply
to its own frame in input order, whatever the sequencer state. Frames keep
flowing through each sequence, in bypass until the sequencer is ON. Only the
sequencer's wish follows the newest bypass flag, and a bypass flag cancels a
power-up that is still waiting for good.

13.5  Supply fault
~~~~~~~~~~~~~~~~~~

Good falling while the request is high in RESET, ON or DRAIN is a supply fault.
The top then, at once:

* closes the clamps and stops the slice clock,
* sets ``status_error`` and marks the history invalid,
* sends the beats in flight out through the bypass path with their blend flags
  clear, and passes the rest of the frame in bypass,
* drops ``pwr_sw_req`` and enters DOWN.

From DOWN the sequence runs in full. When power is still wanted it goes on
through OFF to UP, and on the next rise of good to RESET, where the slices are
reset and the top's fill state and write-queue counts are cleared. A beat that
passed the return register during the two synchronizer cycles before the clamp
closed may carry wrong data, but all valids and flags come from the top.

13.6  History
~~~~~~~~~~~~~

History becomes valid when an aligned frame has issued its last beat with no
fault. It becomes invalid at ``rst_n``, at each power-up, at a change of grid
size and at a supply fault. The first aligned frame after a power-up is
therefore masked whole, and its output, stored by the SoC, is the prior map of
the next frame.

-------------
14  Resets
-------------

14.1  Block reset
~~~~~~~~~~~~~~~~~

``rst_n`` is active low and synchronous to ``clk_core``. It resets the whole top.
While it is low no port accepts a transfer, so ``s_axis_tready``,
``m_axi_rready``, ``m_axis_tvalid`` and ``m_axi_arvalid`` are low.
After the reset the top has no settings, the sequencer is in DOWN with the
request low, the clamps are closed, the history is invalid and
``status_error`` is clear. The slices receive their reset from the sequencer and
their clock is gated off. A reset while the slices are on therefore costs a full
power cycle of VDD_SW before the next aligned frame.

The rest of a frame that ``rst_n`` cut is dropped. Beats in the queue, in the
pipeline and in the output queue are lost, and the output stops without
``m_axis_tlast``. Beats of the cut frame that arrive after the reset are
accepted and dropped until a packet commits. The host sends a packet ahead of
the next frame.

14.2  Slice reset
~~~~~~~~~~~~~~~~~

The slice reset is driven only by the sequencer. It is held for 8 cycles with
the clock running in RESET, and asserted in OFF, UP and DOWN. It empties the
write queues, and no push or pop reaches a queue in the cycle after it ends. The
banks are not cleared. Their contents are unknown after power-up and are not
read before they are filled. At the same time the top clears its fill state
(buffer tags, rows ready, row errors) and its write-queue counts. The top itself
is not reset, and frames keep flowing in bypass.

A slice reset cannot cut an aligned frame, because RESET follows OFF and UP,
where no frame is aligned. A supply fault cuts the aligned part of a frame
instead, and the rest of that frame passes through with each beat leaving once
(section 13.5).

14.3  First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle after ``rst_n`` rises, ``s_axis_tready`` may be high or low.
A beat offered then is taken like any later beat. A packet beat is decoded and a
data beat is dropped. No read data can be owed (section 14.4), and no burst is
sent before an aligned frame with valid history starts. The slice takes a
command from the first edge at which its reset is released, and the top may
issue into it in the first cycle of ON.

14.4  AXI read port
~~~~~~~~~~~~~~~~~~~

``rst_n`` is also the reset of the AXI read port, and the interconnect side of
the port is reset with it. No response is then owed after the reset, so read
data of an earlier burst cannot be taken as a fill of a new one.

-----------
15  Test
-----------

The design has full scan with muxed scan flops, inserted after synthesis by the
project's own script. Flops are swapped in the floorplan stage, and chains are
stitched by location after global placement. The top has four chains and each
slice four, and no chain crosses the domain boundary. The scan ports are
assigned as below.

======================  =============================================
Port bits               Chains
======================  =============================================
``scan_in[3:0]``        top chains 0 to 3
``scan_in[4k+7:4k+4]``  chains of ``u_slice<k>``, k from 0 to 3
``scan_out``            same assignment as ``scan_in``
======================  =============================================

``test_mode`` is held high for all scan tests. It forces the clamps open, the
slice clock gate on and ``pwr_sw_req`` high, so shifting never asks the
regulator to drop VDD_SW. A slice's ``scan_out`` passes its clamp, which
``test_mode`` opens. Clock gates take ``scan_en`` on their test enable, and the
slice clock gate also ``test_mode``. Resets are synchronous, because the kit's
scan flops have no asynchronous reset. No chain ends on the first stage of a
synchronizer. Shift runs at 10 ns with a budget of 2 ns on all ports.

-----------------------------------
16  Derived sizes and margins
-----------------------------------

16.1  Storage
~~~~~~~~~~~~~

Each store is sized from the figures below.

=====================  ===================  ==================================================
Store                  Size                 Reason
=====================  ===================  ==================================================
window banks           8 x 256 x 32 bits    two windows of 32 x 32 cells, four channels a word
current-feature queue  128 x 256 bits       lets the input run up to 128 beats (44% of a pass) ahead of issue
output queue           16 x 256 bits        covers the 13-cycle credit loop with 3 to spare
write queue            8 x 40 bits a bank   at least 6, set by the throughput model
settings               two sets             a third frame cannot begin before the second is taken
outstanding bursts     16                   203 beats against about 90 needed (section 16.6)
=====================  ===================  ==================================================

The output queue is 4,096 flops. A write-queue entry holds 32 bits of data and
an 8-bit word, so the queues take 2,560 flops a slice. Both came in after the
first size estimates, so both levels are expected above their planned counts.

16.2  Credits
~~~~~~~~~~~~~

A credit freed by a pop at edge t allows an issue at edge t+1, whose beat reaches
e13 at t+13. Steady output at one beat a cycle therefore needs 13 credits. With
16, output resumes at full rate as soon as ``m_axis_tready`` returns, whatever
the length of the stall.

16.3  Window fit
~~~~~~~~~~~~~~~~

With unit scale and yaw theta, the corner positions of a block span
d = 23·(cos theta + sin theta) cells in x and in y. The footprint fits when
floor(max) - floor(min) <= 30, which holds for every block while d < 30 and for
no block once d >= 31. The figures below follow.

==============================  ==============
Case                            Yaw
==============================  ==============
every block fits                up to 22.2 deg
some blocks fit                 up to 27.3 deg
planned estimate                about 17 deg
==============================  ==============

The planned figure counted 24 cells and a tap on both sides, so it is a safe
lower bound. The sustained case at 5 degrees fits with a wide margin.

16.4  Fill traffic
~~~~~~~~~~~~~~~~~~

The fill traffic below was computed from the rules of section 8 for the
sustained case. The 96 x 96 grid is rotated about its centre ((W-1)/2, (H-1)/2)
and moved by 4 cells in y, and the figures are means over the passes of a frame.

=======================  ======  ======
Figure per pass          0 deg   5 deg
=======================  ======  ======
output beats             288     288
fill beats               306.0   322.9
bursts (rows filled)     24.0    25.5
beats a burst            12.8    12.7
fill cells written       612     644
bank reads               1,644   1,633
split pairs              0       24.8
=======================  ======  ======

A block inside the map takes 325 fill beats at 0 degrees and 340 to 349 at
5 degrees. Blocks at the edge of the map take fewer, because their spans are
clipped.

16.5  Throughput
~~~~~~~~~~~~~~~~

The goal is 1.4 cells a cycle sustained at 8 lanes, with fills running, on the
96 x 96 case at 5 degrees. At that rate a pass takes 576 / 1.4 = 411 cycles. The
throughput model gives |tput_5deg| cells a cycle at 5 degrees and |tput_0deg|
at 0 degrees with ``WQ_DEPTH`` = 6, over the second (blended) frame. At 5 degrees
issue waits for fills in |fill_wait_5deg| and is held by a full write queue in
|queue_hold_5deg|. The smallest
write-queue depth that holds the goal is |wq_min|. At 4 lanes the model gives 1.000 cells a cycle at
both angles, the peak of one cell a cycle, and the goal is scaled by the lanes
over 8. The figures come from ``python3 model/tau_cycle.py``.

The whole-window hand-over gives the fill of pass p the duration of pass p-1,
about 411 cycles at the goal. A full fill needs about 423 (100 cycles of latency
and 323 beats), so the issue side must start a pass on its first filled rows.
It can, because the issue side needs about one new window row for each output
row, which takes it about 17 cycles at the goal, while the fill delivers a row
of about 13 beats in about 13 cycles.

16.6  AXI occupancy
~~~~~~~~~~~~~~~~~~~

At the goal rate the read data channel is busy for 322.9 / 411 = 78% of the
cycles at 5 degrees and 74% at 0 degrees, about 28 GB/s at 1.1 GHz. The data
channel alone bounds the rate at 576 / 322.9 = 1.78 cells a cycle at 5 degrees
and 1.88 at 0 degrees. With 100 cycles of latency, 78% occupancy keeps about 90
beats in flight, and 16 bursts of 12.7 beats allow 203. The model gives
|axi_busy_5deg| at its own rate.

16.7  Bank ports
~~~~~~~~~~~~~~~~

Reads and fill writes together use (1,633 + 644) / (8·411) = 69% of the bank
cycles at 5 degrees, and as much at 0 degrees. The load is uneven by column parity
(section 9.2), which the write queues absorb.

16.8  Port budgets
~~~~~~~~~~~~~~~~~~

Ports are budgeted from the mean clock arrival at the port registers. The time
left inside the block is shown below for the 909 ps period and 27 ps of
uncertainty.

=================================  ================  =========
Ports                              External delay    Internal
=================================  ================  =========
``s_axis_``, ``m_axis_``           364 ps            518 ps
``m_axi_`` and the other ports     500 ps            382 ps
every port in shift                2 ns of 10 ns     8 ns
=================================  ================  =========

Every functional port is registered, with at most a load enable between pin and
flop. The ready inputs drive the load enable of their port register. The
exceptions are ``pwr_sw_req`` (request flop OR ``test_mode``), the slices'
``scan_out`` bits (through their clamps), ``pwr_sw_good``, which enters a
synchronizer, ``rst_n``, which reaches the reset logic of the flops directly,
and ``test_mode`` and ``scan_en``, which are static in the functional modes.

16.9  Area
~~~~~~~~~~

The slice is 10,320 um². Its banks take 2,809 um² (27%). The planned 24,000
instances and the 2,560 write-queue flops, at about 0.1 um² a cell after scan,
tree and repair, add about 2,660 um², for a planned utilization of 53 to 54%.
The top band is 21,840 um². Its four queue SRAMs take 1,124 um², and its cells
about 2,000 um² at the planned count with the output queue, so the band is set by
the SRAM height rather than by area.

16.10  Supply
~~~~~~~~~~~~~

The static drop limit is 3% of 0.7 V per rail at 1.25 times the sustained-run
power. Drop is linear in current on a fixed grid, so at the workload's power the
limit is 2.4% (16.8 mV). The top takes 2.0% (14.0 mV) from the bumps to the
slice pins, and the slice 0.4% (2.8 mV) from its pins to its cells. If a
measured run shows the split wrong, it moves and the total stays at 2.4%.

For IR the banks count 1.8 mW each and the queue SRAMs 2.6 mW each, at full
access. The eight banks of a slice then draw 14.4 mW, or 20.6 mA at 0.7 V, and
the four queue SRAMs 10.4 mW (14.9 mA) from VDD_AON. With its logic a slice is
planned at 30 to 40 mA, carried by two VDD_SW bumps at 15 to 20 mA each. The
slice pitch of 130 um steps by 30 um against the 50 um bump pitch, so each of the
four slices meets the bump grid at a different offset and has its own bump
pattern.

16.11  Frame time
~~~~~~~~~~~~~~~~~

A 96 x 96 frame of 18,432 beats takes 16.8 us in bypass at one beat a cycle, and
23.9 us at the goal rate of 1.4 cells a cycle.

----------------------------
17  Verification plan
----------------------------

17.1  Bench runs
~~~~~~~~~~~~~~~~

The self-checking testbench drives ``tau_top`` from case files of the reference
model and compares each output beat (CRC of ``tdata``, ``tuser`` and ``tlast``)
with the model's list, in order. Its memory model answers each burst 100 cycles
after the address, then gives one beat a cycle, and accepts 16 outstanding
bursts. It resets with ``rst_n``. The supply model raises ``pwr_sw_good`` after
``pwr_sw_req`` with a delay set by the run. The latency assertion of section 11
is active in all runs. The runs are listed below, each selected by
``+test=NAME``.

==========  ===================================================================  ==================================================================
Run         Stimulus                                                             Checks
==========  ===================================================================  ==================================================================
workload    96 x 96, 5 deg yaw and 4 cells of motion in y a frame, fills         every beat, cells per 1,000 cycles over the blended frames (goal
            running, output always ready                                         1,400 at 8 lanes), activity for power
zero_deg    as workload at 0 deg                                                 every beat, figure reported beside the workload's
stalls      ``m_axis_tready`` low for 1, 3 and 20 cycles mid-frame and at        every beat once and in order, no effect of backpressure on data
            random, gaps on ``s_axis_tvalid``, ``m_axi_arready`` and
            ``m_axi_rvalid``, packets sent early while backpressure holds the
            end of the previous frame in the queue
bypass      bypass frames back to back, slices off                               output equals input, flags clear, one beat a cycle
power       power-good delays longer than one frame, one bypass frame then       first aligned and first blended frame after each power-up, frames
            align, packets with new poses and a grid change during a             keep their own settings, a bypass flag cancels a power-up waiting
            power-up, a bypass packet while good is awaited, frame starts        for good, no beat lost or repeated
            swept over the first cycles of ON
reset       ``rst_n`` mid-frame while aligning with 16 bursts outstanding,       dropped rest of the cut frame, first blended frame after the reset,
            an align packet in the first cycle after, ``rst_n`` in bypass and    no old read data taken as fill
            inside a packet
fault       ``pwr_sw_good`` falls while aligning and returns 10 us later,        rest of the frame passes through, ``status_error``, request
            also in RESET and DRAIN                                              dropped, full power-up, first aligned frame after it correct
grids       96 x 48, 192 x 48 and 96 x 48 in consecutive frames                  history invalid after each grid change, framing of every size
identity    identity pose, and a translation of (4, 0), on 96 x 96               blend flags on the last row and column
yaw         yaw at the edge of the window fit, 23.08 deg where every block       split pairs, footprint misses flagged in ``m_axis_tuser[3]``
            fits and 22.42 deg where some blocks miss
axi_error   SLVERR on one burst                                                  errored row masked, ``status_error`` set and cleared by the next
                                                                                 packet
==========  ===================================================================  ==================================================================

The output of a frame cut by a supply fault cannot be predicted by the model
cycle by cycle. In the fault run each beat of that frame must match either the
model's aligned beat or the input beat with both blend flags clear. Once the
output has switched to input beats it stays with them for the rest of the frame.
At most three beats may match neither (section 13.5).

Which frame is the first aligned one after a power-up depends on timing. The
frames whose start the power run sweeps over the first cycles of ON are
nevertheless predictable, because the history is invalid after a power-up and
they leave with the input beats either way. Each power-up in the power and
fault runs resets the slices in mid-traffic, since bypass frames keep flowing
through it.

Only ``LANES`` = 8 runs end to end. ``LANES`` = 4 is checked by elaborating and
synthesizing the slice.

17.2  Later work
~~~~~~~~~~~~~~~~

The checks below run on the final netlists and layouts and are not built yet:

* a four-state power-cycle simulation of the final netlists, with slice outputs
  unknown while off, which checks that no always-on output goes unknown, that
  bypass is unbroken and that the first aligned tile after power-good is correct,
* a scan shift simulation through every chain, which also checks that
  ``pwr_sw_req`` stays high,
* a four-state simulation in which no control output is unknown after reset,
* flat timing across the hierarchy,
* static IR drop at both levels and the total per rail.

.. |tput_5deg| replace:: 1.585
.. |tput_0deg| replace:: 1.556
.. |fill_wait_5deg| replace:: 58 of 23,261 cycles
.. |queue_hold_5deg| replace:: 3,176 cycles (13.7%)
.. |wq_min| replace:: 6 (depth 4 gives 1.508, 8 gives 1.605)
.. |axi_busy_5deg| replace:: 89% busy
