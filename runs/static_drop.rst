.. -----------------------------------------------------------------------------
.. static_drop.rst : static drop of both levels, diagnosis and grid changes
.. -----------------------------------------------------------------------------

Static drop of both levels
==========================

The specification gives each rail 3% of static drop at 1.25 times the
sustained-run power, which is 2.4% at the workload's power, shared as 0.4%
in the slice and 2.0% in the top. The SRAMs draw the specification's
estimates, 1.8 mW a bank and 2.6 mW a queue SRAM at full access.

1  Sign-off at the specified SRAM power
---------------------------------------

The limits bring the SRAMs from their Liberty power down to the
specification's figures with negative offsets. The kit's views charge 1.345
pJ on each clock edge whatever the access, which is 3.09 mW for a bank and
6.05 mW for a queue SRAM at 909 ps. The signoff command refuses a negative
offset, and its ir check rests on the power check:

.. code-block:: text

   ERROR power        0 of 1 items passed, 362 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

A trial copy of the slice's limits with an offset of +0.5 mW ran through
power and ir, so the sign is what is refused. The power and ir rows of both
levels are listed as faults of the command in ``signoff/pending``. In their
place, ``signoff/tau_slice_sram_power.toml`` and
``signoff/tau_top_sram_power.toml`` run the command's own power and ir checks
with SRAM views whose clock energy gives the specification's figures
(``scripts/sram_power_view.py``, 0.7595 pJ an edge for a bank and 0.5616 pJ
for each clock of a queue SRAM). ``make signoff`` runs both, and the total
drop (``scripts/ir_total.py``) reads their reports.

2  Baseline
-----------

The routed databases of slice-r2 and top-r3 were run again before any grid
change. In the top's run each slice counts with the power of its own run
(47.15 mW, at the old offsets), so its VDD_SW and VSS figures are those of
top-r3.

=========================================  ========  ========  ========
run (figures in % of 0.7 V)                VDD_AON   VDD_SW    VSS
=========================================  ========  ========  ========
top-r3, old offsets (8.65 mW a queue SRAM)  5.77      4.40      3.77
top-r3, Liberty power (6.05 mW)             4.19      4.40      3.76
top-r3, specified power (2.6 mW)            2.27      4.40      3.75
slice-r2, specified power (1.8 mW a bank)   .         0.524     0.469
=========================================  ========  ========  ========

The slice drew 22.45 mW at the specified bank power, against 47.1 mW at the
old offsets.

3  Slice
--------

The worst points of slice-r2 and of the branch build slice-r3 were at the
west ends of rows in the channels between the bank SRAMs. With M5 straps at a
2.7 um pitch, the nearest strap of the row from 42.336 to 48.276 um stood at
42.012 um, outside the row, so the 2.4 um from the row's end to the next strap
were fed from one side. The channel from 88.182 to 90.882 um, with the tree's
leaf and delay buffers above it, had a single strap pair.

The M5 pitch is now the bank-pair pitch (29.484 um) divided by 13, 2.268 um,
with an offset of 1.036 um. Every channel row then has a strap pair inside
each of its ends, no rail end is more than 0.98 um from a strap, and M5 use
rises from 8.9% to 10.6% of its width. The tree's buffers also get 12 free
sites on each side after the tree (``post_cts.tcl``).

=====================================  ============  ============
slice, specified bank power            slice-r2      slice-r4
=====================================  ============  ============
VDD                                    0.524%        0.202%
VSS                                    0.469%        0.183%
worst point                            clkbuf_leaf_9_clk_core   delaybuf_19_clk_core
power                                  22.45 mW      22.23 mW
=====================================  ============  ============

4  Top
-----

Pictures of each rail's drop and of the current in M5 to M9 are made by
``scripts/drop_map.py`` from the ir check's voltage and current files:
``img/tau_top_r3_drop_VDD_AON.png``, ``img/tau_top_r3_drop_VDD_SW.png`` and
``img/tau_top_r3_drop_VSS.png`` for top-r3, and the ``tau_top_grid_trial``
pictures for the new grid.

The command feeds each slice's power into the top as one load on the slice
instance, tied to the middle of each of its 16 M6 pin shapes, so all of it
enters on one line at the slice's centre. In top-r3, 78 to 85% of a slice's
current ran down the two M7 straps next to that line. The VDD_SW figure is
one value for the whole slice, which is why the slices are flat in the
pictures. Spreading the same current evenly along the pins gave a worst pin
point of 3.13 to 3.96% against 4.40% lumped, so the lumped feed is part of
the top-r3 figure but not all of it: the two VDD_SW bumps of each slice
carried 33.7 mA each at 47.15 mW a slice.

