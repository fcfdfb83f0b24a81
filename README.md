# Auburn-TAU

Auburn-TAU is the bird's-eye-view temporal alignment unit of an automotive
vision SoC. It maps every cell of the current feature map into the previous
frame by the inverse ego-motion transform, gathers the four neighbouring prior
cells from memory, weights them bilinearly and blends them with the current
cell. It is built in ASAP7 at 909 ps (1.1 GHz) as an always-on top, `tau_top`,
and a slice, `tau_slice`, that is hardened once and placed four times on a
switched supply. The design holds 36 SRAMs. The specification is
[doc/spec.rst](doc/spec.rst), the ports are in
[doc/interface.rst](doc/interface.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst).

![The routed slice: eight bank SRAMs along the south edge, the lanes and write queues above them, pins on the north edge](runs/img/tau_slice_route.png)

## Status

The design is not signed off. The slice (slice-r4, commit 68a8dc2) is routed
to GDS, and its full `signoff` run passes every check that the command can
run: timing in every mode and corner (setup +53.3 ps, hold +3.4 ps), DRC,
LVS, gatesim from every start, equivalence, the `rtl` check, crossings,
coverage and mutants. Its power and ir checks do not run, because the command
refuses the limits' negative SRAM power offsets (a fault of the command,
listed in [signoff/pending](signoff/pending)). In their place the same checks
run with SRAM views at the specification's power, and the slice's drop is
0.202% against its 0.4% share. The slice was rebuilt in an empty build folder at
commit d598916, and again at 3038b60 on a replaced machine (slice-r5), each
time with the same wire length (101,775 um), and its sign-off runs on those
builds gave the same figures (26 checks pass, power and ir open).

