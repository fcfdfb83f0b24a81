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
below with their cell counts from the first synthesis (section 16.9).

=============  =========  =======  ==============  ==========================================
Level          Instances  Supply   Cells           Contents
=============  =========  =======  ==============  ==========================================
``tau_top``    1          VDD_AON  about 36,000    stream ports, packet decoder, current-feature queue, transform, tap generator, issue arbiter, prefetch, power sequencer, distribution, clamps, output queue
``tau_slice``  4          VDD_SW   about 18,500    bank write queues, eight bank SRAMs, gather crossbar from the eight banks to the taps, ``LANES`` interpolation lanes, blend
=============  =========  =======  ==============  ==========================================

The slices are the instances ``u_slice0`` to ``u_slice3``, placed west to east.
Slice k holds channels 4k to 4k+3 of every group, so the four slices work in
lockstep on the same cell pair and receive the same commands. The top is always
on. While the slices are off it passes the current features through. The design
holds 36 SRAMs: 32 single-port banks of 256 x 32 bits in the slices and four
two-port 128 x 64 macros in the top. Both macros have a typical Liberty view
only, so the figures that rest on them are estimates.

``LANES`` in the package ``tau_pkg`` sets the interpolation lanes of a slice.
It is 4, chosen after the first synthesis (section 16.9). A slice then forms one
cell a cycle, its crossbar gathers four taps from the eight banks, and the top
issues one cell a cycle in aligned frames (section 10). The RTL also supports
8, the plan's value, at which a slice forms two cells a cycle from an 8 x 8
crossbar and the top issues both cells of a pair together. Other values are not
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
stricter than the plan's row rule (section 9.4). After the first synthesis the
issue bus carries two 6-bit fractions a cell in place of the plan's four 13-bit
weights, with the same numerics (section 5.5), and ``LANES`` is 4.

-------------------------------
2  Floorplan and clocking
-------------------------------

2.1  Slice
~~~~~~~~~~

The first floorplan gives the slice an outline of 120.096 x 86.4 um (1.4:1),
planned at 54% utilization counting the macros. The eight banks (8.36 x 42.0 um each, pins on one long edge
in M4) stand in a row along the south edge. They are mirrored in pairs, so that
the pin edges of each pair face a shared channel of about 8 um that takes the
hold buffers of the bank pins. The crossbar and lanes sit in the band above the
banks, the blend above them, and the port registers along the north edge, where
all slice ports lie. Signals route on M1 to M6. The power grid is M1 rails
with M5 and M6 straps, and the M6 straps are the slice's power pins.

2.2  Top
~~~~~~~~

The floorplan gives the top a die of 520.668 x 140.4 um, with a core margin of
1.08 um. The four slices are placed in a row along the south edge of the core,
10 um apart (at most 12 um), at a pitch of 130.1 um. The top logic fills the
remaining 50.8 um of the core height as a band along the north edge. The band
height is set by the queue SRAMs, which stand upright (33.6 um tall, pins and
stripes in M4), and by the east-west routing that passes under them. A first
die 133.92 um tall left 10 um there, and global routing overflowed.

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

Pins are placed by interface as given below. The counts are for ``LANES`` = 4.

=============  =============  ===============================================  ====
Level          Edge           Interface                                        Pins
=============  =============  ===============================================  ====
``tau_top``    west           ``s_axis_``                                      260
``tau_top``    east           ``m_axis_``                                      263
``tau_top``    north, middle  ``m_axi_``                                       316
``tau_top``    north, middle  ``pwr_``, ``status_``, scan, ``clk_core``,       47
                              ``rst_n``
``tau_slice``  north          ``issue_``, ``fill_``, ``current_``,             276
                              ``result_``, scan, ``clk_core``, ``rst_n``
=============  =============  ===============================================  ====

The 276 slice pins on the 120 um north edge average one every 0.43 um. At
``LANES`` = 8 the slice has 365 pins.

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
SoC's clock root. Each slice tree is built in the slice flow from SLVT buffers,
and its insertion enters the top as the clock-tree paths of the slice's timing
view (163 to 236 ps at the slow corner in the routed slice). The top's clock
port feeds two trunks. The slice clock gate sits on a trunk of its own behind
one delay buffer, and a balanced tree of five buffers, placed by hand in the
band's first row, takes its output to a leaf buffer over each of the four
slice pins (three equal segments to each leaf). Every other sink of the top
hangs on the second trunk, which has no delay buffers. Both
trees use SLVT buffers, because trial trees on the placed top put the top's
registers 160 ps later with RVT buffers. ``clk_shift`` is asynchronous to
``clk_core`` and is not active in the same mode.

2.5  Clock gating of the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four slice clocks pass one clock gate (``tau_clock_gate``) in the top,
which sits on the slice trunk (section 2.4).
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
* After ``rst_n`` the host does not send the rest of a packet that the reset
  cut.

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
a, b                  signed 14 bits, 1/64                 -8,192 to 8,128
b - a                 signed 15 bits, 1/64                 -16,320 to 16,320
s                     signed 21 bits                       -524,288 to 520,192
interp                signed 8 bits                        -128 to 127
interp - cur          signed 9 bits                        -255 to 255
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
the result is defined as

.. code-block:: text

   s      = w0 * p0 + w1 * p1 + w2 * p2 + w3 * p3
   interp = (s + 2048) >>> 12
   out    = (cur * (256 - beta) + interp * beta + 128) >>> 8

The reference model computes this form. The issue bus carries the fractions fx
and fy of each cell instead of the weights, and the lanes form the same
integers separably:

.. code-block:: text

   a      = 64 * p0 + fx * (p1 - p0)
   b      = 64 * p2 + fx * (p3 - p2)
   s      = 64 * a + fy * (b - a)
   interp = (s + 2048) >>> 12
   out    = cur + (((interp - cur) * beta + 128) >>> 8)

