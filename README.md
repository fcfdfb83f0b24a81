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

![The placed slice: eight bank SRAMs along the south edge, the lanes and write queues above them, pins on the north edge](runs/img/tau_slice_place.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their floorplans at 909 ps. Clock trees, routing, GDS, hand-off views
and the full `signoff` run are not built yet. The RTL is not frozen.

The figures below name the run that made them. Runs are listed in
[runs/README.md](runs/README.md).

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, scaled to 8 lanes | at least 1400 cells per 1,000 cycles | 2000 (1000 at 4 lanes) | bench `+test=workload`, d40dd2b |
| throughput at 0 degrees (reported) | none | 998 at 4 lanes | bench `+test=zero_deg`, d40dd2b |
| interpolation lanes | 4 to 8 | 4 | first synthesis, 0f5e98d and 6e034f2 |
| slice size | about 24,000 instances | 20,294 placed (16,794 cells, 3,492 taps, 8 SRAMs) | slice-p1, b411561 |
| top size | about 16,000 instances (planned; corrected to about 36,000) | 34,895 cells at synthesis | top-p3, d40dd2b |
| slice setup slack, slow corner, placed | within about 45 ps of closing | +69.6 ps with the align SDC (slice-p2); -2.86 ps with the flow SDC (slice-p1) | slice-p2, 326c431; slice-p1, b411561 |
| top setup slack, slow corner, placed | within about 45 ps of closing | -46.1 ps, TNS -145.2 ps (align SDC): m_axis_tready into the credit counter | top-p4, RTL d40dd2b, flow 326c431 |
| slice outline | about 1.4:1 at 54% | 120.1 x 86.4 um (1.39:1), 55% | slice-p1, b411561 |
| top outline | slices in a row, channels at most 12 um | 520.7 x 133.9 um, 10 um channels | top-p3, 326c431 |
| issue to output | at most 13 cycles | 13 stages from each beat's last issue (RTL assertion); the first cell waits longer at 4 lanes | bench, d40dd2b |
| RTL coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | `signoff --only coverage`, d40dd2b |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | `signoff --only mutants`, d40dd2b |

## Closed and open

Closed: the specification and review tables, the bit-exact and cycle models,
the whole RTL at full size, the top-level testbench with twelve runs, the
constraints of every mode, the flow of both levels through placement with scan
insertion and designed floorplans, and continuous integration.

Open:

- Clock trees, routing, antenna repair, fill, GDS and hand-off views of both
  levels, the UPF and the bump map.
- The full `signoff` run of both levels in every mode and corner.
- The scan shift simulation, the four-state power-cycle simulation on the
  final netlists, flat timing across the hierarchy, flat insertion and skew,
  and the IR-drop split, which are the project's own scripts.
- The first cell of a beat at four lanes waits for its second cell, so the
  plan's per-cell bound of 13 cycles holds only from each beat's last issue
  (design review, case C3).
- Eight mutants survive; their reasons are in section 17 of the specification.
- The top misses 45 ps by 1 ps (-46.1 ps, top-p4): m_axis_tready reaches the
  output credit counter through logic, which the port rule forbids; an RTL fix
  is needed (runs/placement.rst).
- The Makefile decides by file dates, so a checkout laid anew rebuilds every
  stage.

## Use

The project needs the installed `signoff` command (its sign-off), ORFS in
`/opt/orfs/flow`, OpenROAD, Yosys with `read_slang`, Verilator, KLayout's
Python module and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model checks, the bench with mutants, the slice through placement with the floorplan check, the top's synthesis, and early sign-off of both levels |
| `make slice` | slice synthesis, floorplan, placement and its views for the top |
| `make top` | top synthesis, floorplan and placement on the slice's views |
| `make check early` | floorplan and scan targets, and early sign-off of both levels |
| `make images` | the layout pictures in `runs/img/` |
| `python3 model/tau_cycle.py` | the throughput model's table |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` |

`build/` holds every result and is never committed.
