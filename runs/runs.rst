====
Runs
====

Every implementation run at 1.0 GHz, newest last. Slack is at SS with 5% OCV and the specified uncertainty. Up to detailed placement the clocks are ideal and the parasitics estimated from placement (``estimate_parasitics -placement``), so hold there is for reference only. After the clock tree, clocks are propagated, and after routing the figures are ``signoff``'s, on extracted parasitics at every corner. Area is the standard-cell area of the level's own cells, and cells count its logic cells without taps or filler.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - lane-1
     - ``acq_lane``
     - ``481e28c``
     - floorplan
     -
     -
     -
     -
     -
     - 97,831
     - 12,102
     - `lane_synthesis.rst <lane_synthesis.rst>`_
   * - lane-2
     - ``acq_lane``
     - ``b8307bb``
     - detailed placement
     - +154.1
     - 0.0
     - -11.7
     - not routed
     - not routed
     - 54,311
     - 8,240
     - `lane_synthesis.rst <lane_synthesis.rst>`_
   * - top-1
     - ``acq_top``
     - RTL of ``b8307bb``, top scripts before ``8905ea9``, lane views of lane-2
     - global placement
     - -1.6
     - -2.0
     - -19.1
     - not routed
     - not routed
     - 142,135
     - 19,400
     - `top_placement.rst <top_placement.rst>`_
   * - top-1
     - ``acq_top``
     - same
     - detailed placement
     - -10.9
     - -25.6
     - -19.3
     - not routed
     - not routed
     - 142,135
     - 19,400
     - `top_placement.rst <top_placement.rst>`_

   * - top-2
     - ``acq_top``
     - ``61bebcc``, no rows in the channels between partitions
     - detailed placement
     - -1.1
     - -1.1
     - -19.2
     - not routed
     - not routed
     - 142,187
     - 19,400
     - `top_placement.rst <top_placement.rst>`_

   * - lane-3
     - ``acq_lane``
     - RTL of ``dd4b0ba``, flow of ``f1bc301``
     - GDS, full sign-off at ``27f2475``
     - +127.3
     - 0.0
     - +3.6
     - 0
     - 0
     - 62,632
     - 8,910
     - `lane_routing.rst <lane_routing.rst>`_
   * - top-3
     - ``acq_top``
     - ``7d66726``, lane views of lane-3
     - clock tree, no hold repair
     - -798.4
     - -6,146.3
     - -462.7
     - not routed
     - not routed
     - 146,348
     -
     - `top_routing.rst <top_routing.rst>`_
   * - top-3
     - ``acq_top``
     - same
     - global route
     - -151.8
     - -3,409.9
     - -493.7
     - 0
     - not routed
     - 146,503
     -
     - `top_routing.rst <top_routing.rst>`_
   * - lane-4
     - ``acq_lane``
     - flow of ``8dd4858``, placement of lane-3
     - sign-off
     - +128.0
     - 0.0
     - +4.1
     - 0
     - 0
     - 62,626
     - 8,910
     - `lane_routing.rst <lane_routing.rst>`_
   * - top-4
     - ``acq_top``
     - clock tree of ``ada479e``, placement and stitch of top-3, lane views of lane-4
     - clock tree
     - -778.9
     - -964.9
     - -99.7
     - not routed
     - not routed
     - 163,691
     -
     - `top_routing.rst <top_routing.rst>`_
   * - top-4
     - ``acq_top``
     - same
     - global route
     - -110.9
     - -331.9
     - -89.7
     - 0
     - not routed
     - 164,872
     -
     - `top_routing.rst <top_routing.rst>`_
   * - top-4
     - ``acq_top``
     - same
     - GDS (final stage, pin loads only)
     - +87.0
     - 0.0
     - -159.7
     - 0
     - 0 markers
     - 164,872
     -
     - `top_routing.rst <top_routing.rst>`_
   * - top-4
     - ``acq_top``
     - same, signed off at ``67fb002``
     - sign-off, FAIL
     - +17.8
     - 0.0
     - -260.1
     - 0
     - pass
     - 164,872
     - 21,391
     - `top_routing.rst <top_routing.rst>`_
   * - top-5
     - ``acq_top``
     - ECO stage on the routed top-4
     - ECO repair, routed wires and placement estimate; new route unfinished
     - +3.5
     -
     - +10.0
     - 0 (global)
     - not routed
     - 172,943
     -
     - `top_routing.rst <top_routing.rst>`_
   * - top-5
     - ``acq_top``
     - same, timing groups signed off at ``51866a5``
     - GDS after the ECO's full new route; sign-off timing groups, FAIL
     - -6.9
     - -50.1
     - -207.2
     - 0
     - 0 (router)
     - 172,943
     -
     - `top_routing.rst <top_routing.rst>`_
   * - lane-5
     - ``acq_lane``
     - ``make signoff`` from a clean checkout of ``51866a5``, resumed at ``44ab15a``
     - sign-off, FAIL
     - +154.3
     - 0.0
     - -1.2
     - 0
     - pass
     - 62,633
     - 8,920
     - `make_signoff.rst <make_signoff.rst>`_
   * - top-6
     - ``acq_top``
     - same run, on the lane-5 views, ECO and after at ``44ab15a``
     - GDS; sign-off cut off after 51 minutes, when the machine was shut down
     - +87.5 (final stage, flow's own report)
     -
     - -182.2 (final stage, flow's own report); -78.1 before and +10.0 after the ECO's ``func`` repair
     - 0
     - 0 (router)
     - 171,532
     -
     - `make_signoff.rst <make_signoff.rst>`_
   * - lane-6
     - ``acq_lane``
     - ``b804b5e``, main build
     - sign-off (not recorded), FAIL
     - +122.9
     - 0.0
     - +18.8
     - 0
     - pass
     - 68,623
     - 9,357
     - `lane_routing.rst <lane_routing.rst>`_
   * - lane-7
     - ``acq_lane``
     - ``9d03322``, main build
     - sign-off (not recorded), FAIL on the pending row and the record only
     - +122.2
     - 0.0
     - +18.8
     - 0
     - pass
     - 68,623
     - 9,357
     - `lane_routing.rst <lane_routing.rst>`_
   * - lane-8
     - ``acq_lane``
     - ``make signoff`` from a clean checkout of ``2d9052c``; signed off again at ``dfb2129``
     - sign-off, PASS (at ``dfb2129``)
     - +122.2
     - 0.0
     - +18.8
     - 0
     - pass
     - 68,623
     - 9,357
     - `make_signoff.rst <make_signoff.rst>`_
   * - top-8
     - ``acq_top``
     - same run, on the lane-8 views; ECO and later at ``e3f9cc9``
     - sign-off, FAIL (setup, hold, removal, clock slew and port skew, two slew pins, size)
     - -275.4
     - -9,264
     - -3.4
     - 0
     - pass (539 windows)
     - 191,605
     - 23,352
     - `make_signoff.rst <make_signoff.rst>`_
   * - top-9
     - ``acq_top``
     - top-8's first route on the lane-8 views; ECO and later at ``47676ba``
     - sign-off, FAIL (setup, hold, clock slew, slew pins, size)
     - -424.6
     - -12,480
     - -134.2
     - 0
     - pass (539 windows)
     - 195,481
     - 23,635
     - `make_signoff.rst <make_signoff.rst>`_
   * - lane-9
     - ``acq_lane``
     - ``9c66112``, signed off at ``90bd53c``
     - sign-off, PASS
     - +67.1
     - 0.0
     - +13.8
     - 0
     - pass
     - 64,942
     - 9,100
     - `lane_routing.rst <lane_routing.rst>`_
   * - lane-10
     - ``acq_lane``
     - ``c8d330b`` (RTL of ``8bc451d``)
     - sign-off, FAIL at ``port_buffers`` alone
     - +62.1
     - 0.0
     - +14.4
     - 0
     - pass
     - 65,353
     - 9,140
     - `lane_routing.rst <lane_routing.rst>`_
   * - lane-11
     - ``acq_lane``
     - ``109f722``, signed off at ``d8b8289``
     - sign-off, PASS
     - +55.7
     - 0.0
     - +14.4
     - 0
     - pass
     - 64,890
     - 9,089
     - `lane_routing.rst <lane_routing.rst>`_
   * - lane-12
     - ``acq_lane``
     - ``327f500``
     - sign-off, FAIL at clock slew alone
     - +63.9
     - 0.0
     - +12.4
     - 0
     - pass
     - 65,086
     - 9,102
     - `lane_routing.rst <lane_routing.rst>`_
   * - lane-13
     - ``acq_lane``
     - ``b3e40f3``
     - sign-off, PASS
     - +62.4
     - 0.0
     - +12.4
     - 0
     - pass
     - 65,095
     - 9,107
     - `lane_routing.rst <lane_routing.rst>`_
   * - top-10
     - ``acq_top``
     - ``38f2221`` (RTL of ``8bc451d``)
     - global route
     - -136.0
     - -145.6
     - -53.3
     - 0
     -
     - 71,449
     -
     - `top_closure.rst <top_closure.rst>`_
   * - top-11
     - ``acq_top``
     - ``3dc946d``
     - global route; detailed route stopped after three passes (17,441 violations)
     - -1.5
     - -1.5
     - -65.2
     - 0
     -
     - 69,867
     -
     - `top_closure.rst <top_closure.rst>`_
   * - top-12
     - ``acq_top``
     - ``54a45d2``, ECO at ``800c7a1`` (RTL of ``8bc451d``)
     - ECO and its detailed route (0 violations); sign-off's timing groups only
     - -60.6
     - -204.0
     - -0.7
     - 0
     - not run
     - 65,735
     -
     - `top_closure.rst <top_closure.rst>`_
   * - top-13
     - ``acq_top``
     - ``327f500`` to route, ECO and final at ``a603400`` (lane-13's views from the ECO on)
     - ECO and its detailed route (0 violations); full sign-off at ``82be713``: FAIL (gatesim, rtl, power, ir, drc, lvs wells, levels; slack and clocks open)
     - -28.4 (res_valid -30.6)
     - -80.1
     - +4.4
     - 0
     - 52 (M6.W.3 and M7.W.3, 539 of 2,695 windows)
     - 68,509
     -
     - `top_closure.rst <top_closure.rst>`_
   * - top-14
     - ``acq_top``
     - ``ca8644c`` to route, ECO at ``549ffb2`` (RTL of ``b61b981``, lane-13's views)
     - ECO and its detailed route (0 violations); full sign-off: FAIL (slack, electrical, clocks; lvs wells open; gatesim, rtl, power, ir and drc failed only on stale pending rows)
     - -61.7 (res_valid -32.7)
     - -133.5
     - -29.9
     - 0
     - 0 (539 of 2,695 windows)
     - 73,989
     - 10,056
     - `top_closure.rst <top_closure.rst>`_

Run lane-13's die is 81.7 x 201.2 um (16,434 um2), with no SLVT cell: the lane maps to RVT and takes LVT where timing needs it (`lane_routing.rst <lane_routing.rst>`_). The top's SLVT share is in the README's table with its run. The first synthesis of both levels, by unit, is in `sizing.rst <sizing.rst>`_.

Bench runs
==========

Bench runs by ``signoff run`` on the RTL, with Verilator. Times are each run alone on a quiet machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Result
   * - ``workload``
     - 8.1
     - pass, ``FIGURE lane_bins_per_epoch 1280``
   * - ``idle``
     - 0.4
     - pass
   * - ``registers``
     - 0.4
     - pass
   * - ``resets``
     - 4.0
     - pass
   * - ``lanes``
     - 6.9
     - pass
   * - ``deskew``
     - 4.6
     - pass
   * - ``cases``
     - 18.2
     - pass
   * - all
     - 42.6
     - pass at both levels

Mutants (``--only lock,design,bench,mutants``): at commit ``b61b981`` the top caught 29 of 30 over all modules and 18 of 20 in control logic, and in run lane-13 (``b3e40f3``) the lane caught 30 of 30 and 18 of 20. The records of the surviving mutants are in `mutants.rst <mutants.rst>`_.