The two forms are bit-exact. Because a = (64 - fx)·p0 + fx·p1 and
b = (64 - fx)·p2 + fx·p3, the sum 64·a + fy·(b - a) = (64 - fy)·a + fy·b expands
term by term into w0·p0 + w1·p1 + w2·p2 + w3·p3. In the blend,
cur·(256 - beta) + interp·beta = 256·cur + (interp - cur)·beta, and 256·cur is
a multiple of 256, so it passes the rounding shift unchanged.

Both roundings add half and shift, which rounds halves upward. A masked cell
passes the lane with beta forced to 0, which leaves out = cur exactly. A blended
cell with beta = 0 also leaves with out = cur and is still flagged as blended.

5.6  Ranges
~~~~~~~~~~~

No stage saturates, because each result stays inside its format. The weights
sum to 4,096, so s lies between 4,096·(-128) = -524,288 and 4,096·127 =
520,192, which a signed 20-bit word already holds. s + 2,048 then lies within
plus or minus 522,240, which divided by 4,096 is plus or minus 127.5, and its
floor lies in [-128, 127]. The blend weights sum to 256, so the blend sum lies
between -32,768 and 32,512. With 128 added it lies within plus or minus 32,640,
and after the shift of 8 within [-128, 127] for the same reason.

The separable words stay inside the widths of section 5.1. a and b are
interpolations along x scaled by 64, so they lie between 64·(-128) and 64·127.
b - a = (64 - fx)·(p2 - p0) + fx·(p3 - p1) is at most 64·255 in magnitude, and
interp - cur lies between -255 and 255. The lane keeps its sums in carry-save
form modulo their widths, which is exact because every value it finally reads
fits its own width.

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

Bypass frames issue whole beats, one a cycle, with no bank read and no fill.
The beats of an aligned frame after a supply fault also issue whole and read
nothing (section 13.5).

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
differ in u[1:0] and v and v+1 differ in v[0]. At ``LANES`` = 4 the two cells
of a pair issue in separate cycles, so each issue reads the four banks of one
sample.

At ``LANES`` = 8 both cells issue together. At small yaw the two samples of a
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
At ``LANES`` = 8 a run of pairs reads three of the four column classes (u mod 4)
in every cycle. The idle class alternates between the two classes of one parity
as the run advances, so the banks of the other parity stay busy. At
``LANES`` = 4 each cycle reads four banks, and a run of cells whose samples stay
in the same columns keeps reading the same four. Fill writes therefore wait in a
write queue for each bank in the slice, ``WQ_DEPTH`` entries deep. ``WQ_DEPTH``
is 6, the depth that the throughput model chose (section 16.5).

The top keeps the count of each queue. The prefetch sends a fill beat only when
both target queues have room for it in the worst case. A fill cell sent at top
edge t is counted at that edge and leaves the prefetch from the fill register,
so it is written into its queue at edge t+3. A write command issued at edge
t+1 or later pops it, and reaches the slice's command register at edge t+3 at
the earliest, so the entry is always there. The fill register was added
because the send decision and the wire to the far slices did not fit one
cycle in placement. Up to eight queued writes are made in a cycle, one into
each bank that the reads leave idle.

9.3  Row completion
~~~~~~~~~~~~~~~~~~~

When the last beat of a row has been sent to the write queues, the prefetch
keeps a record of the row with the push count of every bank. The row counts as
filled once every bank has popped that many entries, and the buffer's
``rows_ready`` then covers it, or the whole window for the last filled row of a
pass. Records complete in row order.

The prefetch keeps at most four records. While four are held, it holds
``m_axi_rready`` low, and a beat that would complete a fifth row waits in the
port register, so the fills run at most four completed rows ahead of the bank
writes. The cycle model has no such limit, and the bench's frame durations stay
within 2% of it (section 17.1), so the limit costs little throughput in the
cases that are run.

9.4  Hand-over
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
to hold the goal (section 16.5). Across a frame boundary the rule holds with
room to spare, because the issue side takes a frame only after the last beat of
the previous frame has issued, and the fills of a frame start after it is taken.

9.5  Read errors
~~~~~~~~~~~~~~~~

A response other than OKAY (``m_axi_rresp`` not 0) on any beat of a row's
bursts marks that window row as errored for its buffer and sets
``status_error``. A sample with a nonzero-weight tap in an errored row is masked.
The marks of a buffer are cleared when the buffer is taken for a new pass.

-----------------------
10  Issue arbiter
-----------------------

The arbiter decides one issue each cycle. Its candidate is the next pair of the
frame walk, or the held second cell of a pair. The candidate issues when all of
the following hold:

* the current-feature queue holds the candidate's beat,
* for a beat's first issue, an output credit is free (section 12),
* if the candidate reads, the window rows that it reads are ready in the buffer
  of the current pass, that buffer is tagged with this pass, and, for a beat's
  first issue, no write queue is full.

A candidate whose samples are all masked reads nothing, so it waits neither for
fills nor for a full write queue.

At ``LANES`` = 4 the lanes hold one cell. A beat on the slice path, which is
every beat of an aligned frame up to a supply fault, issues as two single-cell
issues: cell x, and then cell x+1 in the next cycle. The beat leaves 11 edges
after the issue of its second cell (section 11). Beats on the bypass
path issue whole in one cycle. The top therefore issues one cell a cycle in
aligned frames and one beat a cycle in bypass.

At ``LANES`` = 8 both cells of a pair issue together, and their reads are merged
where bank and word are equal. When two different words meet in one bank, cell
x issues now and cell x+1 is held and issues alone in the next cycle.

