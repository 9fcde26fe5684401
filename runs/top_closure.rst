=========================================
Top: closure of the revised RTL, by class
=========================================

The revised top (one shared back end, a 12-slot ring in each column, the result output stage) is built on the floorplan of ``flow/acq_top/floorplan.tcl``: eight partitions in a row at the south edge, each column's SRAM pair above its partition, and the shared back end, merger, registers and result FIFO in the north band. Each class below gives its cause, its fix, a few report lines and a before-and-after table. A trial is a session of one stage (``make session``) on a copy of a stage's database at the commit named, not a recorded run; a run is ``make`` from its stage keys.

Trials of the clock tree stage before run top-10 took the lane's views from the global route of run lane-10 (written by ``flow/abstract.tcl`` with ``estimate_parasitics -global_routing`` and propagated clocks, one corner a session), because the placed lane's views give the lane's ``core_clk`` pin the whole unbuilt clock net (``signoff/pending``, ``clock_tree``). They judge the top's tree and repair, not the lane's final latency.

Placement legality: column regions
==================================

Cause. Each column's share of the back end (ring writer, SRAM ports, their registers, about 2,070 cells and 340 um2) sits in the 42 x 84 um gap between its two SRAMs, in an inclusive region with its own group, so that its clock tree and the SRAM taps stay local. The detailed placer keeps every cell that is not in a region's group out of the region. The buffers that the placement's repair added inside a gap belong to no group and lay more rows from the region's edge than the placer may move a cell (100 rows), and those over the SRAMs or in the 2 um strips between neighbouring columns had no row within reach either.

.. code-block:: none

   [INFO DPL-0034] Detailed placement failed on the following 198 instances:
   [INFO DPL-0035]  load_slew12660
   ...
   Error: checks.tcl, 141 DPL-0036

Fix (commit ``918cafd``). Before each legalization, every core cell without a group whose centre lies in the band of the regions' rows, at most 40 um beyond the outer regions, joins the group of the nearest region (``join_regions`` in ``flow/acq_top/settings.tcl``, which wraps ``detailed_placement``). A region for the shared back end in the north band was tried and dropped: it pushed the result FIFO's output stage away from its pins and missed setup by 483.2 ps at ``res_ready`` after global placement.

