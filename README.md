# Achernar-ACQ

Achernar-ACQ is the eight-lane matched-filter acquisition engine of a GNSS reference-station monitor, implemented in ASAP7 at a 1.0 GHz core clock. Each lane takes four complex 4-bit samples per word on its own 250 MHz recovered clock, correlates them against a local Gold code at 40 code phases and two carriers, and dumps a partial sum every window. The top runs a zero-padded 16-point FFT over each epoch's eight partial sums, accumulates squared magnitudes over a survey in SRAM, and reports the four strongest bins of each lane on a 64-bit valid/ready stream. The lane partition `acq_lane` is hardened once and placed eight times in the top `acq_top`, beside sixteen SRAMs.

<img src="runs/acq_lane_routed.png" alt="acq_lane routed, run lane-8, metals M2 to M6" width="160"> <img src="runs/acq_top_routed.png" alt="acq_top routed, run top-5" width="420">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status

The lane is signed off: `SIGNOFF PASS acq_lane` at commit `dfb2129` on run lane-8, the lane that `make signoff` rebuilt from a clean checkout of `2d9052c` (`runs/signoff.csv`, `acq_lane` rows, [record](runs/make_signoff.rst)). That run's own sign-off of the lane failed only on the pending row that the lane of the first clean run (lane-5, a removal miss of 1.2 ps at FF in `shift`) had needed; `dfb2129` removes the row and changes nothing else. The top is not signed off. Its recorded full sign-off is still that of run top-4: `SIGNOFF FAIL acq_top` with 24 checks passed, `size` open on its row, and `slack`, `electrical`, `clocks` and `macros` failed (run at commit `67fb002`). The RTL is frozen at commit `27f2475` with full line and branch coverage.

The top's ECO stage has now run to GDS on run top-4 (run top-5, [record](runs/top_routing.rst)): port buffers, slew repair and hold repair on the extracted wires in `func` and `shift`, then a full new route, clean in 2 hours 50 minutes. Signed off in the timing groups only (`signoff run --only parasitics,slack,electrical,clocks,macros`), hold went from -81.7 ps over 1,160 endpoints to -12.3 ps at FF over 102 in `func` and -16.5 ps over 106 in `shift`, the 81 unbuffered ports are gone, `scan_out[35]` misses its `shift` hold budget by 207.2 ps at SS, and setup now misses by 6.9 ps at 15 endpoints behind `res_ready`. A session on run top-5 found why the `shift` misses survive every repair: with `scan_en` held at 1 on its port, OpenSTA passes no rising edge through the kit's clock gates, so the flow's `shift` repairs left every register behind a gate untimed. Commit `fcedcb6` holds `scan_en` on the scan flops' SE pins in those repairs, adds setup repair to the ECO, raises the hold margins to 25 ps and makes the final stage time the routed wires. Runs lane-6 and lane-7 used it (commits `b804b5e` and `9d03322`, not recorded, [record](runs/lane_routing.rst)): lane-7 passed every sign-off check but the removal row that lane-5 needed and the record itself, with setup +122.2 ps, hold +18.8 ps and removal +20.8 ps, and lane-8 repeats it figure for figure. Run top-8 of the second clean run below is the first top to use it, and it has not yet been routed after its ECO.