Each bank that is not read in a cycle gets a write when its queue holds an
entry that no earlier write has taken. When any count equals ``WQ_DEPTH``, the
arbiter issues no first cell of a beat that reads a bank in that cycle, and
every bank that is not read and has a queued write writes, so fills cannot
starve. The second cell of a beat is not held, so that the first never waits
more than one cycle for it. It reads at most four banks, and the full queue
holds the next beat for the writes. A read and a write are not sent to one bank in the same cycle.

----------------------------------
11  Pipeline and latency
----------------------------------

The pipeline has 12 stages from the issue register to the output. Edges are
counted from the issue register at e1.

=====  ========================================================  =====
Edge   Stage                                                     Level
=====  ========================================================  =====
e1     issue register, arbiter decision                          top
e2     distribution register, one per slice                      top
e3     slice input register (``issue_`` and ``fill_`` ports)     slice
e4     bank SRAM clock edge                                      slice
e5     crossbar tap register, fx register of each lane           slice
e6     row products fx·(p1 - p0) and fx·(p3 - p2), p0, p2 - p0   slice
e7     a + 32 and b - a, fy register of each lane                slice
e8     column product 64·(a + 32) + fy·(b - a) = s + 2048,       slice
       ``current_`` port register (cur and beta)
e9     interp - cur, mask select (beta of a masked cell to 0)    slice
e10    blend product 256·cur + 128 + (interp - cur)·beta, final  slice
       sum and shift by 8, slice output register (``result_``)
e11    clamp on the slice pin, return register                   top
e12    bypass multiplexer, output queue or port register         top
=====  ========================================================  =====

The products of e6 and e8 are held in carry-save form, and the rounding half of
the interpolation enters a as 32. At e9 the lane reads interp - cur from the
top bits of s + 2048 - 4096·cur, so the rounding shift and the subtraction
share one adder. The blend product and its final sum share the e10 stage.

A beat reaches e12 exactly 11 edges after the issue edge of its last cell. When
a beat issues as two cells (every slice-path beat at ``LANES`` = 4, a split pair
at ``LANES`` = 8), its second cell issues in the cycle after its first (section
10), and the first cell waits in the return register for it. Every cell
therefore enters the output queue, or the output port register when the queue
is empty, at most 12 edges after its own issue, which is 13 cycles from issue to
output with the ports and the bank read included. RTL assertions check both
figures on every beat.

The current-feature queue is read in each issue cycle of a beat, so a beat that
issues as two cells reads its entry twice, and the entry is freed when the last
cell issues. The top times the current bytes and the blend weight to the slice's
``current_`` register at e8. At ``LANES`` = 4 its distribution register passes
the channels of the cell issued in that cycle. The top also carries the whole
current beat from its queue read to e12 in its own delay line for the bypass
multiplexer. Every beat, aligned or not, therefore has the same latency, and a
beat in flight can fall back to the current features.

The slice pipeline never stalls and holds no valid bit. Tap selects, fractions
and blend flags are delayed inside the slice to their stages. In a cycle without
an issue the top drives the blend flags low, and the lane of a cell whose blend
flag is low returns its current features. An unread bank, whose output is
unknown after power-up, therefore never reaches the result of an unblended cell.
The top takes ``result_data`` only for the beats that it issued.

-----------------------------------
12  Output credits and queue
-----------------------------------

The output queue holds 16 beats (``OUTQ_DEPTH``) in front of the port register,
behind the clamps. A beat takes a credit at its first issue. The arbiter issues
a new beat only while the beats in flight and the queue occupancy together are
fewer than 16. The second cell of a beat needs no further credit.
The queue passes a beat straight to the port register when it is empty.
A credit returns in the cycle after its beat enters the port register. The
return is registered so that ``m_axis_tready`` drives only the port register,
the queue pointers and the valid, within its input budget.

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
DOWN   0               closed  off          asserted     good seen low after the fall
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
DOWN   good low, from the third cycle of DOWN (section 13.3)            OFF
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
request again. It counts only samples of ``pwr_sw_good`` taken after the fall,
so it reads good from the third cycle of DOWN, when both synchronizer stages
hold such samples. A power-good that returns after a supply fault while the
request is still high is therefore waited out as well. ON begins at edge G+10,
where G is the first edge that samples ``pwr_sw_good`` high (two synchronizer
cycles and 8 cycles of reset).

Power is wanted when the newest committed packet has its bypass flag clear, and
is not wanted before the first packet. A frame is aligned when, as the issue
side takes it, the sequencer is ON and the frame's settings say align. Frames
taken in any other state pass through as in bypass. The issue side latches the
frame's alignment and history valid as it takes the frame, and the rest of the
top takes both from that latch in the same cycle (``take_align`` and
``take_history`` of ``tau_issue``, valid with ``frame_take``). The two sides
therefore never disagree about a frame, even when a bypass packet commits in
the cycle of the take. A bypass flag that is still the newest at the start of
ON, or commits in ON or DRAIN, always completes a power-down, even when a later
packet clears it before DRAIN ends.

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
reset. At most three beats, those that passed the return register between the
fall of ``pwr_sw_good`` and the closing of the clamps, may carry wrong data, but
all valids and flags come from the top.

While the slices are not on (every state but ON and DRAIN), the prefetch sends
no burst, holds its write-queue counts at zero, marks both buffers filled, drops
its row records, and takes and discards the read data still owed. An error
response among that data still sets ``status_error``. Each pass descriptor that
the issue side offers meanwhile is taken without a fill. The fill of the pass
under way at the fault is not resumed.

The rest of the faulted frame keeps the alignment and history that the issue
side took at its start, so its later passes still ask for fills. When the
sequencer reaches ON again before the issue side has walked to the end of that
frame, the prefetch fills those passes from the frame's own prior map as usual,
and the arbiter writes the fills into the banks. Nothing reads them, because
every beat of the frame issues on the bypass path, and the output is the same as
without them. The reads do occupy the AXI port, and the walk may wait for them,
because the prefetch takes the descriptor of pass p only after the fill of
pass p-2 has completed, and the walk enters a block only after the descriptors
of the block before it have been taken. The rest of that frame can therefore
take longer than one beat a cycle. The next frame starts with invalid history
and reads nothing (section 13.6).

