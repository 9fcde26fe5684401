=================
Integration notes
=================

Achernar-ACQ is delivered as one hard macro, ``acq_top``, which contains eight copies of the hardened partition ``acq_lane`` and sixteen SRAMs. The chip sees only the top's ports, which the interface document lists with their functions.

Every figure below names the run that measured it, as recorded in ``runs/``. The RTL is frozen at commit ``b61b981``; the lane's RTL is that of ``327f500``, on which the lane is signed off (run lane-13). The top is laid out on ``b61b981`` with the lanes of lane-13 (run top-14, ECO at ``549ffb2``); it is not signed off. Where a top figure below names run top-9, it is the last sign-off of the top, on the RTL before the revision with the lanes of run lane-8, and where a lane figure names run lane-9, it is of the lane RTL before the alignment fix and the same floorplan. The open items at the end say what is not yet met or not yet measured.

Outline and placement
=====================

The macro is a rectangle of 761.51 x 348.84 um (265,644 um2, runs top-13 and top-14) against the goal of 270,000 um2. The floorplan script derives the outline from the lane's size: the width is eight lane pitches and one channel, and the height holds a 10.8 um band at the south edge, the lanes, a 12 um channel, the SRAM columns and a 40 um band at the north edge, with a 1.08 um core margin all round.

The lane copies ``u_lane0`` to ``u_lane7`` sit in one row along the south edge, from west to east, all in orientation R0. The pitch is the lane's width plus a 12 um channel, and the channels hold no rows. Run lane-13's outline is 81.702 x 201.150 um, which gives a pitch of 93.69 um. Above each lane, past a 12 um channel, stand its two SRAMs: the ring SRAM (``fakeram_256x128``) mirrored (MY) at the column's west side with its pins facing east, and the accumulation SRAM (``fakeram7_256x256``) in R0 at the east side with its pins facing west. The north band holds the shared back end, the result merger and FIFO, the registers and the APB slave.

Each lane copy faces its serial PHY, so PHY i should be placed below partition i, close to its pins.

Pins
====

The macro has 507 signal pins, placed by ``place_pins`` on M4 along the west edge and on M5 along the north and south edges. No pin is on the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``core_clk`` and ``scan_clk`` within 3 um of the channel's height above the lanes, where the core clock trunk runs east; ``core_rst_n`` and ``epoch_strobe``
   * - south
     - M5
     - ``lane<i>_rclk``, ``lane<i>_rst_n``, ``lane<i>_valid``, ``lane<i>_data[31:0]``, ``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]``, each group within the span of partition i
   * - north
     - M5
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``, every ``apb_*`` pin, ``test_mode``, ``scan_en``, ``scan_in[35:32]`` and ``scan_out[35:32]``

The exact pin shapes are in the hand-off LEF (``build/handoff/acq_top/acq_top.lef``).

Power grid
==========

The macro has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins are the M7 straps, and the chip's grid must connect to every one of them from M8.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - rails of the standard cells
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps; the SRAMs' M4 supply bars are joined to them
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - supply pins: VDD and VSS straps in pairs 0.5 um apart over the whole core

Inside each lane copy the grid ends on M6, and the top's M7 straps cross the lanes and join their M6 straps with vias at a 78 nm cut pitch. The macro uses no layer above M7, and the hand-off LEF gives the straps' exact shapes.

The static IR-drop limit of 3% per rail is shared as 2.0% inside the partition and 1.0% in the top, since the drops add. ``signoff`` measures each level's drop with the level fed at its supply pins on their highest layer, at the workload's power: run lane-8 read 0.24% on VSS and 0.21% on VDD, and run top-9 passed its 1.0% limit (the figure was not recorded). The SRAMs are counted at 2.5 mW (``fakeram_256x128``) and 4 mW (``fakeram7_256x256``) each. The chip's own drop down to the M7 straps is not part of these budgets.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
     - Reaches
   * - ``core_clk``
     - west
     - 1.0 ns
     - reference, from the station synthesizer
     - the top's logic and every lane, through the test mux with ``scan_clk`` at the root
   * - ``lane<i>_rclk``
     - south, under partition i
     - 4.0 ns
     - asynchronous, the PHY's recovered clock with any phase
     - lane i's buffer write side, through the test mux beside the pin
   * - ``apb_pclk``
     - north
     - 10 ns
     - asynchronous
     - the APB slave, through its test mux
   * - ``scan_clk``
     - west
     - 10 ns
     - test only
     - every register in ``shift``

