# Achernar-ACQ

Achernar-ACQ is the eight-lane matched-filter acquisition engine of a GNSS reference-station monitor, implemented in ASAP7 at a 1.0 GHz core clock. Each lane takes four complex 4-bit samples per word on its own 250 MHz recovered clock, correlates them against a local Gold code at 40 code phases and two carriers, and dumps a partial sum every window. The top runs a zero-padded 16-point FFT over each epoch's eight partial sums, accumulates squared magnitudes over a survey in SRAM, and reports the four strongest bins of each lane on a 64-bit valid/ready stream. The lane partition `acq_lane` is hardened once and placed eight times in the top `acq_top`, beside sixteen SRAMs.

<img src="runs/acq_lane_routed.png" alt="acq_lane routed, run lane-3, metals M2 to M6" width="160"> <img src="runs/acq_top_placed.png" alt="acq_top after placement, run top-2" width="420">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status

The flow takes both levels through scan stitching, clock trees, routing and GDS, and the RTL is frozen at commit `27f2475` with full line and branch coverage. Neither level is signed off. The lane has a routed GDS and a recorded full sign-off run, and the top does not yet.

The lane (run lane-3, [record](runs/lane_routing.rst)) is routed clean and its full `signoff run` passes 25 checks and fails one: the four scan outputs leave their last flops without a buffer. The stitching stage now adds those buffers (commit `7d66726`), and the next pass through the lane's tree and routing brings them into the layout.

The top (run top-3, [record](runs/top_routing.rst)) is placed and routed globally without overflow, and its detailed routing had not finished when this commit was made, so it has no GDS or sign-off run yet. Its clock tree misses the plan. The tree builder leaves the gated back ends about 600 ps behind the top's other registers and puts the root in the middle of the die, so the top's registers see 388 to 1,324 ps of insertion at SS. Hold repair is switched off at the top until the tree is rebuilt as the planned trunk from the west pin.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| lane throughput, `bench_lane_bins_per_epoch` | at least 1,280 | 1,280 | `signoff run`, bench run `workload` |
| bench on RTL and netlists, both levels | every run passes | 8 of 8 runs pass on RTL, 35 s in all; lane netlists pass `gatesim` | lane-3 sign-off |
| coverage, lines and branches | 90% | 100%, 100% at both levels, one listed exclusion | `--only coverage` |
| mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `--only mutants` |
| mutants caught, lane | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | lane-3 sign-off |
| lane setup and hold slack, SS and FF, both modes | 0 or better | +127.3 ps, +3.6 ps | lane-3 sign-off |
| lane core clock insertion and skew (its share) | 230 ps planned | 218 ps mean at SS, 83 ps skew | lane-3 sign-off |
| lane rclk insertion inside the lane | 350 ps, 80 ps skew | 278 ps mean at SS | lane-3 sign-off |
| core clock insertion and skew across both levels | 600 ps, 100 ps | about 940 ps, more than 900 ps skew, open | top-3 clock tree, placement parasitics |
| each of the 16 Gray pointer buses, SS and FF | 1.0 ns, 200 ps bit-to-bit skew | at most 146.8 ps and 45.8 ps at SS, 78.8 ps and 27.3 ps at FF | `make gray-buses` on the routed lane of lane-3, with the top from its placement |
| lane static IR drop | 2.0% (of the 3% shared) | 0.25% | lane-3 sign-off |
| lane cells at synthesis | 75,000 (1.5 x 50,000) | 55,638 | `make lane-synth` ([sizing](runs/sizing.rst)) |
| top cells of its own at synthesis | 48,000 (1.5 x 32,000) | 143,714, open (R18) | `make top-synth` |
| SLVT share of instances | at most 28% | lane 14.2%, top 26.0% after its clock tree | `make vt-share`, top-3 |
| partition utilization | 52% at the start | 52.0% at the floorplan, 57.0% routed, 81.5 x 200.6 um | `make lane-check`, lane-3 sign-off |
| lane power, workload run at TT | none | 25.49 mW, idle run 0.28 mW | lane-3 sign-off and `make power-runs` |

The lane figures come from the layout of run lane-3 (RTL of `dd4b0ba`, flow of `f1bc301`) signed off at commit `27f2475`. The top figures come from run top-3 on the same lane views. The bench and coverage figures are from commit `f33bb9a` and later, and the mutant figures from the lane-3 sign-off and commit `192a59b` for the top.

Closed: the specification, interface, design review and reference model; the RTL of both levels at full size, frozen; the testbench with its eight runs, passing at both levels, and 100% coverage; constraints for both levels and modes; the flow through GDS at the lane; scan stitching and the shift simulation of all 36 chains; the four-state simulation; the proof of the shift-mode hold exceptions; CI.

Open, each listed in `signoff/pending` with its figure and cause:
- the lane's scan output buffers, fixed in the flow and not yet in the layout;
- the top's clock tree, its insertion and skew, and the hold and setup misses that follow from it;
- the top's full `signoff run`, and the flat timing, clock tree and Gray bus scripts on both routed levels;
- the idle-to-full power ratio, which needs the top's power runs;
- the top's own cell count, three times the locked bar (R18), which needs shared back ends;
- the alignment of a lane after a buffer restart, which needs a deskew recalibration (R16);
- an ECO stage on the routed database, which was tried and dropped because its detailed route reran every net.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing case, `signoff run --early` on the placed lane and on the top's synthesized netlist, and the project's checks that need no routed database, each beside its failing case. A clean run of commit `cf32061` passed in 20 minutes on this machine type, beside a routing run.

Each stage of each level has its own target: `make lane-synth`, `lane-scan`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`, `lane-check`, `lane-stitch`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-gds`, `lane-abstract`, and the same with `top-`. A stage is redone only when the content of its inputs or the thread count changes. `THREADS` sets the thread count (8 by default), and results repeat only at a fixed count. `make signoff` rebuilds both levels to GDS, runs `signoff run --record` on the lane and then on the top, and runs the project's own checks (`make own-checks`). It takes several hours. `make cases` regenerates the bench's expected results from the reference model, and `make session LEVEL=acq_lane STAGE=cts SCRIPT=file.tcl` runs a script on a stage's database with the flow's libraries.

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