13.6  History
~~~~~~~~~~~~~

History becomes valid when an aligned frame has issued its last beat with no
fault. It is cleared at ``rst_n``, at a change of grid size and in every cycle
in which the slices are not on, that is in DOWN, OFF, UP and RESET and after a
supply fault. A frame taken in the first cycle of ON therefore sees invalid
history. The first aligned frame after a power-up is masked whole, and its
output, stored by the SoC, is the prior map of the next frame.

-------------
14  Resets
-------------

14.1  Block reset
~~~~~~~~~~~~~~~~~

``rst_n`` is active low and synchronous to ``clk_core``. It is registered once
at its pin, and that register resets the units of the top. A unit is therefore
reset at the edge after each edge that samples ``rst_n`` low, and leaves reset
at the second edge that samples it high.

The output registers that have a reset value take ``rst_n`` itself as well.
These are ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast``, ``m_axi_arvalid``, ``m_axi_araddr``, ``m_axi_arlen``,
``m_axi_rready``, ``pwr_sw_req`` and ``status_error``. They clear at the first
edge that samples ``rst_n`` low and stay clear until their unit leaves reset.
The clamp enable registers take ``rst_n`` as well, so the clamps close at the
edge at which ``pwr_sw_req`` falls. A
transfer can therefore complete at that first edge only, where both sides still
show their values from before it, and whatever the block takes there is dropped
with the rest of the cut frame.

After the reset the top has no settings, the sequencer is in DOWN with the
request low, the clamps are closed, the history is invalid and
``status_error`` is clear. The slice reset pin falls at the first edge that
samples ``rst_n`` low, and the slice clock is gated off at the next edge, where
each slice's reset register takes the low pin. The slices are therefore next
reset in RESET of the following power-up (section 14.2). A reset while the
slices are on costs a full power cycle of VDD_SW before the next aligned
frame.

The rest of a frame that ``rst_n`` cut is dropped. Beats in the queue, in the
pipeline and in the output queue are lost, and the output stops without
``m_axis_tlast``. Beats of the cut frame that arrive after the reset are
accepted and dropped until a packet commits. The host sends a packet ahead of
the next frame.

14.2  Slice reset
~~~~~~~~~~~~~~~~~

The slice reset is driven only by the sequencer. It is held for 8 cycles with
the clock running in RESET, and asserted in OFF, UP and DOWN. The slice
registers it at its pin, so the reset acts inside the slice from the second
edge of RESET to the first edge of ON and is released at the second edge of
ON. It empties the write queues, and no push or pop reaches a queue in the
cycle after it ends. The banks are not cleared. Their contents are unknown
after power-up and are not read before they are filled. Meanwhile the top
holds its write-queue counts at zero and its buffers marked filled (section
13.5). Buffer tags restart at each frame start and row errors at each pass
start. The top itself is not reset, and frames keep flowing in bypass.

A slice reset cannot cut an aligned frame, because RESET follows OFF and UP,
where no frame is aligned. A supply fault cuts the aligned part of a frame
instead, and the rest of that frame passes through with each beat leaving once
(section 13.5).

14.3  First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first cycle after ``rst_n`` ends is the cycle that closes with the first
edge that samples ``rst_n`` high. ``s_axis_tready`` is low in that cycle and
the next, and rises at the second edge that samples ``rst_n`` high. A beat
offered in the first cycle after the reset is therefore taken two edges later.
A packet beat is decoded and a data beat is dropped. No read data can be owed
(section 14.4), and no burst is sent before an aligned frame with valid history
starts. The slice takes a command from the first edge at which its reset is
released, and the top may issue into it in the first cycle of ON.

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
write queue            6 x 40 bits a bank   the depth that the throughput model chose (section 16.5)
row records            4                    completed rows waiting for their bank writes (section 9.3)
settings               two sets             a third frame cannot begin before the second is taken
outstanding bursts     16                   203 beats against about 90 needed (section 16.6)
=====================  ===================  ==================================================

The output queue is 4,096 flops. A write-queue entry holds 32 bits of data and
an 8-bit word, so the queues take 1,920 flops a slice.

16.2  Credits
~~~~~~~~~~~~~

A credit freed by a pop at edge t is returned at edge t+1 and allows an issue
at edge t+2, whose beat reaches e12 at t+13. Steady output at one beat a cycle
therefore needs 13 credits. With 16, output resumes at full rate as soon as ``m_axis_tready`` returns, whatever
the length of the stall. A beat that issues as two cells holds its credit one
cycle longer. At ``LANES`` = 4 aligned beats issue one every two cycles, so 7
credits would carry them.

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
bank reads, 8 lanes      1,644   1,633
split pairs, 8 lanes     0       24.8
=======================  ======  ======

A block inside the map takes 325 fill beats at 0 degrees and 340 to 349 at
5 degrees. Blocks at the edge of the map take fewer, because their spans are
clipped.

16.5  Throughput
~~~~~~~~~~~~~~~~

The goal is 1.4 cells a cycle sustained at 8 lanes, with fills running, on the
96 x 96 case at 5 degrees, and it scales with the lanes. The results below are
for the second (blended) frame of that case and of the same case at 0 degrees.
The model's figures come from ``python3 model/tau_cycle.py`` with
``WQ_DEPTH`` = 6, and the bench's from its workload and zero_deg runs
(section 17.1).

