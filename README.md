# Achernar-ACQ

Achernar-ACQ is the eight-lane matched-filter acquisition engine of a GNSS reference-station monitor, implemented in ASAP7 at a 1.0 GHz core clock. Each lane takes four complex 4-bit samples per word on its own 250 MHz recovered clock, correlates them against a local Gold code at 40 code phases and two carriers, and dumps a partial sum every window. The top runs a zero-padded 16-point FFT over each epoch's eight partial sums, accumulates squared magnitudes over a survey in SRAM, and reports the four strongest bins of each lane on a 64-bit valid/ready stream. The lane partition `acq_lane` is hardened once and placed eight times in the top `acq_top`, beside sixteen SRAMs.

<img src="runs/acq_top_placed.png" alt="acq_top placed, run top-13 (commit 327f500): eight lanes along the south edge, each column's SRAM pair above its lane with the column's share of the back end between them, the shared back end in the north band" width="500">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst), [doc/integration.rst](doc/integration.rst) has the integration notes, and [doc/release_notes.rst](doc/release_notes.rst) the notes of release 1.0.

## Status

The RTL of both levels is frozen at commit `b61b981`. The lane's RTL is unchanged since `327f500`, and on it the lane is signed off (run lane-13, `SIGNOFF PASS`). The top is not signed off. Its full sign-off on run top-13 (RTL of `327f500`) failed gate-level simulation in every run: the column sent seven of each accumulation word's eight bins from an SRAM output that the kit's fakeram model leaves unknown while the macro is not enabled. Commit `b61b981` reads the word again in those cycles and keeps the arrays that synthesis had merged as registers, and its synthesis passes gatesim (24 of 24), rtl and equiv. Run top-14 lays out that RTL: it is routed clean (7,614 s) and its ECO's func session has run (setup +48.7 ps on its own estimate, 197 clock buffers against the slow clock pins), while its ECO route, final stage and sign-off are not yet done. Every figure names its run and commit; the figures below are from commits up to `7c41234`.

