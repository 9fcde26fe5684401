# Achernar-ACQ

Achernar-ACQ is the eight-lane matched-filter acquisition engine of a GNSS reference-station monitor, implemented in ASAP7 at a 1.0 GHz core clock. Each lane takes four complex 4-bit samples per word on its own 250 MHz recovered clock, correlates them against a local Gold code at 40 code phases and two carriers, and dumps a partial sum every window. The top runs a zero-padded 16-point FFT over each epoch's eight partial sums, accumulates squared magnitudes over a survey in SRAM, and reports the four strongest bins of each lane on a 64-bit valid/ready stream. The lane partition `acq_lane` is hardened once and placed eight times in the top `acq_top`, beside sixteen SRAMs.

<img src="runs/acq_lane_routed.png" alt="acq_lane routed, run lane-8, metals M2 to M6" width="160"> <img src="runs/acq_top_routed.png" alt="acq_top routed, run top-9" width="420">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status

Both levels have been rebuilt from a clean checkout to GDS and run through `signoff` in one `make signoff` (runs lane-8 and top-8, and top-9 on the same build folder, [record](runs/make_signoff.rst)): started on commit `2d9052c`, it was resumed on the same build folder at `e3f9cc9`, which changes among the flow files only the top's ECO, so every stage before the ECO was kept. The lane is signed off: `SIGNOFF PASS acq_lane` at `dfb2129` and again at `e3f9cc9` in that run (`runs/signoff.csv`, `acq_lane` rows). The top is not signed off: `SIGNOFF FAIL acq_top` at `e3f9cc9` on run top-8, with 24 checks passed (DRC, LVS, IR drop, power, routing and the bench among them), `size` and `electrical` open on their rows, and `slack`, `clocks` and `macros` failed (`runs/signoff.csv`, `acq_top` rows). Against run top-4, the last top recorded before it, hold went from -81.7 ps (`func`) and -260.1 ps (`shift`) to -3.4 ps at 3 endpoints at FF, the output hold of `scan_out[35]` and the lane master's obstructions pass, and two slew misses were left of four; setup broke, with 84 endpoints behind `res_ready` missing by up to 275.4 ps at SS, since the ECO's later hold buffers were legalized up to 20 um from their places and the ECO did not time them there. `macros` and part of `slack` failed only on two pending rows that nothing fails under any more; commit `ca26a77` removes them. A new miss was the clock of `u_epoch_distribution/pin_epoch`, 61.3 ps later than the other core-clock port registers at SS (50 ps allowed). A third pass of the top, run top-9, resumed the same build folder at `47676ba` with the ECO of commit `7d6efe2`, which times and repairs after each legalization: it read setup +10.3 ps and hold -29.3 ps before its new route, and the routed top came out worse, `SIGNOFF FAIL acq_top` with 25 checks passed, setup -424.6 ps at SS over 114 endpoints and hold -134.2 ps at FF over 1,597 endpoints (removal and the port skew of `pin_epoch` now pass). The ECO's new route loaded no constraints, so it routed every clock net as a signal from M2 up, and the result FIFO's 32 clock gates on one flat net got their clock 181 ps late at FF (66.8 ps on the first route); its `shift` session also put hold buffers on pins with no `func` setup room. Commit `c8ff0f5` mends both; it has not been routed or signed off. The RTL is frozen at commit `27f2475` with full line and branch coverage.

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
| top setup and hold slack, SS, TT and FF, both modes | 0 or better | top-9: setup -424.6 ps at SS over 114 endpoints and -141.6 ps at TT over 18 (`func`, `res_ready`), hold -134.2 ps at FF over 1,597 endpoints in both modes, removal passes; top-8: setup -275.4 ps at SS over 84 endpoints, hold -3.4 ps at FF over 3 endpoints, removal -3.0 ps at FF in `shift`; open | top-9 and top-8 sign-off |
| top slew, clock slew, clock port skew, port buffers | sign-off limits | top-9: 35 pins to 586.5 ps at SS and 641.5 ps at FF (320 ps), the result FIFO's clock gates, 17 clock pins to 78.0 ps at TT (60 ps), port skew passes, every port buffered; top-8: 2 pins to 357.7 ps, 8 clock pins to 74.5 ps, `pin_epoch` 61.3 ps after the port registers' mean (50 ps); open | top-9 and top-8 sign-off |
| top DRC, LVS, IR drop, routing | sign-off rules | pass (DRC on 539 sampled windows) | top-9 and top-8 sign-off |
| flat timing across both levels, every lane copy | 0 or better | top-9: `func` setup -440.5 ps at SS (123 endpoints, `res_ready`) and -85.4 ps from `scan_in[13]` into `u_lane3`, hold -65.9 ps at SS and -134.2 ps at FF in both modes; top-8: setup -296.8 ps, hold -3.4 ps; open | `make flat-timing` in `make signoff`, lane-8 with top-9 and top-8 |
| core clock insertion and skew across both levels | 600 ps, 100 ps | top-9: 1,082.2 ps and 292.2 ps at SS, 777.9 ps and 269.1 ps at FF; top-8: 967.9 ps and 171.2 ps at SS, 667.1 ps and 152.2 ps at FF; open | `make clock-tree` in `make signoff`, lane-8 with top-9 and top-8 |
| each lane rclk, insertion and skew | 350 ps, 80 ps | 382.6 to 391.8 ps at SS, open; no skew miss | `make clock-tree` in `make signoff`, lane-8 with top-9 and top-8 |
| each of the 16 Gray pointer buses, SS and FF | 1.0 ns, 200 ps bit-to-bit skew | at most 147.1 ps and 44.6 ps at SS, 78.6 ps and 25.9 ps at FF | `make gray-buses` in `make signoff`, lane-8 with top-9 and top-8 |
| lane static IR drop | 2.0% (of the 3% shared) | 0.24% | lane-8 sign-off |
| lane cells at synthesis | 75,000 (1.5 x 50,000) | 55,638 | `make lane-synth` ([sizing](runs/sizing.rst)) |
| top cells of its own at synthesis | 48,000 (1.5 x 32,000) | 143,714, open (R18) | `make top-synth` |
| SLVT share of instances | at most 28% | lane 13.15%, top 19.50%, overall 14.82% (top-8: 19.88%, 14.89%) | `make checks` in `make signoff`, lane-8 with top-9 and top-8 |
| partition utilization | 52% at the start | 52.0% at the floorplan, 59.9% routed, 81.5 x 200.6 um | `make lane-check`, lane-8 sign-off |
| lane power, workload run at TT | none | lane-8: 26.10 mW; lane-4: 25.50 mW, idle run 0.28 mW (1.1%) | lane-8 sign-off; lane-4 sign-off and `signoff run --only power` on both runs |
| top power, workload run at TT | none | top-9: 335.06 mW with the lanes and SRAMs, 31.55 mW of the top's own cells; top-8: 334.96 mW, 31.46 mW | top-9 and top-8 sign-off, `make checks` |
| idle-to-full standard-cell power, both levels | at most 15% | 4.54% (10.91 mW against 240.33 mW; top-8: 4.52%) | `make checks` in `make signoff`, lane-8 with top-9 and top-8 |