=====  =====  =====================  ==============================
LANES  Yaw    Model, cells a cycle   Bench, cells per 1,000 cycles
=====  =====  =====================  ==============================
4      5 deg  1.000                  1000
4      0 deg  0.999                  998
8      5 deg  1.586                  1581
8      0 deg  1.556                  1558
=====  =====  =====================  ==============================

At 4 lanes the top issues one cell a cycle, its peak, in both cases. Scaled to
8 lanes, as the sign-off goal takes it (the workload figure times 8 over
``LANES``), the design gives 2000 against the goal of 1400.

At 8 lanes and 5 degrees the model's issue waits for fills in 61 of 23,247
cycles and is held by a full write queue in 3,160 (13.6%). Write queues of 6
entries are the smallest depth of at least 6 that holds the goal. Depth 4 gives
1.510 cells a cycle and depth 8 gives 1.605.

The whole-window hand-over gives the fill of pass p the duration of pass p-1.
At the goal on 8 lanes that is about 411 cycles (576 / 1.4), and a full fill
needs about 423 (100 cycles of latency and 323 beats), so the issue side must
start a pass on its first filled rows. It can, because the issue side needs
about one new window row for each output row, which takes it about 17 cycles at
the goal, while the fill delivers a row of about 13 beats in about 13 cycles.
At 4 lanes a pass takes 576 cycles, longer than a full fill.

16.6  AXI occupancy
~~~~~~~~~~~~~~~~~~~

At the goal rate on 8 lanes the read data channel is busy for
322.9 / 411 = 78% of the cycles at 5 degrees and 74% at 0 degrees, about
28 GB/s at 1.1 GHz. The data channel alone bounds the rate at
576 / 322.9 = 1.78 cells a cycle at 5 degrees and 1.88 at 0 degrees. With 100
cycles of latency, 78% occupancy keeps about 90 beats in flight, and 16 bursts
of 12.7 beats allow 203. The model gives 89% busy at its own rate on 8 lanes.
At 4 lanes, one cell a cycle, it is 322.9 / 576 = 56%, as the model also gives.

16.7  Bank ports
~~~~~~~~~~~~~~~~

At 8 lanes reads and fill writes together use (1,633 + 644) / (8·411) = 69% of
the bank cycles at 5 degrees, and as much at 0 degrees. The load is uneven by
column parity (section 9.2), which the write queues absorb. At 4 lanes the two
cells of a pair no longer share reads, and the model gives each bank about 46%
reads and 13 to 15% writes at 5 degrees.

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

The slice's ports are budgeted in the same way against the top's distribution
registers, clamps and return registers at the slice edge, with the delays
outside the slice below. The slice registers every functional input at its
pin, ``rst_n`` included.

=====================================  ==========  ==========
Slice ports                            Max delay   Min delay
=====================================  ==========  ==========
``issue_``, ``fill_``, ``current_``    500 ps      -20 ps
``rst_n``                              650 ps      0 ps
``result_``                            500 ps      -60 ps
scan ports                             500 ps      0 ps
=====================================  ==========  ==========

The reasons are recorded with the constraints. The distribution registers are
clocked before the slices' registers and the return registers after them, and
``rst_n`` comes from the sequencer without a register on its way.

16.9  Size and area
~~~~~~~~~~~~~~~~~~~~

The cell counts below come from the run record "First synthesis and the choice
of LANES". They are synthesis counts from the flow's statistics, macros
excluded, before scan insertion, clock tree and repair.

========================  ===============  =======  ================================================
Level                     Synthesis cells  Planned  RTL synthesized
========================  ===============  =======  ================================================
``tau_slice``, LANES = 4  18,469           24,000   separable lanes, write queues of 6
``tau_slice``, LANES = 8  30,977           24,000   the same at eight lanes
``tau_top``, own logic    36,127           16,000   first RTL, LANES = 8, write queues of 8
========================  ===============  =======  ================================================

``LANES`` is 4 because 18,469 lies nearer the planned 24,000 than 30,977 does.
The top's planned size of 16,000 is corrected to about 36,000, because the
output queue (4,096 flops), the prefetch and the footprint unit of the issue
path are larger than the plan allowed for. At four lanes the top synthesizes
to 34,867 cells and the slice to 16,835, macros excluded (the make signoff run
of commit efd4782).

The block then holds 4 · 16,835 + 34,867 = 102,207 cells and 36 SRAMs at
synthesis, against the estimate of about 112,000 instances in the
requirements. The locked cell
settings stay at twice the plan's estimates, 48,000 for the slice and 32,000 for
the top. The top's count lies above its setting, within the 1.5 times the
setting that the size check of sign-off allows.

At the plan's figure of about 0.1 um² a cell after scan, tree and repair, the
slice's cells take about 1,850 um². With the banks (2,809 um²) they fill 45% of
the planned 120 x 86 um outline (10,320 um²), against the planned 54%. The
outline joins the sign-off limits at RTL freeze, set from the placed area. The
top band is 21,840 um². Its four queue SRAMs take 1,124 um² and its cells about
3,600 um², so the band is set by the SRAM height rather than by area.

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
23.9 us at the goal rate of 1.4 cells a cycle on 8 lanes. At ``LANES`` = 4 an
aligned frame takes 36,863 cycles (33.5 us) from its first output beat to its
last, two cycles a beat, in the bench's workload run.

----------------------------
17  Verification plan
----------------------------

17.1  Bench runs
~~~~~~~~~~~~~~~~

The self-checking testbench drives ``tau_top`` from case files of the reference
model (tests/cases/NAME.case) and compares each output beat (CRC of ``tdata``,
``tuser`` and ``tlast``) with the model's list (NAME.exp), in order. Its memory
model answers each burst 100 cycles after the address, then gives one beat a
cycle, and accepts 16 outstanding bursts. It resets with ``rst_n``. The supply
model raises ``pwr_sw_good`` a set number of cycles after ``pwr_sw_req`` rises
and drops it after the request falls. It can drop it at once as a fault, and
the bench can also raise or drop it at a chosen edge. ``scan_in`` takes a new
random value at every edge while ``scan_en`` is low, so that a functional
register that captured it would break the output checks.

