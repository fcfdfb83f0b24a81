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

Gate branches and slice trunk
-----------------------------

From top-r3's tree, three changes follow in the tree's second session
(``tau_top_slice_tree.tcl`` and ``tau_top_clock_balance.tcl``). The
branches of the stream input's entry gates and the output's return gates
are rebuilt by recursive bisection, with leaves of at most 16 registers
within 30 um (half perimeter) and the same number of stages to every
register. Each gate whose earliest register sees the edge more than 8 ps
before the free registers' floor (their 2nd percentile) then gets SLVT
buffers in front of its clock pin, one a round, until it no longer does.
The slice trunk's nets run on a rule of twice the width and spacing, which
reaches the slices' clock pins about 35 ps sooner at the clock estimate, and
the top's delay stages go from four to three (a stage takes about 22 ps at
the slow corner and 15 ps at the fast one).

The figures below come from ``scripts/clock_groups.tcl`` on top-r3's
placement after the tree step (placement parasitics, clock wires estimated
on M5, 5% derate, the sign-off driving cell at the clock port). The slices'
registers are the clock pin plus the view's clock-tree paths with the 5%
derate. On routed top-r3, flat timing read the slices' earliest registers
about 20 ps and their latest about 7 ps after these figures.

==========================  ==============  ==============  ==============  ==============
sinks, arrival in ps        slow, top-r3    slow, new       fast, top-r3    fast, new
==========================  ==============  ==============  ==============  ==============
entry gate 0 (258)          409.6 to 438.6  443.4 to 461.2  268.1 to 298.8  291.9 to 300.8
entry gate 1 (258)          396.5 to 430.7  440.3 to 458.4  257.7 to 290.9  290.7 to 300.2
second beat gate (184)      424.3 to 429.0  423.0 to 427.7  278.6 to 281.9  275.6 to 279.0
next entry gate (325)       429.4 to 442.8  428.2 to 441.6  281.0 to 291.6  278.0 to 288.6
prefetch data gate (259)    414.3 to 434.4  429.0 to 449.0  270.4 to 286.6  277.0 to 293.1
prefetch frame gate (184)   436.1 to 442.5  431.7 to 438.1  284.3 to 290.4  279.5 to 285.5
burst gates (16)            423.8 to 464.8  417.6 to 443.4  278.2 to 305.7  272.6 to 291.1
record gates (4)            419.6 to 458.3  418.2 to 436.9  276.1 to 299.2  273.1 to 284.6
synthesised gates (24)      416.9 to 475.1  420.4 to 453.8  272.7 to 318.2  273.4 to 303.7
output queue gates (16)     442.6 to 483.5  421.2 to 462.1  290.0 to 323.0  275.4 to 308.5
return gates (2)            447.7 to 464.8  437.1 to 447.3  293.3 to 304.6  285.9 to 289.9
free registers (4,599)      444.3 to 478.9  422.9 to 457.5  296.5 to 330.0  281.9 to 315.5
slice clock pins            249.2 to 252.0  214.7 to 216.3  174.9 to 177.6  141.4 to 142.8
slice registers (view)      420.0 to 500.2  385.5 to 464.5  286.8 to 342.4  253.3 to 307.6
top registers               396.5 to 483.5  417.6 to 462.1  257.7 to 330.0  272.6 to 315.5
all registers               396.5 to 500.2  385.5 to 464.5  257.7 to 342.4  253.3 to 315.5
==========================  ==============  ==============  ==============  ==============

The top's registers now span 44.5 ps at the slow corner, against 87.0 ps,
and all registers 79.0 ps against 103.7 ps. With the slices' flat offsets
above, all registers would span about 66 ps at the slow corner. At the fast
corner the top's latest registers come 8 ps after the slices' latest by the
view. The rebuilt branches' worst clock slew at the typical corner reads
16 ps at the estimate, against 34 to 35 ps (entry gates) and 44 to 45 ps
(return gates), and the slices' clock pins 61 to 63 ps against 105 to
109 ps. The step's repair left 6,266 hold buffers in the database, against
6,004 from top-r3's scripts on the same placement (the repair's own count
printed 906 for the latter), most of the increase on the delayed gates'
registers. With two delay stages the slow corner read 395.2 to 439.7 ps for
the top and 385.4 to 464.4 ps for the slices, with 6,213 hold buffers.
None of this has been through detailed routing yet.