| Target | Limit | Figure | Run | Commit |
| --- | --- | --- | --- | --- |
| lane throughput, `bench_lane_bins_per_epoch` | at least 1,280 | 1,280 | lane-13 sign-off (bench) | `b3e40f3` |
| bench on RTL, both levels | every run passes | 12 of 12 runs pass at both levels | `--only bench`; lane-13 | `b61b981`, `b3e40f3` |
| coverage, lines and branches | 90% | 100% and 100% at both levels, one listed exclusion | `--only coverage`; lane-13 | `327f500`, `b3e40f3` |
| mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors argued in [mutants](runs/mutants.rst)) | `--only mutants` | `b61b981` |
| mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20, one survivor without a test | lane-13 | `b3e40f3` |
| top cells of its own at synthesis, buffers and ties aside | 48,000 | 45,182 (`signoff --only size`, 48,144 with buffers and ties); the plan aims at about 40,000 | top-14 synthesis ([sizing](runs/sizing.rst)) | `b61b981` |
| lane cells at synthesis | 75,000 | 55,793 | lane-13 | `b3e40f3` |
| lane sign-off | `SIGNOFF PASS` | pass (27 checks) | lane-13 | `b3e40f3` |
| lane setup and hold, SS and FF, both modes | 0 or better | setup +62.4 ps (`func`, SS), hold +12.4 ps (FF) | lane-13 | `b3e40f3` |
| lane core tree, pin to every register at SS | 230 ps | 203.2 to 236.8 ps, open ([record](runs/lane_routing.rst)) | lane-13 | `b3e40f3` |
| lane rclk tree, pin to every register at SS | 350 ps with the top's mux, 80 ps skew | 162.5 to 181.3 ps inside the lane (18.8 ps spread) | lane-13 | `b3e40f3` |
| lane die area | 16,700 um2 | 16,434 um2 (81.7 x 201.2 um) | lane-13 | `b3e40f3` |
| lane clock slew at TT | 60 ps | 45.2 ps (lane-12: 71.6 ps at 24 pins, mended by the split entry buffers) | lane-13 | `b3e40f3` |
| SLVT share of instances | at most 28% | lane 0.0% (lane-13); top 13.1% of its own after the ECO (top-13) | lane-13, top-13 | `b3e40f3`, `a603400` |
| top sign-off | `SIGNOFF PASS` | not passed; full run on run top-13: gatesim (6 of 24) and rtl fail on the RTL of `327f500`, power and ir cannot run (the workload fails on the netlist), drc 52 markers of M6.W.3 and M7.W.3 on the clock trunk, lvs wells (a fault of the check at the top, `signoff/pending`), levels (the lane's sign-off predated files that its design lists; it passes again at `7c41234`); setup -28.4 ps (4 endpoints, func SS), `res_valid` -30.6 ps, clock slew at TT 156.7 ps at 258 pins, the core clock's port skew 78.2 ps at one register; 20 checks pass, among them hold in both modes (+6.6 ps func, +4.4 ps shift at FF), electrical, crossings, routing and macros | top-13 ECO with lane-13 ([record](runs/top_closure.rst)) | `82be713` |
| gate-level simulation of the repaired RTL | every run passes | 24 of 24 on its synthesis; rtl 7 of 7 | top-14 synthesis | `b61b981` |
| core clock insertion and skew across both levels | 600 ps, 100 ps | `make clock-tree`: 719.6 ps and 210.5 ps at SS, 473.6 ps and 133.0 ps at FF (top's registers 442.3 to 719.6 ps, lanes' 513.9 to 651.8 ps at SS), open | top-13 ECO with lane-13 | `a603400` |
| each lane rclk, insertion and skew | 350 ps, 80 ps | 167.5 to 228.1 ps at SS (`make clock-tree`) | top-13 ECO with lane-13 | `a603400` |
| clock trunk to the far lane at SS | 320 ps | lanes' `core_clk` pins at 393.1 to 434.9 ps on the global router's estimate (top-12); probe: 206 ps extracted ([record](runs/clock_trunk.rst)) | top-12; trunk probe | `54a45d2`; `4816e63` |
| Gray pointer buses, SS and FF | 1.0 ns, 200 ps skew | at most 296.8 ps of delay and 143.7 ps of skew (read pointers at SS), pass | top-13 ECO with lane-13 | `a603400` |
| flat timing across both levels | 0 or better | func at SS: setup -35.4 ps (6 endpoints), 4,776 register pins with more than one clock; func at FF: hold met, the same clock list; shift passes at SS and FF | top-13 ECO with lane-13 | `a603400` |
| idle-to-full standard-cell power | at most 15% | not measured on the revised top; top-9: 4.54% | top-9 with lane-8 | `47676ba` |
| lane power, workload at TT | none | 24.39 mW | lane-13 | `b3e40f3` |

Closed: the specification, interface, design review (R1 to R23) and reference model; the RTL of both levels, frozen, with the bench's twelve runs passing at both levels, full line and branch coverage and the mutant thresholds, and gate-level simulation passing on the top's synthesis; the lane's flow and its sign-off (run lane-13); the top's floorplan for the shared back end (column regions, [record](runs/top_closure.rst)), its clock tree stage, its detailed route and its ECO stage with a clean route, and hold in both modes at every corner (run top-13); the Gray pointer buses (run top-13); the hand-off scripts and their failing case; the own checks and CI.

Open, each listed in `signoff/pending` with its figure and cause:
- the top's layout of the repaired RTL (run top-14) and its sign-off, then a `make signoff` of both levels at one commit, the power ratio and release 1.0;
- on run top-13: setup -28.4 ps at four endpoints from `u_lane3/dump_slot[2]` into column 3's ring SRAM address (an estimate, on the SRAM's typical-only view), `res_valid` 30.6 ps over its output budget, clock slew at TT at 258 pins (156.7 ps), the core clock's port skew at one port register (78.2 ps), and the trunk's DRC markers; the ECO of run top-14 applies `flow/acq_top/eco_trim.tcl` against the first four and routes the trunk at a legal width against the last, neither yet run;
- the top's lvs wells item, which finds every n-well inside the lanes without a tap though the lanes' taps are in the GDS (`tool:` row; the lane's own wells item, which passes, stands in);
- flat timing across both levels (setup -35.4 ps at SS, and 4,776 register pins that it finds with more than one clock in func, run top-13);
- the clock budget: the lane's core tree (236.8 ps against 230 ps, lane-13), and the core clock across both levels (719.6 ps and 210.5 ps at SS, against 600 ps and 100 ps, run top-13), the latest register inside a column's share behind its inner gates;
- the ECO stage routes every signal net again in detail (8,834 s on run top-13): with the routed wires kept, the detailed router stopped on DRT-1231 at an unchanged net on run top-12 ([record](runs/top_closure.rst)).

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing case, `signoff run --early` on the placed lane and on the top's synthesized netlist, the project's checks that need no routed database, each beside its failing case, and the unit benches of the correlator, the buffer's alignment, the transform, the peak finder and the result stream (`make units`). A clean run of commit `a603400` passed in 17 minutes (995 s) on this machine type, at low priority beside the top's detailed route at 14 threads.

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