`make signoff` from a clean checkout of `51866a5`, resumed at `44ab15a`, built both levels to GDS: the lane's sign-off (run lane-5) failed on one removal miss of 1.2 ps, and the top (run top-6) passed its ECO and new route with no violations and streamed its GDS, but its sign-off was cut off after 51 minutes, with its first twelve checks passed, when the machine that held the run was shut down and its build folder lost ([record](runs/make_signoff.rst)). A second `make signoff` from a clean checkout of `2d9052c` built and signed off the lane (lane-8) and its lane checks, and took the top (run top-8) through its first detailed route (no violations, 113 minutes at 14 threads) and the ECO's repairs; it was stopped at the start of the ECO's two-hour new route, for want of machine time, so the top's sign-off and own checks are still to run. The ECO's `func` hold repair on this top stopped at -23.5 ps, short of its 25 ps margin, after 18,267 hold buffers, so its hold is expected to miss in `func`. The top's figures below therefore still come from runs top-4 and top-5.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| lane throughput, `bench_lane_bins_per_epoch` | at least 1,280 | 1,280 | `signoff run`, bench run `workload` |
| bench on RTL and netlists, both levels | every run passes | 8 of 8 runs pass on RTL, 35 s in all; lane netlists pass `gatesim` | lane-8 sign-off |
| coverage, lines and branches | 90% | 100%, 100% at both levels, one listed exclusion | `--only coverage` |
| mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `--only mutants` |
| mutants caught, lane | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | lane-8 sign-off |
| lane setup and hold slack, SS and FF, both modes | 0 or better | +122.2 ps (`func`, SS), +18.8 ps (FF) | lane-8 sign-off |
| lane core clock insertion (its share) | 230 ps planned | 226.5 ps mean at SS at the port registers | lane-8 sign-off |
| lane rclk insertion inside the lane | 350 ps, 80 ps skew | 278.5 ps mean at SS at the port registers | lane-8 sign-off |
| top setup and hold slack, SS, TT and FF, both modes | 0 or better | top-4: setup +17.8 ps (`func`, SS), hold -81.7 ps in `func` (SS), -260.1 ps in `shift` (`scan_out[35]`, SS); top-5: setup -6.9 ps (`func`, SS), hold -12.3 ps in `func` (FF), -16.5 ps in `shift` (FF), -207.2 ps at `scan_out[35]` (SS), open | top-4 sign-off, top-5 timing groups |
| top slew, clock slew, port buffers | sign-off limits | top-4: 4 pins to 397.5 ps (320 ps), one clock pin at 76.1 ps (60 ps), 81 ports unbuffered; top-5: 4 pins to 379.7 ps, one clock pin at 82.2 ps, every port buffered; open | top-4 sign-off, top-5 timing groups |
| top DRC, LVS, IR drop, routing | sign-off rules | pass (DRC on 539 sampled windows) | top-4 sign-off |
| flat timing across both levels, every lane copy | 0 or better | top-5: `func` setup -40.3 ps (73 endpoints, `res_ready`), hold -0.2 ps (SS) and -12.3 ps (FF); `shift` hold -224.8 ps (SS) and -184.6 ps (FF), open | `make flat-timing` on lane-4 and top-5 |
| core clock insertion and skew across both levels | 600 ps, 100 ps | 987.6 ps and 172.0 ps at SS, 635.9 ps and 107.1 ps at FF, open | `make clock-tree` on lane-4 and top-4 |
| each lane rclk, insertion and skew | 350 ps, 80 ps | 376.2 to 384.6 ps, 21.0 ps at SS, open | `make clock-tree` on lane-4 and top-4 |
| each of the 16 Gray pointer buses, SS and FF | 1.0 ns, 200 ps bit-to-bit skew | at most 146.4 ps and 45.4 ps at SS, 78.7 ps and 27.4 ps at FF | `make gray-buses` on lane-4 and top-4 |
| lane static IR drop | 2.0% (of the 3% shared) | 0.24% | lane-8 sign-off |
| lane cells at synthesis | 75,000 (1.5 x 50,000) | 55,638 | `make lane-synth` ([sizing](runs/sizing.rst)) |
| top cells of its own at synthesis | 48,000 (1.5 x 32,000) | 143,714, open (R18) | `make top-synth` |
| SLVT share of instances | at most 28% | top-4: lane 14.23%, top 23.03%, overall 16.41%; top-5: top 21.96%, overall 16.21% | `make vt-share` on lane-4 with top-4, and its script on top-5 |
| partition utilization | 52% at the start | 52.0% at the floorplan, 59.9% routed, 81.5 x 200.6 um | `make lane-check`, lane-8 sign-off |
| lane power, workload run at TT | none | lane-8: 26.10 mW; lane-4: 25.50 mW, idle run 0.28 mW (1.1%) | lane-8 sign-off; lane-4 sign-off and `signoff run --only power` on both runs |
| top power, workload run at TT | none | 330.04 mW with the lanes and SRAMs, 31.32 mW of the top's own cells | top-4 sign-off |
| idle-to-full standard-cell power, both levels | at most 15% | 4.61% (10.84 mW against 235.32 mW) | `make power-ratio-report` on lane-4 and top-4 |

The lane-4 figures come from the layout of run lane-4 (placement of run lane-3 on the RTL of `dd4b0ba`, which differs from the freeze commit `27f2475` only in assertions; flow of `8dd4858`), signed off at commit `23a659c`. The lane-8 figures come from `make signoff` on a clean checkout of `2d9052c` (RTL of the freeze, flow of `9d03322`), signed off at `dfb2129`. The top-4 figures come from run top-4 (the same RTL, placement of run top-3) on the lane-4 views, with the clock tree of `ada479e`, signed off at commit `67fb002`; the flat timing figures in `shift` are from the script of commit `9fe9c6c`. The top-5 figures come from the ECO stage of commit `e5e1ae6` on run top-4, timing groups signed off at `51866a5`. The bench and coverage figures are from commit `f33bb9a` and later, and the mutant figures from the lane-4 sign-off and commit `192a59b` for the top.

