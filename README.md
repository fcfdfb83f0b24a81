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

| top (`tau_top`, 520.668 x 140.4 um) | slice (`tau_slice`, 120.096 x 86.4 um) |
|---|---|
| ![The top: four slices in a row, the band with the four queue SRAMs above them, and the bumps](runs/img/tau_top_release.png) | ![The slice: eight bank SRAMs along the south edge, the lanes and write queues above them](runs/img/tau_slice_release.png) |

## Latest sign-off run

The `make signoff THREADS=12` run of commit efd4782 built both levels from
an empty build folder on a replaced machine (slice-r6 and top-r15), and
`runs/signoff.csv` holds its figures. That commit holds the power
sequencer's handshake after the request falls, the clamps that close with
pwr_sw_req at rst_n, the clamp enable as a net of the netlist for the
UPF's isolation signal, and the bypass mode's false setup paths from
scan_in. The flow and its settings are top-r14's. Later commits changed
the bench, the documents and the slice's assertion enables (a29bdfa),
which synthesis removes. Synthesized again, the slice maps to an
equivalent netlist of another size (16,762 cells against 16,835), so
`make` at a later commit builds a slice that differs from the one
reported here. The slice's sign-off was run again on c527f24 with the new
bench and RTL on the same GDS, and the top's ran at 44ab4eb. The design
is still **not signed off**:

