.. -----------------------------------------------------------------------------
.. routing.rst : routed slice and top, first passes to GDS
.. -----------------------------------------------------------------------------

Routing of both levels
======================

Both levels run the project's ORFS flow from synthesis to GDS at 909 ps on
eight threads, with the slow and fast corners, a 10 ps hold margin and timing
repair after the tree in the project's own hook (``post_cts.tcl``). Figures
are from the flow's logs unless a sign-off run is named.

Slice
-----

Run slice-r1 (commit ad40794) was the first pass to GDS. Its hold repair
after the tree inserted 1,670 buffers at a 10 ps margin, against 3,875 at
20 ps in a trial. Global routing ended with no overflow, and detailed routing
took 3,298 s and left no violation. Its full sign-off run passed 24 checks and
failed three:

- ir, at 0.73% on VSS and 0.65% on VDD against the slice's 0.4% share.
- gatesim, from the second and third random starts and from all ones. The
  top's RTL checks judged their first clock edge, before the registered reset
  had acted, and fired on random state.
- rtl, with 136 registers of the lanes reported as different and 40 RTL
  registers without a partner. The bench passed on both netlists from the
  first start.

Run slice-r2 (commit 7e7c02b) answers the first two, and moves the tree to
SLVT for the flat insertion budget (``clock_trees.rst``):

- The M5 straps stand at 2.7 um instead of 5.4 um, which quarters the drop
  along the M1 and M2 rails between them.
- Every RTL check judges only once a reset has acted, through a
  simulation-only flag that the reset sets.

======================================  ==============  ==============
figure                                  slice-r1        slice-r2
======================================  ==============  ==============
hold buffers after the tree             1,670           1,922
global route overflow                   0               0
worst setup after global route (flow)   not recorded    -5.96 ps
detailed route time (8 threads)         3,298 s         2,510 s
DRC violations after routing            0               0
utilization at placement                55%             54.0%
SLVT share at placement                 not recorded    8.9%
======================================  ==============  ==============

The flow's SDC leaves scan_en free, so its 500 ps input budget is timed as a
single-cycle path into every scan flop, and the repair after global routing
stopped at -5.96 ps on scan-enable pins (``_29558_/SE``). Sign-off holds
scan_en at 0 in the align mode and times it on the 10 ns shift clock in the
shift mode, so these paths are not sign-off paths.

The slice's placed slack with the align mode's constraints (slow corner,
ideal clocks, placement parasitics, 5% OCV and 27 ps of uncertainty) was
+63.6 ps in slice-r2 (``make report-slice``).

The full sign-off run of slice-r2 (``signoff run signoff/tau_slice.toml``,
with the bench of commit b58acbc) passed 25 checks and failed two:

======================================  ==============  ==============
figure (sign-off)                       slice-r1        slice-r2
======================================  ==============  ==============
worst setup slack, all modes, SS        +63.7 ps        +66.9 ps
worst hold slack, all modes, FF         +3.3 ps         +4.0 ps
clock latency, SS                       not recorded    235 ps
clock skew                              not recorded    59 ps
power at the workload                   47.0 mW         47.1 mW
static drop, VDD and VSS                0.65%, 0.73%    0.52%, 0.47%
gatesim                                 fail            24 of 24
rtl                                     fail            fail
======================================  ==============  ==============

The drop is now a hotspot rather than a grid limit: the average is 0.02%,
and the worst point sits at a clock leaf buffer::

    fail drop/VDD: 0.52386 % (at most 0.4), 3.67 mV at clkbuf_leaf_9_clk_core (72.36, 42.39)

Sign-off's node voltages (``ir/VDD.voltage.csv``) show five nodes over the
2.8 mV share and 268 over 1 mV. The five lie on one M1 rail between x = 71.9
and 75.4 um, where the leaf buffer and three of the tree's delay buffers
(delaybuf_6, 7 and 9) stand side by side, and most of their current leaves
through the via stack at x = 74.47 um. Spreading the clock buffers, or more
vias next to them, is the next change to the slice.

The gatesim failures of the first run of slice-r2 came from the bench, whose
port checks judged the first clock edge on random register contents::

    BENCH FAIL: pwr_sw_req raised with no aligning packet since reset (cycle 0)

