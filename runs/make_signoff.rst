===================================
Full sign-off from a clean checkout
===================================

``make signoff`` was started on a fresh clone of commit ``51866a5`` with an empty build folder, at the default eight threads and two steps side by side (``SIGNOFF_JOBS``). Nothing was held and nothing was copied in: every stage of both levels was rebuilt from the committed files. The lane of this run is run lane-5 and the top is run top-6 in ``runs.rst``.

The run stopped the top at its first stage on the routed lane's views: the key of the top's clock tree stage hashes the routed lane's LEF and Liberty, which were not yet built, and nothing told make to build them first. Commit ``44ab15a`` makes them order-only prerequisites of the top's stages from the clock tree on, so that the keys' content does not change. The top was resumed with ``make top-gds`` on that commit as soon as the lane's views were written, and the lane's sign-off and checks went on in the first ``make signoff`` beside it. A second ``make signoff`` on the same commit then reused every stage whose key was unchanged and ran what was left (below).

Times
=====

Wall-clock times of the stages at eight threads (from each stage's log), with the top-5 ECO route of ``runs/top_routing.rst`` on the same machine for the first three hours, so that up to three eight-thread jobs shared the 15 cores. The top's clock tree stage waited about 15 minutes for the fix above.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``acq_lane``
     - ``acq_top``
   * - elaboration and synthesis
     - 1.7 min
     - 3.5 min (after the placed lane's views)
   * - scan, floorplan, grid
     - 0.8 min
     - 1.0 min
   * - global and detailed placement
     - 3.7 min
     - 34.2 min
   * - stitching
     - 0.3 min
     - 0.4 min
   * - clock tree, shift hold repair
     - 3.2 min
     - 26.0 min
   * - global route
     - 1.4 min
     - 8.2 min
   * - detailed route
     - 46.3 min
     - 142.3 min, clean
   * - final stage, GDS, views
     - 3 min
     - 4.8 min final stage, 1.0 min GDS (at ``44ab15a``)
   * - ECO (repair in ``func`` and ``shift``, full new route)
     - none
     - 8.9 and 4.5 min of repair; new route killed for memory, rerun: 10.6 and 5.0 min of repair, 197 min of new route (at ``44ab15a``, beside two lane runs)
   * - ``signoff run``
     - 28 min
     - cut off after 51 min when the machine was shut down

The lane
========

Lane-5 is the first lane built in one pass by the committed flow; runs lane-3 and lane-4 kept earlier placements. ``signoff run --record signoff/acq_lane.toml`` on it:

.. code-block:: none

   FAIL  slack        38 of 39 items passed, 174 s
         fail removal/shift/FF: -0.001242 ns (at least 0), lane_rst_n to u_fifo_write/u_lane_reset_sync/sync_stage1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.002457 ns in all
   SIGNOFF FAIL acq_lane (not signed off): 25 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-5 (this run)
     - lane-4
   * - setup slack, worst corner and mode
     - +154.3 ps
     - +128.0 ps
   * - hold and removal slack, worst
     - -1.2 ps (removal, ``shift``, FF)
     - +4.1 ps
   * - cell area
     - 8,919.85 um2
     - 8,909.55 um2
   * - wire length
     - 172,529 um
     - 180,568 um
   * - power, workload run at TT
     - 25.70 mW
     - 25.50 mW

The removal miss is on ``lane_rst_n`` into the write side's reset synchronizer, launched in ``shift`` from the tester's mean arrival on the core clock's tree and captured on the rclk tree. The shift hold repair after the tree had put seven buffers on the path with its 15 ps margin on placement parasitics; the routed trees moved the two clocks' arrivals apart by more than that. The row ``acq_lane:slack:removal/shift/FF`` in ``signoff/pending`` carries it. Every other check passed, among them the bench, gate-level simulation, mutants, coverage, DRC on 38 sampled windows, LVS and IR drop.

The lane's own checks in the same run:

.. code-block:: none

   check-lane-floorplan-check   floorplan check: passed
   check-scan-shift-lane        scan shift: 4 chains pass (151.8 s)
   check-test-scan-stitch       scan stitching stopped on the damaged lane as expected
   check-test-scan-shift        shift simulation failed on the cut chains as expected

The top
=======

Top-6 is placed on the placed lane-5 views and timed on the routed lane-5 views from its clock tree on. Its stage summaries (placement parasitics up to the tree, global-route parasitics after; hold with the flow's constraints, whose ``shift`` repairs do not see the registers behind clock gates):

.. code-block:: none

   cts:   summary: setup wns -793.1 ps, tns -2636.8 ps, hold wns -66.5 ps, 162289 cells, 21582 scan flops, slvt 23.4%
   grt:   summary: setup wns -114.7 ps, tns -114.7 ps, hold wns -66.1 ps, 163286 cells, 21582 scan flops, slvt 23.3%
   route: 0 violations after four passes, 814,586 um, 142 minutes, 21.4 GB

The one setup miss at global route is the ``scan_in[34]`` hop of ``signoff/pending`` (``scan_port_hops``), as in run top-4. On the routed wires the ECO stage of this commit read setup -5.3 ps and hold -78.1 ps over 3,676 endpoints in ``func``, put 334 buffers at the ports, and inserted 1,742 hold buffers (8,051 cells changed, hold +10.0 ps on its estimate, setup still -5.3 ps, since this commit's ECO repairs no setup). In ``shift`` it read -64.9 ps over 43 endpoints and inserted 195 buffers (+10.1 ps). Its full new route passed global routing (175,049 nets, no overflow, 1,108,488 um) and was killed by the kernel for want of memory 43 minutes in, 80% through its first detailed pass at 21 GB, when a CI run's mutant syntheses and a flat timing session of run top-5 took the rest of the 47 GB. The stage is rerun from its start.

The rest ran on commit ``44ab15a`` in the same build folder, with ``make signoff`` started again: the lane's sign-off steps ran again and gave the same figures, and the top's stages were reused up to the ECO, whose repair and new route ran again in full:

.. code-block:: none

   eco_func:  setup -5.3 ps, hold -78.1 ps (tns -33,625 ps) before; hold +10.0 ps after, 8,051 cells changed, 14,585 nets rewired, 635.6 s
   eco_shift: hold -64.9 ps before, +10.1 ps after, 195 cells changed, 382 nets rewired, 299.1 s
   eco route: global route 0 overflow (1,108,488 um), detailed route 0 violations after 8 passes, 843,830 um, 11,797 s, peak 25.6 GB
   final:     summary: setup wns +87.5 ps, hold wns -182.2 ps (tns -28,751 ps), 171,532 cells, slvt 22.2%, 288 s
   gds:       62 s; final floorplan check passed

The final stage's hold figure is the flow's own report on the routed wires in ``func`` and ``shift`` together, with the ``shift`` repairs of this commit, which did not time the registers behind the clock gates (``shift_gated_registers`` in ``signoff/pending``).

``signoff run --record signoff/acq_top.toml`` then ran for 51 minutes. Its first checks passed (lock, design, bench, structure, coverage, equiv, placement, gatesim, mutants, crossings, rtl, lvs) and ``size`` was open on its row, when the machine that held the run was shut down. Its build folder was lost with it, so the timing, electrical, clock, DRC and power checks of this top, the rest of its own checks and the record of ``runs/signoff.csv`` were never reached: no top figure of this run is recorded, and the top's recorded sign-off is still that of run top-4.

Second full run
===============

``make signoff`` was started again from a clean checkout of commit ``2d9052c`` with an empty build folder, on a new machine of the same type, at 13:48. That commit carries the fixes of the top's flow since the first run (``signoff/pending`` names each) and runs the top's detailed route and ECO at 14 threads (``TOP_ROUTE_THREADS``), since nothing else runs beside them. The lane of this run is run lane-8 in ``runs.rst``.

Times at eight threads, the lane and the top side by side:

.. code-block:: none

   acq_lane  synth 97 s, scan/floorplan/grid 63 s, gpl 250 s, place 33 s, stitch 19 s,
             cts 228 s (with shift hold), grt 188 s, route 2,360 s (peak 21.3 GB), final 102 s, GDS and views 1 min
   acq_top   synth 223 + 84 s, scan/floorplan/grid 80 s, gpl 1,635 s, place 52 s, stitch 21 s,
             cts 1,335 s, shift hold 337 s, grt 565 s

The lane was built by the flow files of run lane-7 at the same thread count, and every figure of its sign-off equals lane-7's. Its sign-off in this run:

.. code-block:: none

   FAIL  slack        39 of 40 items passed, 139 s
         fail pending/removal/shift/FF: nothing fails under the pending row acq_lane:slack:removal/shift/FF: remove the row
   SIGNOFF FAIL acq_lane (not signed off): 24 passed; failed: slack; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The only failure is the row that the lane of the first run needed. The clean checkout had no lock folder beside it, so ``lock`` did not apply. Commit ``dfb2129`` removes the row, and ``signoff run --record signoff/acq_lane.toml`` at that commit, on the same build folder and with the lock beside it, gave:

.. code-block:: none

   SIGNOFF PASS acq_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - lane-8 (this run)
   * - setup slack, worst corner and mode
     - +122.2 ps (``func``, SS)
   * - hold slack, worst
     - +18.8 ps (FF, both modes)
   * - core clock mean arrival at the port registers, SS, TT, FF
     - 226.5, 170.5, 140.8 ps (port skew 6.6 ps at SS)
   * - rclk mean arrival at the port registers, SS, TT, FF
     - 278.5, 198.0, 154.4 ps
   * - clock slew, worst at TT
     - 26.9 ps (60 ps)
   * - cell area, placed cells, utilization
     - 9,356.8 um2, 68,623 cells, 59.9%
   * - wire length, vias
     - 175,995 um, 515,994
   * - power, workload run at TT
     - 26.10 mW (clock 5.95 mW)
   * - static IR drop
     - 0.24% (VSS), 0.21% (VDD)
   * - DRC
     - 0 on 38 of 189 windows
   * - coverage, mutants
     - 100% lines and branches; 30 of 30 and 18 of 20 control mutants caught

The lane's own checks in this run: final floorplan check passed, the scan shift through its four chains passed (159 s), and both failing cases failed as expected (``check-test-scan-stitch``, ``check-test-scan-shift``). ``runs/acq_lane_routed.png`` is this lane's GDS.

The top of this run is run top-8 in ``runs.rst``. Its stages, with the flow's own summaries (placement parasitics up to the tree, global-route parasitics after it):

.. code-block:: none

   synth 223 + 84 s, scan/floorplan/grid 80 s, gpl 1,635 s (setup +5.7 ps, ideal clocks), place 52 s, stitch 21 s
   cts:        1,335 s  summary: setup wns -793.1 ps, tns -2636.8 ps, hold wns -66.5 ps, 162,277 cells, slvt 23.4%
   shift hold:   337 s  4,653 endpoints at -242.3 ps, 9,499 hold buffers, +2.3 ps after
   grt:          565 s  summary: setup wns -81.1 ps, tns -92.5 ps, hold wns -24.2 ps, 171,877 cells, slvt 22.2%; no overflow
   route:      6,760 s  at 14 threads: 0 violations, 824,319 um, peak 26.0 GB
   eco_func:   1,141 s  before: setup +5.5 ps, hold -56.1 ps (tns -5,479.7 ps over 18,986 endpoints within the 25 ps margin);
                        332 port buffers, 21 slew repairs, 2 setup repairs, then 18,267 BUFx2 hold buffers, stopping at
                        hold -23.5 ps on the placement estimate of the changed nets (RSZ-0064), setup +0.6 ps;
                        18,622 cells changed, 37,043 nets to route again
   eco_shift:    417 s  before: hold -42.5 ps over 690 endpoints; 205 hold insertions, +25.0 ps after; 930 cells changed

The ``shift`` hold stage now times the registers behind the clock gates (``shift_gated_registers`` in ``signoff/pending``): it found 4,653 endpoints where run top-6 found 172, and its 9,499 buffers include chains of 22 on each ``laneN_rst_n``, whose hold arc the lane's views now keep. At global route the one setup miss is again the ``scan_in[34]`` hop (``scan_port_hops``). The ECO's ``func`` hold repair with its new 25 ps margin changed 18,622 cells, where run top-6's changed 8,051, and stopped short, so this top is expected to miss hold in ``func`` after its new route.

The run was stopped at the start of the ECO's new route, about two hours long, since the machine was not available long enough for it to end; a stopped ECO keeps nothing, since its three sessions form one stage. The route's time at 14 threads (113 minutes against 142 at eight beside other runs) fell less than the thread count rose: its last four passes each visited the whole die for four violations or fewer.

A route that keeps the unchanged nets' wires was tried on the ECO's database instead, to save the full new route. Global routing took exactly the 38,313 nets without wires (2 minutes), and every other net kept its wires and guides; the detailed router's first pass then read 222,585 violations at 10% and 904,870 at 20%, against 891 and 4,495 in the full route of the same top, and was stopped. ``flow/eco_route.tcl`` keeps routing every signal net again.

The ECO's ``func`` session of commit ``5c6909f`` was run on the same routed top, with the hold repair called again while it gains (``eco_hold_rounds`` in ``flow/eco.tcl``). The second call took the worst hold from -23.5 to -6.3 ps on the repair's own view, with 12 endpoints left below zero, and the third gained nothing; 19,372 cells changed, 37,894 nets to route again, setup +0.6 ps, 1,348 s in all:

.. code-block:: none

   [INFO RSZ-0046] Found 18986 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0046] Found 592 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco func: hold repair round 2: worst hold -23.5 ps to -6.3 ps
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco func: hold repair round 3: worst hold -6.3 ps to -6.3 ps

The worst endpoints after one call were scan chain hops from ``u_post7/u_control`` into the SI pins of ``u_column7``, whose clock arrives 90 ps later at FF, and ``epoch_strobe`` into ``u_epoch_distribution/pin_epoch`` (-36.5 ps in a session on the first call's database), whose capture clock arrives 128 ps after the mean arrival from which the port's budget counts.

The top: ECO, new route and sign-off
------------------------------------

The machine of the second run stayed up, so the same build folder was resumed at commit ``e3f9cc9`` with ``make signoff``. From ``2d9052c`` that commit changes among the flow files only ``flow/eco.tcl`` (the hold repair called again while it gains, of ``5c6909f``), so make kept every stage of both levels up to the top's first detailed route and ran the ECO, its new route, the final stage, the GDS, both sign-offs and the own checks. The lane's sign-off ran again at ``e3f9cc9`` (about 26 minutes, beside the ECO) with every figure of the table above: ``SIGNOFF PASS acq_lane``. The top's stages:

.. code-block:: none

   eco_func:   1,231 s  before: setup +5.5 ps, hold -56.1 ps (18,986 endpoints within the 25 ps margin); three hold calls,
                        -23.5 then -6.3 ps on the repair's own estimate; 19,372 cells changed, 37,894 nets to route again
   eco_shift:    325 s  before: hold -37.3 ps over 246 endpoints; 108 hold buffers, +25.0 ps after; 366 cells changed
   eco route:  8,120 s  at 14 threads: global route 195,122 nets, no overflow, 1,184,118 um; detailed route 0 violations
                        after ten passes, 901,495 um, peak 32.7 GB
   final:        298 s  summary: setup wns -275.1 ps, tns -9,238.0 ps, hold wns -3.4 ps, 191,605 cells, slvt 19.9%
   gds:           39 s  final floorplan check passed

``signoff run --record signoff/acq_top.toml`` took 104 minutes (6,254 s), DRC on 539 of 2,695 windows included:

.. code-block:: none

   OPEN  size         1 of 2 items passed
         fail cells: 1.3721e+05 cells (at most 48000), buffers and ties aside; 32000 planned [open: ...]
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_column0/_1601_/Y 0.3577 ns (at most 0.32), u_column7/_1622_/Y 0.3481 ns (at most 0.32) [open: ...]
         fail slew/shift/SS: the same two pins [open: ...]
   FAIL  slack        40 of 46 items passed
         fail pending/output_hold/*: nothing fails under the pending row acq_top:slack:output_hold/*: remove the row
         fail setup/func/SS: -0.27544 ns (at least 0), res_ready to u_result_fifo/res_data[60]$_SDFFE_PN0P_/D; 84 of 47183 endpoints miss, by 9.264 ns in all [open: ...]
         fail setup/func/TT: -0.020949 ns (at least 0), res_ready to u_result_fifo/res_data[60]$_SDFFE_PN0P_/D; 9 of 47183 endpoints miss, by 0.07167 ns in all [open: ...]
         fail hold/func/FF: -0.003442 ns (at least 0), u_column1/status_seen[3]$_DFF_P_/QN to u_column1/read_data[3]$_SDFF_PN0_/D; 3 of 47130 endpoints miss, by 0.006961 ns in all [open: ...]
         fail removal/shift/FF: -0.002992 ns (at least 0), core_rst_n to u_core_reset_sync/sync_stage1$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.00586 ns in all [open: ...]
         fail hold/shift/FF: -0.003442 ns (at least 0), the same path; 3 of 47138 endpoints miss, by 0.00696 ns in all [open: ...]
   FAIL  clocks       10 of 13 items passed
         fail port_skew/func/SS/core_clk: 0.061304 ns (at most 0.05), u_epoch_distribution/pin_epoch$_DFF_P_/CLK at 0.8808, mean 0.8195; 1 of 78 port registers over
         fail slew/func/TT: 74.452 ps (at most 60), u_register_file/access_data[18]$_DFFE_PP_/CLK; 8 of 21586 pins over [open: ...]
         fail slew/shift/TT: the same pin; 8 of 21586 pins over [open: ...]
   FAIL  macros       15 of 16 items passed
         fail pending/lef/acq_lane: nothing fails under the pending row acq_top:macros:lef/acq_lane: remove the row
   SIGNOFF FAIL acq_top (not signed off): 24 passed; failed: macros, slack, clocks; open: size, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, bench, design, structure, coverage, equiv, crossings, placement, gatesim, mutants, rtl, power, grid, parasitics, corners, lvs, ir, constrained, exceptions, sdc, drc, routing, levels and goals. Against run top-5 the ECO now closes hold but for 3 endpoints at 3.4 ps, ``scan_out[35]`` meets its ``shift`` hold budget (the ``shift`` repairs time the registers behind the clock gates), the lane master's outline obstructions agree with the routed lane, and two slew misses are left of four. Setup broke: 84 endpoints behind ``res_ready`` miss by up to 275.4 ps at SS. The two rows that nothing fails under go, and ``signoff/pending`` carries the rest with these figures, with a new row for the port skew of ``pin_epoch``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of run top-8)
     - top-8
     - top-4 (last recorded top)
   * - setup slack, worst
     - -275.4 ps (``func``, SS), 84 endpoints
     - +17.8 ps
   * - hold slack, worst
     - -3.4 ps (FF, both modes), 3 endpoints
     - -81.7 ps (``func``), -260.1 ps (``shift``)
   * - cell area of the top's own cells
     - 23,351.8 um2
     - 21,390.8 um2
   * - wire length
     - 901,495 um
     - 817,253 um
   * - power, workload run at TT, with the lanes and SRAMs
     - 334.96 mW
     - 330.04 mW
   * - SLVT share of the top's cells
     - 19.9%
     - 23.0%

Why setup broke
---------------

The worst path runs from ``res_ready`` through 16 cells, 10 of them hold buffers, into ``u_result_fifo/res_data[60]``. Four of the buffers (``hold39367`` and ``hold39370`` to ``hold39372``) stand about 20 um west of the logic that they serve, at x = 355 to 359 um against 377 um, so that the path runs there and back four times. The ECO legalized its new cells with every other cell locked and then read setup +0.6 ps, but the legalizer moves no parasitics: a session that estimated every net of the same database (``eco_func.odb``) from placement read -200.5 ps at the same endpoint, and the routed top -275.1 ps in the final stage and -275.4 ps in sign-off.

Commit ``7d6efe2`` makes each hold round legalize its cells, extract the routed nets again and estimate the rest from placement, so that the next repair reads where the cells now stand; in ``func`` a setup repair that keeps the hold buffers follows each round, and the endpoints left short of the margin get chains of BUFx2 at the pin, as many as their setup slack allows. Run as a session on run top-8's routed database at four threads (not part of this run, and not yet routed):

.. code-block:: none

   eco func: hold repair round 1: worst hold -56.1 ps to -58.4 ps, total negative hold -5486.6 ps to -1102.6 ps, setup 16.5 ps
   eco func: hold repair round 2: worst hold -58.4 ps to -47.3 ps, total negative hold -1102.6 ps to -414.5 ps, setup 10.1 ps
   eco func: hold repair round 3: worst hold -47.3 ps to -47.3 ps, total negative hold -414.5 ps to -299.8 ps, setup 10.1 ps
   eco func: hold chains: 1274 buffers at 1045 endpoints
   eco func: setup after hold chains: 23094 changed cells legalized, 1 more nets without wires, worst setup 10.3 ps, hold -29.3 ps
   eco func: 42871 nets without wires                                          (1,891 s)
   eco shift: hold repair round 2: worst hold -35.6 ps to -35.6 ps, total negative hold -114.1 ps to -114.1 ps, setup 734.0 ps
   eco shift: hold chains: 316 buffers at 290 endpoints
   eco shift: hold chains: 527 changed cells legalized, 47 more nets without wires, worst setup 734.0 ps, hold 0.9 ps   (595 s)

On that timing the worst hold is ``epoch_strobe`` into ``u_epoch_distribution/pin_epoch``, whose setup slack (147.7 ps) left room for three chain buffers of the seven wanted; sign-off of run top-8 reads this endpoint within its hold and finds its clock 61.3 ps late against the other port registers (``acq_top:clocks:port_skew/*``). The estimate of the nets without wires is what the ECO repairs against, and the full new route has taken 20 to 30 ps from it before, so these figures are no promise of the routed result.

The own checks
--------------

Each ran in ``make signoff`` on lane-8 and top-8:

.. code-block:: none

   check-lane-floorplan-check   floorplan check: passed
   check-top-floorplan-check    floorplan check: passed
   check-scan-shift-lane        scan shift: 4 chains pass (146.5 s)
   check-scan-shift-top         scan shift: 36 chains pass (3,835.3 s)
   check-test-scan-stitch       scan stitching stopped on the damaged lane as expected
   check-test-scan-shift        shift simulation failed on the cut chains as expected
   check-flat-timing            exit 2: MISS flat_timing -296.8ps setup WNS in func at slow, TNS -11497.2 ps over 97 endpoints
                                        MISS flat_timing -66.2ps setup into lanes in func at slow, scan_in[6] to u_lane1/u_fifo_read/word[3]$_DFFE_PP_/SI
                                        MISS flat_timing -3.4ps hold WNS in func at fast, TNS -7.0 ps over 3 endpoints
                                        MISS flat_timing -3.4ps hold WNS in shift at fast, TNS -7.0 ps over 3 endpoints
                                        flat timing shift slow: PASS
   check-clock-tree             exit 2: MISS clock_tree 967.9ps core_clk insertion at slow, above 600 ps, at u_result_fifo/entry[12][5]$_DFFE_PP_/CLK
                                        MISS clock_tree 171.2ps core_clk skew at slow, above 100 ps
                                        MISS clock_tree 382.6ps to 391.8ps lane0_rclk to lane7_rclk insertion at slow, above 350 ps
                                        MISS clock_tree 667.1ps core_clk insertion at fast, above 600 ps
                                        MISS clock_tree 152.2ps core_clk skew at fast, above 100 ps
   check-gray-buses             gray_buses: PASS, at most 147.1 ps and 44.6 ps of skew at SS, 78.6 ps and 25.9 ps at FF
   check-checks                 vt share: passed, lane 13.15%, top 19.88%, overall 14.89% SLVT
                                xprop: passed, 30 outputs known in 8376 samples
                                shift hold proof and shift hold endpoints: passed
                                power ratio: passed, 4.52% (idle 10.866 mW against full load 240.241 mW, the top's own cells and 8 lanes)

``make signoff`` ended at 00:44 the next day with exit status 2: the top's sign-off failed and the flat timing and clock tree checks listed their misses; every other step passed.

The flat timing misses are those of sign-off, read across the lane copies: the same ``res_ready`` paths and the same three hold endpoints, and one scan input hop into ``u_lane1`` that the top's sign-off, timed on the lane's view, passes. Flat ``shift`` hold, which missed by 224.8 ps at SS on run top-5, passes.

Third pass of the top: the ECO of ``7d6efe2`` (run top-9)
=========================================================

The same build folder was resumed at commit ``47676ba`` with ``make signoff``. From ``e3f9cc9`` that commit changes among the flow files only ``flow/eco.tcl`` (``7d6efe2``: each hold round legalized, extracted and estimated again, setup repaired after it, BUFx2 chains at the endpoints left short), so make kept every stage of both levels up to the top's first detailed route (run top-8's) and ran the ECO, its new route, the final stage, the GDS, both sign-offs and the own checks. The lane's sign-off ran again beside the ECO with every figure of lane-8: ``SIGNOFF PASS acq_lane``. The top's stages, at 14 threads for the ECO and its route:

.. code-block:: none

   eco_func:   1,805 s  before: setup +5.5 ps, hold -56.1 ps; three hold rounds (-58.4, -47.3, -47.3 ps, total -1,102.6,
                        -414.5, -299.8 ps), then 1,274 BUFx2 at 1,045 endpoints: setup +10.3 ps, hold -29.3 ps on its own
                        timing, 23,094 cells changed, 42,871 nets to route again (the same figures as the session of 7d6efe2
                        on run top-8's database at four threads)
   eco_shift:    572 s  before: hold -37.0 ps; 316 BUFx2 at 290 endpoints, hold +0.9 ps; 527 cells changed
   eco route:  8,838 s  global route 198,998 nets, no overflow, 1,233,166 um, 0 clock nets found; detailed route
                        0 violations after 12 passes, 938,741 um, peak 33.0 GB
   final:        278 s  summary: setup wns -426.4 ps, tns -12,633.8 ps, hold wns -134.2 ps, 195,481 cells, slvt 19.5%
   gds:           38 s  final floorplan check passed

The routed top is far from what the ECO read before its route: setup -426.4 ps against +10.3 ps, and hold -134.2 ps over 1,597 endpoints against -29.3 ps.

Why hold broke
--------------

1,308 of the 1,597 hold misses at FF lie in ``u_result_fifo``, behind its 32 clock gates (``ICGx1``), which hang together on one net below the group buffer ``clock_group_north_3`` (BUFx16f, about 30 um west of them). On the routed top that net carries 36.9 fF of wire and 6.3 kOhm, and the gates' clock arrives 181.4 ps after the buffer's output at FF with 547 ps of slew at FF (sign-off reads 586.5 ps at SS and 641.5 ps at FF at the worst gate, u_result_fifo/_6631_, among 35 slew misses), so every register behind the gates is clocked over 100 ps late against the registers that feed it. The ECO's new route (``flow/eco_route.tcl``) loaded no constraints, so its global router found no clock nets (the first route found 2,431) and routed them as signals from M2 up; M2 and M3 have about twice the resistance per um of M4 and M5. A session that extracted the first route (``route.odb``, clock nets on the clock layers M4 to M7) reads 16.1 fF on the same net and 66.8 ps to the same gate at FF, and the ECO timed against those wires. Commit ``c8ff0f5`` makes the new route read the constraints, as the first route does. A global route of the ECO database with the constraints still estimates 162.7 ps on that net, so the flat net of 32 gates may need a tree of its own as well.

Why setup broke further
-----------------------

The worst path runs from ``res_ready`` into ``u_result_fifo/res_data[39]`` (-424.6 ps in sign-off). Its last stage, ``_6537_`` (AOI21x1), drives 20.8 fF with 231 ps of slew into the hold buffer ``hold39384``, followed by the func chain buffer ``eco_hold_func_29863602`` and the shift chain buffer ``eco_hold_shift_14165214``. The shift session timed only ``shift``, where that pin has 6.4 ns of setup slack, and put its buffer there although the pin had no func setup room. Commit ``c8ff0f5`` makes the func session write the func setup slack of every endpoint within 300 ps (4,160 endpoints on run top-9's ``eco_func`` database) and keeps the shift session's chains within it: on the same database the shift session then adds no buffer at ``res_data[39]`` and 312 buffers at 288 endpoints in all (577 s at four threads).

Sign-off of run top-9
---------------------

``signoff run --record signoff/acq_top.toml`` at ``47676ba`` (the longest check, routing, ended after 5,692 s; DRC on 539 of 2,695 windows):

.. code-block:: none

   OPEN  size         1 of 2 items passed
         fail cells: 1.3721e+05 cells (at most 48000), buffers and ties aside; 32000 planned [open: ...]
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 35 pins over; worst u_result_fifo/_6631_/CLK 0.5865 ns (at most 0.32), u_result_fifo/_6628_/CLK 0.5864 ns [open: ...]
         fail slew/func/TT: 32 pins over; worst u_result_fifo/_6631_/CLK 0.6044 ns (at most 0.32) [open: ...]
         fail slew/func/FF: 32 pins over; worst u_result_fifo/_6631_/CLK 0.6415 ns (at most 0.32) [open: ...]
         fail slew/shift/SS, TT, FF: the same pins [open: ...]
   FAIL  slack        37 of 46 items passed
         fail pending/removal/*: nothing fails under the pending row acq_top:slack:removal/*: remove the row
         fail setup/func/SS: -0.42457 ns (at least 0), res_ready to u_result_fifo/res_data[39]$_SDFFE_PN0P_/D; 114 of 47183 endpoints miss, by 12.48 ns in all [open: ...]
         fail setup/func/TT: -0.14163 ns (at least 0), the same path; 18 of 47183 endpoints miss, by 1.046 ns in all [open: ...]
         fail hold/func/SS: -0.065931 ns (at least 0), u_result_merger/push_word[12]$_DFF_P_/QN to u_result_fifo/entry[6][12]$_DFFE_PP_/D; 309 of 47130 endpoints miss [open: ...]
         fail hold/func/TT: -0.10545 ns (at least 0), u_column2/list_word[31]$_DFF_P_/QN to u_result_fifo/entry[16][31]$_DFFE_PP_/SI; 665 of 47130 endpoints miss [open: ...]
         fail hold/func/FF: -0.13424 ns (at least 0), u_result_merger/push_word[12]$_DFF_P_/QN to u_result_fifo/entry[6][12]$_DFFE_PP_/D; 1597 of 47130 endpoints miss, by 67.18 ns in all [open: ...]
         fail hold/shift/SS, TT, FF: the same figures [open: ...]
   FAIL  clocks       11 of 14 items passed
         fail pending/port_skew/*: nothing fails under the pending row acq_top:clocks:port_skew/*: remove the row
         fail slew/func/TT: 78.034 ps (at most 60), u_register_file/access_data[18]$_DFFE_PP_/CLK; 17 of 21586 pins over [open: ...]
         fail slew/shift/TT: the same pin; 17 of 21586 pins over [open: ...]
   SIGNOFF FAIL acq_top (not signed off): 25 passed; failed: slack, clocks; open: size, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them DRC, LVS, IR drop, routing, power (335.1 mW at TT on the workload run) and the bench. ``runs/acq_top_routed.png`` is this top's GDS (``flow/gds_image.py`` on ``final.gds``). Against run top-8, removal in ``shift`` passes (the shift session's chains put six buffers on ``core_rst_n`` into ``u_core_reset_sync``) and so does the port skew of ``pin_epoch``, whose routed clock moved within the 50 ps; the two rows that nothing fails under go. Setup, hold, slew and clock slew are worse, for the causes above; ``signoff/pending`` carries the top-9 figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-9
     - top-8
   * - setup slack, worst
     - -424.6 ps (``func``, SS), 114 endpoints
     - -275.4 ps, 84 endpoints
   * - hold slack, worst
     - -134.2 ps (FF, both modes), 1,597 endpoints
     - -3.4 ps, 3 endpoints
   * - cell area of the top's own cells
     - 23,634.9 um2
     - 23,351.8 um2
   * - wire length
     - 938,741 um
     - 901,495 um
   * - power, workload run at TT, with the lanes and SRAMs
     - 335.06 mW
     - 334.96 mW

Own checks of run top-9
-----------------------

Each ran in the same ``make signoff`` on lane-8 and top-9:

.. code-block:: none

   check-lane-floorplan-check   floorplan check: passed
   check-top-floorplan-check    floorplan check: passed
   check-scan-shift-lane        scan shift: 4 chains pass
   check-scan-shift-top         scan shift: 36 chains pass (3,309.3 s)
   check-test-scan-stitch       scan stitching stopped on the damaged lane as expected
   check-test-scan-shift        shift simulation failed on the cut chains as expected
   check-flat-timing            exit 2: MISS flat_timing -440.5ps setup WNS in func at slow, TNS -14157.9 ps over 123 endpoints
                                        MISS flat_timing -65.9ps hold WNS in func at slow, TNS -9447.4 ps over 309 endpoints
                                        MISS flat_timing -85.4ps setup into lanes in func at slow, scan_in[13] to u_lane3/u_unpack_deskew/line[21][2]$_DFF_P_/SI
                                        MISS flat_timing -134.2ps hold WNS in func at fast, TNS -67179.0 ps over 1597 endpoints
                                        MISS flat_timing -65.9ps hold WNS in shift at slow, TNS -9447.4 ps over 309 endpoints
                                        MISS flat_timing -134.2ps hold WNS in shift at fast, TNS -67179.1 ps over 1597 endpoints
   check-clock-tree             exit 2: MISS clock_tree 1082.2ps core_clk insertion at slow, above 600 ps, at u_result_fifo/entry[15][14]$_DFFE_PP_/CLK
                                        MISS clock_tree 292.2ps core_clk skew at slow, above 100 ps
                                        MISS clock_tree 382.6ps to 391.8ps lane0_rclk to lane7_rclk insertion at slow, above 350 ps
                                        MISS clock_tree 777.9ps core_clk insertion at fast, above 600 ps
                                        MISS clock_tree 269.1ps core_clk skew at fast, above 100 ps
   check-gray-buses             gray_buses: PASS, at most 147.1 ps and 44.6 ps of skew at SS, 78.6 ps and 25.9 ps at FF

The flat timing and clock tree misses are those of the result FIFO's clock gates and of ``res_ready`` above, read across the lane copies. The step ``check-checks`` ran after the top's sign-off:

.. code-block:: none

   check-checks                 vt share: passed, lane 13.15%, top 19.50%, overall 14.82% SLVT
                                xprop: passed, 30 outputs known in 8376 samples
                                shift hold proof and shift hold endpoints: passed
                                power ratio: passed, 4.54% (idle 10.905 mW against full load 240.334 mW, the top's own cells and 8 lanes)

``make signoff`` ended at 06:39 with exit status 2: the top's sign-off failed and the flat timing and clock tree checks listed their misses; every other step passed. The top's own cells drew 31.55 mW of the 335.06 mW on the workload run.
