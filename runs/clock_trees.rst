.. -----------------------------------------------------------------------------
.. clock_trees.rst : clock trees of both levels and their balance
.. -----------------------------------------------------------------------------

Clock trees of both levels
==========================

The flat insertion delay from the clk_core port to any register of either
level must stay within 595 ps, with at most 100 ps of skew. The slice's tree
is built first, at its own level, and the top's tree is balanced to the
latency that the slice's timing view gives at its clock pin.

Slice tree
----------

Run slice-r1 (commit ad40794) built the slice's tree from RVT buffers. The
timing view written from its routed database gave these clock-tree arcs at
the slow corner::

    min_clock_tree_path   238 to 262 ps
    max_clock_tree_path   326 to 362 ps

With a top tree of about 300 ps to the slice pins, that alone would have
spent the 595 ps budget. Run slice-r2 (commit 7e7c02b) builds the tree from
BUFx12 SLVT buffers (CTS_BUF_LIST), with the clock wires estimated on M5. Its
view written after the tree (4_cts) gives::

    min_clock_tree_path   122 to 134 ps
    max_clock_tree_path   199 to 222 ps

The tree needed 1,922 hold buffers at a 10 ps hold margin, against 1,670 in
slice-r1.

Top tree
--------

The top holds 12,839 registers, 73 clock gates, eight queue SRAMs and the
slice clock gate, which drives the four slices' clock pins. Four ways of
building it were tried on the placed top, each at the slow corner with
placement parasitics.

The stock tree puts the slices on the macro tree behind the clock gates, and
the top's registers came out at about 920 ps. Trunks of the tree builder's own
(``clock_tree_synthesis -clk_nets``) reached the top's free registers at 551,
446 and 391 ps (median) with RVT, LVT and SLVT buffers, but the gated branches
were not balanced against the free ones (498 to 605 ps against 500 to 531 ps),
and with eight delay stages in front of the top's trunk the hold repair
stopped with RSZ-0060 after 8,574 buffers (6,515 endpoints, worst -105 ps).

The tree is therefore built in two sessions. In the first
(``tau_top_clock.tcl``, ``tau_top_clock_trunks.tcl``), the slice clock gate is
taken off the clock, the stock tree balances the top's registers, clock gates
and SRAMs, and the gate returns on a trunk of its own from the port. The
second session (``tau_top_slice_tree.tcl``) builds the trunk's tree and
repairs timing, since a second tree synthesis in the first session stops in
its characterization::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

Both trials below used the slice's view from after its tree (slice-r2, 4_cts).

=====================================  ==============  ==============
figure (slow corner, after repair)     8 delay stages  no delay stage
=====================================  ==============  ==============
top registers, median                  584 ps          428 ps
top registers, latest                  633 ps          476 ps
slice clock pins                       221 to 255 ps   245 to 279 ps
hold buffers                           6,796           2,032
worst setup slack, flow SDC            -202.0 ps       -20.4 ps
=====================================  ==============  ==============

With eight stages the top's registers were clocked about 130 ps after the
slices' (pin plus about 200 ps inside), so every path from a top input into a
slice lost that much (scan_in[8] to u_slice1, -202 ps), and the slices'
scan outputs missed hold at the top's ports by up to 75 ps. With the slices'
SLVT trees no delay stage is needed. The flow keeps the chain as a setting
(TAU_CLOCK_TOP_STAGES, now 0).

The first top run on the routed slice's views (top-r1a, commit 88efad8, no
delay stage) moved the slices later: their views' clock-tree paths grew to
163 to 236 ps, and the slice pins were reached at 256 to 315 ps. The slices'
registers then saw the edge about 60 ps after the top's median register
(427 ps), and the tree step ended with 6,279 hold buffers and these paths::

    scan_out[17] (output)     775.32  906.65  -131.32 (VIOLATED)
    scan_out[5]  (output)     775.32  894.00  -118.67 (VIOLATED)
    u_stream_in.g_entry[0].data[154]$_DFF_P_/D  417.88  395.57  -22.30 (hold)