The lane-4 figures come from the layout of run lane-4 (placement of run lane-3 on the RTL of `dd4b0ba`, which differs from the freeze commit `27f2475` only in assertions; flow of `8dd4858`), signed off at commit `23a659c`. The lane-8 and top-8 figures come from `make signoff` on a clean checkout of `2d9052c`, resumed at `e3f9cc9` for the top's ECO and everything after it (RTL of the freeze); the lane was signed off at `dfb2129` and `e3f9cc9`, the top at `e3f9cc9`, and the own checks ran in the same `make signoff` at `e3f9cc9`. The top-9 figures come from the same build folder resumed at `47676ba` with `make signoff`, which kept every stage up to top-8's first detailed route and ran the ECO of `7d6efe2`, its new route, the final stage, the GDS, both sign-offs and the own checks, all at `47676ba`; the lane's sign-off there again gave every lane-8 figure. The top-4 figures come from run top-4 on the lane-4 views, signed off at commit `67fb002`. The bench and coverage figures are from commit `f33bb9a` and later, and the mutant figures from the lane-4 sign-off and commit `192a59b` for the top.

Closed: the lane's sign-off (`SIGNOFF PASS acq_lane` on run lane-8, the lane of a clean `make signoff`); `make signoff` from a clean checkout through GDS and sign-off at both levels and every own check (runs lane-8 and top-8, with the top's ECO resumed at `e3f9cc9`, and top-9 resumed at `47676ba`); the specification, interface, design review and reference model; the RTL of both levels at full size, frozen; the testbench with its eight runs, passing at both levels and on both levels' netlists, and 100% coverage; constraints for both levels and modes; the flow through GDS at both levels, with the top's ECO stage; a full sign-off run of each level, recorded with every miss listed; scan stitching and the shift simulation of all 36 chains; the `shift` repairs of the registers behind the clock gates (`scan_out[35]` meets its hold budget on runs top-8 and top-9); the lane master's outline obstructions; the floorplan, SLVT, Gray bus, four-state, shift hold and idle-to-full power checks; CI.

