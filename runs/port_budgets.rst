.. -----------------------------------------------------------------------------
.. port_budgets.rst : slice port budgets against the flat run
.. -----------------------------------------------------------------------------

Slice port budgets against flat timing
======================================

The flat run of the routed top-r3 with the routed slice-r2 missed setup by
58.2 ps at SS in the align mode on the slice reset. Neither the slice's own
sign-off (+82.7 ps on the same path) nor the top's sign-off on the slice's
timing view (+3.4 ps at ``u_slice3/rst_n``) reported it. This record gives the
cause and the fix, and then compares every slice port group's budget with what
the flat run shows.

1  Slice reset
--------------

1.1  Failing path
~~~~~~~~~~~~~~~~~

The path below is from ``build/checks/flat/flat_timing_align_slow.log``
(times in ps, cell delays include the wire in front of each cell).

.. code-block:: text

   443.45  u_power_seq.slices_on$_SDFF_PN0_/CLK
   535.06  u_power_seq.slices_on$_SDFF_PN0_/QN
   711.17  place7552/Y          three repeaters from the sequencer
   821.90  _36821_/Y (INVx4)    after the AND with reset_q
   974.51  place6883/Y          slew 151.46, 33.10 fF
  1112.06  u_slice3/hold3219/Y  137.55 (25.82 in the slice alone)
  1208.86  u_slice3/place1994/Y fanout 27
  1314.14  u_slice3/gen_queue[7].u_queue.read_pointer[1]$_SDFFE_PN0P_/D
  1255.98  data required time   slack -58.16

The slice reset is ``reset_q & slice_reset_n`` in the top. Synthesis merged
``slice_reset_n`` with ``slices_on``, since both load the sequencer's next
state. The net leaves the middle of the band and runs about 250 um to
``u_slice3`` through five repeaters. Inside the slice it was not registered. It
drove the synchronous resets of the write-queue pointers and of the e3 command
registers directly, through one OA21 gate in front of each of about 60 flops.

The net reached the slice's first cell 577 ps after the mean clock arrival at
the slice's registers, against a budget of 500 ps, and with a 151 ps edge where
the slice's constraints assume a BUFx4 driver. The slow edge and the wire cost
another 112 ps in the slice's first buffer. The slice's timing view gives
``rst_n`` a scalar setup of 48.2 ps (rise) that does not depend on the input
edge, so the top's run on the view saw +3.4 ps.

1.2  Fix
~~~~~~~~

The slice now registers ``rst_n`` at its pin (``reset_q`` in ``tau_slice``),
and the write queues, the e3 command registers and the simulation checks take
that register. The pin then feeds one flop, like every other slice input, and
the reset logic behind it gets a whole cycle in the slice, so the budget no
longer depends on the edge that the top delivers. The slice's align
constraints give ``rst_n`` the 650 ps that the top really takes (577 ps
measured), which leaves the pin register about 230 ps.

A register per slice in the top's distribution stage was tried in the RTL
first (top bench 15 of 15). It was dropped because the distribution outputs
themselves reach the slice pins 572 to 578 ps after the mean at SS, with edges
of 200 to 560 ps from inverters of size 1 and 2 driving 20 to 35 fF (section
2.3), and the slice's unregistered reset logic would have missed again.

The slice leaves reset one edge later than before, at the second edge of ON,
and the top's first command reaches the e3 registers one edge after that. A
block reset lowers the pin, but the slice clock stops at the edge at which
the pin register takes the low value, so the queues are next reset in RESET of
the following power-up. Sections 14.1 and 14.2 of the specification say so.

1.3  Checks
~~~~~~~~~~~

The checks below ran on the changed RTL. The power-cycle run used slice-r2's
routed netlist with one flop and one inverter patched in front of
``hold3219`` (not committed), because the harness needs a slice netlist. A
synthesized slice netlist is no reference for it: the first aligned beat came
out unknown with the changed RTL and with the unchanged RTL alike.

=======================================================================  ================================
check                                                                    result
=======================================================================  ================================
``signoff run signoff/tau_top.toml --only bench -j 4``                   PASS, 15 of 15
``signoff run signoff/tau_slice.toml --only bench -j 4``                 PASS, 15 of 15
``scripts/four_state/four_state.sh``                                     PASS, 2008 cycles, none unknown
``signoff run TRIAL --only sdc,constrained,exceptions`` (slice-r2)       PASS, 20, 19 and 3 items
``scripts/power_cycle/power_cycle.sh TOP=rtl SLICE=...`` (patched)       see section 1.4
=======================================================================  ================================

The slice's constraint checks ran from a trial configuration (TRIAL) outside
the repository that points ``[files]`` at slice-r2's database. The top's
constraints did not change, and top-r3's sign-off passed the same three
checks.

With the new constraints, the slice-r2 netlist (without the pin register)
shows -67.3 ps at SS on ``rst_n`` in the slice's own run, where the old
constraints showed +82.7 ps. The slice's own run now sees the flat miss, and
the pin register removes it. The slice and the top must be rebuilt before the
flat run can confirm it.