Both trees were also routed globally (``pin_access`` and ``global_route``
on the tree databases, parasitics from the global routes), which reads the
free registers about 34 ps later than detailed routing did on top-r3. The
trunk then reached both leaf buffers within 4 ps with the wide rule (two
delay stages), against 13 ps without it (four stages). The slices'
clock pins still came 18.8 ps apart (15.6 ps without the rule), since the
east leaf's segment to u_slice2 took 12 ps longer than the one to u_slice3
and left a slew of 92 ps at that pin. The rebuilt branches' clock slew read
12 ps at the typical corner.

Routed top-r4
-------------

The routed top-r4 with the routed slice-r4, timed flat (``make
check-insertion``, run flat-r4), gives the arrivals below at the slow
corner.

==============  ======  ===========  ===========  ==========
sinks           count   earliest     latest       span
==============  ======  ===========  ===========  ==========
all             24,673  416.9 ps     533.6 ps     116.7 ps
top registers   12,497  445.5 ps     533.6 ps     88.2 ps
queue SRAMs     4       436.5 ps     501.3 ps     64.9 ps
u_slice0        3,035   417.9 ps     486.4 ps     68.5 ps
u_slice1        3,035   416.9 ps     485.4 ps     68.5 ps
u_slice2        3,035   426.9 ps     495.5 ps     68.5 ps
u_slice3        3,035   418.9 ps     487.4 ps     68.5 ps
==============  ======  ===========  ===========  ==========

Flat insertion is 533.6 ps at SS and 365.6 ps at FF (at most 595 ps), and
flat skew 116.7 ps at SS and 86.2 ps at FF (at most 100 ps), against 127.4
and 100.3 ps on top-r3. The slices' earliest registers now lie within
10.0 ps of each other, against 16 ps. The latest register is
u_prefetch.head_data[70], behind the prefetch data gate.

The same branch sets three misses of top-r4's sign-off. Sign-off's port
skew reads 58.4 ps at SS against 45.45 ps, with u_prefetch.head_data[70] at
497.2 ps against a mean of 438.9 ps over the 1,106 port registers. The AXI
read data inputs need hold buffers, because at FF those registers see the
edge 84 ps after the register that the port budgets count from
(``routing.rst``), and those buffers and their detoured nets cost the setup
of the same inputs. The balancing added four delay stages in front of the
prefetch data gate, since its earliest register stood below the free
registers' floor at the tree's estimate; routed, its branch's long wires
(43, 59 and 53 ps at FF on three nets) came on top of those stages. The next
tree gives that gate fewer stages, with the port registers' mean as the
bound for gates that capture ports.

Top-r5 tree
-----------

Top-r5 is built from a clean checkout on a slice that repeats slice-r4 (the
same 101,775 um of wire). Its tree step differs from top-r4's in four
ways, tried in the order below on the same floorplan script.

* The prefetch data gate's branch is rebuilt like the entry gates'
  (top-c4, commit 5e01ba7).
* A gate that clocks port registers gets a delay stage only while its port
  registers' latest arrival lies below their mean (top-c4).
