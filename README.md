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

The design is not signed off. Both levels are routed to GDS at 909 ps with no
DRC violation from the router. The slice's full `signoff` run (slice-r2) is
open on two items. The top's first full run (top-r3, on slice-r2's views)
passes DRC, LVS, gatesim from every start, equivalence, routing and power,
and misses setup by 31.9 ps and hold by 9.3 ps on a few endpoints, the slew
and clock limits, the `rtl` check, and its 2% share of the static drop by up
to 3.8 points. Every miss is listed in
[signoff/pending](signoff/pending) with the own checks' misses. The RTL is
frozen at commit 7e7c02b. The first change after the freeze, packed lane
arrays for the `rtl` check, is on the branch slice-r3 with padded slice clock
buffers and its own full sign-off run, and joins the main line when the top
is rebuilt on it.

The figures below name the run that made them. Runs are listed in
[runs/README.md](runs/README.md).

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, scaled to 8 lanes | at least 1400 cells per 1,000 cycles | 2000 (1000 at 4 lanes) | bench `+test=workload`, sign-off of slice-r2, b58acbc |
| throughput at 0 degrees (reported) | none | 998 at 4 lanes | bench `+test=zero_deg`, b58acbc |
| interpolation lanes | 4 to 8 | 4 | first synthesis, 0f5e98d and 6e034f2 |
| slice size | about 24,000 instances | 19,311 placed cells after routing (15,817 logic cells, 8 SRAMs) | sign-off of slice-r2, 7e7c02b |
| slice outline | about 1.4:1 at 54% | 120.096 x 86.4 um (1.39:1), 54.0% at placement | slice-r2, 7e7c02b |
| top outline | slices in a row, channels at most 12 um | 520.668 x 140.4 um, channels 9.98 to 10.03 um | top-r2, 9e6e302 |
| slice setup slack, placed, slow corner | within about 45 ps of closing | +63.6 ps (align SDC) | slice-r2, 7e7c02b |
| top setup slack, placed, slow corner | within about 45 ps of closing | -35.7 ps (top-r1), +15.5 ps (top-r2) (align SDC) | top-r1, 01367db; top-r2, 9e6e302 |
| slice setup and hold, routed, every mode and corner | met | +66.9 ps setup (SS), +4.0 ps hold (FF) | sign-off of slice-r2, 7e7c02b |
| slice static drop | at most 0.4% of the supply (slice share) | 0.52% VDD, 0.47% VSS: missed | sign-off of slice-r2, 7e7c02b |
| slice power at the workload | reported | 47.1 mW, of which the banks 39.1 mW | sign-off of slice-r2, 7e7c02b |
| top setup and hold, routed, every mode and corner | met | -31.9 ps setup (SS, 7 endpoints), -9.3 ps hold (FF, 28 endpoints): missed | sign-off of top-r3, 3651d78 |
| top static drop | at most 2% of the supply (top share) | 5.77% VDD_AON, 4.40% VDD_SW, 3.77% VSS: missed | sign-off of top-r3, 3651d78 |
| total static drop, top and slice | at most 2.4% at the workload's power | 5.77% VDD_AON, 4.93% VDD_SW, 4.24% VSS: missed | own check on the sign-off reports of top-r3 and slice-r2 |
| block power at the workload | reported | 247.7 mW, with each slice at 47.15 mW | sign-off of top-r3, 3651d78 |
| flat insertion delay | at most 595 ps | 522.3 ps at SS, 358.0 ps at FF | own check on routed top-r3 and slice-r2 |
| flat skew | at most 100 ps | 127.4 ps at SS, 100.3 ps at FF: missed | own check on routed top-r3 and slice-r2 |
| SLVT share | at most 28% of cells | 10.6% slice, 8.6% top, 9.8% of the block | own check on routed top-r3 and slice-r2 |
| issue to output | at most 13 cycles | 13 stages from each beat's last issue (RTL assertion); the first cell waits longer at 4 lanes | bench, b58acbc |
| RTL coverage | 90% of lines and branches | top 99.4% lines, 98.8% branches; slice 100%, 100% | CI at 4024a28 |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30, 17 of 20; slice 30 of 30, 20 of 20 | CI at 4024a28 |

## Closed and open

Closed:

- The specification and review tables, the bit-exact and cycle models, the
  whole RTL at full size with LANES = 4, and the top-level testbench with
  twelve runs, coverage and mutants at both levels in CI.