The checks below hold in every run.

=================  ==========================================================================
Check              Rule
=================  ==========================================================================
output beats       Every beat equals the model's, in order and exactly once. ``tuser[0]``
                   marks the first beat and ``tlast`` the last beat of each frame. A cell
                   whose blend flag is clear carries its input bytes, and ``tuser[3]`` comes
                   only with both blend flags clear.
read bursts        Every accepted read address equals the model's next burst (NAME.ar) in
                   address and length. Only a frame cut by a reset or a supply fault may
                   leave bursts out, and every other burst must be requested.
frame durations    Each frame lasts, from its first output beat to its last, within 2% of
                   the cycle model's figure for the run's ``LANES`` and ``WQ_DEPTH`` (the T
                   records of the case file).
latency            The RTL assertions hold that each beat reaches e12 11 edges after the
                   issue of its last cell and at most 12 edges after the issue of its
                   first (section 11), and so do the RTL's other assertions.
reset              ``s_axis_tready``, ``m_axi_rready``, ``m_axis_tvalid``, ``m_axi_arvalid``,
                   ``status_error`` and ``pwr_sw_req`` are low at every edge after one that
                   sampled ``rst_n`` low (section 14.1).
known outputs      Every AXI, stream, power and status output is 0 or 1 at every edge once
                   the first reset has ended, and ``m_axis_tdata`` while ``m_axis_tvalid``
                   is high. The bench's simulator has two states, so this check acts only
                   when the bench runs in a four-state simulator.
port rules         Valid is held and the payload stable until accepted on ``m_axis_`` and
                   on the read address channel. ``m_axi_arsize`` is 5 and ``m_axi_arburst``
                   1. After a fall of the request, or after ``rst_n``, the request rises
                   only once ``pwr_sw_good`` has been low at an edge since then, and
                   never before an aligning packet. It is high whenever ``test_mode`` is
                   high. The clamps are closed whenever the request is low outside test
                   mode (an assertion in ``tau_clamp``). When
                   ``pwr_sw_good`` falls under a high request, the request falls three
                   cycles later (the synchronizer's two flops and the sequencer's
                   registers, section 13.5).
status             ``status_error`` is set within 16 cycles of an error response or a
                   supply fault, cleared only by a packet, and clear after a closing packet.
watchdog           An output beat comes at least every 20,000 cycles while beats are owed,
                   and the run ends within the cycle budget of its case.
=================  ==========================================================================

Frame durations are not compared in a run with random gaps, for a frame cut by a
reset or a supply fault, for a frame whose last beat is sent alone, or for a
frame that the model leaves untimed. The last beat of an aligned frame that a
bypass packet follows is sent alone, once every earlier beat has left the
block, so that the drain before the power-down sees a single aligned beat in
flight.

The runs are listed below, each selected by ``+test=NAME``.

==========  ===================================================================  ==================================================================
Run         Stimulus                                                             Checks
==========  ===================================================================  ==================================================================
workload    96 x 96, 5 deg yaw and 4 cells of motion in y a frame, a masked      cells per 1,000 cycles over the blended frame (1000 at 4 lanes,
            frame and then a blended one with fills running, output always       goal 1400 at 8 lanes), measurement window for the power activity
            ready
zero_deg    as workload at 0 deg                                                 figure reported beside the workload's (998 at 4 lanes)
stalls      48 x 48 frames, ``m_axis_tready`` low for 1, 3 and 20 cycles at      every beat once and in order, no effect of backpressure on data
            beats 300, 500 and 700 of each frame and 10% at random, 10% gaps
            on ``s_axis_tvalid``, ``m_axi_arready`` and ``m_axi_rvalid``, the
            next frame's packet sent 20 beats into a frame while the output
            is held for 200 cycles
bypass      bypass frames back to back, slices off, then five aligning frames    output equals input, flags clear, one beat a cycle, each swept
            between bypass frames, sent 9 down to 5 cycles after power-good      frame unblended and the frames after it as the model, each frame
            rises (the 7-cycle one is taken in the first cycle of ON), and       that a bypass packet enters aligned to its end, and the
            bypass packets sent after 125, 126 and 127 beats of an aligned       power-down after its last beat
            frame (one commits in the cycle in which that frame is taken)
power       power-good lagging the request by more than a frame both ways, an    the request never raised on a stale power-good, first aligned
            aligned frame whose last beat goes alone before a bypass packet, a   frame after each power-up masked and the next one blended, the
            bypass frame during the power-down, ``test_mode`` held at the start  cancelled request dropped within 16 cycles with power-good still
            and while the rail is still falling, an aligning packet while the    low and raised again only after a new aligning packet, the frames
            stale power-good is waited out, then two power-ups in which packets  after the second power-up on the grid and pose of its later
            commit while the request waits for ``pwr_sw_good``: the first takes  packet, and after the cancel at the rise the request held low
            a new grid and is cancelled by a bypass packet, the second takes a   until power-good has fallen, then raised with ``status_error``
            new grid and pose, is cancelled by a bypass copy of its last packet  clear
            that commits two edges before the first edge that samples
            ``pwr_sw_good`` high, with the packet again at once and power-good
            held 40 cycles after that edge, and then completes