* The scan chains run through one clock source's flops at a time within
  each band of the serpentine (top-r5's first tree, commit 798f9bd).
* A rebuilt gate whose registers come later than the free registers' mean
  by more than 8 ps joins an earlier net of the tree (top-r5, commit
  5d12121).

On top-r5's first tree the rebuilt data gate sat behind three of the tree
builder's delay buffers, which had balanced the builder's own branch below
it, and its registers came at 520.3 to 535.9 ps at the slow corner. The
balance script's log of top-r5 shows the move and the gates held at the
port registers' mean::

    clock balance: 4354 free registers, 435.8 to 510.4 ps, floor 465.5 ps
    clock balance: u_prefetch.u_data_gate.u_icg moved from clknet_leaf_10_clk_core
      to delaynet_40_clk_core, registers' mean 527.1 ps, about 489.3 ps now (free mean 477.0 ps)
    clock balance: 1107 port registers, mean arrival 483.9 ps
    clock balance: 11 delay buffers in front of 11 gates

The arrivals below come from ``scripts/clock_groups.tcl`` on each tree
database, as for top-r3 above. After detailed placement and repair the data
gate's registers read 500.0 to 515.7 ps, 11 to 26 ps later than the
script's own estimate.

==========================  ==============  ==============  ==============  ==============
sinks, arrival in ps        slow, top-c4    slow, top-r5    fast, top-c4    fast, top-r5
==========================  ==============  ==============  ==============  ==============
entry gate 0 (258)          451.4 to 482.4  464.8 to 495.6  299.0 to 319.8  305.5 to 326.3
entry gate 1 (258)          451.0 to 482.1  465.1 to 496.1  298.6 to 319.5  305.8 to 326.6
second beat gate (184)      460.0 to 465.8  466.2 to 471.4  301.0 to 305.7  303.8 to 307.7
next entry gate (325)       467.0 to 481.8  481.3 to 497.6  302.8 to 315.6  315.9 to 329.0
prefetch data gate (259)    470.6 to 484.4  500.0 to 515.7  311.6 to 319.9  330.0 to 337.9
prefetch frame gate (184)   470.8 to 476.2  471.1 to 475.9  307.1 to 311.5  305.5 to 309.4
burst gates (16)            457.4 to 483.4  479.9 to 491.3  303.5 to 321.0  316.5 to 322.4
record gates (4)            465.7 to 471.3  466.0 to 490.8  306.6 to 312.2  303.4 to 324.2
output queue gates (16)     461.7 to 485.2  464.9 to 485.4  308.7 to 325.1  305.0 to 319.0
return gates (2)            458.5 to 467.4  488.7 to 497.5  310.1 to 313.7  323.4 to 326.3
free registers (4,346)      463.1 to 507.1  463.3 to 510.4  307.4 to 344.4  307.8 to 346.4
slice clock pins            227.9 to 230.1  227.9 to 230.1  155.7 to 157.8  155.7 to 157.8
slice registers (view)      396.8 to 475.5  396.8 to 475.5  265.5 to 318.4  265.5 to 318.4
top registers               451.0 to 510.0  458.9 to 520.1  297.1 to 344.4  298.6 to 346.4
all registers               396.8 to 510.0  396.8 to 520.1  265.5 to 344.4  265.5 to 346.4
==========================  ==============  ==============  ==============  ==============

The slice's own tree spans 76.5 ps at the slow corner by its view (168.9 to
245.4 ps from its clock pin), so the top's registers must lie within about
24 ps after the slices' latest register for the flat skew to hold 100 ps.
The free registers alone reach 510.4 ps, 35 ps after it, and all registers
span 123.3 ps at this estimate. The flat skew at the slow corner is
therefore expected to miss on top-r5 as well; the branches that end late
are the free registers' last leaves and the prefetch data gate.

Scan order and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step's hold repair on top-c4 inserted 7,497 buffers, 6,380 of them
on scan inputs. Stitched by location alone, 8,133 of the top's 12,493 scan
hops joined flops of different clock gates, and at the fast corner such a
hop reads a skew of 20 ps or more after pessimism removal, against a
clock-to-output of about 38 ps, 8 ps of hold uncertainty and the flow's
10 ps margin. The output queues' sixteen gates interleave their 261
registers each, so almost every hop there crossed gates. With one clock
source's flops in a run within each band, 528 hops cross gates, and the
scan hop length rises from 37.5 to 63.1 mm (global placement of top-c4).
The hold buffers by the pin that they lead to, counted on each tree
database (a buffer that leads to several pins counts once for each):

==============================  ==========  ==========
hold buffers leading to         top-c4      top-r5
==============================  ==========  ==========
scan inputs                     6,538       213
data inputs of registers        98          273
queue SRAM pins                 81          64
top input port buffers          332         331
repeaters                       108         113
inputs of logic gates           873         739
all pins                        8,030       1,733
hold buffers                    7,497       1,676
==============================  ==========  ==========

Global routing of top-r5 ended without overflow with 659,262 um of wire,
against 636,000 um on top-r4 (``routing.rst``).

Trunk rule of twice the spacing only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top-r5's sign-off found 14 width markers (M4.W.3 and M5.W.3) on the slice
trunk, whose wires of twice the minimum width the deck forbids. With the
rule cut to twice the spacing at the layer's own width (commit 9020250),
the tree step was repeated on top-r5's placement as a trial, in a build
folder of its own, and read with ``scripts/clock_groups.tcl``:

==========================  ==============  ==============  ==============  ==============
sinks, arrival in ps        slow, top-r5    slow, trial     fast, top-r5    fast, trial
==========================  ==============  ==============  ==============  ==============
slice clock pins            227.9 to 230.1  248.5 to 251.3  155.7 to 157.8  174.2 to 176.9
slice registers (view)      396.8 to 475.5  417.4 to 496.6  265.5 to 318.4  283.9 to 337.4
top registers               458.9 to 520.1  458.9 to 520.1  298.6 to 346.4  298.6 to 346.4
all registers               396.8 to 520.1  417.4 to 520.1  265.5 to 346.4  283.9 to 346.4
==========================  ==============  ==============  ==============  ==============