Closed: the lane's sign-off (`SIGNOFF PASS acq_lane` on run lane-8, the lane of a clean `make signoff`); the specification, interface, design review and reference model; the RTL of both levels at full size, frozen; the testbench with its eight runs, passing at both levels and on both levels' netlists, and 100% coverage; constraints for both levels and modes; the flow through GDS at both levels, with the top's ECO stage; a full sign-off run of each level, recorded with every miss listed; scan stitching and the shift simulation of all 36 chains; the floorplan, SLVT, Gray bus, four-state, shift hold and idle-to-full power checks; CI.

Open, each listed in `signoff/pending` with its figure and cause:
- the top's sign-off (top-5 figures, top-4 where top-5 has none): setup at 15 endpoints behind `res_ready`, hold in both modes at FF, the output hold of `scan_out[35]` and a removal check in `shift`, four slew misses and one clock slew miss, and the lane master's obstructions, kept from the placed lane's LEF;
- the `shift` repairs, which did not time the registers behind the clock gates (fixed in `fcedcb6`, not yet run);
- the top's clock insertion (988 ps at SS against 600 ps) and skew (172 ps at SS, 107 ps at FF, against 100 ps), and each lane rclk's insertion (376 to 385 ps against 350 ps), on run top-4;
- the top's hold repair, which stops short after the tree and ran too long at global route, where it is off; the ECO stage now repairs hold after routing, but each round costs a full new route;
- flat timing across both levels on run top-5: hold misses in both modes and setup at 73 endpoints behind `res_ready` in `func`;
- the scan pins at the north edge, whose long hops to two chains' ends cost setup on `scan_in[34]`;
- the top's own cell count, three times the locked bar (R18), which needs shared back ends;
- the alignment of a lane after a buffer restart, which needs a deskew recalibration (R16);
- `make signoff` from a clean checkout: the first run built both levels to GDS and signed off the lane, and lost the top's sign-off with its machine; the second signed off the lane and stopped at the top's ECO route, so no clean run has yet signed off the top;
- the ECO's `func` hold repair, which on run top-8 stopped at -23.5 ps with 18,267 buffers (called again while it gains since `5c6909f`: -6.3 ps before routing, short of its 25 ps margin), and its full new route of about two hours, which a route keeping the other wires could not replace.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing case, `signoff run --early` on the placed lane and on the top's synthesized netlist, and the project's checks that need no routed database, each beside its failing case. A clean run of commit `64eef3d` passed in 18 minutes on this machine type, beside timing sessions on the top.

Each stage of each level has its own target: `make lane-synth`, `lane-scan`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`, `lane-check`, `lane-stitch`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-gds`, `lane-abstract`, and the same with `top-`, where `top-eco` repairs the routed top (port buffers, slew, hold in both modes) and routes it again ahead of `top-final`. A stage is redone only when the content of its inputs or the thread count changes. `THREADS` sets the thread count (8 by default) and `TOP_ROUTE_THREADS` that of the top's detailed route and ECO (14 by default), which run with nothing beside them in a full run; results repeat only at fixed counts. `make signoff` rebuilds both levels to GDS, runs `signoff run --record` on the lane and then on the top, and runs the project's own checks. Its steps run side by side as far as their inputs allow, at most `SIGNOFF_JOBS` (2) at once: the lane's sign-off and checks while the top is built, the top's checks beside its sign-off. Each step leaves its log and exit status in `build/signoff/`, a failing step stops none of the others, and the target fails at the end if any step failed or left no status. From an empty build folder it takes about nine hours, most of it in the top's two detailed routes (about two hours each, at 14 threads) and its sign-off; `make own-checks` runs the own checks alone, one after another. `make cases` regenerates the bench's expected results from the reference model, and `make session LEVEL=acq_lane STAGE=cts SCRIPT=file.tcl` runs a script on a stage's database with the flow's libraries.

The project's own checks cover what `signoff` does not measure. Each lists its misses as `MISS key figure` and fails on a miss or when it cannot run.

| Check | Target | Failing case |
| --- | --- | --- |
| floorplan, pins, macros, layers and scan flops on the placed and final databases | `make lane-check`, `build/LEVEL/final_floorplan_check.rpt` | `make test-floorplan-check` |
| shift through every scan chain (Icarus, gate level) | `make scan-shift-lane scan-shift-top` | `make test-scan-shift`, `make test-scan-stitch` |
| four-state simulation of the top, no unknown control output after reset | `make xprop` | `make test-xprop` |
| SLVT share per level and overall | `make vt-share` | `make test-vt-share` |
| idle-to-full standard-cell power | `make power-ratio` | `make test-power-ratio` |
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
