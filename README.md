# Achernar-ACQ

Achernar-ACQ is the eight-lane matched-filter acquisition engine of a GNSS reference-station monitor, implemented in ASAP7 at a 1.0 GHz core clock. Each lane takes four complex 4-bit samples per word on its own 250 MHz recovered clock, correlates them against a local Gold code at 40 code phases and two carriers, and dumps a partial sum every window. The top runs a zero-padded 16-point FFT over each epoch's eight partial sums, accumulates squared magnitudes over a survey in SRAM, and reports the four strongest bins of each lane on a 64-bit valid/ready stream. The lane partition `acq_lane` is hardened once and placed eight times in the top `acq_top`, beside sixteen SRAMs.

<img src="runs/acq_lane_routed.png" alt="acq_lane routed, run lane-9, metals M2 to M6" width="160"> <img src="runs/acq_top_routed.png" alt="acq_top routed, run top-9, RTL before the revision" width="420">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst), [doc/integration.rst](doc/integration.rst) has the integration notes, and [doc/release_notes.rst](doc/release_notes.rst) the notes of release 1.0.

## Status

The RTL was revised after the first full pass, which built both levels to GDS and signed off the lane but not the top (runs lane-8, top-8 and top-9, [record](runs/make_signoff.rst)). The eight back ends became one shared back end with a 12-slot ring in each column (design review R18 and R23), `res_ready` reaches only an output stage beside the pins (R19), and a lane returns to its calibrated alignment after it is turned off and on or restarted (R16, R20 to R22). The RTL of both levels is frozen again at commit `8bc451d`. Neither level has yet been rebuilt and signed off on it: the lane's flow was rebuilt as run lane-9 on the lane RTL before the alignment fix, and the top's sign-off figures below are of run top-9, on the RTL before the revision. Every figure names its run and commit.

| Target | Limit | Figure | Run | Commit |
| --- | --- | --- | --- | --- |
| lane throughput, `bench_lane_bins_per_epoch` | at least 1,280 | 1,280 | bench run `workload`, `--only bench` | `8bc451d` |
| bench on RTL, both levels | every run passes | 10 of 10 runs pass at both levels, 78 to 87 s | `--only bench` | `8bc451d`, `988c1b7` |
| coverage, lines and branches | 90% | 100% and 100% at both levels, one listed exclusion | `--only coverage` | `8bc451d` |
| mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors argued in [mutants](runs/mutants.rst)) | `--only mutants` | `988c1b7` |
| mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20, one survivor without a test | `--only mutants` | `988c1b7` |
| top cells of its own at synthesis | 48,000 | 47,908 (the plan aims at about 40,000) | `make top-synth` ([sizing](runs/sizing.rst)) | `8bc451d` |
| lane cells at synthesis | 75,000 | 56,016 | `make lane-synth` | `9a81a02` |
| lane sign-off | `SIGNOFF PASS` | pass, on the lane RTL before the alignment fix | lane-9 | `90bd53c` |
| lane setup and hold, SS and FF, both modes | 0 or better | setup +67.1 ps (`func`, SS), hold +13.8 ps (FF) | lane-9 | `90bd53c` |
| lane core tree, pin to every register at SS | 200 ps | 237.3 ps (mean 216.3 ps), open | lane-9 | `90bd53c` |
| lane rclk tree, pin to every register at SS | 350 ps with the top's mux, 80 ps skew | 301.8 to 353.8 ps inside the lane, open | lane-9 | `90bd53c` |
| lane die area | 16,700 um2 | 16,390.6 um2 (81.6 x 200.9 um) | lane-9 | `90bd53c` |
| SLVT share of instances | at most 28% | lane 0.0% (lane-9); top 19.50%, overall 14.82% (top-9) | lane-9, top-9 | `90bd53c`, `47676ba` |
| top sign-off | `SIGNOFF PASS` | fail: setup -424.6 ps at SS, hold -134.2 ps at FF, 35 slew and 17 clock slew pins | top-9 | `47676ba` |
| core clock insertion and skew across both levels | 600 ps, 100 ps | 1,082.2 ps and 292.2 ps at SS, open | top-9 with lane-8 | `47676ba` |
| each lane rclk, insertion and skew | 350 ps, 80 ps | 382.6 to 391.8 ps at SS, open | top-9 with lane-8 | `47676ba` |
| clock trunk to the far lane at SS | 350 ps | 206 ps extracted, 272 ps estimated (BUFx12f_SL every 130 um on M6, AO22x2_SL root) | trunk probe ([record](runs/clock_trunk.rst)) | `4816e63` |
| Gray pointer buses, SS and FF | 1.0 ns, 200 ps skew | at most 147.1 ps and 44.6 ps at SS | top-9 with lane-8 | `47676ba` |
| flat timing across both levels | 0 or better | setup -440.5 ps, hold -134.2 ps, open | top-9 with lane-8 | `47676ba` |
| idle-to-full standard-cell power | at most 15% | 4.54% | top-9 with lane-8 | `47676ba` |
| lane power, workload at TT | none | 24.41 mW, 0.018 mW of it leakage | lane-9 | `90bd53c` |