The narrower trunk brings the slices' clock about 21 ps later, into the
top's window, and all registers span 102.7 ps at the slow corner at this
estimate, against 123.3 ps. The latest register is then the prefetch data
gate's, so that branch decides the flat skew as well as the port skew. The
trial has not been routed.

Top-r6 and top-r7: late enables, the port trim and the routed balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top-r6 (commit 3038b60) moved two fixes into the tree step. A clock gate
captures its enable about 200 ps before its registers see the edge, and
the regular-VT ICGx1 takes about 77 ps of enable setup at the slow corner.
The tree session now reads the built tree with the port budgets and gives
every gate whose enable misses setup the SLVT gate of the same footprint
before its own repair: 30 gates, from -18 to -222 ps before the repair
(placement parasitics). The repair after the tree then ended at +0.07 ps
(top-r5: -46.0 ps), and the repair after global routing at -10.7 ps on one
output queue gate's enable (top-r5: -62.8 ps, flow SDC).

The second fix is the port trim (``tau_top_grt_clock.tcl``). The tree
session routes the built tree once with the routing stage's layer
settings, reads its global-route parasitics and takes each gate whose port
registers end more than 20 ps after the port registers' mean one buffer or
more up the tree; the move is routed again and kept only if the port
registers' largest distance from their mean falls. On top-r6 it moved the
prefetch data gate from delaynet_40 to delaynet_39:

==========================================  ==============  ==============
port registers, global route, slow corner   before          after
==========================================  ==============  ==============
mean arrival                                511.7 ps        501.8 ps
farthest from the mean                      49.1 ps         37.9 ps
prefetch data gate's port registers         529.8 to 560.8  487.1 to 518.2
==========================================  ==============  ==============

The stream input's entry gates (476.2 to 539.7 ps) had no earlier net on
their path. Sign-off of top-r6 (stock finish, no ECO stage) read 46.1 ps of
port skew at the slow corner against 45.45 ps, with one of 1,106 port
registers over (u_stream_in.g_entry[1].user at 478.6 ps against a mean of
432.5 ps), and met it at the typical and fast corners; top-r5 read 59.5 ps
with 158 registers over.

Names of the balance's clock nets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The balance named each new buffer's output net after the buffer. The
finish renames such nets before the netlist is written
(``tau_top_final.tcl``), so sign-off and the own checks, which read
6_final, were not touched; but the ECO stage extracts 5_route.odb, and
reading that SPEF stopped at the limit of 1,000 STA-1652 warnings (a
node NAME:10 looked up as a pin of the instance NAME). 217 nets carried a
buffer's name, every rebuilt gate branch and delay stage, and their
internal nodes were not found. The same routed database, read with
``scripts/clock_groups.tcl`` at the slow corner from that SPEF and from a
SPEF extracted after renaming those nets:

==================================  ================  ================
registers, top-r6 routed, SS        SPEF as written   nets renamed
==================================  ================  ================
stream input entry 0                406.8 to 410.1    464.0 to 509.3
stream input entry 1                407.2 to 410.5    467.7 to 510.5
prefetch data gate                  418.8 to 422.8    467.0 to 503.0
output return gates                 450.7 to 451.1    497.7 to 506.5
==================================  ================  ================

The ECO stage's timer therefore saw these branches 50 to 100 ps early. From
commit b2e96d9 the nets are named clknet_ and the buffer's name, and the
finish's rename stays as a guard; on top-r7 it found no net to rename, and
the ECO stage's reading of top-r7's extraction gave no STA-1652 warning.

With the renamed nets, top-r6's registers read (slow corner, routed):

==========================  ==================
sinks                       arrival, ps
==========================  ==================
slice clock pins            233.4 to 245.1
slice registers (view)      402.2 to 490.4
top free registers          444.0 to 499.1
all top registers           444.0 to 512.5
all registers               402.2 to 512.5
==========================  ==================

Routed, the slices' clock pins came about 15 ps sooner than the tree
trial's estimate (248.5 to 251.3 ps), so the top's registers ended 22 ps
after the slices' latest. Top-r7 (commit b2e96d9) keeps two of the top's
three delay stages of about 15 ps each.