The bench now judges only once reset has acted, which the reset register at
the pin makes the third edge under rst_n, and every run passes from every
start. The rtl check pairs flops by name, and synthesis takes the lanes'
unpacked carry-save register arrays as memories and renumbers their bits
(product_carry[0] bit 3 of the netlist holds the RTL's bit 4). A diagnosis run
outside the flow paired the flops by their real bits and proved every lane
register of both netlists equal to the RTL. Packed arrays keep the names, and
are the next RTL change. Synthesis also merged the lanes' own copies of the
fractions and blend weight into one, which the RTL meant to keep apart for
fanout.

.. image:: img/tau_slice_route.png

Run slice-r3 (commit bd8fb8f, on the branch slice-r3, three threads) takes
both changes. The lanes' product_sum and product_carry arrays are packed,
which changes no function (bench 15 of 15). The clock hook pads every tree
buffer of the slice by 12 sites before the repair reads the tree
(TAU_CLOCK_PADDING), since the tree builder had put the delay chains to the
banks abutted at the west ends of the bank channels' rails. Those rail ends
are fed from one side, because the M5 straps fall about 0.1 um short of the
channel edges. The full sign-off run of slice-r3 passed 25 checks and failed
one:

======================================  ==============  ==============
figure (sign-off)                       slice-r2        slice-r3
======================================  ==============  ==============
worst setup slack, all modes, SS        +66.9 ps        +103.6 ps
worst hold slack, all modes, FF         +4.0 ps         +0.3 ps
power at the workload                   47.1 mW         47.1 mW
static drop, VDD                        0.52%           0.422%
static drop, VSS                        0.47%           passes
rtl                                     fail            6 of 6
======================================  ==============  ==============

The worst point has moved to the next one-sided rail end::

    fail drop/VDD: 0.422 % (at most 0.4), 2.95 mV at place1605 (42.714, 20.25)

Moving the M5 straps onto the channel edges needs a rebuild from the
floorplan. The hold slack of +0.3 ps leaves none of the 4 to 6 ps that flat
timing can take from a block. The slice's pins moved between the runs, since the
pin script only holds them to the north edge and the pin placer follows the
placement, so slice-r3's views do not fit
the top of top-r3, which is built on slice-r2. The top has to be rebuilt from
its floorplan on slice-r3 before that change can join the main line.

Top
---

Run top-r1 (commit 01367db) placed the top on the routed slice's views at
-35.7 ps (``placement.rst``). Its tree step (four delay stages) put the top's
registers at 449 to 567 ps and the slice pins at 232 to 292 ps, inserted 5,153
hold buffers at a 10 ps margin against 6,938 hold endpoints, and ended with the
flow's worst setup slack at 0.

Global routing did not converge. After 20 of its 30 extra iterations about
1,000 cells still overflowed by one track, almost all horizontal and all within
x = 200 to 280 um and y = 80 to 130 um, that is beside and under the four
upright queue SRAMs in the middle of the band::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 overflow:1
        bbox = (238.8300, 128.8200) - (239.4000, 129.3900)

The SRAMs block M2 and M4 over 33.6 um of the band's 44.4 um, which left
10 um beneath them for every east-west net through the middle of the top. The
run was stopped. The die grew from 133.92 to 140.4 um, as the plan's 520 x 140
um outline allows, which gives 17 um beneath the SRAMs, and the bump map and
the M8 straps were generated anew for it (commit 9e6e302, run top-r2).

Run top-r2 (commit 9e6e302, die 520.668 x 140.4 um) placed at +15.5 ps with
the align SDC at the slow corner (69.3% utilization with the slice views). Its
tree step inserted 6,084 hold buffers against 6,354 hold endpoints and ended
with the flow's worst setup slack at 0. Global routing converged after 12 extra
iterations with no overflow:

======  ==========  ==========  =========
layer   resource    demand      usage
======  ==========  ==========  =========
M2      802,299     224,765     28.0%
M3      1,066,979   210,185     19.7%
M4      823,186     279,968     34.0%
M5      798,504     59,064      7.4%
M6      533,554     164,711     30.9%
M7      520,741     4,939       0.9%
======  ==========  ==========  =========

Early sign-off on its placed database (``signoff run signoff/tau_top.toml
--early``) passed placement, exceptions (every one of the 17 matches paths),
constrained and sdc.

Its repair after global routing left the flow's worst setup slack at
-27.96 ps (``FLW-0009``), and took 30.5 minutes of the stage. Detailed routing
ran on eight threads beside the continuous integration runs. Its first
iteration took 55 minutes and left 22,374 violations, mostly end-of-line
keep-outs, shorts and spacing on M2 and M3::

    Viol/Layer      M1     V1     M2     V2     M3     V3     M4
    Metal Spacing   20      0    478      0   1235      0    574
    Short            0      2   2251    117    619     29    673
    eolKeepOut       0      0   4120      0    764      0   1031

The second iteration had brought the count to 6,848 at 90% of its pass, 70
minutes in, when this record was written. The top therefore has no GDS yet, and the top's sign-off run, its hand-off views and the own
checks of the routed top have not been run. The slice's GDS and views are
complete (slice-r2).

Run top-r3 (commit 3651d78) repeats top-r2 from its placement with the
hand-built slice trunk, on twelve threads. The tree step needed 906 hold
buffers where top-r2 needed 6,084 (``clock_trees.rst``). Global routing
converged after 13 extra iterations with no overflow and nearly the same
demand as top-r2:

======  ==========  ==========  =========
layer   resource    demand      usage
======  ==========  ==========  =========
M2      802,300     224,184     27.9%
M3      1,066,979   210,766     19.8%
M4      823,186     279,883     34.0%
M5      798,504     59,399      7.4%
M6      533,554     165,597     31.0%
M7      520,741     5,386       1.0%
======  ==========  ==========  =========

Its repair after global routing left one setup endpoint at -21.6 ps, the
enable of the prefetch's address clock gate, and then found 1,557 hold
endpoints, for which it inserted 1,124 buffers in 32 minutes. The stage ended
at -42.4 ps of setup slack with the flow's SDC (``FLW-0009``).

Detailed routing of top-r3 took 3 hours 14 minutes on twelve threads and
ended with no violation after seven iterations:

=========  ===========  ==========
iteration  violations   minutes
=========  ===========  ==========
0          22,310       52
1          3,436        59
2          2,456        43
3          68           24
4, 5       10           5
6          0            12
=========  ===========  ==========

The last ten were end-of-line and spacing conflicts between signal wires
and the M3 and M4 parts of the power grid's via stacks, three of them at the
channel edges (x = 120.2, 255.2 and 390.2 um, y = 95.8 um). Fill, the
final report and the GDS merge with the slice's GDS took five minutes more.

The first full sign-off run of the top (``signoff run signoff/tau_top.toml
--record``, on slice-r2's views) gave these results:

=============  ========  ==========================================================
check          result    figure or first failure
=============  ========  ==========================================================
placement      pass      4 of 4
grid           pass      9 of 9
routing        pass      6 of 6
lvs            pass      7 of 7
equiv          pass      6 of 6, netlist against synthesis with scan_en = 0
bench          pass      15 of 15
gatesim        pass      24 of 24
coverage       pass      3 of 3
mutants        pass      2 of 2
power          pass      3 of 3
corners        pass      14 of 14
sdc            pass      29 of 29
drc            pass      3 of 3, on 159 of the die's 795 windows
slack          fail      setup -31.9 ps (7 endpoints), hold -9.3 ps (28 endpoints)
electrical     fail      slew 0.442 ns against 0.32 ns, 176 pins at SS
clocks         fail      port skew 50.4 ps against 45.45 ps, clock slew 77.8 ps at TT
ir             fail      5.77% VDD_AON, 4.40% VDD_SW, 3.77% VSS against 2%
rtl            fail      5,313 of 12,687 registers reported as different
structure      fail      8 constant AXI read outputs not listed
crossings      fail      16 scan inputs of the slices not listed
=============  ========  ==========================================================

The worst setup path runs from the stream input's read pointer into the
queue SRAM's write data::

    fail setup/align/SS: -0.031902 ns (at least 0), u_stream_in.read_pointer$_SDFFE_PN0P_/QN to u_feature_queue.u_queue_ram0.u_macro/wdata_in[22]; 7 of 26857 endpoints miss

The worst hold paths enter at s_axis_tdata and end on the stream input's
first entry registers (u_stream_in.g_entry[0].data), at the fast corner. The structure and crossings failures were
configuration. The eight outputs (m_axi_arsize, m_axi_arburst and
m_axi_arlen bits 5 to 7) are constant by design, and the slices' scan inputs
are reached by scan data only. Both are listed in ``signoff/tau_top.toml``
from commit bb9eba3, and a run of those two checks then passed (7 of 7 and
6 of 6). The rtl failure begins at the footprint's work_high and work_low
arrays, which synthesis takes as memories and renumbers, as in the slice's
lanes. The other failures stand in ``signoff/pending``. The run's verdict was
SIGNOFF FAIL, with levels open because the slice's own run is open, and its
figures are in ``runs/signoff.csv`` (power at the workload 247.7 mW).

The own checks on the routed top-r3 with slice-r2 read:

==================  ========  ==============================================
check               result    figure
==================  ========  ==============================================
flat timing         fail      setup -58.2 ps (align, SS), hold -8.8 ps (bypass, FF)
insertion and skew  fail      insertion 522.3 ps (met), skew 127.4 ps at SS
SLVT share          pass      9.8% of the block
routed floorplan    pass      48 items (slice), 50 items (top)
scan shift          pass      20 chains, 0 bits wrong, pwr_sw_req high
power cycle         pass      1,217 s of simulation
total static drop   fail      5.77% VDD_AON, 4.93% VDD_SW, 4.24% VSS against 2.4%
==================  ========  ==============================================

Flat timing's worst setup path is one that the slice's view does not show.
It starts at u_power_seq.slices_on, crosses five repeaters and two gates of
the top, and ends in the reset logic of u_slice3's write queues::

    u_slice3/gen_queue[7].u_queue.read_pointer[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R) 1255.98 1314.14  -58.16 (VIOLATED)


Slice-r4
--------

Run slice-r4 (commit 68a8dc2) carries the RTL changes after the freeze (packed
lane arrays, the registered rst_n, the merged blend stage), the slice port
budgets of ``port_budgets.rst``, the M5 straps at 2.268 um and the tree
buffers' spacing (``static_drop.rst``). Its full sign-off run passed every
check that the command can run, and the rtl check with it, so the pending row
of slice-r2's rtl failure was removed. The power and ir checks stopped on the
limits' negative bank offset, which the command refuses.

=====================================  ==============  ==============
figure                                  slice-r2        slice-r4
=====================================  ==============  ==============
hold buffers after the tree             1,922           2,330
detailed route violations, first pass   not recorded    5,051
setup slack (sign-off, SS)              +66.9 ps        +53.3 ps
hold slack (sign-off, FF)               +4.0 ps         +3.4 ps
rtl check                               136 differ      pass
static drop, specified bank power       0.524% VDD      0.202% VDD
placed cells after routing              19,311          19,848
=====================================  ==============  ==============

The hold slack of +3.4 ps is within the 4 to 6 ps by which flat timing has
read a block's hold worse than the block alone, so the flat run on the
rebuilt top is the check that decides it. The scan shift through the four
chains and the routed floorplan check (48 items) pass on slice-r4.

Top-r4
------

Run top-r4 rebuilds the top on slice-r4's views with the packed arrays and
the prefetch's ready fix, the rebalanced clock tree (``clock_trees.rst``), the
new grid and bump map (``static_drop.rst``), a placement density of 0.45 and
per-layer global-route adjustments. Its tree step inserted 7,520 hold buffers.

The first global route (commit e0f63eb), with M2 to M7 derated by 0.45, 0.35,
0.30, 0.10, 0.15 and 0.10, did not converge::

    M4              733165        311848           42.53%             1 /  0 /  1
    M6              605918        193701           31.97%             1 /  0 /  8
    M7              677954         13695            2.02%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

The ten gcells over by one track stood at x = 236 to 253 um, at the west edge
of the queue SRAMs, where their own M5 straps now stand. With M4 at 0.25 and
M6 at 0.10 (commit 9680670) global routing ended with no overflow and 636,000
um of wire, against 638,031 um in top-r3.

The repair after global routing fixed 182 slew violations with the new 20%
margin (247 buffers). It ended at -135.4 ps of setup with the flow's SDC,
against -42.4 ps in top-r3, with a TNS of -2,648 ps. The worst paths run
from m_axi_rdata into u_prefetch.head_data, through hold buffers that the
repair placed away from the port's input buffer, which then drives 38.4 fF
with a 255 ps slew::

     1   38.4  255.0   61.2 1211.5 ^ input409/Y (BUFx2_ASAP7_75t_L)
     1    5.7   56.4  242.6 1454.2 ^ hold17669/Y (BUFx2_ASAP7_75t_R)
                            -135.4   slack (VIOLATED)

The repair's own log shows the order of events. Its setup pass ended at
-17.7 ps on 7 endpoints. Its hold pass then found 882 endpoints, the worst
-61.7 ps at u_prefetch.head_data[214], and buffered the AXI read data at the
north edge. The detailed placement and incremental route after it gave the
port buffers longer wires, and no slew repair runs after the hold pass.

The hold need comes from the clock. The port budgets count from a register
at the mean arrival (u_issue.u_footprint.pass_desc[32]). With global-route
parasitics, the head_data registers' clock reaches them 84 ps after that
register in the hold check at FF, and 13 ps before it in the setup check at
SS. Their branch runs through four delay stages that the balancing added and
through three long wires (clkbuf_0_clk_core 43 ps, clkbuf_leaf_10_clk_core
59 ps and the data clock's leaf 53 ps at FF), whose delay hardly shrinks at
the fast corner, while the reference register's branch is mostly cells.

A trial on a copy of this database (a script that repeats the repair after
the hold pass) took the worst setup from -135.4 to -70.7 ps with a slew
repair (33 slew violations to 0) and to -55.5 ps with a setup repair that
keeps the hold buffers (46 endpoints), with hold at +10.0 ps. The worst
path left is rst_n into the prefetch's address gate enable. Its incremental
global route then stopped with GRT-0183 (heap underflow in 3D maze routing)
on net541, from the port buffer input542 to the hold buffer hold17697 in the
top row at x = 223 um, so the trial did not give a database. The same
repairs run in the ECO stage on the routed top. Detailed routing of top-r4 started on this database on twelve
threads. Its first pass took 32 min 45 s and left 16,121 violations, against
52 min and 22,310 in top-r3, with 99,580 um of wire on M2 against 115,341 um:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       12      0    347      0    917      0    636      0     53      0     54      0      3
   Recheck             20      0   3044      0   1941      0    641      0    227      0     74      0     14
   Short                0      1   1281     55    285     10    439     23     97     21    219      1      0
   eolKeepOut           0      0   3238      0    329      0    666      0     67      0     42      0      9

The machine carried less other work during this pass than during top-r3's,
so part of the shorter time is load. Detailed routing was then run again on
the same global route on twelve threads, with continuous integration beside
it during the second pass. The first pass repeated exactly (16,121). The
passes went as follows.

=========  ===========  ==========  ===========  ==========
pass       top-r3       minutes     top-r4       minutes
=========  ===========  ==========  ===========  ==========
0          22,310       52          16,121       34
1          3,436        59          2,073        51
2          2,456        43          1,339        28
3          68           24          75           14
4, 5       10           5           29           7
6          0            12          9            10
7 to 64    none                     3 to 21      about 1 each
total      194                      205 (3 h 25 min)
=========  ===========  ==========  ===========  ==========

From the sixth pass on, the router's reports held nine violations, all of
the kind Rect Only and all on the slice trunk's nets (slice_clock_east at
its M5 ends over the slices' clock pins at x = 440.6 and 444.9 um,
slice_clock_east_half on M4 at x = 383.6 um). Routing ended after its 64
passes with 3, all Rect Only on slice_clock_east at (442.75, 95.0) um on
M5, and 542,514 um of wire (98,662 um on M2). These nets
carry the trunk's wiring rule of twice the width and spacing, and where a
wide wire ends on a narrow pin the metal is no longer one rectangle. The
router cannot mend that by rerouting; the rule needs narrow ends at the pins
or a layer range that keeps it off the pins' layers.

The finish wrote the netlist, and the sign-off run stopped at once in its
gatesim, power and ir checks: Yosys refused the netlist because a clock
stage of ``tau_top_clock_balance.tcl`` and its output net share one name
(``clkdelay__47982__0``), which Verilog does not allow. 196 such nets (46
delay stages, 150 rebuilt gate branches) are renamed by the finish's new
hook ``flow/scripts/tau_top_final.tcl`` before the netlist is written, and
the run was started again on that netlist. Names carry no layout, so the
database is otherwise the routed one.

ECO trial on top-r4
~~~~~~~~~~~~~~~~~~~

The ECO stage's repairs were run on the routed top-r4 with its extracted
parasitics (``flow/scripts/eco.tcl`` up to its repairs, writing no
database, on four threads), to see what the stage would do before its
incremental routing is spent on it. Figures are the ECO's own timer with the
flow's SDC.

==========================  ===============  ===============
figure                      before repair    after repair
==========================  ===============  ===============
worst setup, SS             -111.8 ps        -42.7 ps
setup TNS                   -1,888.5 ps      -58.2 ps
setup endpoints failing     55               3
worst hold, FF              -35.6 ps         +3.0 ps
hold endpoints failing      121              0
slew violations             34               1
==========================  ===============  ===============

The repair resized 11 cells and inserted 22 buffers for slew, resized 99
cells for setup (68 of them to a faster threshold voltage) and inserted 397
hold buffers. The full stage, with its incremental detailed routing, was
not run in this session: the routing of top-r4 alone took 3 h 25 min, and
top-r3's incremental route in the ECO spent 27 min in pin access and 95 min
in its first pass on a loaded machine.

Top-r5
~~~~~~

Top-r5 is placed and routed from a clean checkout at commit 5d12121, on a
slice that repeats slice-r4, with the tree of ``clock_trees.rst`` (section
"Top-r5 tree"). Scan chains stitched by clock source took the hold buffers
after the tree from 7,497 to 1,676. Global routing (twelve threads, 19 min
with its repairs) ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              574493        189795           33.04%             0 /  0 /  0
    M3              885929        197419           22.28%             0 /  0 /  0
    M4              821672        303198           36.90%             0 /  0 /  0
    M6              688005        230236           33.46%             0 /  0 /  0
    Total          4536554        987378           21.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 659262 um

The repair after global routing found 209 slew violations (288 buffers in
159 nets), 309 setup endpoints, of which 18 were left, and 173 hold
endpoints, which took 4 buffers. With the flow's SDC:

=============================  =================  =================
after global routing           top-r4             top-r5
=============================  =================  =================
worst setup, SS                -135.4 ps          -62.8 ps
setup TNS                      -2,648 ps          -104.6 ps
worst setup path               m_axi_rdata into   m_axis_tready into
                               head_data          an output queue
                                                  gate's enable
hold buffers after the tree    7,520              1,676
wire after global routing      636,000 um         659,262 um
=============================  =================  =================

The AXI read data no longer sets the worst path. The output queue gates
capture their enable about 200 ps before their registers see the edge, and
the regular-VT gate takes 77 ps of setup at the slow corner; the ECO stage
now gives such gates the SLVT gate (``clock_trees.rst``). A timing session
on the same database read that path at -62.9 ps, and -27.5 ps with the 17
gates whose enable missed swapped to ICGx1 SLVT. The same session
reads hold at FF down to -19.6 ps on
u_issue registers whose clock passes a long leaf (clkbuf_leaf_6_clk_core,
73 ps at FF) and a buffer that the repair inserted on a clock net
(max_length9505), where the repair's own hold pass had reported +8.3 ps.
With placement parasitics the same path reads +1.2 ps, since that leaf
then takes 45.6 ps, so the repair after global routing may judge some
clock nets by a shorter wire than their global routes have; that has not
been shown. Sign-off of the routed top-r5 lists one of these registers,
u_issue.u_transform.block_row[2], at -17.6 ps among its five worst hold
paths at FF, after four on the stream input (-23.2 ps, s_axis_tdata into
u_stream_in.g_entry[0].data), so the flow left misses that the repair had
reported as met.

Detailed routing of top-r5 ran on twelve threads with no other run beside
it for most of its time, and ended with no violation after 47 passes, in
78.7 min for the whole routing stage (pin access, passes, fill). Its first
pass left 16,726 violations, much as top-r4's, with the same classes on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       11    396      0    881      0    623      0     67      0     58      0      0
   Recheck             20   3102      0   1981      0    654      0    270      0    111      0     25
   Short                0   1371     59    320     11    492     22    100     16    195      5      5
   eolKeepOut           0   3279      0    372      0    762      0     97      0     63      0      0

=========  ===========  ==========  ===========  ==========
pass       top-r4       minutes     top-r5       minutes
=========  ===========  ==========  ===========  ==========
0          16,121       34          16,726       16.8
1          2,073        51          2,216        21.9
2          1,339        28          1,357        13.3
3          75           14          79           6.9
4, 5       29           7           25           2.7
6          9            10          25           0.8
7 onward   3 to 21      about 1     0 to 6       12.2 in all
                        each
last       3 (pass 64)              0 (pass 46)
=========  ===========  ==========  ===========  ==========

The machine carried other work during top-r4's passes, so the shorter
passes of top-r5 are not all its own. Pass 5 reported six Rect Only
violations on slice_clock_east_half and slice_clock_west_half on M4, where
those wires of twice the width end at the pair buffers (x = 447.07 and
252.23 um), and shorts of three nets with u_slice1's blockage; the router
cleared them from pass 12 on, and the last three at pass 46. Routing ended
with 563,428 um of wire and 490,261 vias. The finish ran the stock fill
(no ECO stage), so 6_final is the routed database as it stands.


Top-r6: the trunk at the layer's width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top-r6 (commit 3038b60) was built from an empty build folder on a slice
rebuilt beside it from the same commit; the slice repeated slice-r4 to the
micrometre (101,775 um of wire, no violation) and its sign-off run gave the
same figures. The top's tree step now swaps late-enable clock gates to the
SLVT gate before its repair and trims the port registers' gates on a trial
global route (``clock_trees.rst``), and the slice trunk keeps the layer's
width (commit 9020250, first routed here). Global routing ended without
overflow with 663,466 um of wire, in 10.7 min with its repair. Its repair
left -10.7 ps of setup on one output queue gate's enable (flow SDC, three
endpoints, against -62.8 ps on top-r5) and met hold with 240 buffers.

Detailed routing ran on twelve threads, with the slice's sign-off and other
short runs beside it for part of the time, and ended with no violation
after seven passes, in 50.0 min (47.8 min of passes). The first pass left
16,617 violations, of the same classes as before, half of them on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    290      0    166      0     62      0     17      0
   EOL                  0      0    542      0    103      0    146      0     12      0      9      0      0
   Metal Spacing       11      0    428      0    869      0    477      0     59      0     44      0      0
   Recheck             22      0   3101      0   2013      0    726      0    224      0    125      0     39
   Short                0      1   1342     59    316     11    542     15     95     17    204      5      7
   eolKeepOut           0      0   3307      0    357      0    709      0     85      0     60      0      0

=========  ===========  ==========  ===========  ==========
pass       top-r5       minutes     top-r6       minutes
=========  ===========  ==========  ===========  ==========
0          16,726       16.8        16,617       11.6
1          2,216        21.9        2,106        15.9
2          1,357        13.3        1,358        9.9
3          79           6.9         29           5.2
4, 5       25           2.7         8, 6         1.6
6          25           0.8         0            3.4
7 onward   0 to 6       12.2 in all not run
last       0 (pass 46)              0 (pass 6)
=========  ===========  ==========  ===========  ==========

The 40 passes that top-r5 needed after pass 6 were spent on the trunk's
wires of twice the width where they end on narrow pins; at the layer's
width those ends route like any other, and routing ends at pass 6. Routing
ended with 565,254 um of wire and 494,986 vias.

Top-r7 (commit b2e96d9) repeats top-r6 with the balance's clock nets named
apart from their buffers and two top delay stages. Global routing ended
without overflow in 13.5 min with its repair (+0.05 ps setup, hold met,
flow SDC). Detailed routing ran on ten threads beside top-r6's sign-off
and own checks, and ended with no violation after seven passes in 59.3 min
(16,465, 2,088, 1,356, 67, 13, 13 and 0 violations), with 567,416 um of
wire and 493,493 vias. Its sign-off run (stock finish, no ECO stage,
``--record``) passed 21 checks, DRC and clocks among them once their stale
pending rows are gone; setup (-34.0 ps), hold (-7.2 ps) and slew (17 pins)
stay open, and levels needs the slice's run in the same build folder.

The ECO stage on top-r7 (``make top-eco``, eight threads, eco.tcl of commit
7fd0468) read -34.0 ps setup, -7.2 ps hold and 17 slew pins before repair,
the figures of top-r7's sign-off run, and +11.6 ps, +4.3 ps and none after;
it changed 300 cells (206 of them the slice input drivers) and rerouted
605 nets. Its incremental detailed routing left 4,465, 659, 599, 19, 4, 4
and 0 violations in seven passes (53.4 min); the first pass's violations
were mostly metal spacing on M1 (273) and M2 (251). The router then
stopped with signal 11 in its write-back (``drt::io::Writer::updateDbConn``,
``odb::dbWireEncoder::newPath``) and wrote no database. The cause has not
been found; the flow finishes the top without the ECO stage unless
``TOP_ECO=1`` (Makefile).

Top-r8 (flow of commit 3e65c05, built at aa523b2) takes the queue SRAMs'
clock pins off the tree builder's tree and hangs them on the free tree,
drops the top's two delay stages, and aims the repair after global
routing 35% below the slew limit, where top-r7 aimed 20% below it
(``flow/scripts/tau_top_pre_grt.tcl``). The margin comes from top-r7's
routed database: over every tenth routed signal net (4,083 nets), the
wire capacitance of sign-off's extraction at the slow corner was a median
1.25 times the placement estimate on nets estimated at 20 to 40 fF, and
1.72 times at their 90th percentile. Top-r7's worst slew pin
(``u_dist0/issue_addr[52]``, an INVx2 driving 130 um, 36.2 fF extracted
against 23.1 fF estimated) stood at 1.40 times the old aim.

Global routing ended without overflow in 17.3 min with its repair, which
added 593 buffers on 307 nets for slew (top-r7: 351 on 178), ended setup at
+0.09 ps (flow SDC) and met hold with its 10 ps margin (139 buffers).
Detailed routing ran on twelve threads alone and ended with no violation
after seven passes in 63.0 min, with 567,551 um of wire and 496,622 vias:

=========  ===========  ===========
pass       top-r7       top-r8
=========  ===========  ===========
0          16,465       10,557
1          2,088        1,518
2          1,356        973
3          67           36
4, 5       13, 13       2, 2
6          0            0
=========  ===========  ===========

The stock finish (``make top-final``, TOP_ECO=0) wrote the GDS, and
``make signoff`` ran on it (run records in ``runs/signoff.csv``).

The ECO stage on top-r8 (``make top-eco``) read -23.9 ps setup, -5.9 ps
hold and 4 slew pins before its repair, the figures of top-r8's sign-off
run, and +10.5 ps, +3.1 ps and none after. It changed 246 cells (201 of
them slice input drivers), kept 9 threshold-voltage swaps on their wires
and sent 485 nets to the router, none of them a clock net. Its incremental
routing (six threads) left 2,981 and then 659 violations and stopped in
the third pass with DRT-1231 (``u_issue.u_transform.line_x[25]/SI`` has no
access point), before any write-back. A second try (eco.tcl of commit
2a70976, twelve threads) also rerouted the signal nets of every cell within
1 um of a new or moved cell, 3,774 nets in all. It left 7,993 and 1,029
violations and stopped in its third pass the same way, on
``u_output.g_queue[7].data[137]/SI``. Both pins are scan inputs of
registers that the ECO did not change. Neither try reached the write-back
where top-r7's ECO had crashed, so the release has no ECO, and the next try
has to give those pins access before routing. The neighbours' rerouting
did not help and took the routed nets from 485 to 3,774, so the stage
dropped it again (eco.tcl is back to commit 06e7305).

A third try (eco-r8c, eco.tcl of commit aac8604) follows the remedy for
DRT-1231 after an ECO: the wires of the nets whose pins lack access are
destroyed as well. Since the two stopped pins belonged to nets that the
ECO had not touched, and which such nets the router rips up depends on
where its violations fall, the stage destroys every wire of the level
after legalization, clock nets included, and routes the whole level again
on its global routing guides, which the incremental global route has
updated for the changed nets. The repair read -23.9 ps setup, -5.9 ps
hold and 4 slew pins before, and +10.5 ps, +5.0 ps (hold margin now
5 ps) and none after; it changed 261 cells (201 of them slice input
drivers, 39 hold buffers), and 97 nets had changed pins. The detailed
route (12 threads, peak 26.9 GB) reached no violation in 53.2 minutes:

=========  ===========
pass       eco-r8c
=========  ===========
0          17,317
1          2,049
2          1,317
3          61
4, 5       3, 3
6          0
=========  ===========

It wrote 566,441 um of wire and 497,133 vias (top-r8: 567,551 um and
496,622 vias), and the stock report and GDS ran on it (``make top-final``
with ``TOP_ECO=1``, now the default). No sign-off run has judged this
database: the ``make signoff`` run started on it rebuilt the top from the
tree step instead, because the working copy had changed the tree step's
scripts for a trial (their content stamp, see below), and it was stopped
before any sign-off check. Whether the ECO's +10.5 ps and +5.0 ps hold
on sign-off's extraction of the new routes is therefore not shown.

The trial (uncommitted) hung the queue SRAMs' clock pins on one buffer for
each pair of SRAMs and kind instead of one for all four: on the tree
step's estimate the four groups came at 504.9 to 522.3 ps against aims of
507.7 and 519.0 ps. Its first tree took, for the eastern pair's write
clocks, the nearest net at 537.0 ps, 18 ps past the aim where no delay
stage can help; choosing among nets no later than the aim fixed that. With
the buffers and their delay stages in the north end of each pair's 8 um
channel, the tree step's trial global route then overflowed by 3 (GRT-0116,
2 on M4 and 1 on M6); the stages were moved to the feeding tree buffer,
and that version was not run.