- The constraints of the align, bypass and shift modes, and the flow of both
  levels to GDS: scan insertion and stitching by location, designed
  floorplans, the slice's SLVT clock tree, the top's clock in two sessions
  with the slice trunk built by hand (`runs/clock_trees.rst`), the power
  grids with the top's bump map, and the hand-off views written one corner a
  session.
- The slice's full sign-off run (slice-r2): 25 checks pass, including timing
  in every mode and corner, DRC, LVS, gatesim from every start, equivalence,
  crossings, power, coverage and mutants.
- The top's first full sign-off run (top-r3) in every mode and corner, with
  its misses listed below.
- The project's own checks, each seen to fail on a bad input and run from
  `make own-checks` and `make signoff`. On the routed top-r3 with slice-r2,
  scan shift through all 20 chains, the power-cycle simulation, the SLVT
  share, flat insertion delay and the routed floorplan check pass, and so
  does the four-state reset simulation of the RTL.
- RTL freeze at commit 7e7c02b. Later RTL changes need a reason from a
  report, a review or a failing test.

Open, each in [signoff/pending](signoff/pending) with its figure:

- Top timing on the routed database: setup -31.9 ps on 7 endpoints into the
  feature queue's SRAM, hold -9.3 ps on 28 stream input registers, and slew
  over 0.32 ns on 176 pins at the slow corner. No repair has run after
  detailed routing, and the ECO stage that would do it is not written yet.
- The top's clock: flat skew 127.4 ps against 100 ps, port skew and clock
  slew at the stream input's second entry gate. The early gated branches of
  the top are the cause (`runs/clock_trees.rst`).
- Flat timing finds a path that the slice's view hides: setup -58.2 ps from
  the power sequencer's slice enable into the reset logic of u_slice3.
- Static drop at the top: 5.77% on VDD_AON at a queue SRAM, 4.40% on VDD_SW
  and 3.77% on VSS at the slices, against the top's 2% share, and 5.77%,
  4.93% and 4.24% for top and slice together against 2.4%. The cause has
  not been diagnosed.
- The top's `rtl` check reports 5,313 of 12,687 registers as different. The
  first are the footprint's work arrays, which synthesis renumbers as it did
  the slice's lane arrays. Equivalence with the synthesized netlist, gatesim
  and the bench pass, but that the rest is naming only has not been shown.
- The slice's static drop (slice-r2) is 0.52% against its 0.4% share. In
  slice-r3, padded clock buffers take it to 0.422% on VDD, with the worst
  point at a rail end that the M5 straps feed from one side only.
- The `rtl` check of slice-r2 pairs flops by name, and synthesis renumbered
  the bits of the lanes' carry-save arrays. With packed arrays (slice-r3)
  the check passes. Slice-r3's hold slack is +0.3 ps, and its pins moved, so
  the top must be rebuilt on it.
- The first cell of a beat at four lanes waits for its second cell, so the
  plan's per-cell bound of 13 cycles holds only from each beat's last issue
  (design review, case C3).
- Three top mutants and three top control mutants survive; their reasons are
  in section 17 of the specification.
- Synthesis merges the lanes' own copies of the fractions and blend weight,
  which the RTL keeps apart for fanout.
- In the power-cycle simulation the top's scan_out bits 5, 9, 13 and 17 are
  unknown while the slices run, because each slice's chain 1 ends on a lane
  register that follows unfilled bank words. The simulation allows it, since
  scan_out is read only while shifting. With the top as RTL, m_axi_rready
  went unknown once, where the prefetch reads a burst entry in the cycle it is
  first written; the netlist runs do not show it.
- OpenROAD's read_upf does not accept the UPF files, so no tool has read them.

## Use

The project needs the installed `signoff` command, which is its sign-off, ORFS
in `/opt/orfs/flow`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model checks, the bench with coverage and mutants at both levels, the four-state reset simulation, the slice through placement with the floorplan check, the top's synthesis, and early sign-off of both levels |
| `make slice` | the slice from synthesis to GDS, and its timing views for the top |
| `make top` | the top from synthesis to GDS on the slice's views |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, the SDC of each mode and the UPF of both levels, and the bump map, in `build/handoff/` |
| `make signoff` | everything above from a clean checkout, the `signoff` run of both levels, then the project's own checks |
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
