# Achernar-ACQ

Achernar-ACQ is the eight-lane matched-filter acquisition engine of a GNSS reference-station monitor, implemented in ASAP7 at a 1.0 GHz core clock. Each lane takes four complex 4-bit samples per word on its own 250 MHz recovered clock, correlates them against a local Gold code at 40 code phases and two carriers, and dumps a partial sum every window. The top runs a zero-padded 16-point FFT over each epoch's eight partial sums, accumulates squared magnitudes over a survey in SRAM, and reports the four strongest bins of each lane on a 64-bit valid/ready stream. The lane partition `acq_lane` is hardened once and placed eight times in the top `acq_top`, beside sixteen SRAMs.

<img src="runs/acq_top_placed.png" alt="acq_top placed, run top-12 (commit 54a45d2): eight lanes along the south edge, each column's SRAM pair above its lane with the column's share of the back end between them, the shared back end in the north band" width="500">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst), [doc/integration.rst](doc/integration.rst) has the integration notes, and [doc/release_notes.rst](doc/release_notes.rst) the notes of release 1.0.

## Status

The RTL of both levels is frozen at commit `8bc451d` after its revision (one shared back end with a 12-slot ring in each column, R18 and R23; `res_ready` only at an output stage beside the pins, R19; a lane's return to its calibrated alignment, R16 and R20 to R22). On it the lane is signed off (run lane-11); the top (run top-12) is routed, repaired by its ECO and routed again clean, and not yet signed off: setup misses by 60.6 ps at six endpoints, hold in shift by 0.7 ps at one port, and 531 clock pins exceed the clock slew limit at TT. The last signed-off top, run top-9, is of the RTL before the revision. Every figure names its run and commit; the figures below are from commits up to `800c7a1`.

| Target | Limit | Figure | Run | Commit |
| --- | --- | --- | --- | --- |
| lane throughput, `bench_lane_bins_per_epoch` | at least 1,280 | 1,280 | lane-11 sign-off (bench) | `d8b8289` |
| bench on RTL, both levels | every run passes | 10 of 10 runs pass at both levels, 78 to 87 s | `--only bench` | `8bc451d`, `988c1b7` |
| coverage, lines and branches | 90% | 100% and 100% at both levels, one listed exclusion | `--only coverage`; lane-11 | `8bc451d`, `d8b8289` |
| mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors argued in [mutants](runs/mutants.rst)) | `--only mutants` | `988c1b7` |
| mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20, one survivor without a test | `--only mutants`; lane-11 | `988c1b7`, `d8b8289` |
| top cells of its own at synthesis | 48,000 | 47,908 (the plan aims at about 40,000) | `make top-synth` ([sizing](runs/sizing.rst)) | `8bc451d` |
| lane cells at synthesis | 75,000 | 55,991 | lane-11 | `d8b8289` |
| lane sign-off | `SIGNOFF PASS` | pass (27 checks) | lane-11 | `109f722`, signed off at `d8b8289` |
| lane setup and hold, SS and FF, both modes | 0 or better | setup +55.7 ps (`func`, SS), hold +14.4 ps (FF) | lane-11 | `d8b8289` |
| lane core tree, pin to every register at SS | 200 ps | 212.5 to 230.6 ps, open after three trees ([record](runs/lane_routing.rst)) | lane-11 | `109f722` |
| lane rclk tree, pin to every register at SS | 350 ps with the top's mux, 80 ps skew | 160.2 to 181.1 ps inside the lane (20.9 ps spread) | lane-11 | `109f722` |
| lane die area | 16,700 um2 | 16,445.2 um2 (81.8 x 201.2 um) | lane-11 | `d8b8289` |
| SLVT share of instances | at most 28% | lane 0.0% (lane-11); top 13.3% of its own at global route (top-12) | lane-11, top-12 | `d8b8289`, `54a45d2` |
| top sign-off | `SIGNOFF PASS` | not passed; `--only parasitics,slack,electrical,clocks,macros` after the ECO: setup -60.6 ps (6 endpoints, func SS), hold -0.7 ps (shift FF, one port), clock slew 115.0 ps at TT (531 pins), parasitics, electrical and macros pass; drc and the other groups not run | top-12 ECO ([record](runs/top_closure.rst)) | `800c7a1` |
| core clock insertion and skew across both levels | 600 ps, 100 ps | `make clock-tree` on the routed top after its ECO: 746.0 ps and 233.9 ps at SS, 509.8 ps and 156.5 ps at FF (top's registers 445.1 to 746.0 ps, lanes' 521.0 to 653.7 ps at SS), open | top-12 ECO with lane-11 | `800c7a1` |
| each lane rclk, insertion and skew | 350 ps, 80 ps | 217.5 to 221.0 ps at SS, 20.9 ps skew (`make clock-tree`, routed top after its ECO) | top-12 ECO with lane-11 | `800c7a1` |
| clock trunk to the far lane at SS | 350 ps | lanes' `core_clk` pins at 393.1 to 434.9 ps on the global router's estimate (top-12), 309 ps to the leaf on placement wires (top-11, eight BUFx12f_SL); probe: 206 ps extracted ([record](runs/clock_trunk.rst)) | top-12, top-11; trunk probe | `54a45d2`, `3dc946d`; `4816e63` |
| Gray pointer buses, SS and FF | 1.0 ns, 200 ps skew | not measured on the revised top; top-9: at most 147.1 ps and 44.6 ps at SS | top-9 with lane-8 | `47676ba` |
| flat timing across both levels | 0 or better | not run on the revised top; top-9: setup -440.5 ps, hold -134.2 ps | top-9 with lane-8 | `47676ba` |
| idle-to-full standard-cell power | at most 15% | not measured on the revised top; top-9: 4.54% | top-9 with lane-8 | `47676ba` |
| lane power, workload at TT | none | 24.46 mW, 0.017 mW of it leakage | lane-11 | `d8b8289` |