Sign-off of the ECO stage (top-r9)
----------------------------------

Top-r9 is the top of the ``make signoff THREADS=12`` run of commit 995e1fa
on a replaced machine, from an empty build folder (the slice was built
first by ``make slice THREADS=12`` of the same commit, in the same folder,
33 min). The flow is top-r8's, and its results repeat: the tree step
printed the same lines, the routing stage wrote the same 567,551 um, and
the ECO stage read the same -23.9 and -5.9 ps before its repair and
+10.5 and +5.0 ps after it, passed 17,317, 2,049, 1,317, 61, 3, 3 and 0
violations and wrote 566,441 um and 497,133 vias, as eco-r8c. The slice's
sign-off ran beside the top's flow (commit 995e1fa). Times: the top's
synthesis to its tree 9 min, the tree step 10 min, the routing stage
45.9 min, the ECO stage 50 min, the finish 1 min, the top's sign-off
36 min, each on 12 threads or the command's 8 cores.

Sign-off's figures (``signoff run signoff/tau_top.toml --record``):

=========================================  ===================  ===================
                                           top-r8, no ECO       top-r9, ECO stage
=========================================  ===================  ===================
setup, SS (align, bypass)                  -23.9 ps, 4 ends     +8.7 ps
hold, FF (every mode)                      -5.8 ps, 12 ends     +3.7 ps
slew over 0.32 ns, SS                      4 pins (0.3506 ns)   none
port skew                                  35.9 ps              34.8 ps
clock slew at the register pins, TT        56.9 ps              56.9 ps
checks passed                              24                   24, slack and
                                                                electrical failing
                                                                only on their
                                                                pending rows
