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

Fourth pass: run lane-9, RVT and LVT, a shorter core tree and the write side at the south pins
=============================================================================================

Run lane-9 rebuilds the lane from synthesis with ``make lane-gds lane-abstract`` at six threads (``THREADS=6`` for every stage, whose keys hash it), on commit ``9c66112``. It was signed off with ``signoff run -j 6 --record signoff/acq_lane.toml --out build/signoff/lane9`` on the same build folder at commit ``90bd53c``, which adds only the clock report script. The clock figures below come from ``scripts/lane_clock_report.tcl`` in ``make session LEVEL=acq_lane STAGE=final ... LOAD_CORNERS=slow`` (and ``fast``), on the final stage's extraction. They are arrivals at every register, with the constraints' 5% derate and the port's driving cell, so they are a few percent above the nominal tree delay. The lane's RTL in this run is that of commit ``674a5db``, before the alignment fix of design review R16 (a ``core_count`` input and about 420 cells more), so run lane-9 judges the flow, and the revised lane has not yet been routed.

.. code-block:: none

   place:  summary: setup wns 53.1 ps, tns 0.0 ps, hold wns -11.6 ps, 54533 cells, 2579 taps, 0 macros, 9934 scan flops, slvt 0.0%
   cts:    summary: setup wns 29.0 ps, tns 0.0 ps, hold wns 22.5 ps, 64125 cells, slvt 0.0%
   grt:    summary: setup wns 10.4 ps, tns 0.0 ps, hold wns 14.5 ps, 64942 cells, slvt 0.0%
   route:  [INFO DRT-0199]   Number of violations = 0.   elapsed 5691.77 s, peak 21957948 KB
   final:  summary: setup wns 67.1 ps, tns 0.0 ps, hold wns 13.4 ps (own extraction)

Detailed routing took 95 minutes at six threads beside other runs, from 12,082 markers after the first pass to none.

Threshold voltages
------------------

The lane now maps to RVT and takes LVT where timing needs it, with no SLVT (``LANE_VT_LIST = RVT LVT`` in the Makefile). The top keeps its own ``VT_LIST``, so the cell lists in ``flow/flow.mk`` follow each level's list, and the lane's targets set it for their own recipes. The first cell type named gives the flops, so every flop is now an RVT ``SDFHx1``.

The earlier exploration's +172.5 ps after global placement is not reproduced by the flow. The placed lane keeps +63.3 ps at SS (+53.1 ps once the write side is fenced), against +154.1 ps for the LVT-first lane-2. The worst path is the output port ``lane_status[12]`` on ideal clocks (115.1 ps of RVT clock-to-Q, then an inverter and a port buffer against the 600 ps output budget), and the worst register path the tap accumulators at +71.5 ps, whose broadcast starts at an RVT flop (123.0 ps clock-to-Q) and runs through a 14-load inverter and two buffers into the carry chain. The placement stage repairs only slew and load, so no cell is swapped to LVT before the tree. After the tree the same accumulator path kept +29.0 ps, and sign-off passes setup at every corner (below).

Core clock tree
---------------

At the clock tree stage of the stock settings on the RVT lane, on placement wires, the core clock reached its registers at 270.8 to 293.0 ps (mean 280.3 ps) at SS. The latest path:

.. code-block:: none

     2   21.7   97.2   53.9   53.9 ^ core_clk (in)
     1    2.3   14.2   37.7   91.6 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
     2   16.4   21.7   25.6  117.5 ^ clkbuf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
     4   18.1   27.7   26.6  148.7 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     4   17.5   27.4   27.8  183.6 ^ clkbuf_3_5_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     2    7.3   15.0   25.4  216.8 ^ clkbuf_5_23_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     9   14.4   19.5   25.9  244.6 ^ clkbuf_6_47__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
    20   12.1   26.5   36.2  282.9 ^ clkbuf_leaf_154_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