| level | `signoff run` | open or failed |
|---|---|---|
| tau_slice | SIGNOFF OPEN, 26 checks pass | power, ir (the command refuses the limits' SRAM power) |
| tau_top | SIGNOFF FAIL, 23 checks pass | electrical (slew 0.4116 ns at SS into the scan_out[1] port buffer); clocks (port skew 73.4 ps at SS against 45.45 ps, u_prefetch.head_data[235]; clock slew 94.8 ps at TT at u_output.current[970]); slack (hold -7.1 ps at FF on 1 endpoint, m_axi_rdata[220] into u_prefetch.head_data[220]); power, ir (the same refusal) |

Setup is met at every corner and mode. The bypass miss of top-r14 from
scan_in was a false path, and the bypass constraints now say so. The
prefetch data gate's registers still come late on their branch (the
branch's root net is not yet kept short or buffered), which sets the port
skew and the one hold miss. The own flat timing and flat insertion checks
did not run: a clock repeater that repair left on clknet_leaf_10_clk_core
(wire8712) drives a net with no load, which has no parasitics, and the
scripts stop on it. The SLVT share (10.0%), the routed floorplans, the
scan shift at both levels, the four-state check, the total drop (2.053%
on VDD_AON) and the power-cycle simulation (2,438 s) pass, while the top's
stand-in drop run reads 2.0533% on VDD_AON against the top's 2%. The run took
about 6 h 15 min from the empty folder to the end of the top's sign-off, with
detailed routing at 94.8 and 93.5 min (routing and ECO stages).

What changed against release 1.0 (the other figures below repeat, to the
last digit shown, except where a row names top-r9, top-r10, top-r11, top-r14 or
top-r15):

| target | specification | measured | run, commit |
|---|---|---|---|
| top setup and hold, routed, every mode and corner | met | top-r15: setup met at every corner and mode, hold -7.1 ps at FF on 1 endpoint (m_axi_rdata[220] into u_prefetch.head_data[220]): missed. Top-r14: setup -3.9 ps at SS in align on 4 endpoints (m_axi_rdata into u_prefetch.head_data), -16.1 ps in bypass on 5 (scan_in[2] into head_data[107]/SI), hold -30.7 ps at FF on 24 (m_axi_rdata[72] into head_data[72]): missed; rst_n into u_prefetch.u_address_gate.u_icg/ENA +17.7 ps (own session on sign-off's extraction). Top-r11: setup -12.5 ps at SS on 1 endpoint (that enable), hold +0.7 ps. Top-r10 -28.9 ps on 12 endpoints, trial eco-r10b -15.5 ps on 6, top-r12 -16.3 ps on 34 with hold -0.3 ps; top-r9 met both (+8.7 ps, +3.7 ps) | top-r15, make signoff of efd4782 (signed off at 44ab4eb); top-r14, make signoff of cf28429; top-r11, of e3f6646; top-r10, of 0222e38; top-r12, of 39e22c6; top-r9, of 995e1fa; eco-r10b, its own sign-off run |
| slew, routed, every corner | at most 0.32 ns | top-r15: 0.4116 ns at SS at the scan_out[1] port buffer's input (scan_port_scan_out_1_/A), 0.3213 ns at scan_tail_1/Y: missed. Top-r14 met at both levels | top-r15, make signoff of efd4782; top-r14, of cf28429 |
| port skew, clock slew at the register pins | within the command's bar (45.45 ps), 60 ps at TT | top-r15: port skew 73.4 ps at SS (u_prefetch.head_data[235] at 488.7 ps, mean 415.3 ps), clock slew 94.8 ps at TT at u_output.current[970]: both missed. Top-r14: port skew 112.8 ps at SS (u_prefetch.head_data[72] at 577.0 ps, mean 464.3 ps): missed. Top-r11: 42.6 ps, 57.1 ps: met (top-r10: 41.9 ps, top-r9: 34.8 ps) | top-r15, make signoff of efd4782; top-r14, of cf28429; top-r11, of e3f6646 |
| queue SRAM clock pins' slew | 60 ps at TT | 62.0 to 80.9 ps: missed | `scripts/clock_groups.tcl` on top-r10's typical extraction |
| flat timing, every mode | met | top-r15: did not run (a clock repeater's output net without load has no parasitics). Top-r14: setup -17.7 ps at SS in align, -16.8 ps in bypass, hold -23.4 ps and -30.3 ps at FF (the data gate's registers): missed; shift met. Top-r11: setup -21.5 ps and -12.5 ps (the address gate's enable), hold +0.7 ps | own check, make signoff of cf28429; of e3f6646 |
| flat insertion and skew | at most 595 ps and 100 ps | top-r15: did not run, as flat timing. Top-r14: 613.4 ps and 152.3 ps at SS, 426.1 ps and 129.7 ps at FF: missed. Top-r11: 548.8 ps and 93.5 ps, 364.0 ps and 67.5 ps: met | own check, make signoff of cf28429; of e3f6646 |
| static drop, total | at most 2.4% | 2.053% on VDD_AON (top-r15; top-r14 2.051% on VSS). The top's own drop in the stand-in run reads 2.0533% on VDD_AON against its 2%, at clksram_rclk: missed | stand-in runs and own check, make signoff of efd4782 |

The setup miss on the address gate's enable came with top-r10, whose ECO
repair cloned a buffer of the rst_n net and timed the clone's new 67 um
input wire by wire load model (ECO +5.0 ps, sign-off -28.9 ps). Three more
ECO repairs on the same routing stage, each signed off in full
(`runs/routing.rst`), left it at -15.5 ps (eco-r10b), -12.5 ps (top-r11,
main's ECO stage) and -16.3 ps (top-r12). Its cause lay in the tree: the
gate saw the edge a root buffer and a leaf buffer ahead of its registers,
while the enable's budget counts from the registers' mean. In top-r14 the
gate drives its leaf buffers itself as ICGx4 (e456955), its clock pin came
29.4 ps later, and the enable met with 17.7 ps. The same run showed the
next cause: the prefetch data gate's rebuilt branch starts with a root net
of 123 um span (206 um routed in top-r11), which the global route laid out
longer this time (56.8 fF against 39.8 fF, 132.4 ps against 58.0 ps at the
fast corner in an own global route of each tree), so that the read data
registers came about 90 ps late, the port skew failed and the repairs put
893 hold buffers on their paths. That net is not yet kept short or
buffered; it is the next fix. Top-r14's own checks: flat timing and flat insertion and skew fail on
the same registers, the SLVT share (9.6%), the total drop (2.051% on VSS),
the routed floorplans, the scan shift at both levels and the four-state
check pass, and so does the power-cycle simulation (935 s). Top-r14 took 3 h 3 min
from the routing stage to the end of the top's sign-off; from an
empty build folder the run of 995e1fa took about 3 h 16 min to the end of
the top's sign-off and stand-in power runs.

## Release 1.0

Release 1.0 is the hand-off of commit aa523b2. Every figure in this section
comes from the `make signoff` run of that commit on this machine, with the
slice as built from the flow of commit 3038b60 (slice-r5, whose inputs are
unchanged since) and the top as built from the flow of commit 3e65c05
(top-r8), unless another run is named. `make handoff` wrote the views of
both levels in that run, and its records are in `runs/signoff.csv`.

**The design is not signed off.** Neither level reaches SIGNOFF PASS:

| level | `signoff run` (in `make signoff`) | `signoff run --release` | open |
|---|---|---|---|
| tau_slice | SIGNOFF OPEN, 26 checks pass | SIGNOFF FAIL, 27 checks pass | power, ir (the command refuses the limits' SRAM power) |
| tau_top | SIGNOFF OPEN, 24 checks pass | SIGNOFF FAIL, 25 checks pass | power, ir (the same refusal), slack, electrical, levels |

The signoff command (1.6d) refuses the limits' negative SRAM power offsets
at both levels, so its power and ir checks cannot run, and with them no
SIGNOFF PASS is possible for either level whatever the layout does. The
stand-in runs of the command's own power and ir checks with SRAM views at
the specification's power pass at both levels (`signoff/*_sram_power.toml`).
The top's own misses are setup -23.9 ps at SS on 4 endpoints
(u_issue.u_frame.frame_take into u_clamp0/open_q), hold -5.8 ps at FF on
12 endpoints (s_axis_tdata into u_stream_in.g_entry[0].data) and the slew
limit on 4 pins of the issue distribution at SS (0.3506 ns against 0.32 ns).
Of the project's own checks, flat timing (the same paths) and flat skew
(116.6 ps against 100 ps, set by the queue SRAMs' read clock pins) fail,
and the queue SRAMs' clock pins see 77.8 to 80.7 ps of slew at TT against
60 ps, which no sign-off check reads. Each miss is listed in [signoff/pending](signoff/pending) with its figure
and cause.

The release runs (`signoff run --release`, on the same databases) fail
exactly on the items that the ordinary runs leave open; the one more check
that each passes is the comparison with the figures recorded in
`runs/signoff.csv`.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, scaled to 8 lanes | at least 1400 cells per 1,000 cycles | 2000 (1000 at 4 lanes) | bench `+test=workload`, make signoff of aa523b2 |
| throughput at 0 degrees (reported) | none | 998 at 4 lanes | bench `+test=zero_deg`, make signoff of aa523b2 |
| interpolation lanes | 4 to 8 | 4 | first synthesis, 0f5e98d and 6e034f2 |
| slice size | about 24,000 instances | 19,848 placed cells after routing (16,821 cells from synthesis, 8 SRAMs) | slice-r5, make signoff of aa523b2 |
| slice outline | about 1.4:1 at 54% | 120.096 x 86.4 um (1.39:1), 10,376 um2 against the 10,380 um2 goal | slice-r5, make signoff of aa523b2 |
| top outline | slices in a row, channels at most 12 um | 520.668 x 140.4 um, 73,102 um2 against the 73,110 um2 goal, channels 9.98 to 10.03 um | top-r8, make signoff of aa523b2 |
| slice setup and hold, routed, every mode and corner | met | +53.3 ps setup (SS), +3.4 ps hold (FF) | slice-r5, make signoff of aa523b2 |
| top setup and hold, routed, every mode and corner | met | -23.9 ps setup (SS, 4 endpoints), -5.8 ps hold (FF, 12 endpoints): missed (top-r7: -34.0 and -7.2 ps); met after the ECO stage on top-r9 (+8.7 ps, +3.7 ps, section above) | top-r8, make signoff of aa523b2; top-r9, make signoff of 995e1fa |
| slew, routed, every corner | at most 0.32 ns | slice met; top 4 pins over at SS, worst 0.3506 ns: missed (top-r7: 17 pins); none on top-r9 with the ECO stage (section above) | make signoff of aa523b2; top-r9, make signoff of 995e1fa |
| clock slew and port skew | 60 ps at TT, within the command's bar | 56.9 ps at the register clock pins, port skew 35.9 ps (met); 77.8 to 80.7 ps at the queue SRAMs' clock pins (missed, not in the command's check) | top-r8, make signoff of aa523b2; SRAM pins read on its extraction |
| slice static drop | at most 0.4% of the supply (slice share) | 0.202% VDD, 0.183% VSS | stand-in power and ir of slice-r5, make signoff of aa523b2 |
| top static drop | at most 2% of the supply (top share) | 1.410% VDD_AON, 1.601% VDD_SW, 1.862% VSS | stand-in power and ir of top-r8, make signoff of aa523b2 |
| total static drop, top and slice | at most 2.4% at the workload's power | 1.410% VDD_AON, 1.804% VDD_SW, 2.045% VSS | own check (`make check-ir`), make signoff of aa523b2 |
| power at the workload | reported | slice 22.2 mW (banks 14.4 mW); block 123.8 mW, of which SRAMs and slices 99.5 mW (estimate: SRAM power from the specification) | stand-in power runs, make signoff of aa523b2 |
| flat insertion delay | at most 595 ps | 546.5 ps at SS, 365.9 ps at FF | own check, make signoff of aa523b2 |
| flat skew | at most 100 ps | 116.6 ps at SS: missed (latest sinks the queue SRAMs' read clocks at 546.5 ps and the top's gated registers at 546.2 ps, earliest a slice register at 429.9 ps); 87.1 ps at FF | own check, make signoff of aa523b2 |
| flat timing, every mode | met | -23.9 ps setup (SS), -8.8 ps hold (FF, align): missed; shift met | own check, make signoff of aa523b2 |
| SLVT share | at most 28% of cells | 9.3% slice, 10.4% top, 9.7% of the block | own check, make signoff of aa523b2 |
| issue to output | at most 13 cycles | 13 cycles for every first cell, 12 for every second cell (per-cell probe, every bench run) | `tb/latency/latency.sh`, a5133cb |
| RTL coverage | 90% of lines and branches | top 99.4% lines, 98.8% branches; slice 100% and 100% | make signoff of aa523b2 |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30, 17 of 20; slice 30 of 30, 20 of 20 | make signoff of aa523b2 |

Also in that run: gatesim from every start (24 of 24 at the top), LVS,
equivalence, the `rtl` check, crossings, DRC and the clock checks pass at
both levels; the scan shift through all 20 chains, the four-state reset
simulation of the RTL and the routed floorplan checks pass, and so does the power-cycle simulation of the
final netlists of both levels (1,453 s): no always-on storage cell or
output went unknown, 9,215 of 9,216 output beats matched the model with
the one other beat in the brown-out window, and power-good lagged each
request by 5,121 cycles against a frame of 4,622.

## Closed and open

Closed:

- The specification and review tables, the bit-exact and cycle models, the
  whole RTL at full size with LANES = 4, and the top-level testbench with
  twelve runs, coverage and mutants at both levels and the per-cell latency
  probe in CI.
- The constraints of the align, bypass and shift modes, and the flow of both
  levels to GDS: scan insertion and stitching by location (at the top, one
  clock source at a time within each band), designed floorplans, the slice's
  SLVT clock tree, the top's clock in two sessions with the slice trunk built
  by hand, the early gated branches delayed to the free registers and the
  queue SRAMs' clock pins hung on the free tree (`runs/clock_trees.rst`), the
  power grids with the top's bump map, and the hand-off views written one
  corner a session.
- Issue to output within 13 cycles for every cell: the blend product and its
  sum share one stage, and a full write queue holds only the first cell of a
  beat (design review, case C3, and its own review in section 3 of
  `doc/design_review.rst`).
- The slice registers rst_n at its pin, so the slice's own run, the top on
  the slice's view and flat timing see one budget for the reset
  (`runs/port_budgets.rst`).
- The m_axi_rready unknown of the RTL power-cycle run: the prefetch now
  predicts ready only from burst descriptors written in earlier cycles.
- Packed arrays in the RTL of both levels, so that synthesis keeps register
  names; the `rtl` check passes at both levels in the release run.
- Static drop at the specified power: the slice at 0.202% against its 0.4%
  share, the top at 1.862% at worst against its 2%, and 2.045% in total on
  VSS against 2.4% (`runs/static_drop.rst` for the grids).
- The top's setup into the queue SRAMs (-34.0 ps on top-r7): their clock
  pins now come off the tree builder's tree and hang on the free tree, and
  sign-off finds no path into them among its misses; the tree step also
  needs 645 hold buffers where top-r7 needed 1,705.
- The top's detailed routing and DRC: top-r8 routed with no violation after
  seven passes in 63 min (10,557 violations after the first), and sign-off's
  DRC passes (`runs/routing.rst`).
- The top's hold and slew after routing: the ECO stage (repair on the
  routed database's extraction, then the whole top routed again on its
  guides, `flow/scripts/eco.tcl`) took top-r8's -5.8 ps hold and 4 slew
  pins to +3.7 ps and none at sign-off on top-r9, top-r10 reads +1.0 ps
  and none, top-r11 +0.7 ps and none (`runs/routing.rst`). `make` runs it by default (TOP_ECO=0
  leaves it out); release 1.0's views come from the build of aa523b2, which
  had none of its repairs. Its setup repair met setup on top-r9 (+8.7 ps)
  and top-r15 (+10.1 ps), but not on top-r10, top-r11 or top-r14. Its hold
  repair left -7.1 ps on one read data register of top-r15 (open, below).
- Flat skew and flat insertion: the slice trunk options (a delay stage in
  front of the slice clock gate and a leaf buffer over each slice's clock
  pin, on since 0222e38) put the slices' registers inside the top's window;
  top-r10 reads 93.1 ps of skew and 549.1 ps of insertion at SS, 67.5 and
  364.4 ps at FF (top-r9: 116.4 ps of skew at SS), and flat hold is met
  (+1.0 ps at FF; `runs/clock_trees.rst`).
- The top's clocks at its registers met the command's bars on top-r10 and
  top-r11 (top-r10: clock slew 57.1 ps at TT at the register clock pins,
  port skew 41.9 ps at SS against 45.45 ps). Top-r14 and top-r15 miss the
  port skew, and top-r15 the clock slew too (open, below).
- OpenROAD's read_upf reads each level's power domains and clamp isolation,
  from `make handoff`.
- The project's own checks, each seen to fail on a bad input, run from
  `make own-checks` inside `make signoff`: in the release run the scan
  shift through all 20 chains, the four-state reset simulation, the SLVT
  share, flat insertion delay, the total static drop and the routed
  floorplan checks pass.

Open, each in [signoff/pending](signoff/pending) with its figure:

- The signoff command (1.6d) refuses the limits' negative SRAM power
  offsets, so its power and ir checks do not run at either level, and
  neither level can reach SIGNOFF PASS with this version. The stand-in
  configurations `signoff/tau_slice_sram_power.toml` and
  `signoff/tau_top_sram_power.toml` run the command's own power and ir checks
  with SRAM views whose clock energy gives the specification's figures
  (`scripts/sram_power_view.py`), and `make signoff` runs them. Because the
  slice's own run stays open on it, the top's levels check stays open too.
- The top's clocks, hold and slew on top-r15 (make signoff of efd4782):
  port skew 73.4 ps at SS on the prefetch data gate's read data registers,
  whose branch's root net is not yet kept short or buffered; hold -7.1 ps
  at FF on one of those registers; clock slew 94.8 ps at TT at five output
  queue registers and slew 0.4116 ns at SS into the scan_out[1] port
  buffer, neither yet diagnosed (pending rows tau_top:clocks, tau_top:slack,
  tau_top:electrical). Flat timing and flat skew did not run, because a
  clock repeater left without load (wire8712) has no parasitics.
- Earlier, the top's setup at SS: -12.5 ps in align and bypass on 1 endpoint on
  top-r11, from rst_n into u_prefetch.u_address_gate.u_icg/ENA, the enable
  of the AXI address gate, across the band from the rst_n port. Flat
  timing reads the same enable (-21.5 ps in align, -12.5 ps in bypass).
  Hold is met in both. Four ECO repairs have been signed off on this path
  (top-r10, eco-r10b, top-r11, top-r12; `runs/routing.rst` and
  signoff/pending row tau_top:slack); the best is main's, by sizing and
  swaps only. The address registers see the edge 10.4 ps before the
  reference register; most of the 71 ps between the register's early
  capture and the reference register's late launch in sign-off's report
  is its 5% derate.
- The queue SRAMs' clock pins see 62.0 to 80.9 ps of slew at TT on
  top-r10, over the 60 ps clock slew limit: each of the two SRAM clock
  buffers drives four 25 fF pins, and stands in the eastern pair's channel.
  Sign-off's clock slew check counts the register clock pins only (worst
  57.1 ps), so no check's verdict shows it. A stronger buffer (top-r9's
  placement) and a buffer for each pair with its stages in the channel
  (top-r8) did not close it; a buffer for each pair with its stages beside
  the feeding tree buffer (`TAU_CLOCK_SRAM_SPLIT`, off by default) read 34.3
  to 35.8 ps at the global route of top-r10's placement and has not been
  routed (`runs/clock_trees.rst`, pending row sram_clock_slew).
- Four mutants of the top's first draw and three of its control draw
  survive (26 of 30 and 17 of 20 caught, limits 26 and 14), with their
  reasons in section 17.2 of the specification. One of them, bit 0 of
  u_dist3.issue_write's reset value inverted, changes nothing at the top's
  ports; the slice-port probe of `tb/latency/latency.sh` fails on it, but
  that probe is not part of the sign-off bench.
- The command's early run (CI) judges on the top's synthesized netlist,
  whose scan chains are not yet stitched, whether the bypass constraints'
  false path from scan_in matches a path, although its help says that it
  does not, and finds none. The item stands as a 'tool:' row in
  signoff/pending (early/tau_top:exceptions:paths), and the whole sign-off
  run, which judges it on the stitched netlist, stands in.
- Synthesis merges the lanes' own copies of the fractions and blend weight,
  which the RTL keeps apart for fanout.
- A brown-out of VDD_SW while aligning reaches the output before the clamps
  close. The beats of m_axis_tdata that can carry wrong data are bounded in
  section 13.5 of the specification, and the power-cycle simulation saw one.
- The supply network and power states are in separate IEEE 1801 files that
  no installed tool has read, and no power-aware simulation has read either
  level's UPF.
- The cycle model holds a first issue on a full write queue also for a beat
  that reads no bank, and sees a row's fill one cycle before the RTL's
  registered row check does (design review D4 and D5).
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
| `make top` | the top from synthesis to GDS on the slice's views, with the ECO stage after detailed routing (`TOP_ECO=0` leaves it out) |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist, the SDC of each mode and the UPF of both levels, the top's bump map and the slice's bump sites, in `build/handoff/` |
| `make signoff` | everything above from a clean checkout, the `signoff` run of both levels (recorded in `runs/signoff.csv`) and its power and ir at the specified SRAM power, then the project's own checks; the slice's sign-off runs beside the top's flow on `SLICE_SIGNOFF_JOBS` cores (3), the top's on `SIGNOFF_JOBS` (8); `THREADS` sets the flow's threads (8) |
| `make own-checks` | flat timing in every mode and corner, flat insertion and skew, SLVT share, total IR drop, and the routed floorplan check |
| `make scan-shift four-state power-cycle` | the scan shift, four-state reset and power-cycle simulations, on databases already built (like `make own-checks`, they build nothing and fail on a missing one) |
| `make check early` | floorplan and scan targets, and early sign-off of both levels on their placed databases |
| `make report` | placed timing, size and threshold-voltage mix of both levels |
| `make bumps` | the bump map, its sign-off sources and the M8 and M9 straps |
| `make images` | the layout pictures in `runs/img/` |
| `python3 model/tau_cycle.py` | the throughput model's table |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` |

`build/` holds every result and is never committed. Stages rerun when the
content of their inputs changes.