reset       ``rst_n`` for 8 cycles 40% into the input of an aligned frame with   the first beat after each reset taken two edges after it is
            16 bursts outstanding and their data held, then a bypass packet      offered, rest of each cut frame dropped, first blended frame after
            offered in the first cycle after it, and a one-cycle ``rst_n`` 40%   the reset correct, so no old read data was taken as fill, the
            into a later aligned frame, then an aligning packet of a new grid    clamps closed with the request at each reset, no assertion at the
            offered in the first cycle after it, then a bypass copy of the last  first edge of RESET after the random start
            frame's packet 40% into its input and ``rst_n`` 32 cycles later, in
            DRAIN. Every register starts at a random value (Verilator's random
            reset, seed 42), and the clock runs for two cycles before the first
            ``rst_n``
fault       ``pwr_sw_good`` falls under a high request 35% into the input of an  the fall-back rule below, full power-up with at least 10 beats in
            aligned frame and returns 64 cycles after the request rises again,   and 10 out in the 4 to 24 cycles after power-good returns, the
            then three faults one cycle apart around the take of an aligned      frame after each take fault masked whole on the same grid, later
            frame with invalid history (one in the take cycle), the first        frames as the model, and after that short drop ``status_error``
            followed by a fault in RESET of the next power-up, then after the    set and the request raised again only after power-good has fallen
            last frame ``pwr_sw_good`` low at two edges under a high request
            and high again while the request is still high
grids       96 x 48, 96 x 48, 192 x 48 and 96 x 48 in consecutive frames,        history invalid after each grid change, framing of every size,
            then two 144 x 72 frames with the identity pose, made by the bench   pass indices above 63, the second frame blended cell by cell
identity    on 96 x 96: the identity pose, a translation of (4, 0), a pose       every cell blended with the identity pose, columns 92 to 95 masked
            whose row segments end exactly on prior rows (frame 0x704), and a    with the translation, no footprint row lost at the segment ends,
            transposed pose whose output rows each read the same four banks      duration with full write queues holding issue
            (frame 0x705)
yaw_max     72 x 72 at 23.08 deg, where every block fits                         no footprint miss at the edge of the fit
yaw_miss    48 x 48 at 22.42 deg, where some blocks miss, then a half turn       misses flagged in ``m_axis_tuser[3]``, the half turn's beats as the
            whose passes read the window rows in reverse, so that every pass     model's (its duration is not timed)
            waits for its whole fill
axi_error   SLVERR on every beat of one burst of an aligned frame                errored row masked, ``status_error`` set and cleared by the next
                                                                                 packet
==========  ===================================================================  ==================================================================

A reset or a supply fault is placed in a frame that follows an aligned frame on
the same grid and precedes a packet that invalidates the history, so the later
expected beats hold whether or not the event cut the frame.

The output of a frame cut by a supply fault cannot be predicted by the model
cycle by cycle. In the fault run each beat of that frame must match either the
model's aligned beat or the input beat with both blend flags clear. Once the
output has switched to input beats it stays with them for the rest of the frame.
At most three beats may match neither (section 13.5), and every beat that
reaches the port more than 24 cycles after the fault must be an input beat.

Frames that follow a power-up are sent only once ``pwr_sw_req`` and
``pwr_sw_good`` have been high for 32 cycles, so the model knows which frame is
the first aligned one. The power-up in the fault run resets the slices in
mid-traffic, because the rest of the faulted frame keeps flowing through it.

A supply fault in the take cycle of an aligned frame leaves that frame on the
bypass path and the history invalid, so the next frame on the same grid is
masked whole. Such a frame is marked in the case (``fault="take"`` in
model/cases.py), is taken with invalid history so that its output is its input
either way, and is followed directly by another frame of mode A, which is how
the testbench finds it. The testbench offers its first beat to an idle block
and drives the fault one cycle before, in the cycle of, and one cycle after that
offer in three such frames. A fault driven with the offer reaches the
sequencer's fault register in the cycle in which the issue side takes the frame.

In the power run, packets that follow an aligning packet with no frame between
are sent once the request has risen for it, 40 cycles apart, and each must find
``pwr_sw_req`` high and ``pwr_sw_good`` low. A bypass packet among them ends the
chain and must cancel the power-up.

The bench runs at the package's ``LANES`` = 4. The RTL also passes all twelve
runs at ``LANES`` = 8, where the workload gives 1581 and zero_deg 1558 cells per
1,000 cycles.

17.2  Mutants and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of a29bdfa at ``LANES`` = 4 the sign-off mutant check draws 30
mutants from the whole top and 20 from control logic, against limits of 26 and
14 caught. The bench kills 26 of the 30 and 17 of the 20. The grids run ends
with two frames of 144 x 72 cells, which the bench makes itself with the
identity pose and checks against the frame before, so that a pass index reaches
64 and bit 6 of the prefetch's buffer tag stuck at 0 is caught.
One mutant of the first draw is set aside by the check's rules without proof,
the test enable of the slice clock gate stuck at 0. The supply faults around a take in the fault run kill
``frame_clean`` taking no fault in the take cycle, which survived an earlier
bench. The survivors of the two draws and the reasons they survive are listed
below.

=======================================  ====================================================
Survivor                                 Reason
=======================================  ====================================================
bit 0 of the reset value of              Equivalent at the top's ports. The wrong value
``issue_write`` in ``u_dist3`` inverted  stands on the pin of ``u_slice3`` while the
                                         distribution register is in reset. The sequencer,
                                         reset at the same edges, clears the slice clock
                                         enable at the first of them and raises it again
                                         only on entering RESET, so with ``test_mode`` and
                                         ``scan_en`` low no slice edge samples the value.
                                         In all twelve runs with the mutant, ``u_slice3``
                                         registers the same ``issue_write`` as
                                         ``u_slice0`` at every slice edge. With the gate's
                                         test enable high, ``u_slice3`` can take one write
                                         of bank 0 if its reset register is still high from
                                         a power-down, into a word that is filled again
                                         before it is read. The sign-off bench may not look
                                         inside the top. The slice-port probe of
                                         ``tb/latency/latency.sh`` checks that the top
                                         holds ``issue_read``, ``issue_write``,
                                         ``issue_blend`` and ``fill_valid`` low during a
                                         slice reset, and fails on the mutant in all twelve
                                         runs.
