====
Runs
====

Every implementation run at 1.0 GHz, newest last. Slack is at SS with 5% OCV and the specified uncertainty, with ideal clocks and placement parasitics (``estimate_parasitics -placement``). Hold at this stage is before any clock tree and is shown for reference only. Routing has not been run, so there is no overflow or DRC count yet. Area is the standard-cell area of the level's own cells, and cells count its logic cells without taps.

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

The lane's placed outline is 81.8 x 201.2 um at 52.2% utilization, with 16.4% SLVT instances. The top's own cells are 26.6% SLVT, and its design area of 184,529 um2 (70% of the core) includes the partitions and SRAMs, so its own cells take about 19,400 um2. The first synthesis of both levels, by unit, is in `sizing.rst <sizing.rst>`_.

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

Mutants (``--only lock,design,bench,mutants``, commit ``192a59b``): the top caught 30 of 30 over all modules and 15 of 20 in control logic, and the lane 30 of 30 and 18 of 20. The records of the surviving mutants are in `mutants.rst <mutants.rst>`_.
