# Achernar-ACQ

Achernar-ACQ is the eight-lane matched-filter acquisition engine of a GNSS reference-station monitor, implemented in ASAP7 at a 1.0 GHz core clock. Each lane takes four complex 4-bit samples per word on its own 250 MHz recovered clock, correlates them against a local Gold code at 40 code phases and two carriers, and dumps a partial sum every window. The top runs a zero-padded 16-point FFT over each epoch's eight partial sums, accumulates squared magnitudes over a survey in SRAM, and reports the four strongest bins of each lane on a 64-bit valid/ready stream. The lane partition `acq_lane` is hardened once and placed eight times in the top `acq_top`, beside sixteen SRAMs.

<img src="runs/acq_top_routed.png" alt="acq_top routed, run top-14 (ECO at commit 549ffb2, final GDS with lane-13 inside): eight lanes along the south edge, each column's SRAM pair above its lane with the column's share of the back end between them, the shared back end in the north band" width="500">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst), [doc/integration.rst](doc/integration.rst) has the integration notes, and [doc/release_notes.rst](doc/release_notes.rst) the notes of release 1.0.

## Status

The RTL of both levels is frozen at commit `b61b981`. The lane's RTL is unchanged since `327f500`, and on it the lane is signed off (run lane-13, `SIGNOFF PASS`). The top is not signed off. Run top-14 lays out the frozen RTL with lane-13 inside (ECO at `549ffb2`, routed clean), and its full sign-off fails on timing alone: setup in func at SS (-61.7 ps at 5 endpoints in the register file's read path, and `res_valid` 32.7 ps over its output budget), hold at FF and TT in both modes (-29.9 ps at 170 endpoints in the result FIFO's scan paths), removal at 2 of 12 lane reset endpoints in shift (-4.6 ps at FF), one pin 0.5 ps over the slew limit, clock slew at TT (45 pins, 95.2 ps) and the core clock's port skew at one register (70.5 ps). Gate-level simulation (24 runs), rtl, equiv, power, drop and drc pass on it, and lvs fails only wells, a fault of the check at the top. Every figure names its run and commit; the figures below are from commits up to the one that adds this text, and the top's from run top-14 unless named otherwise.

| Target | Limit | Figure | Run | Commit |
| --- | --- | --- | --- | --- |
| lane throughput, `bench_lane_bins_per_epoch` | at least 1,280 | 1,280 | top-14 full sign-off (bench); lane-13 | `549ffb2`; `b3e40f3` |
| bench on RTL, both levels | every run passes | 12 of 12 runs pass at both levels | top-14 full sign-off; lane-13 | `549ffb2`, `b3e40f3` |
| coverage, lines and branches | 90% | 100% and 100% at both levels, one listed exclusion | top-14 full sign-off; lane-13 | `549ffb2`, `b3e40f3` |
| mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors argued in [mutants](runs/mutants.rst)) | top-14 full sign-off | `549ffb2` |
| mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20, one survivor without a test | lane-13 | `b3e40f3` |
| top cells of its own at synthesis, buffers and ties aside | 48,000 | 45,182 (`signoff --only size`, 48,144 with buffers and ties); the plan aims at about 40,000 | top-14 synthesis ([sizing](runs/sizing.rst)) | `b61b981` |
| lane cells at synthesis | 75,000 | 55,793 | lane-13 | `b3e40f3` |
| lane sign-off | `SIGNOFF PASS` | pass (27 checks) | lane-13 | `b3e40f3` |
| lane setup and hold, SS and FF, both modes | 0 or better | setup +62.4 ps (`func`, SS), hold +12.4 ps (FF) | lane-13 | `b3e40f3` |
| lane core tree, pin to every register at SS | 230 ps | 203.2 to 236.8 ps, open ([record](runs/lane_routing.rst)) | lane-13 | `b3e40f3` |
| lane rclk tree, pin to every register at SS | 350 ps with the top's mux, 80 ps skew | 162.5 to 181.3 ps inside the lane (18.8 ps spread) | lane-13 | `b3e40f3` |
| lane die area | 16,700 um2 | 16,434 um2 (81.7 x 201.2 um) | lane-13 | `b3e40f3` |
| lane clock slew at TT | 60 ps | 45.2 ps | lane-13 | `b3e40f3` |
| SLVT share of instances | at most 28% | lane 0.0%, top 12.05% of its own, 1.50% overall (`make vt-share`) | lane-13, top-14 | `b3e40f3`, `549ffb2` |
| top sign-off | `SIGNOFF PASS` | not passed ([record](runs/top_closure.rst)): slack, electrical and clocks fail as above, lvs wells open (`tool:` row); gatesim, rtl, power and ir failed only on their pending rows of run top-13, since taken out | top-14 full sign-off | `549ffb2` |
| top setup, func at SS | 0 or better | -61.7 ps at 5 endpoints, `u_register_file/access_address[7]` to `response_data[7]`; `res_valid` -32.7 ps | top-14 | `549ffb2` |
| top hold, both modes, every corner | 0 or better | -29.9 ps at FF (170 endpoints in func, 172 in shift), -17.6 ps at TT, result FIFO scan paths; removal -4.6 ps in shift at FF | top-14 | `549ffb2` |
| top clock slew at TT | 60 ps | 95.2 ps at 45 of 11,104 pins (top-13: 156.7 ps at 258) | top-14 | `549ffb2` |
| gate-level simulation, synthesized and final netlists | every run passes | 24 of 24 | top-14 full sign-off | `549ffb2` |
| drc | no marker | pass (539 sampled windows); top-13's 52 trunk markers gone | top-14 | `549ffb2` |
| core clock insertion and skew across both levels | 600 ps, 100 ps | `make clock-tree`: 818.2 ps and 255.1 ps at SS, skew 195.8 ps at FF (top's registers 490.5 to 818.2 ps, lanes' 552.7 to 719.7 ps at SS), open | top-14 | `549ffb2` |
| each lane rclk, insertion and skew | 350 ps, 80 ps | 167.4 to 241.2 ps at SS, 18.8 ps inside each lane (`make clock-tree`) | top-14 | `549ffb2` |
| clock trunk to the far lane at SS | 320 ps | about 400 ps to the column taps on the latest register's path (trunk at the layers' minimum width) | top-14 | `549ffb2` |
| Gray pointer buses, SS and FF | 1.0 ns, 200 ps skew | at most 296.8 ps of delay and 143.7 ps of skew (read pointers at SS), pass | top-14 | `549ffb2` |
| flat timing across both levels | 0 or better | func at SS: setup -61.7 ps (7 endpoints); func at FF: hold -29.9 ps (149 endpoints); shift: passes at SS, hold -29.9 ps at FF; 4,776 register pins listed with more than one clock in func | top-14 | `549ffb2` |
| idle-to-full standard-cell power | at most 15% | 3.48% (`make power-ratio`: idle 7.260 mW against 208.835 mW, the top's own cells and eight lanes at TT), pass | top-14 with lane-13 | `549ffb2` |
| lane power, workload at TT | none | 24.39 mW | lane-13 | `b3e40f3` |

Closed: the specification, interface, design review (R1 to R23) and reference model; the RTL of both levels, frozen, with the bench's twelve runs passing at both levels, full line and branch coverage and the mutant thresholds, and gate-level simulation passing on the top's synthesized and final netlists (run top-14); the lane's flow and its sign-off (run lane-13); the top's floorplan for the shared back end (column regions, [record](runs/top_closure.rst)), its clock tree stage, its detailed route and its ECO stage with a clean route, drc on the trunk at the layers' minimum width, power and drop (run top-14); the Gray pointer buses and the idle-to-full power ratio (run top-14); the hand-off scripts and their failing case; the own checks and CI.

Open, each listed in `signoff/pending` with its figure and cause:
- the top's timing on run top-14: setup in the register file's read path and at `res_valid`, hold in the result FIFO's scan paths at FF and TT, removal from `lane5_rst_n` in shift, one slew pin, clock slew at TT at 45 pins and the port skew at one register; each needs another ECO round, whose new route takes about 2.7 hours;
- the top's lvs wells item, which finds every n-well inside the lanes without a tap though the lanes' taps are in the GDS (`tool:` row, the same with signoff 1.6d on runs top-13 and top-14; the lane's own wells item, which passes, stands in);
- flat timing across both levels (setup -61.7 ps at SS, hold -29.9 ps at FF, and 4,776 register pins that it lists with more than one clock in func, which a probe of the timer does not confirm);
- the clock budget: the lane's core tree (236.8 ps against 230 ps, lane-13), and the core clock across both levels (818.2 ps and 255.1 ps at SS, against 600 ps and 100 ps, run top-14), with about 400 ps in the trunk;
- the ECO stage routes every signal net again in detail (9,630 s on run top-14);
- `make scan-shift-top` on run top-14: a `make` of the own checks at another thread count rebuilt the lanes' and the top's early stages and their chain lists, so the check was stopped before it ran, and the chain lists of run top-14 come back only with a rebuild at eight threads;
- a `make signoff` of both levels at one commit, and release 1.0.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing case, `signoff run --early` on the placed lane and on the top's synthesized netlist, the project's checks that need no routed database, each beside its failing case, and the unit benches of the correlator, the buffer's alignment, the transform, the peak finder and the result stream (`make units`). A clean run of commit `549ffb2` passed in 17 minutes (1,037 s) on this machine type, at low priority beside the top's ECO route at 14 threads.

Each stage of each level has its own target: `make lane-synth`, `lane-scan`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`, `lane-check`, `lane-stitch`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-gds`, `lane-abstract`, and the same with `top-`, where `top-eco` repairs the routed top (port buffers, slew, hold in both modes; `eco_func`, `eco_shift`) and routes it again ahead of `top-final`. A stage is redone only when the content of its inputs or the thread count changes. `THREADS` sets the thread count (8 by default) and `TOP_ROUTE_THREADS` that of the top's detailed route and ECO (14 by default), which run with nothing beside them in a full run; results repeat only at fixed counts. `make signoff` rebuilds both levels to GDS, runs `signoff run --record` on the lane and then on the top, and runs the project's own checks. Its steps run side by side as far as their inputs allow, at most `SIGNOFF_JOBS` (2) at once: the lane's sign-off and checks while the top is built, the top's checks beside its sign-off. Each step leaves its log and exit status in `build/signoff/`, a failing step stops none of the others, and the target fails at the end if any step failed or left no status. From an empty build folder it takes about nine hours, most of it in the top's two detailed routes (about two hours each, at 14 threads) and its sign-off (104 minutes on run top-8); `make own-checks` runs the own checks alone, one after another. `make handoff LANE_RUN=... LANE_COMMIT=... TOP_RUN=... TOP_COMMIT=...` writes the hand-off views and reports of both levels into `build/handoff/` from the routed databases and sign-off runs of the build, keeps the constraints, LEF, Liberty, reports and manifest under `handoff/`, and stops before writing anything when an input is missing (`make test-handoff`); `make release` then runs `signoff run --release` on both levels and records the verdicts (doc/release_notes.rst). `make cases` regenerates the bench's expected results from the reference model, and `make session LEVEL=acq_lane STAGE=cts SCRIPT=file.tcl` runs a script on a stage's database with the flow's libraries.

The project's own checks cover what `signoff` does not measure. Each lists its misses as `MISS key figure` and fails on a miss or when it cannot run.

| Check | Target | Failing case |
| --- | --- | --- |
| floorplan, pins, macros, layers and scan flops on the placed and final databases | `make lane-check`, `build/LEVEL/final_floorplan_check.rpt` | `make test-floorplan-check` |
| shift through every scan chain (Icarus, gate level) | `make scan-shift-lane scan-shift-top` | `make test-scan-shift`, `make test-scan-stitch` |
| four-state simulation of the top, no unknown control output after reset | `make xprop` | `make test-xprop` |
| SLVT share per level and overall | `make vt-share` | `make test-vt-share` |
| idle-to-full standard-cell power from the idle and workload sign-off power runs, both levels | `make power-ratio` | `make test-power-ratio` |
| proof that a scan flop ignores D in shift, and that the shift hold exceptions end only on such D pins | `make proof-shift-hold` | `make test-proof-shift-hold` |
| flat timing across both levels, clock insertion and skew, Gray pointer buses | `make flat-timing clock-tree gray-buses` | `make test-timing-scripts` |
| hand-off views, reports and manifest, stopping before writing anything on a missing input | `make handoff` | `make test-handoff` |

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, SRAM models in `rtl/models/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and the failing cases of the project's checks |
| `tests/proofs/`, `tests/xprop/` | the shift hold proof and the four-state simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the run table, run records, sign-off figures and layout pictures |
| `doc/` | specification, interface, design review and integration notes |