The tree is buffer-bound: seven buffers at 25 to 38 ps each, and wire is a few ps a stage. Three causes add 60 to 70 ps before the H-tree starts. The pin drives 21.7 fF, because the tree's root stands at the centre of the sinks, 100 um from the pin (53.9 ps of driving cell). Two clock gates inferred by synthesis (``u_fifo_read`` and ``u_code_generator``, 61 registers) are sinks of the same net, so the tree builder splits the 9,288 registers off behind one more buffer (``clkbuf_regs_0``) that drives nothing but the H-tree's root. And leaves of 20 registers need six H-tree levels.

The fix, in ``flow/acq_lane/clock_tree.tcl`` and the lane's settings:

- a BUFx16f at the ``core_clk`` pin takes the wire to the tree's root, so the pin sees one input (3.7 ps of driving cell after routing)
- the two core clock gates are taken off the net before the tree is built and hung afterwards on the tree net whose arrival puts their registers nearest the median, each with a BUFx12f at the centre of its registers; this removes the split buffer
- leaves of 40 registers on a BUFx16f, 50 um across, which removes one H-tree level for about 10 ps more at the leaf

On placement wires the core clock then reached its registers at 231.1 to 261.3 ps (mean 241.1 ps). A root buffer alone gained 10 ps, the larger leaves 13 ps. Larger leaves still (60 or 80 registers on BUFx16f or BUFx24) kept the same number of levels and gained nothing, and buffers every 80 um along the H-tree's segments (``-distance_between_buffers``) doubled the buffers on each segment and made the tree 70 ps longer.

After routing, at SS, the latest register path is:

.. code-block:: none

     1    1.8   17.1    3.7    3.7 ^ core_clk (in)
     1   10.1   13.1   21.2   24.9 ^ core_clk_root/Y (BUFx16f_ASAP7_75t_L)
     2    9.4   15.8   34.8   59.8 ^ clkbuf_0_core_clk_root/Y (BUFx16f_ASAP7_75t_L)
     5   20.0   25.2   25.7   85.5 ^ clkbuf_1_0_0_core_clk_root/Y (BUFx16f_ASAP7_75t_L)
     5   19.9   26.7   39.4  124.8 ^ clkbuf_3_0_0_core_clk_root/Y (BUFx16f_ASAP7_75t_L)
     6   18.3   23.5   37.4  162.3 ^ clkbuf_5_0__f_core_clk_root/Y (BUFx16f_ASAP7_75t_L)
    41   20.7   27.0   28.7  191.0 ^ clkbuf_leaf_227_core_clk_root/Y (BUFx16f_ASAP7_75t_L)
                34.2    6.8  197.8 ^ u_correlator/g_phase[31].u_tap_a/dump_i[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

(This is the capture path, at the early derate.) The maximum at the late derate is 237.3 ps, so the 200 ps budget is still missed by 37.3 ps. Six buffers remain between the pin and every register: the root at the pin, the H-tree's root at the centre of the lane, three H-tree levels and the leaf. Meeting 200 ps needs one or two of them gone, that is, a tree whose upper levels are built from the north pin by the flow itself (a trunk down the lane with balanced taps) and not by the tree builder's H-tree from the centre. That was not tried in this run.

Write side and rclk trees
-------------------------

Every ``lane_rclk`` register is in ``u_fifo_write``. ``flow/acq_lane/floorplan.tcl`` now fences it (1,310 cells, 259.5 um2 after the scan swap) in an exclusive region along the south edge, as wide as the core and 21 rows (5.67 um) tall at a density of 0.6, with the cells in an odb group on the region. A region without a group was ignored by the placer. The write side stays in the band after detailed placement, and no other cell enters it.

The band did not shorten the rclk tree. Before it, the write side already lay within about 25 um of the south edge, and the tree is bound by its stages, not by its wire: the pin, two buffers, the rclk gate (an ICGx1 at 90 ps of output slew, 55 ps), three buffers, the entry's clock gate, and two buffers, eight stages for 587 registers. Spread over the full width of the band, the registers reached 294.1 to 316.5 ps at the clock tree stage on placement wires, against 286.4 to 305.1 ps in a session with the same tree settings and no band (301.1 to 309.8 ps with the stock settings), so the band costs about 10 ps. Holding the 16 entry gates off the tree like the core gates was tried in a session. Each gate with its buffer takes about 130 ps to its 32 registers, and the rclk gate's output then drove all 16, which put the entries at up to 541 ps, so it was dropped.

Sign-off
--------

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-8
     - lane-9
   * - SLVT share of cells
     - 13.2% (lane-7, global route)
     - 0.0%
   * - setup slack, worst, SS (FF +209.3 ps in ``func``)
     - +122.2 ps
     - +67.1 ps (``func``); +536.7 ps (``shift``)
   * - hold slack, worst, FF
     - +18.8 ps
     - +13.8 ps (``func`` and ``shift``); +49.0 ps at SS in both
   * - core clock at every register, SS: min, mean, max
     - 268.5 to 285.9 ps on placement wires (lane-6)
     - 198.4, 216.3, 237.3 ps
   * - core clock at every register, FF: min, mean, max
     -
     - 121.8, 141.4, 159.6 ps
   * - core clock mean at the port registers, SS (sign-off)
     - 226.5 ps
     - 198.8 ps (130.4 ps at FF), port skew 86.8 ps
   * - rclk at every register, SS: min, mean, max, spread
     -
     - 301.8, 324.5, 353.8, 52.1 ps
   * - rclk at every register, FF: min, mean, max, spread
     -
     - 171.1, 182.3, 207.4, 36.3 ps
   * - rclk mean at the port registers, SS (sign-off)
     - 278.5 ps
     - 296.0 ps (167.4 ps at FF)
   * - die area
     - 16,357.7 um2
     - 16,390.6 um2 (81.594 x 200.880 um)
   * - cells, cell area
     - 68,623, 9,356.8 um2
     - 64,942, 9,099.8 um2
   * - power, workload run at TT, and its leakage
     - 26.10 mW
     - 24.41 mW (clock 5.45 mW), leakage 0.018 mW

What is still open: the core clock reaches its latest register at 237.3 ps at SS, 37.3 ps over the lane's 200 ps budget, and the rclk tree reaches 353.8 ps with 52.1 ps of spread at SS, against the aim of about 250 ps inside the lane, which with the top's 40 ps rclk mux exceeds the 350 ps limit. Both trees are bound by their buffer and gate stages. The die area of 16,390.6 um2 leaves 309 um2 under the 16,700 um2 goal for the calibration logic that is still to come.

Clock tree trials on the revised lane
=====================================

These trials rerun the clock tree, shift hold and global-route stages of the revised lane at four threads, each in a session (``make session LEVEL=acq_lane STAGE=stitch DIR=... OUTPUT=cts SCRIPT=flow/cts.tcl``, then ``shift_hold`` and ``global_route``) on one stitched database, that of a ``make lane`` at commit ``c8d330b``. They are not recorded runs and nothing was routed in detail. The clock figures come from ``scripts/lane_clock_report.tcl`` with ``LOAD_CORNERS=slow`` and ``PARASITICS=global_route`` on each trial's global-route database, and the hold buffers from ``flow/hold_census.tcl`` at the end of that stage. Trial t0 is the flow of ``c8d330b`` and repeats the main build's figures exactly. Global-route wires read the tree longer than placement wires (t0: 276.9 against 266.2 ps), while run lane-9's extraction read it shorter (237.3 against 261.3 ps), so these maxima are likely above the routed ones.

In t0 the core clock reaches its registers through six buffers, and its latest registers sit behind a clock gate:

.. code-block:: none

    core_clk (port)                                  0.0
    core_clk_root/Y                    BUFx16f      31.3
    clkbuf_0_core_clk_root/Y           BUFx16f      87.3
    clkbuf_1_0_0_core_clk_root/Y       BUFx16f     122.5
    clkbuf_3_2_0_core_clk_root/Y       BUFx16f     172.6
    u_code_generator/_1044_/GCLK       ICGx1       235.4
    clkbuf_gate_u_code_generator/...   BUFx12f     272.7
    u_code_generator/g1[1]$_DFFE_PP_/CLK           276.9

lane_rclk stages
----------------

Cause: the tree builder takes each clock gate as a macro sink and splits every gated net into a macro tree and a register tree. In t0 the pin drove two buffers for the rclk gate alone, the rclk gate (an ICGx1) took 75.5 ps into its 2 loads, three buffers led to the 16 entry gates, each entry gate (an ICGx1) took 47 ps, and two more buffers reached each entry's 33 registers. The 51 registers behind the rclk gate alone were delayed through five buffers to meet them, and the pin drove two inputs and 9.8 fF.

Change (commit ``c6ffdd5``, trial t2): ``flow/acq_lane/clock_tree.tcl`` places the write side's stages itself and the tree builder builds only the core tree (``-clk_nets core_clk_root``). A BUFx16f at the pin drives the rclk gate and a buffer for the 18 ungated registers. The rclk gate and the 16 entry gates are sized to ICGx8DC. The rclk gate drives one BUFx16f for each quarter of the entry gates and one for its own 51 registers, and each entry gate drives its 33 registers. BUFx4 delay buffers go ahead of the ungated and gated registers' buffers until their latest register is within 15 ps of the entries' mean (three and one). Every new cell joins the write side's fence.

.. code-block:: none

    lane_rclk (port)                                 0.0
    rclk_root/Y                        BUFx16f      30.8
    u_fifo_write/u_rclk_gate/u_cell/GCLK ICGx8DC    64.9
    rclk_gated_0/Y                     BUFx16f     102.4
    u_fifo_write/_1461_/GCLK           ICGx8DC     132.6
    u_fifo_write/entries[101]$_DFFE_PP_/CLK        174.1

The last 41.5 ps are the wire of an entry's net, whose 33 registers spread across the band.

Core trunk from the north pin
-----------------------------

Cause: six buffers at 31 to 56 ps each. The first segment runs 100 um from the pin's root to the H-tree's root at the centre (56 ps).

Change (commit ``f82a102``, trial t3, taken back in ``b8af531``): the flow built the whole core tree. A BUFx24 at the pin drove a trunk to five taps, one for each band of rows. Each tap drove a BUFx24 for each of three columns of its band, and each of those drove the leaves of its part. Each leaf was a BUFx16f on 40 consecutive flops of one scan chain, so every shift hop but one in 40 stayed on one leaf. Column buffers were sized down until their latest register met the tree's latest.

The tree got four buffers, but each stage drove about 75 fF of pins and wire. The trunk reached the taps 64 to 87 ps after the root, and a column buffer at full size took 60 ps, so the latest register came no earlier (277.8 ps) and setup fell by 3.6 ps. The chain leaves removed 936 hold buffers on SI pins. A tree with fewer, longer stages cannot win here, and the H-tree was kept.

Before any repair, in a session on the t0 tree at FF (``si0``), the 6,949 shift hops between flops on one leaf had a mean hold slack of 23.4 ps and 4,490 of them were under the 25 ps hold margin. The 3,018 hops across leaves had 16.2 ps and 2,922 under the margin. A hop on one leaf alone already falls short of the margin, so ordering the chains by leaf can remove at most about a third of the SI buffers at this margin.

Core clock gates
----------------

Cause: the latest core registers in t2 sit behind the code generator's clock gate, an ICGx1 at 62.8 ps and its BUFx12f at 37.3 ps.

Change (commit ``cf7f0e7``, trial t5): the two core gates drive their registers without a buffer and are sized to ICGx5, 53.0 and 58.4 ps to their registers. ICGx8DC (trial t4) took 36.0 ps, but its 5.6 fF clock pin on the level-3 net that it hangs on slowed that net's other branches, and the latest ungated register moved to 283.4 ps. The ICGx5's clock pin is that of an ICGx1. The latest register of t5 is an ungated one, behind six buffers:

.. code-block:: none

    core_clk_root/Y                    BUFx16f      31.5
    clkbuf_0_core_clk_root/Y           BUFx16f      87.5
    clkbuf_1_1_0_core_clk_root/Y       BUFx16f     122.7
    clkbuf_3_5_0_core_clk_root/Y       BUFx16f     166.2
    clkbuf_5_23__f_core_clk_root/Y     BUFx16f     214.7
    clkbuf_leaf_71_core_clk_root/Y     BUFx16f     252.6
    dump_data[48]$_DFF_P_/CLK                      264.3

Clock slew at the gated registers
---------------------------------

Cause: on global-route wires at SS, an rclk entry gate that drove its own 33 registers gave them up to 129.9 ps of clock slew, since they spread across the band, and a core ICGx5 gave its registers 79.6 ps (t0: 51.0 and 52.8 ps).

Change (commit ``bad6669``, trial t6): every gate drives a BUFx16f at the centre of its registers again. The entry gates and the core gates are ICGx5, whose clock pin loads the net above like an ICGx1's, and the rclk gate stays ICGx8DC. The worst register clock slew is then 52.8 ps on the core and 64.7 ps on lane_rclk at SS, and the rclk tree takes five stages:

.. code-block:: none

    lane_rclk (port)                                 0.0
    rclk_root/Y                        BUFx16f      31.1
    u_fifo_write/u_rclk_gate/u_cell/GCLK ICGx8DC    62.8
    rclk_gated_0/Y                     BUFx16f      95.3
    u_fifo_write/_1458_/GCLK           ICGx5       128.6
    rclk_entry_u_fifo_write/_1458_/Y   BUFx16f     166.8
    u_fifo_write/entries[213]$_DFFE_PP_/CLK        183.2

The core gates took 61.8 and 65.7 ps to their registers and were hung on level-3 nets, and the latest core register is an ungated one at 261.5 ps.

Figures
-------

All at SS on global-route wires, hold buffers by class as ``flow/hold_census.tcl`` counts them after the global-route stage, setup as that stage's summary gives it.

.. list-table::
   :header-rows: 1

   * - Figure
     - t0 (``c8d330b``)
     - t2 (``c6ffdd5``)
     - t3 (``f82a102``)
     - t5 (``cf7f0e7``)
     - t6 (``bad6669``)
   * - core_clk min, mean, max
     - 240.5, 254.4, 276.9 ps
     - 240.7, 254.5, 276.9 ps
     - 248.4, 262.0, 277.8 ps
     - 236.5, 251.0, 264.3 ps
     - 240.5, 250.1, 261.5 ps
   * - core_clk stages to the latest register
     - 6 (4 buffers, gate, buffer)
     - 6
     - 4
     - 6
     - 6
   * - lane_rclk min, max, spread
     - 333.8, 367.8, 34.0 ps
     - 135.1, 174.1, 39.0 ps
     - 134.1, 174.0, 39.8 ps
     - 134.6, 173.7, 39.1 ps
     - 163.9, 183.2, 19.3 ps
   * - lane_rclk stages to the latest register
     - 9
     - 4
     - 4
     - 4
     - 5
   * - lane_rclk pin
     - 2 inputs, 9.8 fF
     - 1 input, 2.5 fF
     - 1 input
     - 1 input, 2.5 fF
     - 1 input, 2.5 fF
   * - hold buffers: all, scan SI, functional, ports
     - 9,975, 9,041, 2, 932
     - 9,502, 8,841, 4, 657
     - 8,583, 7,905, 45, 633
     - 9,522, 8,841, 8, 673
     - 9,577, 8,877, 4, 696
   * - worst register clock pin slew, core_clk and lane_rclk
     - 52.8, 51.0 ps
     -
     -
     - 79.6, 129.9 ps
     - 52.8, 64.7 ps
   * - setup slack after the global-route stage
     - +14.4 ps
     - +14.2 ps
     - +10.6 ps
     - +17.2 ps
     - +10.0 ps

The rclk tree meets the aim inside the lane at global route (at most 183.2 ps and 19.3 ps of spread in t6, so about 223 ps with the top's 40 ps mux, and 2.5 fF at the pin). The core tree still misses 200 ps at its latest register, by 61.5 ps on global-route wires. Its six buffers take 31 to 56 ps each, and neither a trunk with fewer, heavier stages nor the gates closes that. Scan SI hops take most of the hold buffers whatever the ordering, because a hop on one leaf has about 23 ps of hold slack at FF against the 25 ps margin. Setup after global route moved between +10.0 and +17.2 ps over these trials with no change to the data paths. The clock slew was read at SS only, where the sign-off limit of 60 ps applies at TT. None of these trials has been routed in detail or signed off.

Fifth pass: run lane-10, the revised RTL
========================================

Run lane-10 rebuilds the lane from synthesis with ``make lane`` at eight threads on commit ``c8d330b`` (the lane RTL of ``8bc451d``, with the alignment fix, and the flow of run lane-9), before the clock tree trials above were merged. It was signed off with ``signoff run -j 4 --record signoff/acq_lane.toml --out build/signoff/lane10`` on the same build folder at commit ``918cafd``, whose changes touch the top alone.

.. code-block:: none

   cts:   summary: setup wns 16.1 ps, tns 0.0 ps, hold wns 22.4 ps, 64607 cells
   grt:   summary: setup wns 14.4 ps, tns 0.0 ps, hold wns 25.0 ps, 65353 cells
          hold buffers: 9975, scan 9041, functional 2, partition 0, port 932
   final: summary: setup wns 62.1 ps, tns 0.0 ps, hold wns 14.4 ps, 65353 cells
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: core_count[6]
   SIGNOFF FAIL acq_lane (not signed off): 26 passed; failed: electrical

Every other check passed: setup +62.1 ps and hold +14.4 ps over 40,119 endpoints, the die at 16,445.2 um2 (goal 16,700 um2), 55,991 cells at synthesis, 24.57 mW on the workload at TT. The detailed route took 44.4 minutes at 23.1 GB.

The lane's flow never buffered its ports: every earlier lane passed ``port_buffers`` only because repair had put a buffer on each port's net, and ``core_count[6]``, new with the alignment fix, drives one register's D pin alone. The clock tree stage now runs ``buffer_ports`` on the data ports first (commit ``109f722``). The same commit takes the ``/`` out of the names of the nets that the clock tree script adds: ``clknet_gate_u_fifo_read/_2430_`` and ``clknet_gate_u_code_generator/_1044_`` matched no net of the extraction, whose names escape it (920 STA-1650 warnings), so the final report and the views timed the two gates' nets without wire.

The clock arrivals of lane-10 at every register (``scripts/lane_clock_report.tcl`` on the final extraction, one corner a session):

.. code-block:: none

   clock      corner   registers     min ps    mean ps     max ps  spread ps
   core_clk   slow         9376      202.7      225.5      239.9       37.2
   lane_rclk  slow          597      317.0      334.0      351.6       34.6
   core_clk   fast         9376      124.1      148.1      162.8       38.7
   lane_rclk  fast          597      177.6      184.4      204.8       27.2

Sixth pass: run lane-11, the flow's own rclk stages
===================================================

Run lane-11 rebuilds the lane with ``make lane`` at eight threads on commit ``109f722``: the clock tree trials above (rclk stages placed by the flow, the core gates on ICGx5 behind BUFx16f), port buffers on every data port, and the clock tree's added names without ``/``. The lane's settings changed, so the run went from the floorplan on. It was signed off with ``signoff run -j 4 --record signoff/acq_lane.toml --out build/signoff/lane11`` at commit ``d8b8289``, whose other changes touch the top and the hand-off scripts alone; ``runs/signoff.csv`` holds its figures.

.. code-block:: none

   cts:   [INFO RSZ-0027] Inserted 78 BUFx4_ASAP7_75t_R input buffers.
          [INFO RSZ-0028] Inserted 95 BUFx4_ASAP7_75t_R output buffers.
          summary: setup wns 20.2 ps, tns 0.0 ps, hold wns 19.9 ps, 64135 cells
   grt:   summary: setup wns 10.0 ps, tns 0.0 ps, hold wns 25.0 ps, 64890 cells
          hold buffers: 9464, scan 8898, functional 201, partition 0, port 365
   route: elapsed 1125.84 s, peak 18503700 KB, 0 violations
   SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off reads setup +55.7 ps (``func``, SS) and hold +14.4 ps (FF), clock skew 65.2 ps, clock slew 49.6 ps, port skew 53.3 ps, 24.46 mW on the workload at TT (0.017 mW leakage), IR drop 0.33%, and the die at 16,445.2 um2 (goal 16,700 um2).

.. list-table:: Clock arrival at every register, SS, final extraction (``scripts/lane_clock_report.tcl``)
   :header-rows: 1

   * - Clock
     - lane-9
     - lane-10
     - lane-11
     - Target
   * - core_clk, min to max (spread)
     - 237.3 max
     - 202.7 to 239.9 (37.2)
     - 212.5 to 230.6 (18.1)
     - 200 ps
   * - lane_rclk, min to max (spread)
     - 301.8 to 353.8
     - 317.0 to 351.6 (34.6)
     - 160.2 to 181.1 (20.9)
     - about 300 ps inside the lane, 80 ps spread
   * - hold buffers after global route: all, scan SI, ports
     - 
     - 9,975, 9,041, 932
     - 9,464, 8,898, 365
     -

At FF the core clock reaches its registers at 137.6 to 155.1 ps and the rclk at 95.0 to 110.8 ps. The rclk tree now leaves the top about 169 ps of its 350 ps, for the test mux and its wire. The core tree misses the 200 ps share by 30.6 ps at its latest register: three different trees are recorded above (the tree builder's H-tree from the centre; a root buffer at the pin with the gates hung on the finished tree; a trunk from the pin with leaves of consecutive scan flops), and the latest is bound by six buffer stages of 25 to 40 ps. It stays open in ``signoff/pending``.

Seventh pass: runs lane-12 and lane-13, the repaired RTL
========================================================

Run lane-12 rebuilds the lane with ``make lane`` at eight threads on the RTL of commit ``327f500``, whose only lane change is the restart's lower fill bound. Its sign-off failed one check::

   FAIL  clocks       11 of 13 items passed, 417 s
        fail slew/func/TT: 71.565 ps (at most 60), u_fifo_write/entries[66]$_DFFE_PP_/CLK; 24 of 9973 pins over
   SIGNOFF FAIL acq_lane (not signed off): 26 passed; failed: clocks

The registers of one buffer entry had been placed across the write side's band, up to 54 um apart, behind the single BUFx16f that the flow places at their centre. Each entry gate now drives two buffers, one at the centre of each half of its registers, west and east (commit ``b3e40f3``). Run lane-13 is lane-12 rebuilt from the clock tree stage with that change, and signs off::

   route: elapsed 1631.61 s, peak 18545472 KB, 0 violations (lane-13, beside the top's detailed route)
   SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - lane-11
     - lane-12
     - lane-13
   * - setup, ``func`` at SS (ps)
     - +55.7
     - +63.9
     - +62.4
   * - hold at FF (ps)
     - +14.4
     - +12.4
     - +12.4
   * - clock slew at TT (ps, limit 60)
     - 49.6
     - 71.6 (24 pins over)
     - 45.2
   * - core_clk at every register, SS (ps)
     - 212.5 to 230.6
     -
     - 203.2 to 236.8
   * - lane_rclk at every register, SS (ps)
     - 160.2 to 181.1
     -
     - 162.5 to 181.3
   * - workload power at TT (mW)
     - 24.46
     - 24.39
     - 24.39
   * - IR drop, VDD (%)
     - 0.33
     -
     - 0.36
   * - die (um2)
     - 16,445.2
     - 16,434
     - 16,434

The clock arrivals are from ``scripts/lane_clock_report.tcl`` on lane-13's final extraction, one corner a session (at FF 130.2 to 161.6 ps and 96.7 to 109.4 ps). The core tree misses the partition's 230 ps share by 6.8 ps at its latest register, and stays open in ``signoff/pending``. The top's run top-13 was placed, given its tree and routed on lane-12's views, and its ECO, final stage and sign-off read lane-13's.