On top-r7 the tree session printed the same SLVT swap (30 gates) and moved
the prefetch data gate from delaynet_40 to delaynet_39 again (port
registers' farthest arrival from their mean 67.8 ps before, 40.6 ps after,
mean 486.8 and 476.9 ps, global route, slow corner). Its sign-off (stock
finish, no ECO stage) finds no clock miss, port skew included, at
the slow, typical and fast corners. The flat insertion check
(``scripts/clock_insertion.tcl``, align mode, routed top with the rebuilt
slice):

==========================  ==================  ==================
sinks, slow corner          top-r6, 3 stages    top-r7, 2 stages
==========================  ==================  ==================
top flops                   424.2 to 512.5      396.0 to 491.1
top queue SRAM pins         403.3 to 430.5      381.5 to 422.4
slices' flops               422.3 to 503.0      407.1 to 494.3
all sinks                   403.3 to 512.5      381.5 to 494.3
flat skew                   109.2 ps            112.8 ps
flat skew, fast corner      not recorded        77.2 ps
==========================  ==================  ==================

The top's flops now end 3 ps before the slices' latest register, and
flops alone would span 98.3 ps; the slices' registers also came about
15 ps sooner, and u_slice2's about 17 ps after the other three. The
earliest sinks are the queue SRAMs' clock pins, 15 to 40 ps before any
flop, and they decide the flat skew. The same early pins set top-r7's
worst setup path: u_stream_in.read_pointer, clocked at 460.9 ps, into a
queue SRAM's wdata_in, clocked at 337.6 ps (sign-off, slow corner). The
queue SRAMs' clock pins are the next balance to fix; it has not been
tried.

Queue SRAM clock pins (top-r8)
------------------------------

The tree builder puts SRAMs on a tree of its own. In top-r7 it drove the
queue SRAMs' clock pins through its delay buffers and a long-wire
repeater, and routed they saw the edge at 381.5 to 457.5 ps at the slow
corner, before every flop (396.0 ps at the earliest). The write clock of
u_queue_ram2 came 123 ps before the launching register of its write data
(``u_stream_in.read_pointer`` at 460.9 ps), which missed setup by 34.0 ps,
and the early pins set the flat skew (112.8 ps).

From commit 3e65c05 the eight clock pins come off ``clk_core`` before the
tree (``flow/scripts/tau_top_clock.tcl``) and hang on the built free tree
in the balance step (``flow/scripts/tau_top_clock_balance.tcl``): one
buffer for the four write clocks, aimed at the free registers' mean
arrival, and one for the four read clocks, aimed at their floor, each fed
from the tree net within 60 um whose arrival brings the pins closest to
the aim, with a delay stage where none is late enough. Read data had about
400 ps to spare at the slow corner in top-r7, so a later read clock costs
nothing there, while the read address inputs had only 15 ps of hold at the
fast corner.

Without the SRAMs the builder's latency balance put 64 delay buffers in
the tree where top-r7 had 46, and the top's free registers came about
54 ps later beside the slices (517.4 to 564.5 ps against the slices'
417.6 to 496.8 ps, tree estimate, slow corner, first try). The top's two
delay stages were dropped (``TAU_CLOCK_TOP_STAGES`` = 0), and the second
try's tree read:

.. code-block:: text

   clock balance: 4346 free registers, 505.3 to 552.4 ps, floor 507.7 ps
   clock balance: SRAM wclk, 4 pins on clknet_clkdelay_sram_wclk_0, 519.8 to 524.6 ps (target 519.0 ps), 1 delay stages
   clock balance: SRAM rclk, 4 pins on clknet_clkdelay_sram_rclk_0, 511.2 to 519.1 ps (target 507.7 ps), 1 delay stages

