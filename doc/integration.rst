=================
Integration notes
=================

Achernar-ACQ is delivered as one hard macro, ``acq_top``, which contains eight copies of the hardened partition ``acq_lane`` and sixteen SRAMs. The chip sees only the top's ports, listed in the interface document.

Placement and pins
==================

The macro's south edge faces the eight serial PHYs. Lane i's recovered clock, reset, valid, data and scan pins sit under partition i, so each PHY should be placed below its lane. ``core_clk``, ``scan_clk``, ``core_rst_n`` and ``epoch_strobe`` enter on the west edge. Results, APB and the test controls are on the north edge. The macro routes on M1 to M7 and is supplied from its M7 straps.

Clocks and constraints
======================

``core_clk`` must come from the station synthesizer at 1.0 GHz. Each ``lane<i>_rclk`` is the PHY's recovered clock at a quarter of the core rate, with any phase. ``apb_pclk`` runs at 100 MHz with any phase. ``scan_clk`` is used only in test mode.

The constraints for both modes are in ``constraints/acq_top/func.sdc`` and ``constraints/acq_top/shift.sdc``. The chip's budgets must match their port delays: 1.8 ns on lane data against its own clock pin, 550 ps on ``epoch_strobe``, 450 ps on ``res_ready``, 500 ps on the results and 4.0 ns on APB. ``epoch_strobe`` crosses the die and is timed as a synchronous input to ``core_clk``. It must be a one-cycle pulse.

Resets
======

``core_rst_n``, ``apb_presetn`` and each ``lane<i>_rst_n`` are asynchronous, active low, and synchronized inside. Each may be asserted alone. After ``core_rst_n`` rises, APB accesses keep completing with ``apb_pslverr`` for a few ``apb_pclk`` cycles, as the interface document states, so the host should poll ``ID`` until it reads without an error.

Bring-up sequence
=================

1. Release the resets and poll ``ID``.
2. Write each lane's carrier, code and Gold-code settings while the lane is off, then ``WINDOW``, ``DUMP_SHIFT``, ``MAG_SHIFT`` and ``EPOCHS``.
3. Set the lanes' bits in ``LANE_ENABLE``. Each lane starts reading once its buffer holds eight words and joins at the next epoch.
4. After an epoch, read each lane's ``STATUS`` and compute the lane's alignment from the fill level and read phase. Write ``DESKEW`` so that every lane takes same-epoch samples in the same cycle.
5. Write ``CONTROL.start``. The survey begins at the next epoch, and its result words arrive on the result stream after its last epoch.

A lane whose buffer restarts, after an error or after being turned off, may come back one word away from its calibrated alignment. Repeat step 4 before the next survey whenever ``LANE_FLAGS`` shows an error or a lane has been off.

Hand-off views
==============

``make`` builds the views of both levels under ``build/``: the GDS, the LEF abstract, Liberty at each corner, the final netlist, SPEF and the SDC of each mode. Generated views are not kept in the repository, and are rebuilt from it.