Closed: the specification, interface, design review (R1 to R23) and reference model; the revised RTL of both levels, frozen, with the bench's ten runs passing at both levels, full line and branch coverage and the mutant thresholds; the lane's flow (RVT and LVT, write side fenced at the south pins, its rclk stages placed by the flow, port buffers) and its sign-off on the revised RTL (run lane-11); the top's floorplan for the shared back end (column regions, [record](runs/top_closure.rst)) and its clock tree stage through global route with no overflow; the hand-off scripts and their failing case; the own checks and CI.

Open, each listed in `signoff/pending` with its figure and cause:
- the top of the revised RTL: sign-off (after the ECO: setup -60.6 ps at six endpoints behind the ECO's hold buffers on a shared stem, hold -0.7 ps at one scan port in shift, 531 clock pins over 60 ps at TT; drc and the other groups not run), flat timing, Gray buses and power ratio, and so a `make signoff` of both levels at one commit, and release 1.0 (`make handoff` and `make release` stop on the missing top);
- the clock budget: the lane's core tree (230.6 ps against 200 ps), and the core clock across both levels (routed run top-12 before its ECO: 750.3 ps and 237.8 ps at SS, against 600 ps and 100 ps), the latest and the widest spread now inside the columns' shares behind their inner gates;
- the ECO stage gives new global routes only to the changed nets but routes every net again in detail (5,737 s on run top-12): with the routed wires kept, the detailed router stopped on DRT-1231 at an unchanged net ([record](runs/top_closure.rst)).

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing case, `signoff run --early` on the placed lane and on the top's synthesized netlist, the project's checks that need no routed database, each beside its failing case, and the unit benches of the correlator, the buffer's alignment, the transform, the peak finder and the result stream (`make units`). A clean run of commit `3dc946d` passed in 32 minutes (1,912 s) on this machine type, beside the top's detailed route at 14 threads.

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