=========================================  ===================  ===================

Sign-off said of slack and electrical "nothing fails under the pending
row: remove the row"; both rows are removed (498ecbb), and the top's run
repeated on the same databases at that commit (``--record``, 25 min, the
same figures) read SIGNOFF OPEN with 26 checks passing, leaving only
power, ir (the command's refusal) and levels (the slice's run is open).

The project's own checks on top-r9 with the slice:

=========================  ===============================  ==========
check                      figure                           verdict
=========================  ===============================  ==========
flat timing                setup +8.4 ps (SS, bypass);      fail
                           hold -0.9 ps (FF, align)
flat insertion and skew    546.2 ps, skew 116.4 ps (SS);    fail
                           365.7 ps, 86.9 ps (FF)
SLVT share                 9.7% (slice 9.3%, top 10.4%)     pass
total drop                 2.044% on VSS                    pass
routed floorplan           both levels                      pass
scan shift                 20 chains, 0 bits wrong          pass
four-state reset           0 unknown control outputs        pass
power cycle                9,215 of 9,216 beats as the      pass
                           model, the other in the
                           brown-out window (602 s)
=========================  ===============================  ==========

The one flat hold miss is m_axi_rdata[75] into u_prefetch.head_data[75]
at FF in align: the AXI read data registers see the edge at 338.9 ps
behind the prefetch data gate's branch, and the flat run counts the input
from its own mean clock arrival (276.8 ps), which the slices' registers,
the earliest sinks, pull down; the top's own run counts from the top's
mean and reads +3.7 ps there. Later slice registers (the slice trunk
options of 6db560d, runs/clock_trees.rst) raise that mean; they have not
been routed.