At VDD_AON, about 3.2 to 3.6% of the 5.77% was already on M9 above
u_queue_ram1, which sat under a VSS bump with the nearest VDD_AON bumps 50 um
away. No VDD_AON M7 strap crossed it, and the SRAMs' M4 pins were reached
only through the band's M5 straps. Halving the via resistance of V6, V7 or
V8 moved the drop by at most 0.17 points, so the vias are not the limit.

The grid script (``tau_top_pdn.tcl``) and the bump map change as follows:

- M7 repeats twelve times a slice step, so that every slice sees the same
  straps, and its VDD_SW and VSS straps stand on either side of each slice's
  centre line.
- The band's M5 straps run at 2.7 um from 6 um west to 6 um east of the queue
  SRAMs, whose rows between the SRAMs were fed only by the straps in their 6
  um channels. Elsewhere they stay at 5.4 um, since each strap brings a via
  stack into the router's way.
- The queue SRAMs get M5 straps of their own at 1.08 um with an M5 to M6
  connection.
- The band's bump nearest the queue SRAMs is VDD_AON, and the band's bumps
  alternate from there (five VDD_AON bumps instead of six).

A drop analysis of the new grid on the routed top-r3 (OpenROAD's
analyze_power_grid, with the loads of the sign-off run scaled to the
specified power and the bump feed of the new map) gave the figures below.
They are a trial, not a sign-off run.

=====================================================  ========  ========  ========
grid, specified SRAM power, slices at 22.42 mW         VDD_AON   VDD_SW    VSS
=====================================================  ========  ========  ========
top-r3 grid                                            2.25      2.09      1.81
new grid                                               1.39      1.61      1.46
new grid, Liberty SRAM power and 47.15 mW slices       2.29      3.40      3.78
=====================================================  ========  ========  ========

Three VDD_SW bumps a slice gave 1.23% on VDD_SW but 2.03% on VSS, and M5 at
2.7 um across the whole band doubled its via stacks, so neither was taken.
The new grid is judged by sign-off on the rebuilt top (top-r4).

Top-r4
------

The stand-in run ``signoff/tau_top_sram_power.toml`` judged the new grid on
the routed top-r4, with the queue SRAMs at 2.6 mW and each slice at the
22.2 mW of its own stand-in run (slice-r4). A first run read 34.89 mW and 0%
on VDD_SW, because the slices drew nothing: their views carry no power, and
the slice's full run, whose power check is refused, has no figure. The
slices' power now comes in through ``power.macro_mw`` from a file that
``scripts/slice_power.py`` writes from the slice's stand-in report.

==============  ========  ========  ========
top-r4          VDD_AON   VDD_SW    VSS
==============  ========  ========  ========
top, %          1.391     1.601     1.967
slice, %        none      0.202     0.183
total, %        1.391     1.804     2.149
==============  ========  ========  ========

The top's worst points are clkbuf_5_25_0_clk_core_regs at (316.98, 88.83)
um on VDD_AON, u_slice2's supply pins at (325.39, 43.56) um on VDD_SW and
delaybuf_6_clk_core at (270.27, 138.78) um on VSS, near the north edge by
the queue SRAMs. The block draws 123.8 mW at the workload, 99.5 mW of it in
the slices and the queue SRAMs. Both levels meet their shares (2.0% and
0.4%) and the total meets 2.4% (``make check-ir``). VSS at the top uses
1.967 of its 2.0 points, so the split between the levels is not changed.

Top-r5
------

The stand-in power and ir runs (``signoff/tau_slice_sram_power.toml``,
``scripts/slice_power.py``, ``signoff/tau_top_sram_power.toml``) were
repeated on top-r5 and the rebuilt slice, with the grid and bump map of
top-r4 unchanged. The block draws 123.7 mW at the workload.

==============  ========  ========  ========
top-r5          VDD_AON   VDD_SW    VSS
==============  ========  ========  ========
top, %          1.289     1.601     1.505
slice, %        none      0.202     0.183
total, %        1.289     1.804     1.687
==============  ========  ========  ========

Both levels meet their shares and every rail meets 2.4% (``make
check-ir``). VSS at the top fell from 1.967% on top-r4 to 1.505%; the
worst points were not read out for this run.

Top-r7
------

The stand-in power and ir runs on top-r7 (commit b2e96d9) with slice-r5
(3038b60), at the specified SRAM and slice power, `make check-ir` for the
total:

=========  ========  ========  ========
rail       top %     slice %   total %
=========  ========  ========  ========
VDD_AON    1.258     none      1.258
VDD_SW     1.601     0.202     1.804
VSS        1.514     0.183     1.697
=========  ========  ========  ========

The block draws 123.8 mW at the workload. The grid is that of top-r5, and
the figures moved by at most 0.03 points.