With the clock port now driving the top's tree and the slice trunk
directly, the slices' clock pins came 38 ps later (286.7 to 289.5 ps), and
all registers spanned 455.6 to 555.5 ps at the estimate
(``scripts/clock_groups.tcl``), against 151.7 ps on the first try. Routed
(top-r8, sign-off's extraction, ``align`` constraints):

==========================  ==================  ==================
queue SRAM pins             slow corner (SS)    fast corner (FF)
==========================  ==================  ==================
write clocks (4)            494.1 to 510.6 ps   312.7 to 328.0 ps
read clocks (4)             528.8 to 546.5 ps   349.3 to 365.9 ps
worst setup into the SRAMs  +6.5 ps (wdata_in)  +248.3 ps
worst hold into the SRAMs   +89.6 ps            +1.7 ps (ren_in)
worst setup of read data    +324.0 ps           +438.1 ps
==========================  ==================  ==================

The read clocks ended about 35 ps after the write clocks, where the
estimate had them 5 to 13 ps before. Sign-off no longer lists any path
into the SRAMs among its misses, and the tree step put 645 hold buffers
after the tree (top-r7: 1,705).

Each SRAM clock pin loads 25 fF (the SRAM's Liberty view), so each buffer
drives about 107 fF with the wires. Read with sign-off's extraction at the
slow corner, both buffers switch at 114 ps of slew and take 55.5 ps, and
their pins see 99 to 101 ps of slew; the read clock's delay stage hangs on
one of the tree builder's delay nets (``delaynet_0_clk_core``), whose slew
there is 73 ps:

.. code-block:: text

   clkdelay_sram_rclk_0/A       437.9 ps   slew  73.1 ps
   clksram_rclk/A               464.2 ps   slew  14.9 ps
   clksram_rclk/Y               519.7 ps   slew 113.7 ps
   u_queue_ram0.u_macro/rclk    546.5 ps   slew 101.2 ps
   clkdelay_sram_wclk_0/A       408.8 ps   slew  29.9 ps
   clksram_wclk/Y               486.0 ps   slew 113.9 ps
   u_queue_ram0.u_macro/wclk    510.6 ps   slew  98.7 ps

The placement estimate that picked the feeding nets saw less of both, so
the read clocks, aimed at the floor, ended as the latest sinks of the flat
skew (116.6 ps). A buffer for each pair of SRAMs, a stronger buffer, or an
aim that counts the routed offset, are the next step; none has been tried.

At the typical corner the same pins see 77.8 to 80.7 ps of slew, over the
60 ps clock slew limit. Sign-off's clock slew check of top-r8 reads the
12,497 register clock pins (worst 56.9 ps, met) and not the SRAMs' pins,
so this miss shows in no check's verdict. Top-r7's SRAM pins were not
measured at that corner.

Slice trunk and SRAM clock trials on top-r9's placement
-------------------------------------------------------

Top-r9 (the `make signoff` run of commit 995e1fa) repeats top-r8's tree:
the tree step printed the same balance lines. Its routed slices' registers
are the earliest sinks of the flat skew, and slice 2's clock pin, at the
far end of the east pair's leaf net, sees the most slew. Four trials of the
tree step ran on top-r9's placement in a separate worktree and build
folder, each from the same ``3_place.odb``; none was routed. The options of
the last trial were put on main off by default (``TAU_CLOCK_SLICE_STAGES``
and ``TAU_CLOCK_SLICE_LEAVES`` in ``flow/tau_top/backend.mk``), and are on
since 0222e38 (top-r10, below):

==========  ====================================================================
trial       change
==========  ====================================================================
t1          one BUFx24 stage in front of the slice clock gate; SRAM clock
            buffers BUFx24 (top-r9: BUFx12)
t2          a leaf buffer over each slice's clock pin, fed from the pair's
            buffer (top-r9: one leaf net per pair of slices)
t3          t1 and t2
t4          t3 without the SRAM buffer change
==========  ====================================================================

The tree step's own estimate (``scripts/clock_groups.tcl`` on ``4_cts.odb``,
placement parasitics; slice registers from the view):

========  ===================  ===============  =================  =================
trial     slice pins, SS       pin slew, SS     all registers, SS  all registers, FF
========  ===================  ===============  =================  =================
top-r9    286.7 to 289.5 ps    106.5 to 110.2   455.6 to 555.5     297.2 to 359.9
t1        309.3 to 312.1 ps    106.5 to 110.2   478.2 to 557.5     310.4 to 366.0
t2        295.9 to 297.8 ps    20.1 to 20.3     464.8 to 555.5     296.1 to 359.9
t3        318.6 to 320.4 ps    20.2 to 20.3     486.8 to 565.8     310.4 to 364.0
========  ===================  ===============  =================  =================

The estimate does not show slice 2's lateness. The routing stage's global
route does: the same script, with the parasitics of a global route of the
database that the routing stage's repair wrote (``5_1_grt.odb``, with
``GRT=1``: the script routes it again with the stage's layer settings),
slow corner:

=================  =====================  ======================  ======================
                   top-r9                 t3                      t4
=================  =====================  ======================  ======================
slice clock pins   295.1 to 307.6 ps      339.8 to 343.4 ps       353.2 to 361.6 ps
their slew         84.8 to 113.5 ps       21.5 to 22.6 ps         22.3 to 25.1 ps
slice registers    464.0 to 552.9 ps      508.7 to 588.7 ps       522.1 to 606.9 ps
top registers      508.9 to 592.2 ps      509.9 to 589.2 ps       510.3 to 611.8 ps
all registers      128.2 ps               80.5 ps                 101.5 ps
same, FF           114.0 ps               80.4 ps                 99.7 ps
hold buffers       139                    1,245                   9
after repair
=================  =====================  ======================  ======================

At the typical corner t4 spans 93.9 ps and top-r9 119.1 ps. In top-r9 the
slice 2 pin comes up to 12.5 ps after the others at the slow corner and up
to 23.0 ps at the fast corner; in t4, up to 8.4 and 8.7 ps.

Two findings decide what is on main:

* The stronger SRAM clock buffer (t1, t3) cut the pins' slew on the tree's
  estimate (39.4 to 89.1 ps at TT against 58.8 to 99.6 ps), but the two
  far pins stay slow: the buffer stands at the pins' centre, which lies on
  the abutted u_queue_ram1 and u_queue_ram2, and legalization moves it
  into the channel of u_queue_ram2 and u_queue_ram3 (x 269.8 um; pins at
  x 244.0, 252.0, 268.7 and 276.7 um). With it, the repair after global
  routing put 1,245 hold buffers on paths into the output queue registers
  (u_output.g_queue[*] data), fed from the queue SRAMs' read data, against
  139 without. The change is not on main; the SRAM clock slew stays open
  (signoff/pending).
* The slice trunk change (t4) brings the slices' clock pins to about 23 ps
  of slew and puts the slices' window inside the top's, with the repair
  after global routing meeting setup (+0.17 ps) and hold (9 buffers). What
  is left is the top's own spread: its registers span 83.3 ps in top-r9
  and 101.5 ps in t4, whose stream input gates (entry 0, first beat, next
  and issue) and prefetch burst gates came about 20 ps later than in t3,
  a trial that differs only in the SRAM buffer. Those branches, not the
  slices, now set the flat skew at the global route.

Trial t4 was then taken through the stock routing stage without the ECO
stage (``TOP_ECO=0``, 6 threads, beside continuous integration): its
detailed route passed 17,054, 2,075, 1,219, 51, 8, 7, 4, 3, 3 and then
0 violations (76 min), 567,143 um of wire. No sign-off run has read it.
The project's own flat checks on its finish (``make check-insertion
check-flat``, with slice-r5):