``test_mode`` stuck at 1 at the clamp     Equivalent at the ports in RTL simulation, where a
enable cell of ``u_clamp0``              slice keeps its values while it is off and the top
                                         reads slice results only in ON and DRAIN, when the
                                         clamp is open. Only a simulation that drops the
                                         slices' values while they are off could show it.
bit 0 of the room constant of the        The room check is conservative by one cycle, because
even-column queue in the prefetch (6     the arbiter writes a full queue in the cycle after
becomes 7)                               its count reads 6. An extra fill beat overflows a
                                         queue only when two consecutive fill beats push the
                                         same even-column bank and the first of them fills it
                                         in a cycle in which that bank was read. Consecutive
                                         fill beats meet one bank only across two passes
                                         whose row counts are odd and whose fill data arrive
                                         back to back. No bench case reaches this at four
                                         lanes. A probe of the twelve runs finds no fill
                                         beat at a count of 6 without a write of its bank
                                         in the cycle before, and neither did 655 poses of
                                         a transposed family (prior x from the output row
                                         only), with and without the read data of a pass's
                                         last row held back to meet the next pass's first.
bit 4 of a lane's blend sum stuck at 0   Equivalent. The change reaches the result only when
                                         the low byte of the blend sum is below 16 while that
                                         bit is set. The low byte depends only on the history
                                         step and the blend weight, and an exhaustive check
                                         over all 512 steps and 256 weights finds no such
                                         case.
``~stage_bypass`` stuck at 0 for one     At four lanes the two cells of a beat issue in
stage of ``aligned_in_flight``           consecutive cycles, so a beat in flight always holds
                                         a second stage and the drain still sees it. A drain
                                         would end early only if the two cells of a frame's
                                         last beat issued three or more cycles apart, which
                                         the arbiter never does (section 10).
reset of ``slices_on`` in the sequencer  Equivalent. Without its reset the flop takes the
lost                                     sequencer's next state at the first edge of a reset
                                         and is low from the second. At that edge every unit
                                         that reads it is in reset or, after a reset of one
                                         cycle, still holds its reset values, from which both
                                         levels lead to the same state.
bit 4 of ``beats_left`` inverted in the  Equivalent for every frame. From a count of 32k + 31
stream input's decrement                 the mutated decrement, (b XOR 16) - 1, visits each
                                         block of 32 counts in another order and leaves it
                                         after 32 steps, so it reaches 1 at the same step as
                                         the true count. Every frame has 1,152·WB·HB beats, a
                                         multiple of 32, and so starts from such a count.
                                         Stepping both counts for all 64 grids gives the
                                         same frame end.
=======================================  ====================================================

The slice's draws come from the slice's own modules, with the bench running the
slice in place as ``dut.u_slice0``. The bench kills 30 of 30 and 20 of 20 of
them, and one more is proved equivalent. Several of these mutants lie in the low
rows of the blend product, which only blend weights with low bits set reach. The
workload run blends with 0xC0 alone, so the slice's bench runs all twelve runs.

Coverage at ``LANES`` = 4 over all twelve runs, against 90% each, is given in
the table below. No exclusion is needed at either level.

=====  ===========================  ===========================
Level  Lines                        Branches
=====  ===========================  ===========================
top    99.4% (1,268 of 1,276)       98.8% (494 of 500)
slice  100% (115 of 115)            100% (42 of 42)
=====  ===========================  ===========================

The top's six uncovered branches are a packet of four or more beats, a packet of
one beat (which the rules of section 4.2 exclude), data beats before the first
packet after ``rst_n``, and three branches of the prefetch: a supply fault in the
eight cycles that start a fill, a fill that ends before its first burst, and a
read beat consumed while ``m_axi_rready`` is low.

17.3  Not yet built
~~~~~~~~~~~~~~~~~~~

No bench run covers the cases below yet:

* a supply fault in DRAIN,
* a rise of power-good and the commit of a bypass packet in the same cycle of
  UP,
* ``rst_n`` during a bypass frame or inside a packet.

The checks below are not part of the bench. They run on the final netlists
and layouts as the project's own scripts (``make own-checks``), beside the
sign-off command:

* a four-state power-cycle simulation of the final netlists, with slice outputs
  unknown while off, which checks that no always-on output or flop goes
  unknown, that bypass is unbroken, that the first aligned tile after
  power-good is correct and that power-good lags the request by over a frame.
  It also drops power-good under a high request in the middle of an aligned
  frame and checks that the request falls, ``status_error`` is set, the full
  power-up follows and the next aligned tile is correct. Only the data of the
  beats that pass the return register before the clamp closes may then be
  unknown (section 13.5),
* a scan shift simulation through every chain, which also checks that
  ``pwr_sw_req`` stays high,
* a four-state simulation in which no control output is unknown after reset,
* every bench run again with a probe of the issue register and of the output
  queue and port register (``tb/latency/latency.sh``), which holds each cell to
  13 cycles from its own issue, the first cell of a beat included, and of the
  slices' command pins, which must stay low while a slice is in reset,
* flat timing across the hierarchy in every mode at both corners, and flat
  insertion delay and skew,
* the SLVT share, the total static IR drop per rail, and the routed floorplan
  against its targets.

With the blend stage merged and the second cell never held (design review,
case C3), the probe passes at ``LANES`` = 4. In every run the first cells of
beats on the slice path take 13 cycles from their issue and the second cells
12. Before that change, 366,669 of 824,828 first cells took 14 cycles, and up
to 16 in the identity run. The probe runs in continuous integration.