The insertion of ``core_clk`` from its pin to every register of both levels must stay within 600 ps, with 100 ps of skew, and each ``lane<i>_rclk`` within 350 ps and 80 ps. ``make clock-tree`` measures them on the flat netlists of both levels. On run top-9 with the lanes of lane-8, ``core_clk`` reached its latest register at 1,082.2 ps at SS (777.9 ps at FF) with 292.2 ps of skew (269.1 ps at FF), and the recovered clocks at 382.6 to 391.8 ps at SS. These figures are of the clock tree built for the eight back ends before the revision. The budget gives 320 ps from the ``core_clk`` pin to every lane's clock pin, 230 ps inside the lane and 50 ps of margin. Run lane-13 reaches its core registers 203.2 to 236.8 ps after the lane's ``core_clk`` pin at SS (130.2 to 161.6 ps at FF) and its ``lane_rclk`` registers 162.5 to 181.3 ps after the lane's ``lane_rclk`` pin (96.7 to 109.4 ps at FF). The chip's clock tree must treat the macro's clock pins as sinks with these insertions.

The macro is timed in two modes, set by ``test_mode`` and ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all functional clocks, resets synchronized in their domains
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every register, both clock pins of every lane included, and every synchronized reset following its pin

The constraints of both modes are written by the timing tool from the routed database and the sign-off's parasitics into the hand-off (``acq_top_func.sdc`` and ``acq_top_shift.sdc``). They name every object themselves and need no script of the project. Times are in ps and capacitances in fF, the units of the kit's Liberty, and the files do not state them.

Resets
======

``core_rst_n``, ``apb_presetn`` and each ``lane<i>_rst_n`` are active low and asynchronous at the pins. Each is synchronized in its own domain, and each may be asserted alone. A reset pin's path to its synchronizer is bounded to 1.0 ns, and its release is timed at the synchronizer, so the chip needs no timing relation between a reset pin and any clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it
     - After its release
   * - ``core_rst_n``
     - clears the core state of the top and every lane, and every lane's calibration
     - APB accesses complete with ``apb_pslverr`` until the APB side has seen the release, up to six ``apb_pclk`` cycles and two ``core_clk`` cycles after it
   * - ``lane<i>_rst_n``
     - clears lane i's write pointer and sets its count-lost bit
     - the lane is uncalibrated, rejoins centred at the first epoch after its buffer refills, and must be calibrated again
   * - ``apb_presetn``
     - drops a request in flight
     - register contents are kept

Every register but the reset synchronizers has a synchronous reset, which acts at the clock edges while the synchronized reset is held, so each domain's clock must run when its reset is released. After power-up the chip should:

1. Release ``core_rst_n``, ``apb_presetn`` and every ``lane<i>_rst_n`` with their clocks running, then poll ``ID`` until it reads without an error.
2. Write each lane's carrier, code and Gold-code settings while the lane is off, then ``WINDOW``, ``DUMP_SHIFT``, ``MAG_SHIFT`` and ``EPOCHS``.
3. Set the lanes' bits in ``LANE_ENABLE``. Each lane starts its buffer and joins at the next epoch.
4. After an epoch, read each lane's ``STATUS``, compute the lane's alignment from its fill level and read phase, and write ``DESKEW``. The write calibrates the lane, which clears its ``uncalibrated`` bit.
5. Write ``CONTROL.start``. The survey begins at the next epoch, and its result words arrive on the result stream after its last epoch.

A calibrated lane that is turned off and on, or restarted after a buffer error, returns to its calibrated alignment as long as its recovered clock has wandered less than the restart tolerance of the specification's Calibration section. Otherwise, and after a core or write-side reset, it reports ``uncalibrated`` and takes part in no survey until step 4 is repeated for it.

Port budgets
============

The hand-off constraints set these budgets. Unless stated, a budget counts from the mean clock arrival at the registers behind the port. The constraints give that arrival as a reference pin, the register clock pin nearest the mean at every corner. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget
   * - ``lane<i>_valid``, ``lane<i>_data[31:0]``
     - ``func``
     - ``lane<i>_rclk``
     - input delay 1.8 ns, counted from the ``lane<i>_rclk`` pin
   * - ``epoch_strobe``
     - ``func``
     - ``core_clk``
     - input delay 550 ps; a one-cycle pulse
   * - ``res_ready``
     - ``func``
     - ``core_clk``
     - input delay 450 ps
   * - ``res_valid``, ``res_data[63:0]``
     - ``func``
     - ``core_clk``
     - output delay 500 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``func``
     - ``apb_pclk``
     - input delay 4.0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``func``
     - ``apb_pclk``
     - output delay 4.0 ns
   * - ``core_rst_n``, ``apb_presetn``, ``lane<i>_rst_n``
     - ``func``
     - none
     - 1.0 ns to the synchronizer, no hold check
   * - ``scan_in[4i]``, ``scan_out[4i]`` (i from 0 to 7)
     - ``func``
     - ``lane<i>_rclk``
     - 1.8 ns
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``func``
     - ``apb_pclk``
     - 4.0 ns
   * - other ``scan_in``, ``scan_out``
     - ``func``
     - ``core_clk``
     - 500 ps
   * - every input and output
     - ``shift``
     - ``scan_clk``
     - 2.5 ns

Setup uncertainty is 30 ps on ``core_clk``, 100 ps on each recovered clock and 250 ps on ``apb_pclk`` and ``scan_clk``. Hold uncertainty is 10 ps on every clock.