======================  ========================  ========================
                        top-r9 (ECO stage)        t4, routed, no ECO
======================  ========================  ========================
flat insertion, SS      429.9 to 546.2 ps         455.8 to 548.6 ps
flat skew, SS           116.4 ps (fail)           92.9 ps (pass)
flat skew, FF           86.9 ps                   66.2 ps
flat setup, SS          +8.4 ps                   -31.2 ps (align)
flat hold, FF           -0.9 ps (align)           -9.3 ps (bypass)
======================  ========================  ========================

The slice trunk options close the flat skew on a routed top; the timing
misses of t4 are those that the ECO stage repairs (top-r8 without it read
-23.9 and -8.8 ps), and the ECO stage has not run on it.



Top-r10: the slice trunk options with the ECO stage
---------------------------------------------------

Top-r10 is the top of the ``make signoff THREADS=12`` run of commit
0222e38, which turned both slice trunk options on (one BUFx24 stage in
front of the slice clock gate, ``clkdelay_slices0``, and a leaf buffer over
each slice's clock pin, ``clkslice_u_slice0`` to ``clkslice_u_slice3``).
The run reused the build folder of top-r9 up to the top's placement, which
no input of those stages had changed, and rebuilt the top from its tree
step. The tree step printed the SRAM balance lines of t4, and the routing
stage's global route and repair repeated t4's figures (setup +0.174 ps
after repair, 9 hold buffers, no overflow), as did its detailed route
(17,054, 2,075, 1,219, 51, 8, 7, 4, 3, 3 and 0 violations). The ECO stage
then read -18.0 ps setup and -9.2 ps hold before its repair and +5.0 and
+5.0 ps after it, with 112 hold buffers.

The project's flat checks on the finished top with slice-r5
(``make own-checks`` in that run):

======================  ========================  ========================
                        top-r9                    top-r10
======================  ========================  ========================
flat insertion, SS      546.2 ps                  549.1 ps
flat skew, SS           116.4 ps (fail)           93.1 ps (pass)
flat insertion, FF      365.7 ps                  364.4 ps
flat skew, FF           86.9 ps                   67.5 ps
flat setup, SS          +8.4 ps                   -39.3 ps (align),
                                                  -28.9 ps (bypass)
flat hold, FF           -0.9 ps (align)           +1.0 ps
======================  ========================  ========================

Flat skew and flat hold pass. The setup miss is the one that the top's own
sign-off reads (``runs/routing.rst``, top-r10), from rst_n into the
prefetch's address registers; in align the flat run counts the input from
a mean that the slices' registers now raise by about 10 ps.

The queue SRAMs' clock pins did not change: on top-r10's typical
extraction from sign-off (``scripts/clock_groups.tcl`` with ``SPEF``), the
write clock pins see 62.0 to 77.8 ps of slew and the read clock pins 62.3
to 80.9 ps, at the far end of the two BUFx12 buffers' nets (80.2 and
80.4 ps at the buffers' outputs).


Queue SRAM clock split (trial t5)
---------------------------------

The queue SRAMs stand in one row at the band's north edge, mirrored in
pairs so that u_queue_ram0 and u_queue_ram1 face each other across an 8 um
channel (pins at x 244.0 and 252.0 um) and u_queue_ram2 and u_queue_ram3
across a second one (x 268.7 and 276.7 um), with every clock pin near the
channel's north end (y 137.3 to 137.5 um). Each of the two SRAM clock
buffers stands in the eastern channel, so its net reaches the western
pins over the abutted u_queue_ram1 and u_queue_ram2. With
``TAU_CLOCK_SRAM_SPLIT = 1`` (``flow/tau_top/backend.mk``, off by default)
each kind gets one buffer for the two pins of each channel, the net that
feeds it is the nearest to the aim among those no later than the aim and
the tolerance, and its delay stages stand beside the feeding tree buffer
instead of in the channel. The earlier pair trial of top-r8 had put its
stages in the channel, and its trial global route overflowed by 3 there.

Trial t5 ran the tree step with the option on top-r10's placement in a
separate worktree and build folder (3 or 4 threads, against 12 in the
built flow), then the routing stage's global route and repair. Its tree
step printed the same lines as top-r10's except for the SRAMs:

=========  ================  ================  ===========================
group      pins, SS          aim, SS           feed
=========  ================  ================  ===========================
wclk, W    521.2 to 521.8    519.0             one delay stage
wclk, E    519.2 to 519.8    519.0             one delay stage
rclk, W    521.4 to 522.4    507.6             one delay stage
rclk, E    519.3 to 520.4    507.6             one delay stage
=========  ================  ================  ===========================

The read clock groups end 12 to 15 ps after their aim: no tree net within
reach lies between the one that leaves them short by more than the
tolerance and the one that a delay stage reaches. A version that took a
stage out again when it left the pins further from the aim built the same
tree, and that step was dropped. The option on main shares the net choice
of the single buffer (one procedure with a lateness limit) and, with it
on and off, printed the balance lines of t5 and of top-r10 unchanged (41
and 39 lines, tree step on top-r10's placement).

At the global route (``scripts/clock_groups.tcl`` with ``GRT=1`` at the
typical corner, against top-r10's own routing stage database read the same
way):

=======================  ==========================  ========================
                         top-r10                     t5
=======================  ==========================  ========================
SRAM clock pin slew, TT  64.1 to 82.3 ps             34.3 to 35.8 ps
global route overflow    0 (665,021 um)              0 (666,342 um)
setup after repair       +0.17 ps                    -20.4 ps, 6 endpoints
                                                     (m_axis_tready into
                                                     u_output.g_queue[15]'s
                                                     gate enable)
hold buffers in repair   9                           151
=======================  ==========================  ========================

The split takes the pins' slew well under the 60 ps limit at the global
route. The setup miss after the repair is of the class that the ECO stage
repaired on top-r8 (m_axis_tready into the output queue gates' enables);
the tree step's own repair left that endpoint at -20.2 ps in top-r10 and
-3.4 ps in t5, so the difference lies in the repair's course, not in the
SRAM branch. The detailed route of t5 was stopped in its first pass to
free the machine for the ECO trial of ``runs/routing.rst``, so t5 has no
routed figure, and the option stays off until a ``make signoff`` with it
has run.
