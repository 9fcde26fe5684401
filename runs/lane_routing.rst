=======================
Lane: routing and GDS
=======================

Run lane-3 takes the lane from placement to GDS with ``make lane-gds`` at eight threads, on the RTL of ``dd4b0ba`` and the flow of ``f1bc301``: scan stitching by placement, clock tree synthesis with timing and hold repair, hold repair of the chains under the ``shift`` constraints, global route with repair on its parasitics, detailed route, filler, and the hand-off netlist, DEF, SPEF and GDS.

.. code-block:: none

   stitch:   chain 0: 585 flops on the lane_rclk branch, chains 1 to 3: 3116, 3116, 3117 flops on the core_clk branch
   cts:      summary: setup wns 126.0 ps, tns 0.0 ps, hold wns 8.7 ps, 62377 cells, slvt 14.3%
   grt:      summary: setup wns 112.1 ps, tns 0.0 ps, hold wns 15.0 ps, 62632 cells, slvt 14.2%
   route:    [INFO DRT-0199]   Number of violations = 0.   elapsed 2245.38 s, peak 20354548 KB
   final:    summary: setup wns 155.8 ps, tns 0.0 ps, hold wns -1.9 ps (own extraction, 10 ps hold uncertainty)

Global routing had no overflow, and detailed routing took 37 minutes and 20 GB at eight threads, from 10,285 markers after the first pass to none.

Hold repair added about 8,000 buffers, from 54,311 cells after placement to 62,632. Most sit on the chains' SI pins. The kit's scan flops time SI in every mode, so each short QN-to-SI hop between neighbours needs about one buffer at FF. An earlier attempt that built the tree before the chains were stitched put 5,414 buffers on each flop's SI loop to its own QN, which stitching would have left dangling, so stitching now runs before the tree.

The clock tree reaches the lane's registers at a mean of 218 ps at SS for ``core_clk`` and 278 ps for ``lane_rclk``, within the planned 230 ps and the 350 ps limit. ``signoff`` gives 83 ps of skew and 25.9 ps of clock slew.

Sign-off
========

``signoff run --record signoff/acq_lane.toml`` on this layout, commit ``27f2475`` (RTL assertions fixed, see below), gave 25 checks passed and one failed:

.. code-block:: none

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  slack        39 of 39 items passed
   PASS  gatesim      16 of 16 items passed
   SIGNOFF FAIL acq_lane (not signed off): 25 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of SS, TT, FF in both modes
     - +127.3 ps (``func``, SS)
   * - hold slack
     - +3.6 ps (``shift``, FF), +9.9 ps in ``func`` at FF
   * - power, workload run at TT
     - 25.49 mW, of which 0.11 mW leakage
   * - static IR drop
     - 0.25% (1.76 mV)
   * - DRC, routing markers
     - 0, 0
   * - utilization after routing
     - 57.0%
   * - coverage, lines and branches
     - 100%, 100% (one listed exclusion)
   * - mutants
     - 100% over all modules, 90% in control logic

The stitching stage connected the last flop of each chain straight to its ``scan_out`` port, which the electrical check rejects. The stage now puts a buffer beside each such port (commit ``7d66726``), which only a new pass through the clock tree and routing brings into the layout. An ECO stage that added the four buffers to the routed database was tried first. Its detailed route reran every net, and stalled at about 160 spacing markers between clock nets with non-default rules and the rails, so it was dropped.

The first sign-off run of the same layout, before the assertions were fixed, failed ``gatesim`` in every run. In the gate-level runs the registers start from random values, and a back end's reset reaches it through two column registers, so assertions in the FFT and the result FIFO fired in the first cycles, before any reset had arrived. Each assertion now waits until its module has seen a reset, with a flag that only the assertions read and synthesis removes. The same run failed ``structure`` on the two reserved status outputs, which are constant by the interface and are now listed under ``[[allow]]``.

The lane's views for the top were written from this layout, one corner a session, without driving cells. They give the top a clock tree path of 165 to 207 ps at ``core_clk`` and up to 270 ps at ``lane_rclk`` at SS.

Second pass: run lane-4, signed off
===================================

Run lane-4 rebuilds the lane from its scan stitching on the same placement, so that each chain's last flop reaches its ``scan_out`` port through a buffer (``scan_out_buffer_N``, net ``scan_out_buffered_N``). It was made with ``make lane-gds lane-abstract`` at eight threads, the stages up to detailed placement held from run lane-3 (``make -o``), so on the RTL of ``dd4b0ba``, which differs from the freeze commit ``27f2475`` only in assertions, and on the flow of commit ``8dd4858``. ``signoff``'s equivalence check compares the layout with the synthesis of the frozen RTL, and passed.

.. code-block:: none

   stitch:   chain 0: 585 flops on the lane_rclk branch, chains 1 to 3: 3117, 3116, 3116 flops on the core_clk branch
   cts:      summary: setup wns 126.0 ps, tns 0.0 ps, hold wns 8.7 ps, 62369 cells, slvt 14.3%
   grt:      summary: setup wns 110.9 ps, tns 0.0 ps, hold wns 15.0 ps, 62626 cells, slvt 14.2%
   route:    elapsed 2305.57 s, peak 20226248 KB
   final:    summary: setup wns 155.8 ps, tns 0.0 ps, hold wns 4.9 ps (own extraction, 10 ps hold uncertainty)

``signoff run --record signoff/acq_lane.toml`` on this layout, at commit ``ada479e`` with the port buffer row taken out of ``signoff/pending``, passed every check:

.. code-block:: none

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS acq_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of SS, TT, FF in both modes
     - +128.0 ps (``func``, SS, ``cfg_data[0]`` to its input register)
   * - hold slack
     - +4.1 ps
   * - core clock at the port registers, SS
     - 217.8 ps mean, 11.2 ps port skew; clock slew 25.9 ps at TT
   * - lane_rclk at the port registers, SS
     - 278.0 ps mean, 5.7 ps port skew
   * - power, workload run at TT
     - 25.50 mW, of which 0.11 mW leakage and 5.70 mW clock
   * - static IR drop
     - 0.25% (1.76 mV)
   * - DRC, routing markers
     - 0, 0 (38 of 189 windows, as the tool samples them)
   * - utilization after routing
     - 57.0%, 62,626 cells, 8,909.5 um2
   * - mutants
     - 30 of 30 over all modules, 18 of 20 in control logic

The shift simulation (``make scan-shift-lane``) passed all four chains on this layout's netlist in 140 s. The lane's views for the top were written again from this layout, one corner a session, without driving cells; they give 186.2 ps of clock tree path at ``core_clk`` at SS, as the top's clock tree log reads it.

Third pass: runs lane-6 and lane-7 on the flow fixes
=====================================================

Runs lane-6 and lane-7 rebuild the lane from synthesis in the main build folder with ``make lane-gds lane-abstract`` at eight threads, on the flow fixes that follow run lane-5: the 25 ps hold margin, the shift repairs with every clock gate timed (``open_clock_gates_in_shift`` in ``flow/load.tcl``), and the final stage on the extracted wires of each corner. Each was signed off with ``signoff run signoff/acq_lane.toml --out build/checks/laneN``, without ``--record``, so ``runs/signoff.csv`` keeps the lane-5 figures. Lane-6 is commit ``b804b5e``; lane-7 is commit ``9d03322``, which adds a 10% slew margin to the global-route stage's ``repair_design`` after lane-6 ended with 20 pins up to 14.8 ps over the 320 ps slew limit (a ``BUFx6f`` driving 64 loads in ``u_config``). Lane-7 repeats lane-6 up to global routing.

.. code-block:: none

   cts:        summary: setup wns 162.2 ps, tns 0.0 ps, hold wns -293.8 ps, 65365 cells, slvt 13.8%
               10,455 endpoints within the margin, 10,297 hold buffers, RSZ-0064 (lane-5: 6,291 and 7,345)
   shift_hold: 2,326 endpoints, 2,763 hold buffers (registers behind the gates now timed)
   grt:        summary: setup wns 117.8 ps, tns 0.0 ps, hold wns 25.0 ps, 68623 cells, slvt 13.2%
   route:      elapsed 2805.68 s, peak 21398060 KB (beside the top's ECO route)
   final:      summary: setup wns 122.5 ps, tns 0.0 ps, hold wns 18.8 ps (own extraction)

The worst hold miss after the tree, -323.7 ps in both runs, is ``u_fifo_write/valid_pin``, an input register timed against the rclk pin. The trees themselves are balanced to about 17 ps at SS on placement parasitics, read at every register of lane-6's clock tree stage (core clock 268.5 to 285.9 ps, rclk 304.9 to 321.2 ps); ``report_clock_skew`` in the stage's log reads 157.3 ps because it takes the earliest arrival from the fast corner and the latest from the slow one. The 10 ps of extra margin took 4,164 more endpoints into the repair after the tree, and the lane grows by about 6,000 cells and 4.9% of cell area against lane-5.

``signoff`` on lane-7 (``build/checks/lane7``): every check passed but two. ``slack`` fails only on its pending row, under which nothing fails any more, and ``record`` compares these figures with lane-5's recorded ones:

.. code-block:: none

   FAIL  slack        39 of 40 items passed
         fail pending/removal/shift/FF: nothing fails under the pending row acq_lane:slack:removal/shift/FF: remove the row
   FAIL  record       16 of 20 items passed
   SIGNOFF FAIL acq_lane (not signed off): 25 passed; failed: slack, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-7
     - lane-6
     - lane-5
   * - setup slack, worst
     - +122.2 ps (``cfg_data[7]``)
     - +122.9 ps
     - +154.3 ps
   * - hold and removal slack, worst
     - +18.8 ps (hold at FF); removal in ``shift`` at FF +20.8 ps
     - +18.8 ps
     - -1.2 ps
   * - slew, worst of all corners
     - 309.1 ps (at most 320)
     - 334.8 ps, 20 pins over
     - pass
   * - cell area, cells
     - 9,356.8 um2, 68,623
     - 9,356.5 um2
     - 8,919.9 um2, 62,633
   * - utilization after routing
     - 59.4%
     -
     -
   * - wire length
     - 1.760e5 um
     - 1.760e5 um
     - 172,529 um
   * - power, workload run at TT
     - 26.10 mW
     - 26.10 mW
     - 25.70 mW
   * - core clock at the port registers, SS
     - 226.5 ps mean, 6.6 ps port skew; clock slew 26.9 ps at TT
     -
     -
   * - static IR drop
     - 0.24% (VSS)
     -
     -

The final floorplan check and the shift simulation of all four chains passed on lane-7 (``make build/acq_lane/final_floorplan_check.rpt scan-shift-lane``, 177 s). The views of lane-7 are written with the mode pins free and keep the hold arc of ``lane_rst_n`` (commit ``a844ca7``), and its placed and routed LEFs agree in full. No top has been built on them yet.