The scan outputs of the slices pass through the top to its ports, and each
level's 500 ps output budget leaves nothing for the top's part of that path.
These ports belong to the shift clock, which the align and bypass modes do not
run, so their setup paths are declared false in those modes (commit 01367db),
with hold still timed. The run was stopped at global routing, and the next
(top-r1) has four delay stages.

Slice trunk by hand
-------------------

The own insertion check on top-r2's database after its tree found the outer
slices' clock 85 ps after the inner ones (``signoff/pending``). The tree
builder had made an H-tree of five buffers for the four pins, but with its
branch buffers at x = 236, 282, 352 and 400 um, not at the middles of the
pairs (187 and 447 um), so the outer pins hung on long last segments. From
commit a4e2255 the slice trunk is built by hand in
``tau_top_slice_tree.tcl``: the gate and a root buffer midway along the row, a
repeater halfway to each pair, and a buffer at the middle of each pair, in
the band's first row. Rebuilt on top-r2's database after its first session
(placement parasitics, clock wires estimated on M5, slow corner):

=====================  ==================  ==================
slice pin              tree builder        by hand
=====================  ==================  ==================
u_slice0               263.9 ps            252.0 ps
u_slice1               204.4 ps            250.5 ps
u_slice2               205.9 ps            250.6 ps
u_slice3               261.4 ps            249.2 ps
=====================  ==================  ==================

In the same session the top's registers read 396.5 to 483.5 ps (median
453.9 ps), and the slices' registers, with the view's 163 to 236 ps inside,
about 412 to 488 ps. The change has not been through routing or the flat
check yet, and the clock arrivals depend on the wire estimate: the flow's
default clock resistance read the top's registers about 65 ps later.

Top-r3 tree
-----------

Run top-r3 (commit 3651d78, twelve threads) is top-r2's placement with the
hand-built slice trunk. Its tree step inserted 906 hold buffers against 6,200
hold endpoints, where top-r2 needed 6,084, and ended with the flow's worst
setup slack at 0. The own insertion check (``scripts/clock_insertion.tcl``)
was run on the tree database with placement parasitics and the routed
slice-r2. The slices now see the edge within 5 ps of each other, and the
insertion limit is met, but the skew is not:

================  ======  ========  ========  ========
sinks (slow)      count   min ps    max ps    spread ps
================  ======  ========  ========  ========
top flops         12,766  425.1     556.7     131.6
top SRAMs         4       477.3     497.6     20.3
u_slice0 flops    3,122   513.0     577.7     64.7
u_slice3 flops    3,122   507.8     572.5     64.7
all               25,290  425.1     582.4     157.3
================  ======  ========  ========  ========

At the fast corner the figures were 415.3 ps and 123.7 ps. Grouping the top's
registers by the clock gate that drives them (a diagnosis script outside the
flow, same database) shows where the spread comes from. The 4,603 ungated
registers span 477 to 557 ps. About a dozen gated branches end by 478 ps,
among them the prefetch data gate (259 registers, 445 to 472 ps) and the
stream input's second beat and next-entry gates (457 to 478 ps), and the
stream input's two entry gates, with 258 registers each, span 66 and 63 ps
(425 to 491 and 447 to 510 ps). With the slices
at 508 to 578 ps, every top register would have to see the edge between
about 478 and 578 ps. The next tree therefore delays the early gates' clock
inputs by their measured shortfall and rebuilds the entry gates' branches,
and the result stands in ``signoff/pending`` until then. After routing
(own check on top-r3's final database with slice-r2) the top's registers read
394.9 to 492.3 ps and the slices' 436.4 to 517.6 ps at the slow corner, a
skew of 127.4 ps, with the insertion limit still met at 522.3 ps.
