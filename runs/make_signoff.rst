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

``make signoff`` was started again from a clean checkout of commit ``2d9052c`` with an empty build folder. That commit carries the fixes of the top's flow since this run (``signoff/pending`` names each) and runs the top's detailed route and ECO at 14 threads, since nothing else runs beside them. Its record follows here once it has run.