1.4  Power cycle
~~~~~~~~~~~~~~~~

The harness ran with ``TOP=rtl`` twice, once on slice-r2's netlist as built
and once with the pin register patched in. Both gave the figures below, and
both end in ``POWER CYCLE FAIL`` for two reasons that the RTL top brings: its
storage is not watched, and ``m_axi_rready`` goes unknown at cycle 13443 in
both runs.

=======================================  ===============  ===============
figure                                   slice-r2         with register
=======================================  ===============  ===============
output beats that match                  4608 of 4608     4608 of 4608
first aligned tile, first power-up       1152 of 1152     1152 of 1152
first aligned tile, second power-up      1152 of 1152     1152 of 1152
first blended tile after it              1152 of 1152     1152 of 1152
read bursts as in the model              84 of 84         84 of 84
cycles                                   16110            16110
=======================================  ===============  ===============

The run on the final netlists of both levels remains to be made after the
rebuild.

2  Port groups
--------------

2.1  Method
~~~~~~~~~~~

Each port group's budget in ``constraints/tau_slice_align.sdc`` is compared
with the flat run of top-r3 with slice-r2, at SS and FF, in the align mode.
Both sessions read the same slice netlist and SPEF. For every cell pin on a
slice port net (the first cell inside the slice for an input, the last for an
output), the worst path through it gives the arrival time (inputs) or the
required time (outputs). Each is taken relative to the mean clock arrival at
the slice's own registers in that session, the midpoint of early and late.
The flat equivalent is the input or output delay that would put the slice's
own run at the flat value. The gap is the budget's margin over it, so a
negative gap means that the flat run is worse than the budget. The slacks are
explained below the table.

The commands were the following, from the repository's root, with the
inputs of ``flow/checks.mk``::

   make -f Makefile check-flat \
     FINAL_TOP=/var/cache/ref/top-r3-flow/results/asap7/tau_top/base \
     FINAL_SLICE=/var/cache/ref/slice-r2-flow/results/asap7/tau_slice/base \
     CHECK_LOGS=build/checks CHECK_JOBS=2

and, for the comparison, one sta session per level, mode and corner:

.. code-block:: tcl

   source scripts/flat_read.tcl
   read_flat align slow                    ;# or the slice alone with its SDC
   sta::worst_slack_cmd max
   sta::worst_slack_cmd min
   sta::find_requireds
   foreach side {max min} {
     set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
     # [$path arrival], [$path required], [$path slack] at each port cell pin
   }
   ::clock_arrival::latencies {fakeram7_256x32 fakeregfile_128x64}

The mean clock arrival at the slices' registers was 445.0 to 460.5 ps at SS
and 301.8 to 316.4 ps at FF in the flat run, and 234.9 ps and 145.8 ps in the
slice alone.

2.2  Results
~~~~~~~~~~~~

The table below gives the align mode, in ps. The budget is the constraint as
it stood for slice-r2: every input 500 ps (max) and 0 ps (min), every output
500 ps (max) and 0 ps (min).

==========  =====  ======  ======  ==========  ======  ===========  ===========  =========================
group       check  corner  budget  flat        gap     flat slack   slice slack  worst pin
                                   equivalent
==========  =====  ======  ======  ==========  ======  ===========  ===========  =========================
issue\_     setup  SS      500     572.5       -72.5   81.4         212.0        ``u_slice3/issue_fraction[1]``
issue\_     setup  FF      500     282.0       218.0   486.0        296.2        ``u_slice3/issue_fraction[1]``
issue\_     hold   SS      0       36.3        36.3    65.3         46.1         ``u_slice0/issue_write[7]``
issue\_     hold   FF      0       -2.7        -2.7    -2.6         12.2         ``u_slice0/issue_addr[55]``
fill\_      setup  SS      500     577.7       -77.7   28.9         212.5        ``u_slice3/fill_data[14]``
fill\_      setup  FF      500     360.9       139.1   375.4        295.8        ``u_slice3/fill_data[14]``
fill\_      hold   SS      0       42.9        42.9    71.3         43.4         ``u_slice2/fill_word[15]``
fill\_      hold   FF      0       4.0         4.0     8.7          10.2         ``u_slice0/fill_data[12]``
current\_   setup  SS      500     414.5       85.5    219.7        189.7        ``u_slice0/current_weight[6]``
current\_   setup  FF      500     197.6       302.4   559.4        286.7        ``u_slice0/current_weight[5]``
current\_   hold   SS      0       47.5        47.5    102.8        70.1         ``u_slice1/current_weight[4]``
current\_   hold   FF      0       9.6         9.6     18.5         14.7         ``u_slice1/current_weight[4]``
result\_    setup  SS      500     343.2       156.8   314.2        125.2        ``u_slice0/result_data[17]``
result\_    setup  FF      500     236.7       263.3   555.7        307.5        ``u_slice0/result_data[17]``
result\_    hold   SS      0       -50.1       -50.1   57.9         121.3        ``u_slice2/result_data[16]``
result\_    hold   FF      0       -24.4       -24.4   26.0         59.0         ``u_slice2/result_data[16]``
rst_n       setup  SS      500     577.2       -77.2   -58.2        82.7         ``u_slice3/rst_n``
rst_n       setup  FF      500     298.6       201.4   370.9        209.6        ``u_slice3/rst_n``
rst_n       hold   SS      0       325.0       325.0   435.5        50.7         ``u_slice1/rst_n``
rst_n       hold   FF      0       161.9       161.9   202.4        15.3         ``u_slice1/rst_n``
scan_in     setup  SS, FF  500     not timed                                     false path in the top
scan_in     hold   SS      0       12.9        12.9    33.9         25.6         ``u_slice1/scan_in[2]``
scan_in     hold   FF      0       0.7         0.7     4.2          5.2          ``u_slice1/scan_in[2]``
scan_en     both   SS, FF  500, 0  not timed                                     held at 0 in both levels
scan_out    setup  SS, FF  500     not timed                                     false path in the top
scan_out    hold   SS      0       92.0        92.0    226.9        159.3        ``u_slice3/scan_out[1]``
scan_out    hold   FF      0       53.0        53.0    111.6        71.3         ``u_slice3/scan_out[2]``
==========  =====  ======  ======  ==========  ======  ===========  ===========  =========================