The top (top-r7, commit b2e96d9, on the slice rebuilt at 3038b60, both
built from an empty build folder on a replaced machine) is routed to GDS
with no detailed-routing violation after seven passes (59 min on ten
threads; top-r5 needed 47 passes, spent on the trunk's double-width wires,
which now keep the layer's width). Its sign-off run (`--record`,
`runs/signoff.csv`) is of the stock finish, without the ECO stage, and
passes 21 checks, among them gatesim (24 of 24), LVS, equivalence, the
`rtl` check and mutants. Its DRC and clock checks found nothing in the
layout (no width marker on the trunk; port skew met at every corner) and
failed only because their pending rows from top-r5 were still listed;
those rows are removed. A second sign-off run of the same layout, finished
by `make top-final` at 544f830 in the main build folder with the updated
pending list (not recorded), ends SIGNOFF OPEN: 25 checks pass, DRC,
clocks and lock among them, and only power, ir, slack, electrical and
levels stay open, each under its pending row (levels because the slice's
own run is OPEN). It
misses setup by 34.0 ps on 27 endpoints (u_stream_in.read_pointer into the
queue SRAMs' write data, whose clock pins come 123 ps before the launching
register's), hold by 7.2 ps at FF on 5 scan hops, and the slew limit on 17
pins of the issue distribution at SS. The ECO stage reads the same figures
on the routed database and meets all three after its repair (+11.6 ps
setup, +4.3 ps hold, no slew pin, its own timer), but its incremental
routing, after reaching no violation in seven passes, ended with a crash of
the router (signal 11) while writing the wires back, so no ECO database
exists; `make` now takes the stock finish unless TOP_ECO=1. Its power and ir checks do not run (the
command's refusal below), and its levels check needs a passing slice run.
The tree step now gives clock gates with a late enable the SLVT gate and
trims the port registers' gates on a trial global route, and the balance's
clock nets are named apart from their buffers, whose shared names had hidden
the parasitics of 217 clock nets from the ECO stage's timer
(`runs/clock_trees.rst`). Every miss is listed in
[signoff/pending](signoff/pending) with its figure and run.

The figures below name the run that made them. Runs are listed in
[runs/README.md](runs/README.md).

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, scaled to 8 lanes | at least 1400 cells per 1,000 cycles | 2000 (1000 at 4 lanes) | bench `+test=workload`, sign-off of slice-r4, 68a8dc2 |
| throughput at 0 degrees (reported) | none | 998 at 4 lanes | bench `+test=zero_deg`, b58acbc |
| interpolation lanes | 4 to 8 | 4 | first synthesis, 0f5e98d and 6e034f2 |
| slice size | about 24,000 instances | 19,848 placed cells after routing (15,861 logic cells, 8 SRAMs) | sign-off of slice-r4, 68a8dc2 |
| slice outline | about 1.4:1 at 54% | 120.096 x 86.4 um (1.39:1), 55% at placement | slice-r4, 68a8dc2 |
| top outline | slices in a row, channels at most 12 um | 520.668 x 140.4 um, channels 9.98 to 10.03 um | top-r2, 9e6e302 |
| slice setup slack, placed, slow corner | within about 45 ps of closing | +63.6 ps (align SDC) | slice-r2, 7e7c02b |
| top setup slack, placed, slow corner | within about 45 ps of closing | -35.7 ps (top-r1), +15.5 ps (top-r2) (align SDC) | top-r1, 01367db; top-r2, 9e6e302 |
| slice setup and hold, routed, every mode and corner | met | +53.3 ps setup (SS), +3.4 ps hold (FF) | sign-off of slice-r4, 68a8dc2 |
| slice static drop | at most 0.4% of the supply (slice share) | 0.202% VDD, 0.183% VSS (0.524% and 0.469% in slice-r2) | power and ir at the specified SRAM power (`signoff/tau_slice_sram_power.toml`) on slice-r4, 68a8dc2 |
| slice power at the workload | reported | 22.2 mW, of which the banks 14.4 mW | same run |
| top setup and hold, routed, every mode and corner | met | -34.0 ps setup (SS, 27 endpoints, u_stream_in.read_pointer into the queue SRAMs' wdata_in), -7.2 ps hold (FF, 5 scan hops): missed (top-r5: -31.7 ps and -23.2 ps) | sign-off of top-r7 without the ECO stage, b2e96d9 |
| top static drop | at most 2% of the supply (top share) | 1.258% VDD_AON, 1.601% VDD_SW, 1.514% VSS (top-r5: 1.289%, 1.601%, 1.505%) | power and ir at the specified SRAM and slice power (`signoff/tau_top_sram_power.toml`) on top-r7, b2e96d9 |
| total static drop, top and slice | at most 2.4% at the workload's power | 1.258% VDD_AON, 1.804% VDD_SW, 1.697% VSS | own check (`make check-ir`) on the stand-in reports of top-r7 (b2e96d9) and slice-r5 (3038b60) |
| block power at the workload | reported | 123.8 mW, of which SRAMs and slices (macros) 99.5 mW (estimate: SRAM power from their views) | `signoff/tau_top_sram_power.toml` on top-r7, b2e96d9 |
| flat insertion delay | at most 595 ps | 494.3 ps at SS, 334.4 ps at FF | own check on routed top-r7 (b2e96d9) with slice-r5 (3038b60) |
| flat skew | at most 100 ps | 112.8 ps at SS: missed (the queue SRAMs' clock pins at 381.5 ps; flops alone 98.3 ps); 77.2 ps at FF (top-r5: 128.4 and 84.8 ps) | own check on routed top-r7 (b2e96d9) with slice-r5 (3038b60) |
| SLVT share | at most 28% of cells | 9.3% slice, 10.3% top, 9.6% of the block | own check on routed top-r7 (b2e96d9) with slice-r5 (3038b60) |
| issue to output | at most 13 cycles | 13 cycles for every first cell, 12 for every second cell (per-cell probe, every bench run) | `tb/latency/latency.sh`, a5133cb |
| RTL coverage | 90% of lines and branches | top 99.4% lines (1,238 of 1,246), 98.8% branches (481 of 487); slice 100% (105 of 105), 100% (36 of 36) | sign-off of top-r5 and of the rebuilt slice, bench of df435db |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30, 17 of 20; slice 30 of 30, 20 of 20 | `signoff run --only mutants`, top and slice, on the bench of df435db |

## Closed and open

Closed:

- The specification and review tables, the bit-exact and cycle models, the
  whole RTL at full size with LANES = 4, and the top-level testbench with
  twelve runs, coverage and mutants at both levels and the per-cell latency
  probe in CI.
- The constraints of the align, bypass and shift modes, and the flow of both
  levels to GDS: scan insertion and stitching by location (at the top, one
  clock source at a time within each band), designed
  floorplans, the slice's SLVT clock tree, the top's clock in two sessions
  with the slice trunk built by hand and the early gated branches delayed to
  the free registers (`runs/clock_trees.rst`), the power grids with the
  top's bump map, and the hand-off views written one corner a session.
- The slice's full sign-off run (slice-r4), with every check that the
  command runs passing, and its scan shift through all four chains.
- Issue to output within 13 cycles for every cell: the blend product and its
  sum share one stage, and a full write queue holds only the first cell of a
  beat (design review, case C3, and its own review in section 3 of
  `doc/design_review.rst`).
- The slice registers rst_n at its pin, so the slice's own run, the top on
  the slice's view and flat timing see one budget for the reset
  (`runs/port_budgets.rst`), and the slice's port budgets follow the flat run.
- The m_axi_rready unknown of the RTL power-cycle run: the prefetch predicted
  ready from a burst descriptor written at the same edge. It now counts only
  descriptors written earlier.
- Packed arrays in the RTL of both levels, so that synthesis keeps register
  names. On a trial synthesis of the top, the `rtl` check proved all 12,827
  registers, 336 outputs and 1,552 slice inputs equal to the RTL, and the
  `rtl` check of top-r4's sign-off run passed (6 of 6).
- The slice's static drop: M5 straps inside both ends of every row between
  the banks and spaced tree buffers, 0.202% against 0.524% in slice-r2
  (`runs/static_drop.rst`).
- OpenROAD's read_upf reads each level's power domains and clamp isolation,
  from `make handoff`. The supply network and power states are in separate
  IEEE 1801 files that no installed tool has read.
- The project's own checks, each seen to fail on a bad input and run from
  `make own-checks` and `make signoff`. On the routed top-r7 with
  slice-r5, scan shift through all 20 chains of the top and the slices,
  the power-cycle simulation of both final netlists (brown-out included), the SLVT share, flat insertion delay, the total static drop and
  the routed floorplan check passed (they were run one by one on the stock
  finish that `make` now takes by default, not through `make signoff`),
  and so does the four-state reset simulation of the RTL; flat
  timing and flat skew miss (open, below). Each of them also failed at once
  on top-r4's first final netlist, whose clock stages shared names with
  their nets; the finish now renames such nets (`runs/routing.rst`).
- The top's static drop at the specified power, with the new grid and bump
  map: 1.258%, 1.601% and 1.514% on VDD_AON, VDD_SW and VSS on top-r7
  within the 2% share, and 1.804% in total on VDD_SW within 2.4%
  (`runs/static_drop.rst` for the grid, stand-in runs for the figures).
- The top's detailed routing and DRC: top-r7 routed with no violation after
  seven passes, where top-r5 needed 47 (79 minutes for its routing stage)
  and top-r4 left three violations after 3 h 25 min. The slice trunk keeps
  the layer's width at twice its spacing, so sign-off's DRC of top-r6 and
  top-r7 found none of top-r5's 14 width markers (`runs/routing.rst`).
- The top's clocks: top-r7's sign-off finds no clock miss, port skew at
  the slow, typical and fast corners included (top-r5: 59.5 ps against
  45.45 ps), after the port registers' gates are trimmed on a trial global
  route in the tree step (`runs/clock_trees.rst`).
- Hand-off views of both levels from top-r5 and the slice rebuilt as
  slice-r4: GDS, LEF, Liberty at SS, TT and FF (one corner a session),
  netlist, SPEF, the SDC of each mode, UPF read by OpenROAD without a
  warning, and the bump map, written by the commands of the hand-off rules
  run one by one (at the time `make handoff` would first have run the ECO
  stage, which top-r5 did not have). They have not been written from
  top-r7.

Open, each in [signoff/pending](signoff/pending) with its figure:

- The signoff command (1.6d) refuses the limits' negative SRAM power
  offsets, so its power and ir checks do not run at either level. The
  stand-in configurations `signoff/tau_slice_sram_power.toml` and
  `signoff/tau_top_sram_power.toml` run the command's own power and ir checks
  with SRAM views whose clock energy gives the specification's figures
  (`scripts/sram_power_view.py`), and `make signoff` runs them. The
  refusal was seen again with the same version on slice-r4, top-r4 and
  top-r5. Because the slice's own run stays open on it, the top's levels
  check stays open too.
- Top-r7's timing without the ECO stage: setup -34.0 ps on 27 endpoints
  (u_stream_in.read_pointer into the queue SRAMs' write data), hold -7.2 ps
  at FF on 5 scan hops, slew over 0.32 ns on 17 pins at SS, flat skew
  112.8 ps against 100 ps and flat timing -34.0 ps (the same path). The
  queue SRAMs' clock pins arrive before every flop (381.5 ps against
  396.0 ps at the earliest, slow corner) and 123 ps before the read
  pointer's, which sets both the setup miss and the flat skew; balancing
  them has not been tried. The ECO stage meets setup, hold and slew on its
  own timer (which reads the same figures before repair); on top-r7 its
  incremental routing reached no violation after seven passes (4,465,
  659, 599, 19, 4, 4, 0; 53 min on eight threads) and the router then crashed with signal 11 in
  drt::io::Writer::updateDbConn, writing no database. The cause is not
  known. `make` therefore finishes the top without the ECO stage unless
  TOP_ECO=1, and that stage's repairs are not in the built top.
- Three mutants of the top's first draw and three of its control draw
  survive (27 of 30 and 17 of 20 caught, limits 26 and 14), with their
  reasons in section 17.2 of the specification. One of them, bit 0 of
  u_dist3.issue_write's reset value inverted, changes nothing at the top's
  ports; the slice-port probe of `tb/latency/latency.sh` fails on it, but
  that probe is not part of the sign-off bench.
- Synthesis merges the lanes' own copies of the fractions and blend weight,
  which the RTL keeps apart for fanout.
- A brown-out of VDD_SW while aligning reaches the output before the clamps
  close: the power-cycle simulation with the top as RTL saw one beat of
  m_axis_tdata unknown within 24 cycles of the fall, which the simulation
  allows (specification, section 13.5). The final netlists of top-r4 and
  of top-r5 with the slice show the same single beat.
- In the power-cycle simulation of the RTL top, scan_out bits 5, 9, 13 and
  17 were unknown while the slices ran, because each slice's chain 1 ends
  on a lane register that follows unfilled bank words. The simulation
  allows it, since scan_out is read only while shifting; with the final
  netlists of top-r4 and of top-r5 no scan output was unknown from a
  powered slice.
- The cycle model holds a first issue on a full write queue also for a beat
  that reads no bank, and sees a row's fill one cycle before the RTL's
  registered row check does (design review D4 and D5). Its split-beat row
  check now waits for both cells' rows, as the RTL does (D3, closed).
- Flat timing does not time the slices' registers in the shift mode, since
  the slice clock gate's arc is disabled with scan_en held at 1.

## Use

The project needs the installed `signoff` command, which is its sign-off, ORFS
in `/opt/orfs/flow`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model checks, the bench with coverage and mutants at both levels, the four-state reset simulation, the per-cell latency probe, the slice through placement with the floorplan check, the top's synthesis, and early sign-off of both levels |
| `make slice` | the slice from synthesis to GDS, and its timing views for the top |
| `make top` | the top from synthesis to GDS on the slice's views |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist, the SDC of each mode and the UPF of both levels, the top's bump map and the slice's bump sites, in `build/handoff/` |
| `make signoff` | everything above from a clean checkout, the `signoff` run of both levels (recorded in `runs/signoff.csv`) and its power and ir at the specified SRAM power, then the project's own checks; `SIGNOFF_JOBS` sets the command's cores (8) |
| `make own-checks` | flat timing in every mode and corner, flat insertion and skew, SLVT share, total IR drop, and the routed floorplan check |
| `make scan-shift four-state power-cycle` | the scan shift, four-state reset and power-cycle simulations |
| `make check early` | floorplan and scan targets, and early sign-off of both levels on their placed databases |
| `make report` | placed timing, size and threshold-voltage mix of both levels |
| `make bumps` | the bump map, its sign-off sources and the M8 and M9 straps |
| `make images` | the layout pictures in `runs/img/` |
| `python3 model/tau_cycle.py` | the throughput model's table |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` |

`build/` holds every result and is never committed. Stages rerun when the
content of their inputs changes.
