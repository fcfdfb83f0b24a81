# Runs

Every run that decided something is in the table below, with its record where
one was written. Up to placement, slack is the worst setup slack at the slow
corner after detailed placement, with ideal clocks, scan flops, clock gates, 5%
OCV and 27 ps of setup uncertainty. Routed runs give sign-off's figures where a
sign-off run is named, and otherwise the flow's own, as each row says.

| run | commit | level | stage | WNS (ps) | TNS (ps) | hold | overflow | DRC | area (um2), utilization | record |
|---|---|---|---|---|---|---|---|---|---|---|
| synth-8 | 0f5e98d | slice | synthesis, 8 lanes | not timed | not timed | not timed | not run | not run | 43,217 cells | [first_synthesis.rst](first_synthesis.rst) |
| synth-8 | 0f5e98d | top | synthesis | not timed | not timed | not timed | not run | not run | 36,127 cells | [first_synthesis.rst](first_synthesis.rst) |
| synth-4 | 6e034f2 | slice | synthesis, 4 lanes, separable lanes | not timed | not timed | not timed | not run | not run | 18,469 cells | [first_synthesis.rst](first_synthesis.rst) |
| slice-p1 | b411561, repeated by CI at fd78a18 | slice | detailed placement | -2.86 | -22.18 | 0 violations (ideal clocks) | not run | not run | 5,477, 55% | [placement.rst](placement.rst) |
| top-p1 | b411561 | top | detailed placement | -597.9 | -1,744,519 | not reported | not run | not run | 49,681, 74% with the slices | [placement.rst](placement.rst) |
| top-p2 | d40dd2b | top | detailed placement | -627.3 (flow SDC), -118.8 (align) | -1,931,907 (flow SDC), -524 (align) | not reported | not run | not run | 49,691, 74% with the slices | [placement.rst](placement.rst) |
| top-p3 | RTL d40dd2b, flow 326c431 | top | detailed placement | -339.6 (flow SDC), -121.2 (align), -29.7 (register paths) | -1,735,749 (flow SDC), -447 (align) | not reported | not run | not run | 49,698, 73% with the slices | [placement.rst](placement.rst) |
| slice-p2 | RTL d40dd2b, flow 326c431 | slice | detailed placement | +69.6 (align SDC) | 0 (align SDC) | not reported | not run | not run | 55.1% with banks and taps | [placement.rst](placement.rst) |
| top-p4 | RTL d40dd2b, flow 326c431 | top | detailed placement | -46.1 (align SDC) | -145.2 (align SDC) | not reported | not run | not run | 72.6% with the slice views | [placement.rst](placement.rst) |
| slice-r1 | ad40794 | slice | GDS, full sign-off | +63.7 (sign-off, all modes and corners) | 0 | +3.3 ps (sign-off) | 0 | 0 | 10,376 die, cells 2,969 | [routing.rst](routing.rst) |
| slice-r2 | 7e7c02b (bench b58acbc) | slice | GDS, full sign-off | +66.9 (sign-off) | 0 | +4.0 ps (sign-off) | 0 | 0 | 10,376 die, cells 2,823, 54.0% placed | [routing.rst](routing.rst), [clock_trees.rst](clock_trees.rst) |
| top-p5 | 7e7c02b | top | detailed placement, slice views after the tree | -85.0 (align SDC; -30.6 on register paths) | -267.9 | not timed | not run | not run | 72.7% with the slice views | [placement.rst](placement.rst) |
| top-c1 to c3 | 7e7c02b to 88efad8 | top | clock tree trials on top-p5 | -202.0 and -20.4 (flow SDC, after repair) | not recorded | 6,796 and 2,032 hold buffers | not run | not run | not recorded | [clock_trees.rst](clock_trees.rst) |
| top-r1 | 01367db | top | global route, stopped | -35.7 placed (align SDC) | -336.2 placed | 5,153 hold buffers | about 1,000 cells over by one track after 20 iterations | not run | 72.8% with the slice views | [routing.rst](routing.rst) |
| top-r2 | 9e6e302 | top | detailed route, second iteration | +15.5 placed (align SDC); -27.96 after global route (flow SDC) | 0 placed | 6,084 hold buffers | 0 | 22,374 after the first iteration, 6,848 at 90% of the second | 69.3% with the slice views | [routing.rst](routing.rst) |
| top-r3 | 3651d78 | top | GDS, full sign-off | -31.9 (sign-off, SS, align and bypass) | -86.8 (7 endpoints) | -9.3 ps (sign-off, FF, 28 endpoints); 906 hold buffers after the tree, 1,124 at global route | 0 | 0 after 7 iterations of detailed routing | 520.668 x 140.4 die | [routing.rst](routing.rst), [clock_trees.rst](clock_trees.rst) |
| slice-r3 | bd8fb8f (branch slice-r3) | slice | GDS, full sign-off | +103.6 (sign-off) | 0 | +0.3 ps (sign-off) | 0 | 0 | 10,376 die | [routing.rst](routing.rst) |
| flat-r3 | top-r3 with slice-r2 | both, flat | flat timing of the routed levels (`make check-flat`) | -58.2 (SS, align, slice reset) | -3,194.5 | -8.8 ps (FF, bypass) | not run | not run | not measured | [port_budgets.rst](port_budgets.rst) |
| power-r3 | top-r3 and slice-r2 databases, configuration 68a8dc2 | both | power and ir only | not timed | not timed | not timed | not run | not run | not measured | [static_drop.rst](static_drop.rst) |
| slice-r4 | 68a8dc2 | slice | GDS, full sign-off | +53.3 (sign-off, SS) | 0 | +3.4 ps (sign-off, FF); 2,330 hold buffers after the tree | 0 | 0 | 10,376 die, 55% at placement | [static_drop.rst](static_drop.rst), [port_budgets.rst](port_budgets.rst) |
| clock-t1 to t3 | top-r3's placement, clock scripts of 56b37b4 | top | clock tree trials | flow WNS 0 after repair | 0 | 6,266 hold cells in the database | not run | not run | not measured | [clock_trees.rst](clock_trees.rst) |
| eco-r3 | top-r3's routed database, flow/scripts/eco.tcl of 73edddd (10 ps hold margin) | top | ECO repair and incremental routing, stopped in the third detailed-routing iteration | -31.9 before, +10.5 after repair (ECO timer, SS) | -86.8 before, 0 after | -10.6 before, +10.0 after (ECO timer); 463 hold buffers | not run | 5,590 after the first iteration, 842 after the second | 608 cells changed | this table |
| top-r4 | e0f63eb (first global route), 9680670 (second), finish 35784dd | top | GDS without the ECO stage; its sign-off run ended with its machine before drc and mutants finished, and wrote no report | -111.3 (sign-off, SS, align and bypass; -135.4 after global route, flow SDC) | -1,939 (54 endpoints) | -21.8 ps (sign-off, FF, 42 endpoints); 7,520 hold buffers after the tree | 10 gcells over by one track (first), 0 (second) | 3 Rect Only after 64 passes (3 h 25 min on 12 threads; 16,121 after the first) | 520.668 x 140.4 die, 0.45 placement density | [routing.rst](routing.rst) |
| eco-r4 | top-r4's routed database, flow/scripts/eco.tcl of faf6c9c up to its repairs | top | ECO repairs only, no database written | -111.8 before, -42.7 after (ECO timer, SS, flow SDC) | -1,888.5 before, -58.2 after | -35.6 before, +3.0 after (ECO timer, FF); 397 hold buffers | not run | not run | 22 slew buffers, 99 cells resized | [routing.rst](routing.rst) |
| flat-r4 | top-r4 with slice-r4 | both, flat | flat timing, insertion and skew (`make check-flat check-insertion`) | -109.4 (SS, bypass; m_axi_rdata into u_prefetch.head_data) | -1,838.3 | -21.8 ps (FF, align and bypass) | not run | not run | insertion 533.6 ps SS, skew 116.7 ps SS and 86.2 ps FF | [clock_trees.rst](clock_trees.rst) |
| slice-r4, rebuilt | d598916 | slice | GDS in an empty build folder, full sign-off (`--record`) | +53.3 (sign-off, SS), as slice-r4 | 0 | +3.4 ps (sign-off, FF) | 0 | 0 | 101,775 um of wire, as slice-r4 | this table |
| top-c4 | 5e01ba7 | top | clock tree trial on a clean rebuild of the top's placement | -22.7 (flow SDC, after the tree's repair) | -85.9 | 7,497 hold buffers after the tree, 6,538 of them leading to scan inputs | not run | not run | not measured | [clock_trees.rst](clock_trees.rst) |
| top-r5 | 5d12121 (tree), 798f9bd (scan order) | top | GDS, full sign-off (`--record`), without the ECO stage | -31.7 (sign-off, SS, align and bypass; -62.8 after global route, flow SDC) | -273.1 (14 endpoints) | -23.2 ps (sign-off, FF, 110 endpoints); 1,676 hold buffers after the tree | 0 | 0 after 47 passes (78.7 min for the routing stage on 12 threads; 16,726 after the first); sign-off DRC: 14 width markers on the slice trunk | 520.668 x 140.4 die, 563,428 um of wire | [clock_trees.rst](clock_trees.rst), [routing.rst](routing.rst) |
| flat-r5 | top-r5 with the slice of slice-r4 | both, flat | flat timing, insertion and skew (`make check-flat check-insertion`) | -32.6 (SS, bypass; m_axis_tready into output queue gate enables) | -284.9 | -23.2 ps (FF, bypass; s_axis_tdata) | not run | not run | insertion 529.3 ps SS, skew 128.4 ps SS and 84.8 ps FF | this table |
| trunk trial | top-r5's placement, trunk rule of 9020250 | top | clock tree trial only | not timed | not timed | not counted | not run | not run | all registers 417.4 to 520.1 ps at SS (estimate) | [clock_trees.rst](clock_trees.rst) |
| power-r5 | top-r5 (5d12121) and the rebuilt slice (d598916) | both | power and ir at the specified SRAM and slice power (stand-in configurations), and `make check-ir` | not timed | not timed | not timed | not run | not run | 123.7 mW; drop 1.289, 1.601, 1.505% in the top, 1.804% total on VDD_SW | [static_drop.rst](static_drop.rst) |
| slice-r5 | 3038b60 | slice | GDS, full sign-off (`--record`), rebuilt in an empty build folder on a replaced machine | +53.3 (sign-off, SS) | 0 | +3.4 ps (sign-off, FF) | 0 | 0 | 101,775 um of wire, as slice-r4; 26 checks pass, power and ir open (the command's refusal) | this table |
| top-r6 | 3038b60 | top | GDS, stock finish without the ECO stage, full sign-off (not recorded) | -23.7 (sign-off, SS; -10.7 after global route, flow SDC) | -98.5 (16 endpoints) | -21.4 ps (sign-off, FF, 14 endpoints); 1,738 hold buffers after the tree | 0 | 0 after 7 passes (50.0 min for detailed routing on 12 threads); sign-off DRC passes | 565,254 um of wire | [routing.rst](routing.rst), [clock_trees.rst](clock_trees.rst) |
| top-r7 | b2e96d9 | top | GDS, stock finish without the ECO stage, full sign-off (`--record`) | -34.0 (sign-off, SS; +0.05 after global route, flow SDC) | -261.2 (27 endpoints) | -7.2 ps (sign-off, FF, 5 endpoints); 1,705 hold buffers after the tree | 0 | 0 after 7 passes (59.3 min on 10 threads beside other runs); sign-off DRC passes | 567,416 um of wire | [routing.rst](routing.rst), [clock_trees.rst](clock_trees.rst) |
| power-r7 | top-r7 (b2e96d9) and slice-r5 (3038b60) | both | power and ir at the specified SRAM and slice power (stand-in configurations), and `make check-ir` | not timed | not timed | not timed | not run | not run | 123.8 mW; drop 1.258, 1.601, 1.514% (top), total 1.804% on VDD_SW | [static_drop.rst](static_drop.rst) |
| cap-probe-r7 | top-r7's routed database (b2e96d9) | top | wire capacitance of every tenth routed signal net (4,083), sign-off's SS extraction against the placement estimate | not timed | not timed | not timed | not run | not run | routed/estimated 1.25 (median) and 1.72 (90th percentile) on nets estimated at 20 to 40 fF; set the 35% slew aim | [routing.rst](routing.rst) |
| top-r8a | flow of 3e65c05 with two top delay stages (uncommitted first try) | top | clock tree and global route, stopped in detailed routing | -46.5 after global route (flow SDC, after hold repair) | not recorded | 417 hold buffers at global route | 0 | not run | tree estimate: top's free registers 517.4 to 564.5 ps, slices 417.6 to 496.8 ps (151.7 ps); 64 delay buffers from the tree builder against 46; led to TAU_CLOCK_TOP_STAGES = 0 | [clock_trees.rst](clock_trees.rst) |
| top-r8 | flow of 3e65c05, built and signed off at aa523b2 | top | GDS, stock finish without the ECO stage; `make signoff` (`--record`) with slice-r5, the release run | -23.9 (sign-off, SS, 4 endpoints; +0.09 after global route, flow SDC) | -63.1 (align, 4 endpoints) | -5.8 ps (sign-off, FF, 12 endpoints); 645 hold buffers after the tree | 0 | 0 after 7 passes (63.0 min on 12 threads alone; 10,557 after the first) | 567,551 um of wire; 24 checks pass; flat insertion 546.5 ps, flat skew 116.6 ps (SS) | [routing.rst](routing.rst), [clock_trees.rst](clock_trees.rst) |
| power-cycle-r8 | top-r8 and slice-r5 final netlists, make signoff of aa523b2 | both | power-cycle simulation (`scripts/power_cycle/power_cycle.sh`, Icarus, four-state) | not timed | not timed | not timed | not run | not run | POWER CYCLE PASS in 1,453 s: 12,568 always-on storage cells never unknown, 9,215 of 9,216 beats as the model (1 in the brown-out window), power-good 5,121 cycles after each request | this table |
| power-r8 | top-r8 and slice-r5, make signoff of aa523b2 | both | power and ir at the specified SRAM and slice power (stand-in configurations), and `make check-ir` | not timed | not timed | not timed | not run | not run | 123.8 mW; drop 1.410, 1.601, 1.862% (top), total 2.045% on VSS and 1.804% on VDD_SW | this table |
| slice-r5, release | slice-r5 (3038b60), `signoff run --release` | slice | the release bars | +53.3 (sign-off, SS) | 0 | +3.4 ps | 0 | 0 | SIGNOFF FAIL: 27 checks pass, power and ir fail (the command's refusal) | this table |
| top-r8, release | top-r8, `signoff run --release` on the databases of the make signoff run of aa523b2 | top | the release bars | -23.9 (sign-off, SS) | -63.1 | -5.8 ps | 0 | 0 | SIGNOFF FAIL: 25 checks pass; power, ir, slack, electrical and levels fail | this table |
| eco-r8 | top-r8's routed database, flow/scripts/eco.tcl of 06e7305 | top | ECO repair and incremental routing, stopped in the third pass with DRT-1231 | -23.9 before, +10.5 after repair (ECO timer, SS) | not recorded | -5.9 before, +3.1 after (ECO timer, FF) | not run | 2,981 after the first pass, 659 after the second, then DRT-1231 on u_issue.u_transform.line_x[25]/SI | 246 cells changed, 485 nets rerouted, no clock net | this table |
| eco-r8b | top-r8's routed database, flow/scripts/eco.tcl of 2a70976 (neighbours within 1 um rerouted) | top | ECO repair and incremental routing on 12 threads, stopped in the third pass with DRT-1231 | -23.9 before, +10.5 after repair (ECO timer, SS) | not recorded | -5.9 before, +3.1 after (ECO timer, FF) | not run | 7,993 after the first pass, 1,029 after the second, then DRT-1231 on u_output.g_queue[7].data[137]/SI | 246 cells changed, 3,774 nets rerouted (3,289 of them neighbours' nets) | [routing.rst](routing.rst) |
| eco-r8c | top-r8's routed database, flow/scripts/eco.tcl of aac8604 (every wire destroyed and the level routed again on its guides, 5 ps hold margin) | top | ECO repair and full detailed route on 12 threads, written as 6_1_eco.odb; stock report and GDS on it (`make top-final`); no sign-off run judged it | -23.9 before, +10.5 after repair (ECO timer, SS) | -62.3 before, 0 after | -5.9 before, +5.0 after (ECO timer, FF); 39 hold buffers | not run | 17,317 after the first pass, 2,049, 1,317, 61, 3, 3, then 0 (53.2 min, peak 26.9 GB) | 261 cells changed (201 slice input drivers), 97 nets with changed pins, 42,354 wires destroyed; 566,441 um of wire, 497,133 vias | [routing.rst](routing.rst) |
| slice-r5, third build | 995e1fa (`make signoff`) | slice | GDS on a replaced machine in an empty build folder, full sign-off (`--record`), run beside the top's flow on 3 cores | +53.3 (sign-off, SS) | 0 | +3.4 ps (sign-off, FF) | 0 | 0 | 101,775 um of wire, as slice-r4 and slice-r5; 26 checks pass, power and ir open (the command's refusal) | this table |
| top-r9 | 995e1fa (`make signoff` from an empty build folder, THREADS=12; flow of 3e65c05, ECO stage of aac8604) | top | GDS with the ECO stage, full sign-off (`--record`), own checks | +8.7 (sign-off, SS, align and bypass) | 0 | +3.7 ps (sign-off, FF); 645 hold buffers after the tree, 39 in the ECO | 0 | 0 after the ECO stage's full reroute (17,317 after its first pass, as eco-r8c; routing stage 45.9 min, ECO stage 50 min, both on 12 threads) | 566,441 um of wire, 497,133 vias, as eco-r8c; slack and electrical pass (no slew pin); flat timing -0.9 ps hold (FF, align), flat skew 116.4 ps (SS) | [clock_trees.rst](clock_trees.rst), this table |
| top-t1 to t4 | 995e1fa and worktree changes (options of 6db560d) | top | tree step trials on top-r9's placement; t3 and t4 also through the routing stage's global route and repair | t4: +0.17 after global route (flow SDC) | not recorded | t3: 1,245 hold buffers after global route; t4: 9 (top-r9: 139) | 0 | not run | registers' span at the global route, SS: 80.5 ps (t3), 101.5 ps (t4), 128.2 ps (top-r9); t4 through the stock detailed route and finish without the ECO stage: 0 violations after ten passes (17,054 after the first); flat skew 92.9 ps at SS, 66.2 ps at FF (pass), flat timing -31.2 ps setup, -9.3 ps hold; not signed off | [clock_trees.rst](clock_trees.rst) |
| slice-r5, fourth sign-off | 0222e38 (`make signoff`, build folder of 995e1fa) | slice | full sign-off (`--record`) of slice-r5's databases, beside the top's flow on 3 cores | +53.3 (sign-off, SS) | 0 | +3.4 ps (sign-off, FF) | 0 | 0 | 26 checks pass, power and ir open (the command's refusal, tried again by `--only power` too) | this table |
| top-r10 | 0222e38 (`make signoff` THREADS=12, build folder of 995e1fa, top rebuilt from its tree step; slice trunk options on, ECO stage of aac8604) | top | GDS with the ECO stage, full sign-off (`--record`), own checks | -28.9 (sign-off, SS, 12 endpoints, rst_n into u_prefetch.m_axi_araddr through an ECO clone); +0.17 after global route (flow SDC); ECO timer -18.0 before, +5.0 after repair | -171.7 ps in all | +1.0 ps (sign-off, FF); 9 hold buffers at global route, 112 in the ECO | 0 | 0 after the routing stage's ten passes (17,054 after the first, 50.1 min) and after the ECO stage's full reroute (16,760 after its first, 45.6 min) | 566,477 um of wire, 495,418 vias; SIGNOFF FAIL (25 pass, slack fails); flat skew 93.1 ps (SS) and 67.5 ps (FF), flat insertion 549.1 ps, flat setup -39.3 ps, flat hold +1.0 ps; SRAM clock pins 62.0 to 80.9 ps at TT; power cycle, scan shift, four-state pass | [routing.rst](routing.rst), [clock_trees.rst](clock_trees.rst) |
| top-t5 | 0222e38 and worktree changes (TAU_CLOCK_SRAM_SPLIT of 0066a67, on) | top | tree step on top-r10's placement (3 and 4 threads), routing stage's global route and repair; detailed route stopped in its first pass | -20.4 after global route (flow SDC, 6 endpoints) | -49.9 after global route | 151 hold buffers at global route | 0 | not run | SRAM clock pins 34.3 to 35.8 ps of slew at TT at the global route (top-r10: 64.1 to 82.3 ps); 666,342 um at the global route | [clock_trees.rst](clock_trees.rst) |
| eco-r10b | top-r10's routing stage database (0222e38), flow/scripts/eco.tcl with `-skip_gate_cloning` (main's ECO stage from 2ed522c until e3f6646) | top | ECO repair and full detailed route on 12 threads beside other runs, stock finish, full sign-off (`--out` of its own), flat checks | -15.5 (sign-off, SS, 6 endpoints, rst_n into u_prefetch.m_axi_araddr through a split-load buffer); ECO timer -18.0 before, +5.0 after repair | -82.6 ps in all | +0.1 ps (sign-off, FF); 112 hold buffers in the ECO | not run | 0 after eight passes (16,943 after the first, 66.7 min, peak 26.6 GB) | 566,470 um of wire, 495,407 vias; flat setup -27.2 ps (align), flat hold +0.1 ps, flat skew 93.7 ps (SS), insertion 549.8 ps; SIGNOFF FAIL with 24 checks passing (slack, and levels and record on the trial's folder) | [routing.rst](routing.rst) |
| eco-t3 to eco-t5 | top-r10's routing stage database (0222e38), eco.tcl variants in a worktree | top | ECO repair only, stopped before legalization (the ECO's own timer, extraction, slow and fast corners) | ECO timer from -18.0: +2.3 (sizing and swaps only, t3), -0.1 (t3 after a clock swap at the address gate, t4), +10.1 (new nets estimated from placement, every move but cloning, t5a; with cloning, t5b) | 0 after repair (t3, t5) | +5.0 ps; 108 hold buffers (t3), 24 (t5) | not run | not run | not measured | [routing.rst](routing.rst) |
| top-r11 | e3f6646 (`make signoff` THREADS=12; top rebuilt from its tree step, the same tree, global route and routing stage as top-r10; ECO setup repair by sizing and swaps only) | top | GDS with the ECO stage, full sign-off (`--record`), own checks | -12.5 (sign-off, SS, align and bypass, 1 endpoint: rst_n into u_prefetch.u_address_gate.u_icg/ENA); ECO timer -18.0 before, +2.3 after repair | -12.5 ps in all | +0.7 ps (sign-off, FF); 108 hold buffers in the ECO | 0 | 0 after the ECO's full reroute (16,940 after its first pass, 45.2 min, peak 26.2 GB) | 566,429 um of wire, 494,912 vias; SIGNOFF OPEN (25 pass; power, ir, slack, levels open); port skew 42.6 ps, clock slew 57.1 ps; flat setup -21.5 ps (align), -12.5 ps (bypass), flat hold +0.7 ps, flat skew 93.5 ps (SS), 67.5 ps (FF), insertion 548.8 ps; SLVT 9.7%, total drop 2.057% (VSS), floorplan, scan shift, four-state and power cycle pass | [routing.rst](routing.rst) |
| top-r12 | 39e22c6 (`make signoff` THREADS=12 on top-r11's routing stage; ECO with the changed nets estimated from placement and every move but cloning; reverted on main after this run) | top | GDS with the ECO stage, full sign-off (`--record`, since replaced by top-r11's record), flat timing | -16.3 (sign-off, SS, align and bypass, 34 endpoints, the same enable first); ECO timer -18.0 before, +10.1 after repair | -254.9 ps in all | -0.3 ps (sign-off, FF, 1 endpoint, s_axis_tdata[105]); 24 hold buffers in the ECO | 0 | 0 after the ECO's full reroute (16,655 after its first pass, 51.3 min, peak 26.0 GB) | 566,547 um of wire, 495,578 vias; SIGNOFF OPEN (25 pass; power, ir, slack, levels open); port skew 41.2 ps, clock slew 59.5 ps; flat setup -25.4 ps (align), -16.6 ps (bypass), flat hold -0.4 ps (FF, bypass) | [routing.rst](routing.rst) |
| top-r13 | e456955 (`make signoff` THREADS=12; top rebuilt from its tree step with the address gate driving its leaf buffers as ICGx4 and taking stages to its port registers' mean) | top | stopped in the routing stage's detailed route | tree step: address gate clock pin 494.0 ps against 462.6 ps (SS, placement estimate) | not read | global route's repair: -115.8 ps on the AXI read data registers at the start, 48 hold buffers, stopped at -21.1 ps (RSZ-0064) | 0 | not reached | not read | [routing.rst](routing.rst) |
| top-r14 | cf28429 (`make signoff` THREADS=12 from the routing stage, on top-r13's tree step; constraints read again before the repair after global routing) | top | GDS with the ECO stage, full sign-off (`--record`), own checks | -3.9 (sign-off, SS, align, 4 endpoints, m_axi_rdata into u_prefetch.head_data); -16.1 in bypass (scan_in[2] into head_data[107]/SI); the address gate's enable +17.7 (own session on sign-off's extraction); ECO timer -85.8 before, +10.1 after repair | -10.0 (align, SS) | -30.7 ps (sign-off, FF, 24 endpoints, m_axi_rdata[72] into head_data[72]); 893 hold buffers at global route, 205 in the ECO | 0 | 0 after the ECO's full reroute (17,131 after its first pass, 59.7 min, peak 26.4 GB) | 566,834 um of wire, 501,780 vias; SIGNOFF FAIL (24 pass; clocks: port skew 112.8 ps at SS against 45.45 ps, head_data[72] at 577.0 ps; slack, power, ir open); flat setup -17.7 ps (align), -16.8 ps (bypass), flat hold -30.3 ps (FF), flat skew 152.3 ps (SS), 129.7 ps (FF), insertion 613.4 ps; SLVT 9.6%, total drop 2.051% (VSS), floorplan, scan shift, four-state and power cycle (935 s) pass | [routing.rst](routing.rst) |
| slice-r6 | efd4782 (`make signoff` THREADS=12 from an empty build folder on a replaced machine); sign-off run again on c527f24 | slice | GDS, full sign-off (`--record`) on c527f24's RTL and bench, the same GDS | +24.0 (sign-off, SS) | 0 | +1.5 ps (sign-off, FF) | 0 | 0 | 99,762 um of wire; 16,835 cells at synthesis; 26 checks pass, power and ir open (the command's refusal); stand-in power 22.27 mW | [routing.rst](routing.rst) |
| top-r15 | efd4782 (`make signoff` THREADS=12 from an empty build folder on a replaced machine; top sign-off at 44ab4eb) | top | GDS with the ECO stage, full sign-off (`--record`), own checks by hand | +10.1 (sign-off, SS); bypass met; ECO timer -90.4 before, +10.2 after repair | 0 | -7.1 ps (sign-off, FF, 1 endpoint, m_axi_rdata[220] into head_data[220]); 733 hold buffers at global route, 111 in the ECO | 0 | 0 after the ECO's full reroute (16,704 after its first pass, 93.5 min, peak 26.3 GB) | 573,352 um of wire, 498,988 vias; 34,867 cells at synthesis; SIGNOFF FAIL (23 pass; electrical: slew 0.4116 ns at scan_out[1]'s buffer; clocks: port skew 73.4 ps, clock slew 94.8 ps at TT; slack, power, ir, levels open); flat checks did not run (wire8712 without parasitics); SLVT 10.0%, total drop 2.053%, floorplans, scan shift, four-state, power cycle (2,438 s) pass | [routing.rst](routing.rst) |

The pictures are made by `make images` (`flow/scripts/layout_image.py` and
`scripts/release_picture.py`): `img/tau_slice_place.png` from slice-p1,
`img/tau_slice_route.png` and `img/tau_slice_release.png` from slice-r4,
`img/tau_top_place.png` from top-r2, `img/tau_top_release.png` from top-r8
(stock finish, make signoff of aa523b2), and `img/tau_top_route.png` from
top-r15 (make signoff of efd4782);
`img/tau_slice_release.png` drawn again from slice-r5 came out the same. The routed top's picture draws the
slices as blocks.