The pin given is that of the worst gap. The flat slack is the group's worst,
and the slice slack is the slice's own run at the pin of that worst flat
slack. In the shift mode the flat run times no path through any slice port
(section 2.4), so the scan groups have only the align rows above and the
slice's own shift run (worst setup slack 7,654 ps at ``scan_out``, worst hold
27.1 ps at ``scan_in``, at SS).

2.3  Gaps and fixes
~~~~~~~~~~~~~~~~~~~

Five gaps show the flat run worse than the budget. The fix of each is given
below. The constraint changes are in ``constraints/tau_slice_align.sdc``,
each with its reason beside it.

==============  ========  ==============================================  ==========================
group, check    gap       cause                                           fix
==============  ========  ==============================================  ==========================
rst_n, setup    -77.2 SS  combinational net from the sequencer, about     design: register at the
                          250 um, into unregistered reset logic           slice pin; budget 650 ps
issue\_, setup  -72.5 SS  distribution outputs driven by INVx1 and        design: repair of the
                          INVx2 on 20 to 35 fF, edges of 200 to 560 ps    routed top's distribution
                          at the slice pins, no repair on the routed top  nets (budget kept)
fill\_, setup   -77.7 SS  as for issue\_                                  as for issue\_
issue\_, hold   -2.7 FF   the top clocks the distribution registers       budget -20 ps on issue\_,
                          about 80 ps before the slice's registers        fill\_ and current\_
result\_, hold  -50.1 SS  the top clocks its return registers about 30    budget -60 ps on result\_
                -24.4 FF  ps after the slice's registers, and they need
                          about 20 ps of hold time
==============  ========  ==============================================  ==========================

The setup gaps of ``issue_`` and ``fill_`` leave the flat run at +81.4 ps and
+28.9 ps, because the slice registers both at the pin. Their budget stays at
500 ps, and the pending ``tau_top:electrical`` row names the same nets. The
hold budgets move the repair of both hold gaps into the slice's flow, which
does not depend on the slice's timing view. On the slice-r2 netlist the new
constraints give the following slacks in the slice's own run, which the next
slice build must repair.

===============  ======  ==============  ==============
group, check     corner  old budget      new budget
===============  ======  ==============  ==============
rst_n, setup     SS      +82.7           -67.3
issue\_, hold    FF      +6.1            -13.9
fill\_, hold     FF      +7.3            -12.7
current\_, hold  FF      +13.4           -6.6
result\_, hold   FF      +53.8           -6.2
===============  ======  ==============  ==============

2.4  Shift mode
~~~~~~~~~~~~~~~

In the flat shift sessions the slices' registers see only the falling edge
of ``clk_shift`` (``report_arrival`` at ``u_slice0/_29560_/CLK``: rise none,
fall 5,458 to 5,528 ps at SS). With ``test_mode`` and ``scan_en`` held at 1,
OpenSTA disables the rising arc from CLK to GCLK of the slice clock gate
(``report_disabled_edges``: ``CLK GCLK constant SE=1``). The flat shift
figures of ``flat_timing.tcl`` (+402.5 ps setup, -0.8 ps hold) therefore
cover only the top's registers outside its clock gates, and no slice port is
timed flat in that mode.

3  Open points
--------------

* The table above is from top-r3 with slice-r2. Top-r4 and slice-r4 carry
  the pin register and the new budgets, and their flat run (flat-r4) no
  longer shows the slice-reset path, but the table has not been redone on
  them.
* The power-cycle run of section 1.4 used a patched netlist. It was
  repeated on the final netlists of top-r4 and slice-r4 and passed.
* The routed top's distribution nets need the repair named above before the
  ``issue_`` and ``fill_`` inputs meet their 500 ps budget.
* The flat shift mode times no path behind a clock gate (section 2.4).
