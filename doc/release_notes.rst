=============
Release notes
=============

Release 1.0
===========

Release 1.0 of Achernar-ACQ is the hard macro ``acq_top`` with its eight copies of the partition ``acq_lane`` and sixteen SRAMs, in ASAP7 at a 1.0 GHz core clock, on the RTL frozen at commit ``b61b981``. It is made from one ``make signoff`` run of both levels from a clean checkout: ``make handoff`` writes its views and reports, and ``make release`` runs ``signoff run --release`` on both levels of the same build and records the verdicts in ``handoff/reports/release.rst``. The release is complete when both levels give ``SIGNOFF PASS`` there.

That run has not yet been made. The last recorded sign-off of each level is:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit
     - Verdict
     - RTL
   * - ``acq_lane``
     - lane-13
     - ``b3e40f3``
     - ``SIGNOFF PASS``
     - the frozen RTL of ``b61b981``
   * - ``acq_top``
     - top-9
     - ``47676ba``
     - ``SIGNOFF FAIL`` (setup, hold, slew, clock slew; cell count open)
     - before the revision, with eight back ends

``make release`` has not been run, and no file of the release is yet kept under ``handoff/``.

Contents
========

For each level, ``make handoff`` writes these files into ``build/handoff/LEVEL/`` and lists every one in ``build/handoff/MANIFEST`` with its size, SHA-256, run and commit:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in the repository
   * - layout
     - ``LEVEL.gds.gz``
     - no
   * - netlist without physical-only cells
     - ``LEVEL.v.gz``
     - no
   * - netlist with fill and tap cells
     - ``LEVEL_physical.v.gz``
     - no
   * - constraints of each mode, written by the timing tool
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - yes
   * - abstract
     - ``LEVEL.lef``
     - yes
   * - timing views at SS, TT and FF
     - ``LEVEL_SS.lib.gz``, ``LEVEL_TT.lib.gz``, ``LEVEL_FF.lib.gz``
     - yes
   * - parasitics of each corner, from the sign-off's extraction
     - ``LEVEL_SS.spef.gz``, ``LEVEL_TT.spef.gz``, ``LEVEL_FF.spef.gz``
     - no

The reports in ``build/handoff/reports/`` are kept as well: the delay and skew of the 16 Gray pointer buses at SS and FF (``gray_buses.rst``), the insertion and skew of ``core_clk`` across both levels and of each recovered clock (``clock_trees.rst``), idle and full-load power with their ratio (``power.rst``), the worst setup and hold slack of each level in each mode and corner (``timing_acq_lane.rst``, ``timing_acq_top.rst``), and the release verdict (``release.rst``). The specification excludes netlists, GDS and SPEF from the repository, so the manifest gives their checksums and ``make handoff`` rebuilds them from the build of the release run. The documents are the specification, the interface, the design review and the integration notes in ``doc/``.

Compressed files are written with ``gzip -n``, the constraints without a time stamp, and the reports and manifest hold no time, so a second ``make handoff`` on the same build is meant to give the same checksums. On the lane rebuilt from commit ``c8d330b``, which is not yet a recorded run, the lane's part ran twice and gave the same twelve files. The top's part has not run, because no routed top exists, so whether its LEF and Liberty repeat has not been seen.

Closed
======

- The specification, the interface, the design review (R1 to R23) and the bit-exact reference model.
- The RTL of both levels, frozen at ``b61b981`` (the lane's unchanged since ``327f500``): the bench's twelve runs pass at both levels with 100% of lines and branches reached, and the throughput figure is 1,280 bins per epoch against the goal of 1,280.
- Mutants: 29 of 30 and 18 of 20 in control logic caught at the top (commit ``b61b981``), 30 of 30 and 18 of 20 in the lane (run lane-13).
- The lane's flow and its sign-off on the frozen RTL (run lane-13): setup +62.4 ps, hold +12.4 ps, clock slew 45.2 ps at TT, 16,434 um2 against the 16,700 um2 goal, no SLVT cell, its rclk tree at 162.5 to 181.3 ps at SS.
- The Gray pointer buses meet their limits on run top-14 with the lanes of lane-13 (at most 296.8 ps of delay and 143.7 ps of skew at SS).
- The top's layout of the frozen RTL (run top-14, ECO at ``549ffb2``): gate-level simulation on the synthesized and final netlists (24 runs), rtl, equiv, power, drop, drc and routing pass in its full sign-off, and the idle-to-full power ratio is 3.48% against at most 15%.

Open
====

Each miss stands in ``signoff/pending`` with its figure and cause.

- A ``make signoff`` of the frozen RTL at both levels, and the top's sign-off. The full sign-off of run top-14 fails setup (-61.7 ps in the register file's read path, -32.7 ps at ``res_valid``), hold (-29.9 ps at FF and -17.6 ps at TT in the result FIFO's scan paths), removal at two lane reset endpoints in shift (-4.6 ps), one slew pin (320.5 ps against 320 ps), clock slew at TT (95.2 ps at 45 pins) and the port skew at one register (70.5 ps); its lvs wells item is a fault of the check at the top.
- Flat timing across both levels (setup -61.7 ps at SS, hold -29.9 ps at FF on run top-14).
- The clock budget: ``core_clk`` up to 818.2 ps with 255.1 ps of skew across both levels at SS on run top-14 (against 600 ps and 100 ps), and the lane's core tree at 236.8 ps against its 230 ps share (lane-13).
- The files of the release and the figures of its reports, which come from the release run.