Closed: the specification, interface, design review (R1 to R23) and reference model; the revised RTL of both levels, frozen, with the bench's ten runs passing at both levels, full line and branch coverage and the mutant thresholds; the lane's flow with RVT and LVT, its write side fenced at the south pins and its sign-off (run lane-9); the clock trunk's delay per um and root mux from a probe; `make signoff` from a clean checkout through GDS and sign-off at both levels on the RTL before the revision (runs lane-8, top-8 and top-9); the own checks and CI.

Open, each listed in `signoff/pending` with its figure and cause:
- a `make signoff` of the revised RTL at both levels: neither level has been routed on it;
- the top's sign-off (setup, hold, slew and clock slew on run top-9) and flat timing across both levels;
- the clock budget: the lane's core tree (237.3 ps against 200 ps) and rclk tree (up to 353.8 ps before the top's mux), the top's trunk and balancing (run top-9: 1,082 ps and 292 ps across both levels), and the rclk test mux, which the probe cannot bring under 40 ps into a lane pin of 100 fF;
- the top's hold repair and its ECO, whose full new route took over two hours on run top-9;
- the scan pins of the top's own chains at the north edge.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing case, `signoff run --early` on the placed lane and on the top's synthesized netlist, the project's checks that need no routed database, each beside its failing case, and the unit benches of the correlator, the buffer's alignment, the transform, the peak finder and the result stream (`make units`). A clean run of commit `df5a14b` passed in 24 minutes (1,423 s) on this machine type, beside a lane run at eight threads.

Each stage of each level has its own target: `make lane-synth`, `lane-scan`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`, `lane-check`, `lane-stitch`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-gds`, `lane-abstract`, and the same with `top-`, where `top-eco` repairs the routed top (port buffers, slew, hold in both modes) and routes it again ahead of `top-final`. A stage is redone only when the content of its inputs or the thread count changes. `THREADS` sets the thread count (8 by default) and `TOP_ROUTE_THREADS` that of the top's detailed route and ECO (14 by default), which run with nothing beside them in a full run; results repeat only at fixed counts. `make signoff` rebuilds both levels to GDS, runs `signoff run --record` on the lane and then on the top, and runs the project's own checks. Its steps run side by side as far as their inputs allow, at most `SIGNOFF_JOBS` (2) at once: the lane's sign-off and checks while the top is built, the top's checks beside its sign-off. Each step leaves its log and exit status in `build/signoff/`, a failing step stops none of the others, and the target fails at the end if any step failed or left no status. From an empty build folder it takes about nine hours, most of it in the top's two detailed routes (about two hours each, at 14 threads) and its sign-off (104 minutes on run top-8); `make own-checks` runs the own checks alone, one after another. `make handoff LANE_RUN=... LANE_COMMIT=... TOP_RUN=... TOP_COMMIT=...` writes the hand-off views and reports of both levels into `build/handoff/` from the routed databases and sign-off runs of the build, keeps the constraints, LEF, Liberty, reports and manifest under `handoff/`, and stops before writing anything when an input is missing (`make test-handoff`); `make release` then runs `signoff run --release` on both levels and records the verdicts (doc/release_notes.rst). `make cases` regenerates the bench's expected results from the reference model, and `make session LEVEL=acq_lane STAGE=cts SCRIPT=file.tcl` runs a script on a stage's database with the flow's libraries.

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