Open, each listed in `signoff/pending` with its figure and cause:
- the top's sign-off on run top-9: setup at 114 endpoints behind `res_ready` (-424.6 ps at SS), hold at 1,597 endpoints (-134.2 ps at FF) in both modes, 35 slew misses and 17 clock slew misses at TT, most of them behind the result FIFO's clock gates, whose clock net the ECO's new route routed as a signal, and one hold buffer that the ECO's `shift` session put on a pin with no `func` setup room (commit `c8ff0f5` mends both, not yet routed); run top-8, with the ECO before `7d6efe2`, missed setup by 275.4 ps, hold by 3.4 ps at 3 endpoints, removal by 3.0 ps and the port skew of `pin_epoch` by 11.3 ps;
- the top's clock insertion (1,082 ps at SS on run top-9, 968 ps on top-8, against 600 ps) and skew (292 ps at SS and 269 ps at FF on top-9, 171 ps and 152 ps on top-8, against 100 ps), and each lane rclk's insertion (383 to 392 ps against 350 ps);
- the top's hold repair, which stops short after the tree and ran too long at global route, where it is off; the ECO stage repairs hold after routing, and each round costs a full new route of over two hours;
- flat timing across both levels on run top-9: setup behind `res_ready` and on the `scan_in[13]` hop into `u_lane3` in `func`, and hold in both modes behind the result FIFO's clock gates;
- the scan pins at the north edge, whose long hops to chain ends cost setup on `scan_in[34]`, `scan_in[6]` and `scan_in[13]`;
- the top's own cell count, three times the locked bar (R18), which needs shared back ends;
- the alignment of a lane after a buffer restart, which needs a deskew recalibration (R16);
- the ECO's full new route of over two hours (147 minutes on run top-9), which a route keeping the other wires could not replace, and the ECO's own timing before it, which the route moved by over 100 ps on run top-9.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing case, `signoff run --early` on the placed lane and on the top's synthesized netlist, and the project's checks that need no routed database, each beside its failing case. A clean run of commit `c8ff0f5` passed in 12 minutes (704 s) on this machine type.

Each stage of each level has its own target: `make lane-synth`, `lane-scan`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`, `lane-check`, `lane-stitch`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-gds`, `lane-abstract`, and the same with `top-`, where `top-eco` repairs the routed top (port buffers, slew, hold in both modes) and routes it again ahead of `top-final`. A stage is redone only when the content of its inputs or the thread count changes. `THREADS` sets the thread count (8 by default) and `TOP_ROUTE_THREADS` that of the top's detailed route and ECO (14 by default), which run with nothing beside them in a full run; results repeat only at fixed counts. `make signoff` rebuilds both levels to GDS, runs `signoff run --record` on the lane and then on the top, and runs the project's own checks. Its steps run side by side as far as their inputs allow, at most `SIGNOFF_JOBS` (2) at once: the lane's sign-off and checks while the top is built, the top's checks beside its sign-off. Each step leaves its log and exit status in `build/signoff/`, a failing step stops none of the others, and the target fails at the end if any step failed or left no status. From an empty build folder it takes about nine hours, most of it in the top's two detailed routes (about two hours each, at 14 threads) and its sign-off (104 minutes on run top-8); `make own-checks` runs the own checks alone, one after another. `make cases` regenerates the bench's expected results from the reference model, and `make session LEVEL=acq_lane STAGE=cts SCRIPT=file.tcl` runs a script on a stage's database with the flow's libraries.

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
