# Achernar-ACQ

Achernar-ACQ is the eight-lane matched-filter acquisition engine of a GNSS reference-station monitor, implemented in ASAP7 at a 1.0 GHz core clock. Each lane takes four complex 4-bit samples per word on its own 250 MHz recovered clock, correlates them against a local Gold code at 40 code phases and two carriers, and dumps a partial sum every window. The top runs a zero-padded 16-point FFT over each epoch's eight partial sums, accumulates squared magnitudes over a survey in SRAM, and reports the four strongest bins of each lane on a 64-bit valid/ready stream. The lane partition `acq_lane` is hardened once and placed eight times in the top `acq_top`, beside sixteen SRAMs.

<img src="runs/acq_top_placed.png" alt="acq_top after placement, run top-2" width="420">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status

The lane's placement figures are from commit `b8307bb` (run lane-2). The top's (run top-2) are from commit `61bebcc`, on the same RTL. The bench and mutant figures are from commit `192a59b`. No RTL has changed since `b8307bb`. The constraints have been rearranged since, and the scan ports given budgets by chain branch. Both levels are synthesized, floorplanned, given their power grids and scan flops, and placed at 1.0 GHz. Clock trees, routing, GDS and a full sign-off run are the next work, so neither level is signed off.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| lane throughput, `bench_lane_bins_per_epoch` | at least 1,280 | 1,280 | `signoff run signoff/acq_top.toml --only lock,design,bench`, run `workload` |
| bench on the RTL, both levels | every run passes | 7 of 7 runs pass, 42.6 s in all | same, and `signoff/acq_lane.toml` |
| mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `--only mutants` |
| mutants caught, lane | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `--only mutants` |
| lane setup slack at SS after placement | WNS of -50 ps or better | +154.1 ps, TNS 0 | `make lane-place`, run lane-2 ([runs](runs/runs.rst)) |
| top setup slack at SS after placement | WNS of -50 ps or better | -1.1 ps, TNS -1.1 ps | `make top-place`, run top-2 |
| lane cells at synthesis | 75,000 (1.5 x 50,000) | 55,638 | `make lane-synth` ([sizing](runs/sizing.rst)) |
| top cells of its own at synthesis | 48,000 (1.5 x 32,000) | 143,714, open (R18) | `make top-synth` |
| SLVT share of instances | at most 28% | lane 16.4%, top 26.6% | `make lane-place`, `make top-place` |
| partition utilization | 52% at the start | 52.2%, 81.8 x 201.2 um | `make lane-check` |

Closed: the specification, interface, design review and reference model; the RTL of both levels at full size; the testbench with its seven runs, passing at both levels; constraints for both levels and modes; the flow through detailed placement at both levels, with the floorplan and placement checks; CI.

Open, each listed in `signoff/pending` with its figure and cause:
- the top's own cell count, three times the locked bar (R18), which needs shared back ends;
- the alignment of a lane after a buffer restart, which needs a deskew recalibration (R16);
- clock trees, routing, GDS, views and every layout and timing check of a full `signoff run`;
- the top's placement checks, which find 56 unconstrained endpoints behind the lane's view (CI checks the lane's placement only);
- sixteen top registers that take the lane's reserved status bits, untimed through the lane's view, and 48 lane pins without an arc until the scan chains are stitched;
- nine hold exceptions inside `scan_clk` in the `shift` SDCs (four on the top's APB handshake, five on the lane's buffer crossings), whose reason has no proof or assertion yet;
- scan chain stitching, coverage and the project's own sign-off scripts.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs `signoff run --only lock,design,bench,mutants` at both levels, the lane's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing case, and `signoff run --early` on the placed lane and on the top's synthesized netlist. It took 24 minutes on this machine type from a clean checkout.

Each stage of each level has its own target: `make lane-synth`, `lane-scan`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`, `lane-check`, `lane-abstract`, and the same with `top-`. A stage is redone only when the content of its inputs changes. `THREADS` sets the thread count (4 by default). `make cases` regenerates the bench's expected results from the reference model.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, SRAM models in `rtl/models/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and the failing cases of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, design review and integration notes |