The power-cycle simulation did not run inside the ``make signoff`` run:
the tree step's scripts in the working copy had changed for a trial after
the flow had passed them, the power-cycle target's prerequisites reach
the top's databases through their content stamps, and the make started
the tree step again; it was stopped, and with it the ``make signoff``
run, whose other checks had all ended. The simulation was then run by
its own command on the same final netlists
(``scripts/power_cycle/power_cycle.sh``, the target's recipe). The
simulations' targets (power cycle, scan shift) have since lost their file
prerequisites, like the checks of ``flow/checks.mk``, so that a missing
database fails them instead of starting the flow.


Sign-off of top-r10 (slice trunk options on)
--------------------------------------------

Top-r10 is the top of the ``make signoff THREADS=12`` run of commit
0222e38, which turned the slice trunk options on (``runs/clock_trees.rst``).
The run reused the build folder of the make signoff run of 995e1fa: the
slice (slice-r5) and the top's synthesis, floorplan and placement were
current by their content stamps, and the top was rebuilt from its tree
step. The slice's sign-off ran again beside the top's flow and read the
same as before (SIGNOFF OPEN, 26 checks pass, power and ir refused; setup
+53.3 ps, hold +3.4 ps). Times, from the databases' and reports' dates:
the tree step 9.5 min, the routing stage 66 min (detailed route 50.1 min),
the ECO stage 51 min (detailed route 45.6 min, peak 25.9 GB), the finish
1 min, the top's sign-off 29.5 min, all on 12 threads or the command's 8
cores; from the start of the run to the end of the top's sign-off 2 h
37 min, and to the end of the stand-in power runs 2 h 43 min.

The ECO stage read -18.0 ps setup (12 endpoints) and -9.2 ps hold (22
endpoints) on the routing stage's extraction, repaired to +5.0 and
+5.0 ps by its own timer (342 cells changed, 112 hold buffers), and its
full reroute passed 16,760 violations in its first pass and none after
its last, with 566,477 um of wire and 495,418 vias.

=========================================  ===================  =====================
sign-off (``signoff run`` in the make run) top-r9               top-r10
=========================================  ===================  =====================
setup, SS (align, bypass)                  +8.7 ps              -28.9 ps, 12 of
                                                                26,317 endpoints
hold, FF (every mode)                      +3.7 ps              +1.0 ps
slew, capacitance, fanout                  met                  met (electrical
                                                                passes)
checks passed                              26 (at 498ecbb)      25; slack fails;
                                                                power, ir, levels
                                                                open
verdict                                    SIGNOFF OPEN         SIGNOFF FAIL
=========================================  ===================  =====================

The setup miss, from sign-off's report (``timing/align/SS/setup.rpt``)::

    rst_n (in), input external delay 500 ps from u_output.current[525]/CLK (493.1 ps)
    input554/Y (BUFx6f)             18.7   1014.8
    _44042_/Y (AND2x4)              20.9   1035.7
    place7686/Y (BUFx12f)           18.8   1054.5
    place7684/Y (BUFx12f)           83.1   1137.7
    clone12189/Y (BUFx4, RVT)      101.7   1239.3
    _44227_/Y (OA211x2)             67.4   1306.8   u_prefetch.m_axi_araddr[0]/D
    capture clock at the register  421.8 ps after the edge (behind u_prefetch.u_address_gate)
    slack                          -28.9 ps

The path is rst_n's direct reset of the AXI address port registers
(port_rst_n, by design), across the band from the port at x 294.8 um to
the prefetch at x 145 um, into registers behind the address gate that see
the edge 71 ps before the reference register. The ECO's setup repair
started from u_prefetch.u_address_gate.u_icg/ENA (-18.0 ps, the same
reset net) and, in its seventh iteration, cloned the reset buffer
place7684 (x 217.2 um) into clone12189, placed at x 149.9 um among the
seven loads that it took over. The new net from place7684 to the clone
had no extracted parasitics, and the resizer timed it by wire load model
(EST-0027 in the ECO's log), so the ECO read +5.0 ps; routed, that 67 um
input wire and the RVT BUFx4 took 101.7 ps. The twelve endpoints are the
address registers behind the clone. No other sign-off check failed.