Scan
====

The macro has 36 scan chains at its pins: four in each lane copy, on ``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` at the south edge under partition i, and four of the top's own on ``scan_in[35:32]`` and ``scan_out[35:32]`` at the north edge. They shift at 100 MHz on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1. Each chain stays on one clock branch, so no chain needs a lockup latch and none has one: chain 4i runs on lane i's ``lane_rclk`` branch and chains 4i + 1 to 4i + 3 on its core branch, chains 32 to 34 on the top's core branch and chain 35 on the APB branch. No chain ends on a synchronizer's first stage. The kit's scan flip-flops have an inverting output, so a chain with an odd number of flip-flops returns its input inverted.

Run lane-4 stitched 585 flip-flops into the lane's ``lane_rclk`` chain and 3,117, 3,116 and 3,116 into its core chains, and run lane-9 has the same 9,934 scan flip-flops. The two reset synchronizer stages of the write side have no scan twin and stay out of the chains. The lengths of the top's own chains on the revised RTL are not yet known: run top-9, with eight back ends, had 21,582 scan flip-flops of its own. Each build lists its chains, flop by flop, in ``build/LEVEL/scan_chains.txt``. ``make scan-shift-lane scan-shift-top`` shifts through every chain in a gate-level simulation, and all 36 passed on run top-9.

SRAM clock lead
===============

The SRAMs' inputs need about 50 ps of hold, 55 ps with the derate of their typical-only timing model. Each column's SRAM clock pins are therefore hung on a buffer of the column's tree about 60 ps ahead of the column's port registers (``flow/acq_top/clock_tree.tcl``). The lead is internal to the macro and needs nothing from the chip. On the revised top it has not yet been measured.

Hand-off views
==============

``make handoff`` writes every view of both levels into ``build/handoff/`` from the routed databases and the sign-off run of the same build: the GDS, the final Verilog netlist without and with the physical-only cells (fill and taps), the constraints of ``func`` and ``shift``, the LEF abstract, Liberty at SS, TT and FF, the SPEF of each corner as the sign-off extracted it, and the reports on the Gray pointer buses, the clock trees, idle and full-load power and the timing of each level. Run names and commits are given on its command line, and every report and ``build/handoff/MANIFEST`` name them. The manifest lists each file with its size and SHA-256.

The constraints, LEF, Liberty, reports and manifest are kept in the repository under ``handoff/``. Netlists, GDS and SPEF are not, so the manifest gives their checksums, and ``make handoff`` rebuilds them from the same build. The kit has one extraction rule set, so the three SPEF files of a level carry the same parasitics. The top's Liberty is a timing model of its ports written with the lanes' views of the same corner, so paths inside the lanes are timed by those views. Both levels' views leave ``test_mode`` and ``scan_en`` free, so one view carries the arcs of both modes, and give the reset pins' checks as recovery and removal. The lane's part of the hand-off has run on the lane rebuilt from commit ``c8d330b``. The top's part has not yet run, because no routed top of the revised RTL exists.

Open items
==========

Each miss below stands in ``signoff/pending`` with its figure and cause.

- The top is not signed off. The full sign-off of run top-14 (``549ffb2``) fails on timing alone: setup -61.7 ps at five endpoints in the register file's read path and -32.7 ps at ``res_valid`` against its 500 ps output budget (func, SS), hold -29.9 ps at FF (170 endpoints in func, 172 in shift) and -17.6 ps at TT in the result FIFO's scan paths, removal -4.6 ps at two lane reset endpoints in shift at FF, one pin 0.5 ps over the 320 ps slew limit, clock slew at TT of 95.2 ps at 45 pins, and the core clock's port skew of 70.5 ps at one register (``runs/top_closure.rst``). Gate-level simulation, rtl, power, drop and drc pass on it; lvs fails only its wells item, which counts the lanes' n-wells without their taps. The outline and pins above are those of run top-14, and the power figures those of run top-9 unless named otherwise.
- The clock budget: the lane's core tree reaches its registers at 203.2 to 236.8 ps at SS against its 230 ps share (lane-13), and on run top-14 the core clock reaches its registers at up to 818.2 ps with 255.1 ps of skew at SS (195.8 ps of skew at FF), against 600 ps and 100 ps; the trunk takes about 400 ps of it. Each ``lane<i>_rclk`` reaches its registers at 167.4 to 241.2 ps at SS (met).
- The top's ECO routes every signal net again in detail, which takes about as long as the first route.
- Flat timing across both levels on run top-14 misses setup by 61.7 ps at SS in func (the register file's read path) and hold by 29.9 ps at FF in both modes, and lists 4,776 register pins with more than one clock in func.
- The idle-to-full power ratio on run top-14 with lane-13 is 3.48% (idle 7.260 mW against 208.835 mW of standard-cell power at TT, the top's own cells and eight lanes), against at most 15%. The Gray pointer buses meet their limits on run top-14, with at most 296.8 ps of delay and 143.7 ps of skew at SS.