.. list-table::
   :header-rows: 1

   * - Step (``make top-place``, eight threads)
     - Cells joined
     - Unplaced cells
     - Setup at ideal clocks after legalization
   * - regions, no join
     - 0
     - 198 (DPL-0036)
     - not reached
   * - join inside the regions' boxes
     - 1,059
     - 3 (buffers over SRAMs and in a 2 um strip)
     - not reached
   * - join within the band (``918cafd``)
     - 1,435
     - 0
     - -8.7 ps (the register file's read path)

Scan inputs far from their chains
=================================

Cause. The floorplan places the pins before the chains exist. The pin placer put the top's four unconnected scan inputs at the east end of the north edge, up to 605 um from the flop that starts each chain (``scan_in[34]`` at x 760.7 um, its first flop in ``u_post1`` at x 155.3 um), and stitching joined them after the placement's repair, so the port drove 112 fF unbuffered. The clock tree stage's timing repair does not buffer a port's net.

.. code-block:: none

   Startpoint: scan_in[34] (input port clocked by core_clk)
   Endpoint: u_post1/scan_address_received[4]$_DFF_P_
        1  112.4  176.9  979.1 2196.2 v scan_in[34] (in)
                 2699.2    0.0 2196.2 v u_post1/scan_address_received[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                              -825.7   slack (VIOLATED)

Fix (commit ``38f2221``). Before the tree, each of the top's scan inputs moves to the north edge straight above its chain's first flop (``place_pin``), and ``repair_design`` buffers the wires that stitching made.

.. list-table::
   :header-rows: 1

   * - Trial of the clock tree stage
     - ``scan_in[34]`` pin to first flop
     - Worst setup from ``scan_in[34]`` (func, SS)
   * - commit ``918cafd``
     - 605 um, unbuffered
     - -825.7 ps
   * - ``repair_design`` alone
     - 605 um, five BUFx16f
     - -90.3 ps
   * - pins moved as well (``38f2221``, run top-10)
     - 40 um
     - no ``scan_in`` path among the endpoints that miss setup at the clock tree stage or at global route

The shared back end's clock gate
================================

Cause. The shared back end's 17 inner clock gates found no tap on its tree from which their registers would not come late, so all of them stayed on the back-end gate's output beside the tree's root: the gate drove 68 fF, its output slew reached 225 ps, and every group of the top was then delayed by balancing chains to the back end's late mean.

.. code-block:: none

     18   68.0  225.0   85.5 1467.3 ^ u_post_gate/u_cell/GCLK (ICGx4_ASAP7_75t_L)
      2    8.9   23.1   49.2 1516.5 ^ clkbuf_0_back_end_clock/Y (BUFx16f_ASAP7_75t_L)

Fix (commit ``38f2221``). The gates that find no tap sit in sets of at most eight behind a buffer each, as every other set of gates on one net does.

.. list-table::
   :header-rows: 1

   * - Trial of the clock tree stage (SS, placement parasitics)
     - Back end's gate output slew
     - Group means after balancing
     - Lane pin arrival
   * - commit ``918cafd``
     - 225 ps
     - 655 to 679 ps
     - 466 to 472 ps (four balancing buffers each)
   * - sets of eight (``38f2221``)
     - 4 loads on the gate
     - 609 to 629 ps
     - about 390 ps

Hold buffer count
=================

Cause. The kit's scan flop times SI in every mode, so nearly every scan hop needs a hold buffer at FF, as in the lane (8,898 of the lane's 9,464 hold buffers of run lane-11's global route are on SI pins). At the top, the trial of commit ``918cafd`` found 9,131 endpoints short of the 15 ps hold margin at FF, 1,246 of them hops between the result FIFO's entries, 593 inside the transform and 335 from the merger into the FIFO, and hold repair stopped with RSZ-0060 after 13,329 buffers, its default bound of 20% of the instances.

Fix (commit ``38f2221``). The top's hold repair may add up to 40% of the instances (``flow/acq_top/repair.tcl``). The trial then completed with 15,325 buffers and left 315 endpoints short at FF, worst -75.4 ps, nearly all of them scan hops between groups (a column's registers into the shared back end, the result FIFO into the back end's control), which the chains' order by location brings together across clock branches of one clock. Ordering each chain within one branch is not done.

Scan clock of the rclk test muxes
=================================

Cause. Each lane's rclk test mux took ``scan_clk`` straight from its pin. That net is no clock net of the tree: it ran along the south edge as a signal, buffered by repair only, and reached the eight muxes 289 to 611 ps after the pin at FF in ``shift``. The tester's inputs are timed against the mean arrival of ``scan_clk``, so every lane input missed hold, the ``shift`` hold repair put 2,003 buffers on ports, and the chain of 33 buffers that it put on ``lane7_rst_n`` broke that pin's recovery bound of one core period in ``func``.

.. code-block:: none

   shift: worst slack min -439.6
        0 |       0 |       0 |            0 |    +0.0% | -439.601 | -19374.709 | u_lane7/lane_rst_n
   grt:   u_lane7/lane_rst_n (acq_lane)         615.22  978.89 -363.68 (VIOLATED)

Fix (commit ``3dc946d``). In test mode the trunk carries ``scan_clk``, since the root mux selects it, so each rclk mux's test input moves to a buffer on its column's trunk leaf and the old net's buffers go. The mux's function is unchanged: its test input counts only while ``test_mode`` selects it, and the root mux gives ``scan_clk`` then. The same commit keeps the moved scan input pins four tracks from every other pin, after two pins on one spot stopped the global router (GRT-0080).

.. list-table::
   :header-rows: 1

   * - Run, at global route
     - ``shift`` hold before repair
     - Hold buffers in ``shift`` (ports)
     - ``lane_rst_n`` recovery in ``func``
     - Setup after the stage's repair (``func``, SS)
   * - top-10 (``38f2221`` with the pin spacing)
     - -439.6 ps, 1,480 endpoints
     - 3,583 (2,003)
     - -363.7 ps
     - -136.0 ps
   * - top-11 (``3dc946d``)
     - -135.4 ps, 1,245 endpoints
     - 1,819 (492)
     - +198.5 ps
     - -1.5 ps

Runs top-10 and top-11 to global route
======================================

Both runs are ``make top-grt`` at eight threads on the placement of commit ``918cafd`` and the routed views of run lane-11; run top-10 at the clock tree script of ``38f2221`` with the pin spacing of ``3dc946d``, run top-11 at ``3dc946d``. The global-route stage repairs setup, slew and load, and leaves hold to the ECO after routing (``signoff/pending``, ``hold_repair_top``).

.. code-block:: none

   top-11 cts:        summary: setup wns -42.8 ps, tns -42.8 ps, hold wns -63.6 ps, 67612 cells, slvt 12.3%
                      hold buffers: 12740, scan 12196, functional 315, partition 40, port 189
   top-11 shift_hold: hold buffers: 14452, scan 13503, functional 417, partition 40, port 492
   top-11 grt:        Total  15167030  1679824  11.08%  0 / 0 / 0
                      summary: setup wns -1.5 ps, tns -1.5 ps, hold wns -65.2 ps, 69867 cells, slvt 11.9%

Clock arrivals at global route (``estimate_parasitics -global_routing``, one corner a session), with the lane's own arrivals of run lane-11 added for the lanes' registers:

.. list-table::
   :header-rows: 1

   * - Run top-11
     - SS
     - FF
   * - each lane's ``core_clk`` pin
     - 479.5 to 531.9 ps
     - 306.6 to 346.1 ps
   * - the lanes' registers (pin plus 212.5 to 230.6 ps at SS, 137.6 to 155.1 ps at FF)
     - 692.0 to 762.5 ps
     - 444.2 to 501.2 ps
   * - the top's registers, 1st, 50th and 99th percentile and latest
     - 683.5, 740.5, 878.6 and 893.1 ps
     - latest 562.3 ps
   * - each lane's ``lane_rclk`` pin
     - 50.6 to 55.8 ps
     - 27.5 to 33.9 ps

On placement wires the clock tree stage had brought every group's mean to 609 to 629 ps at SS. The global router's estimate puts the top's registers about 120 ps later at the median, and the latest, the column share's word slots of ``u_post2``, 150 ps after it. Against the 600 ps of insertion and 100 ps of skew across both levels, the estimate misses by about 290 ps and 210 ps; the trunk alone takes 309 ps at SS to the leaf on placement wires, eight BUFx12f_SL stages of about 33 ps, against the probe's 206 ps extracted on M6. The figure that the target names comes from ``make clock-tree`` on the routed databases, which this layout has not reached yet. Each ``lane_rclk`` reaches its lane's registers within 237 ps at SS (pin 55.8 ps plus 181.1 ps inside the lane), and its spread inside the lane is 20.9 ps, against 350 ps and 80 ps.

On the same estimate the trunk reaches its leaves at 340.2 ps (column 0) to 364.9 ps (column 5) at SS, its stages taking 33 to 55 ps against about 33 ps on placement wires, and each lane's gate then comes three or four balancing buffers later (85 to 113 ps), because the latest groups, the column shares and the shared back end with their trees below their gates, set the mean that every group is brought to. Shortening those trees, not the lanes' path, is what the insertion needs next.

The worst setup path before the global-route stage's repair ran from ``u_post7/acc_data[30]`` across half the die into the shared back end, where a BUFx3 from the placement's repair drove 52.9 fF at 819.8 ps of slew; the stage's repair took it from -167.1 ps to -1.5 ps over the design. Hold stays at -65.2 ps at FF until the ECO.

Detailed route of run top-11
============================

``make top-route`` at 14 threads on run top-11's global route (commit ``3dc946d``) was stopped by hand after its third pass, about two hours in, because it was converging too slowly to end within the working session. No routed database was written.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 37915.    (first pass)
   [INFO DRT-0199]   Number of violations = 19294.    (1st optimization iteration)
   [INFO DRT-0199]   Number of violations = 17441.    (2nd optimization iteration)

Run top-4, on the top before the revision, went from 31,438 markers after its first pass to 3,127 after the next. This route is far slower to converge. Where its markers lie has not been read, since the router writes its report only at the end. The SRAM gaps of the column regions, which now hold the columns' shares with their hold buffers, and the north band around the shared back end are the first places to look, through a route of the same database with its markers written after the first passes.
