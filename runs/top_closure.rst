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

The margin, not the skew, sets the count (commit ``c761b51``). Two hops that took a buffer in the trial of the centre taps, read at FF on the stage's estimate:

.. code-block:: none

   u_register_file/cfg_valid[6] -> u_column5/lane_core_count[3]/SI   (one leaf, clkbuf_leaf_12_clock_direct_column5)
     clock to QN 29.1, hold buffer 14.5, hold time 5.9, uncertainty 10.0, skew after reconvergence 0.3
     slack 27.5 ps with the buffer, 13.0 ps without it
   u_post/u_control/epoch_served[1] -> back_end_gate_enable/SI          (shared back end into column 4's group)
     slack 32.3 ps with the buffer

A hop on one leaf clears hold with 13.0 ps, which the flow's margin of 15 ps did not accept, so every such hop took a buffer whatever the tree. The top's stages before routing now repair to 8 ps (``flow/acq_top/repair.tcl``), which such hops meet; the ECO after routing repairs what routing takes from them. Run top-12 is the first with this margin.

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

North band and shared back end from the trunk's centre
=======================================================

Cause: the clock tree stage hangs every group on its column's trunk leaf in the channel (y 219 um). The shared back end's gate and the north band's groups (result FIFO, register file, merger) lie 80 to 120 um above their leaves, past the SRAMs, and their trees below the gates are the top's deepest. In run top-11 the shared back end's registers came latest (637.6 ps on the stage's placement estimate against about 485 ps for the columns' shares), so the balancing gave every other group chains up to its mean: 129 chain buffers across the columns, three or four ahead of each lane's gate.

Fix (``flow/acq_top/clock_tree.tcl``): the trunk's centre node (x 375 um, where the first run from the west pin ends) drives one buffer in the channel below each of these groups, and the balancing takes those groups with the leaves' own. The balancing also prints the latest group of each pass.

A trial of the clock tree, shift hold and global-route stages (one thread, ``make session`` on copies of run top-11's stitched database, flow of commit ``c19553d`` with this change):

.. list-table::
   :header-rows: 1

   * - Figure
     - run top-11
     - trial
   * - groups' means after balancing (stage's estimate, SS)
     - 613 to 639 ps
     - 551 to 575 ps
   * - latest group before balancing
     - shared back end, 637.6 ps
     - lanes, 542.0 ps (pin plus the view's 194.4 ps)
   * - chain buffers across the columns
     - 129
     - 72
   * - lanes' ``core_clk`` pins, global route estimate, SS
     - 479.5 to 531.9 ps
     - 467.4 to 494.3 ps
   * - top's registers, global route estimate, SS
     - 683.5 (1st percentile) to 893.1 ps
     - 604.2 (earliest) to 838.0 ps
   * - setup and hold after the global-route stage
     - -1.5 ps, -65.2 ps (FF)
     - -32.7 ps, -18.5 ps (FF)
   * - hold buffers after the tree (census)
     - 12,740
     - 12,696

The insertion falls by about 60 ps on the stage's estimate and 40 to 55 ps on the global router's, and hold after the global-route stage by 46.7 ps. The setup miss of the trial is the ring SRAM address from lane 4's ``dump_slot`` through ten levels of the ring writer (noted in ``signoff/pending`` under ``acq_top:slack:setup``). The widest spread that remains lies inside the columns' shares: behind one cluster buffer of inner gates, registers five cells from the trunk arrive about 150 ps before those nine cells away (604.2 against 765.5 ps in column 0). The hold buffer count does not change: nearly all of it is one buffer on each scan hop, which the tree's balance between groups does not touch.

Run top-12 to global route
==========================

``make top-route`` at commit ``54a45d2``: eight threads to global route, 14 for the detailed route. It carries the centre taps and the trunk's rule of ``13ca24a``, the placement density and padding of ``e5efa4a``, the hold margin of ``c761b51``, the tie cells' region of ``a9189ad`` and the chain step of ``54a45d2``. Its first attempt at ``a9189ad`` reached global route with the groups balanced at 636 to 659 ps, which the last commit answers (first pass overshoot); that attempt was stopped in its global-route stage.

.. code-block:: none

   cts:        across the columns, pass 1: latest group u_lane_gate2/u_cell/CLK at 590.8 ps
               across the columns, pass 1: widest spread 223.0 ps, 44 chain buffers
               across the columns, pass 2: widest spread 51.3 ps, 17 chain buffers
               [INFO RSZ-0046] Found 4956 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 9030 hold buffers.
               hold buffers: 7251, scan 6802, functional 201, partition 9, port 239
   shift_hold: hold buffers: 8000, scan 7180, functional 300, partition 9, port 511
   grt:        Total  no overflow, M2 15.68%, M3 17.23%, M4 14.96%, M5 8.12%, M6 9.80%, M7 1.26%
               before the stage's repair:
               summary: setup wns -95.9 ps, tns -920.7 ps, hold wns -47.3 ps, 62269 cells, slvt 13.4%
               after it:
               summary: setup wns 5.3 ps, tns 0.0 ps, hold wns -69.8 ps, 62536 cells, slvt 13.3%
               place10788/A                          320.00  422.58 -102.58 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - run top-11 (``3dc946d``)
     - run top-12 (``54a45d2``)
   * - groups' means after balancing, stage's estimate, SS
     - 613 to 639 ps
     - 577.4 to 599.3 ps
   * - chain buffers across the columns
     - 129
     - 61
   * - hold endpoints before repair after the tree, buffers inserted
     - 8,946, 15,537
     - 4,956, 9,030
   * - hold buffers at global route (census: all, scan SI, ports)
     - 14,452, 13,503, 492
     - 8,000, 7,180, 511
   * - cells of the top at global route
     - 69,867
     - 62,536
   * - lanes' ``core_clk`` pins, global route estimate, SS
     - 479.5 to 531.9 ps
     - 393.1 to 434.9 ps
   * - lanes' registers (pins plus 212.5 to 230.6 ps of run lane-11)
     - 692.0 to 762.5 ps
     - 605.6 to 665.5 ps
   * - top's registers, global route estimate, SS, earliest and latest
     - 683.5 (1st percentile) and 893.1 ps
     - 527.0 and 762.3 ps
   * - setup (SS) and hold (FF) before the stage's repair
     - -167.1 ps, -65.2 ps
     - -95.9 ps, -47.3 ps
   * - setup (SS) and hold (FF) after it
     - -1.5 ps, -65.2 ps
     - +5.3 ps, -69.8 ps

On the global router's estimate the core clock now reaches every register of both levels between 527.0 and 762.3 ps at SS, against 600 ps and 100 ps: still open. The latest are the columns' shares behind their inner gates, where registers four cells from the trunk come up to about 200 ps before those eight cells away (``clock_cluster_inner_post4_1``: 592.3 to 762.3 ps), and the earliest are column 1's share (``u_post_gate1``, 527.0 to 569.3 ps). The balancing compares group means, so it does not see a spread inside one group.

Before the stage's repair the worst setup path was the ring SRAM's address in column 4, from lane 4's ``dump_slot[2]`` (375.9 ps after the lane's clock pin) through twelve levels of the ring writer, with slews of 100 to 150 ps where x1 cells drive 7 to 9 fF of the more spread placement (-95.9 ps, against -32.7 ps in the trial at density 0.60); the repair mended it. Its setup repair then cost hold 22.5 ps at FF, and one pin, ``place10788/A``, stays over the slew limit (422.6 ps against 320 ps).

Detailed route of run top-11
============================

``make top-route`` at 14 threads on run top-11's global route (commit ``3dc946d``) was stopped by hand after its third pass, about two hours in, because it was converging too slowly to end within the working session. No routed database was written.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 37915.    (first pass)
   [INFO DRT-0199]   Number of violations = 19294.    (1st optimization iteration)
   [INFO DRT-0199]   Number of violations = 17441.    (2nd optimization iteration)

Run top-4, on the top before the revision, went from 31,438 markers after its first pass to 3,127 after the next. This route is far slower to converge.

Where the markers lie
---------------------

A second route of the same global route, in a session at 14 threads with the same command and ``-drc_report_iter_step 1``, repeated the counts exactly and wrote the markers after each pass. It was stopped during its fifth pass (7,646 markers at 80% of it); the session's commands are not in the repository, since the same route with its markers is what ``flow/detail_route.tcl`` would give with that option.

.. code-block:: none

   pass           1       2       3       4       5 (80%)
   markers   37,915  19,294  17,441   9,043   7,646

Of the 9,043 markers after the fourth pass, 7,831 lie in the lowest 12 um of the columns' gaps (y 224.9 to 237 um, the SRAMs' lower edge at 224.9 um), 602 in the channel under the SRAMs (y 213 to 224.9 um), 329 at the top of column 4's gap under the shared back end, and 281 elsewhere:

.. list-table::
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers in the lowest 12 um of the gap
     - 422
     - 396
     - 1,055
     - 484
     - 1,739
     - 2,186
     - 382
     - 1,167

In the gaps the markers are end-of-line keep-outs, shorts and spacing on M2 to M4 between the column share's own nets (4,357 between two such nets, 1,794 between one and a top-level net). The placement explains them. Column 4's gap (x 398.7 to 440.5 um, y 224.9 to 308.9 um) is 16% full, but its lowest 11 um hold 1,203 of its 2,946 share cells at 47% of their area, its highest 9 um 1,010 cells at 44%, and the 24 um between 236 and 260 um 168 cells at 5%. The placement at a target density of 0.60 drew each share to both ends of its gap, towards the lane's dump pins below and the shared back end above; every cell the top adds (its cells fill about a tenth of the area that the macros leave) had room to spread.

In the channel, 576 of the 602 markers involve only the clock trunk's nets, 519 of them Rect Only on M5 and M4: the trunk's rule of double width on every layer makes shapes that are not rectangles where its wide wires on M4 and M5 meet the vias down to its buffers. The router left these about constant through every pass (791 Rect Only on M5 after the first, 808 after the third).

Fixes, in the flow of run top-12:

- ``flow/acq_top/settings.tcl``: placement density 0.35 at the top, and every cell of a column region's group padded by one site on either side at each legalization, so that the hold buffers and repairs of later stages cannot pack the gap's ends again.
- ``flow/acq_top/clock_tree.tcl``: the trunk's rule doubles width only on M6 and M7 and keeps double spacing on every layer.

Detailed route of run top-12
============================

``make top-route`` at 14 threads on run top-12's global route (commit ``54a45d2``). Markers after each pass, against run top-11's:

.. code-block:: none

   pass        1       2       3      4     5     6     7    8    9   10   11
   top-11  37,915  19,294  17,441  9,043  (stopped in the fifth pass at 7,646)
   top-12  23,004   4,870   3,666    533   316   204   144   91   36   26   17

The trunk's Rect Only markers are gone (20 on M6 after the second pass, none after the sixth, against about 800 on M4 and M5 in every pass of run top-11), and the gaps' ends no longer hold most of the markers: after the sixth pass the 204 left are end-of-line keep-outs, shorts and spacing spread over M2 to M5. The first eleven passes took about 95 minutes, against about two hours for run top-11's first four. The route ended clean: 8 markers after the thirteenth pass and none after the fourteenth, in 6,945 s (949,988 um of wire, 694,345 vias).

A measurement of the routed database before the ECO: ``flow/final.tcl`` in a session on a copy of it (fill, netlist and the flow's extraction, outside the stage keys, since the final stage's input is the ECO's database), then ``make clock-tree`` with that netlist and parasitics and run lane-11's:

.. code-block:: none

   final.tcl report: setup wns -11.4 ps, hold wns -61.0 ps, 62536 cells, slvt 13.3%
   clock         sinks    count earliest ps   latest ps
   core_clk      lane0     9376       521.4       619.8     (SS)
   core_clk      lane4     9376       553.5       656.1     (SS)
   core_clk      top      11019       445.6       750.3     (SS)
   MISS clock_tree 750.3ps core_clk insertion at slow, above 600 ps, at u_post4/word_slot[0][50]$_DFFE_PP_/CLK
   MISS clock_tree 237.8ps core_clk skew at slow, above 100 ps, from u_post1/ring_read_seen$_SDFF_PN0_/CLK to u_post4/word_slot[0][50]$_DFFE_PP_/CLK
   MISS clock_tree 159.2ps core_clk skew at fast, above 100 ps (insertion 512.8 ps at FF)
   lane0_rclk .. lane7_rclk: 217.5 to 221.3 ps, skew 20.9 ps at SS (met)

On the routed and extracted layout the lanes' registers come at 521.4 to 656.1 ps and the top's at 445.6 to 750.3 ps at SS, close to the global router's estimate at the late end (762.3 ps) and about 80 ps earlier at the early end (527.0 ps). The latest is again a column share's register behind its inner gates (column 4's word slots), the earliest column 1's ring read. The ECO, sign-off and the other routed checks have not run on run top-12.

ECO of run top-12
=================

``make top-eco`` at 14 threads on run top-12's clean route (commit ``800c7a1``). The stage is now three sessions with keys of their own (``eco_func``, ``eco_shift``, ``eco``), so that a new route restarts from the repaired database. The hold margin after routing is 10 ps (``flow/eco.tcl``): the level's 25 ps would put a buffer back on the scan hops of one leaf, which clear hold with about 13 ps at FF.

.. code-block:: none

   eco_func   459 s  before: setup -11.4 ps, hold -61.0 ps (total -3,951.5 ps), flow's extraction
                     port buffers 215 in, 131 out; slew: 89 pins, 104 buffers, 9 resized; setup: 2 endpoints
                     hold rounds: -61.0 -> -48.7 -> -38.1 -> -17.6 ps (total -3,956.5 -> -276.2 ps)
                     chains: 300 BUFx2 at 250 endpoints; after: setup +14.6 ps, hold -9.3 ps; 2,944 cells changed
   eco_shift  372 s  before: hold -54.2 ps (total -1,766.0 ps)
                     hold rounds: -51.1 -> -9.3 ps; chains: 27 BUFx2 at 24 endpoints; after: hold +7.0 ps; 273 cells changed
   census after the ECO: 9,765 hold buffers (8,493 scan SI, 778 functional, 9 partition, 485 ports)

The func session's last misses (``u_column2/busy_seen`` SI at -9.3 ps, the ring SRAM's ``wd_in`` pins of ``u_post1`` at -5.0 ps and less) are the endpoints whose chains the shift session then lengthened.

Route of the changed nets
-------------------------

5,677 nets lost their wires in the two sessions; 63,703 kept theirs. Three routes were tried:

.. code-block:: none

   kept wires as the sessions wrote them      first pass: 178,378 violations at 10%, 1,015,279 at 30%; stopped
   kept wires as routed (put back)            first pass 18.8 min, 8,674 violations; second 18.0 min, 1,413;
                                              third stopped after 44 min in all: DRT-1231, no access point at
                                              u_column2/lane_cfg_data[29]$_DFF_P_/SI (a net the ECO had not changed)
   every wire again, guides kept              the stage's route (below)

The million violations came from the extraction: ``extract_parasitics`` orders each net's wire in the database in place, and every one of the 63,875 kept wires of the func session differed from the routed one (net ``_00_``: 57 items before, 28 after, and marked ordered). Each session of ``flow/eco.tcl`` now copies the routed wires aside before its first extraction and puts them back, byte for byte, before it writes its database; the check at the end counts them (63,875 put back and 2,306 left without wires in func, 63,703 and 172 in shift).

With the routed wires kept, the global router gave new guides to exactly the changed nets (``global_route -start_incremental`` and ``-end_incremental``; a net made in an earlier session is unknown to it, so each changed net is made again under its own name), but the detailed router's first pass rerouted the whole die all the same, in the time of a full route's first pass, and the third pass stopped on a pin of an unchanged net. OpenROAD's detailed router therefore does not route only the changed nets of this top: ``flow/eco_route.tcl`` keeps the unchanged nets' guides, gives new guides to the changed ones, and routes every signal net again along them.

The stage's route (``make top-eco`` at commit ``800c7a1``, 14 threads): the global router took the 5,677 changed nets, and the detailed router every signal net along the kept and new guides. Violations after each pass:

.. code-block:: none

   pass          1      2      3    4    5   6   7   8   9  10  11  12
   ECO route  23,710  4,937  3,708  475  169  94  85  37  37   3   3   0

It ended clean in 5,737 s (955,455 um of wire, 716,225 vias, peak 23.1 GB), against 6,945 s for run top-12's own route.

After the ECO: final stage, clock tree and sign-off's timing groups
-------------------------------------------------------------------

``make top-gds``, ``make clock-tree`` and ``signoff run --only parasitics,slack,electrical,clocks,macros`` (31 minutes at eight cores) on the ECO's database, commit ``800c7a1``:

.. code-block:: none

   final.tcl report: setup wns -60.6 ps, tns -204.0 ps, hold wns +3.8 ps (func), 65,735 cells, slvt 12.7%
   PASS  parasitics, macros
   PASS  electrical, but for the pending row of slew, which nothing fails now (the row is removed)
   fail setup/func/SS: -60.6 ps, u_post/u_control/scan_write QN to u_post2/scan_mine D; 6 of 26,311 endpoints
   fail hold/shift/FF: -0.7 ps, scan_in[26] to u_lane6/scan_in[2]; 2 of 26,266 endpoints
   fail clocks slew/TT, both modes: 115.0 ps at u_post2/word_slot[0][7]/CLK; 531 of 11,104 pins over 60 ps
   clock-tree SS: core_clk 746.0 ps, skew 233.9 ps (top 445.1 to 746.0, lanes 521.0 to 653.7, SRAMs 459.2 to 615.5)
   clock-tree FF: core_clk 509.8 ps, skew 156.5 ps; each lane_rclk 217.5 to 221.0 ps at SS, 20.9 ps skew

How far the ECO's own timing lay from the routed result: setup +14.6 ps before its route against -60.6 ps after it; hold in func -9.3 ps (before the shift session's chains at the same endpoints) against +3.8 ps in the flow's report, and in shift +7.0 ps against -0.7 ps at a port that the chains skip. The setup miss is the ECO's own doing: its hold repair put six more BUFx2 on the stem of ``scan_write`` (nine in all) ahead of a fanout-10 INVx6, and the path then runs through four BUFx2 placement buffers that drive 15 to 27 fF at up to 179 ps of slew, which the new route made worse than the ECO's estimate. Next: repair hold at the endpoints rather than on shared stems, and upsize those buffers, in an ECO round on this database. Clock slew at TT and the spread behind the columns' inner gates are one cause: the nets behind those gates get no tree of their own.

Run top-13: the repaired RTL
============================

``make top`` at eight threads, with the detailed route and the ECO at 14, on the RTL of commit ``327f500`` and the flow of commit ``54d4b5f``. It was synthesized and placed on lane-12's placed views, and given its clock tree and global route on lane-12's routed views. Run lane-12 then failed its sign-off on clock slew alone (``runs/lane_routing.rst``), and run lane-13 was rebuilt from the lane's clock tree stage while the top's detailed route ran: the top's ECO, final stage and sign-off read lane-13's views (the LEF is the same). A clean ``make`` builds the top's clock tree and routes on lane-13's views from the start, so it does not repeat this run's stages before the ECO exactly.

Two flow changes came with it. The ECO's repairs keep 40 ps of setup slack, where run top-12's ECO lost 75 ps between its own estimate and the routed result. The top's clock tree stage puts the registers behind an inner clock gate into sets of 20 behind buffers where the gate drives more than 20 directly; in this run no inner gate did (the tree builder had built a tree below each), so the step changed nothing and was taken out again (commit ``05b3153``). Run top-12's clock slew at TT behind ``u_post2``'s word registers has another cause: in run top-13 those registers hang on a tree of their own below their gate (a BUFx8 leaf of 21 pins over 8 um), behind a cluster buffer whose net spans 83 um.

.. code-block:: none

   stage        setup (ps)          hold (ps)   notes
   cts          -86.5 (tns -295.0)  -52.0       placement parasitics; 9,763 hold buffers after the tree
   grt          -137.8 -> -69.3     -27.7       one endpoint left: res_valid from u_core_reset_sync (port budget)
                                                hold buffers 8,336 (scan 7,516, functional 209, partition 7, ports 604)
   route        clean in 9,585 s (peak 21.4 GB, 960,094 um, 733,356 vias), beside lane-13's rebuild
                passes: 25,114 7,255 6,537 1,381 636 379 298 238 192 141 41 16 16 0
   eco_func     952 s: before setup -71.8, hold -35.4 (total -4,639.7); ports 209 in, 131 out; slew 203 buffers,
                21 resized; setup -71.8 -> -41.8 (res_valid); hold rounds -37.7 -> -31.7 -> -17.4 -> -17.4;
                chains 424 BUFx2 at 327 endpoints; after: setup -23.6, hold -17.3; 3,590 cells changed
   eco_shift    487 s: before hold -64.8 (total -1,945.8); rounds -60.3 -> -17.3; chains 49 at 45 endpoints;
                after hold +7.9; 272 cells changed
   census after the ECO: 10,096 hold buffers (8,996 scan SI, 440 functional, 7 partition, 653 ports)

The setup miss that the ECO's own timing leaves is at ``res_valid``: the output is gated by the core reset's synchronizer at the west edge, whose path crosses the die to the north pins through a chain of placement buffers (125 ps in one of them), against the port's 500 ps budget.

After the ECO of run top-13
---------------------------

The ECO's route gave new guides to the changed nets and routed every signal net again along the guides. Violations after each pass:

.. code-block:: none

   pass          1      2      3      4    5    6    7   8   9  10  11  12  13  14
   ECO route  25,508  7,470  6,120  1,411  485  233  115  78  25  13   8   6   6   0

It ended clean in 8,834 s at 14 threads (968,268 um of wire, 758,850 vias, peak 23.4 GB). ``make top`` then wrote the final database and GDS (commit ``a603400`` holds the same flow for every stage after the clock tree), and ``signoff run --only parasitics,slack,electrical,clocks`` (at twelve cores), ``make clock-tree``, ``make gray-buses`` and ``make flat-timing`` ran on it:

.. code-block:: none

   final.tcl report: setup wns -30.1 ps, tns -110.3 ps, hold wns +6.6 ps (func), 68,509 cells, slvt 13.1%
   PASS  parasitics, electrical
   fail setup/func/SS: -28.4 ps, u_lane3/dump_slot[2] to u_post3/u_ring_sram/u_macro/addr_in[7]; 4 of 26,311 endpoints
   fail output_setup/func/SS: -30.6 ps, u_core_reset_sync/sync_stage2 to res_valid; 1 of 131 endpoints
   hold: met in both modes at every corner, +6.6 ps in func and +4.4 ps in shift at FF (the row for hold in shift is removed)
   fail clocks slew/TT, both modes: 156.7 ps at u_post/u_control/epoch_ack[6]/CLK; 258 of 11,104 pins over 60 ps
   fail port_skew/func/SS/core_clk: 78.2 ps (limit 50 ps), u_post7/acc_address_received[7] at 504.1 ps
                  against the mean of 582.4 ps; 1 of 69 port registers
   clock-tree SS: core_clk 442.3 to 719.6 ps, skew 210.5 ps (top 442.3 to 719.6, lanes 513.9 to 651.8,
                  SRAMs 460.6 to 609.8); each lane_rclk 167.5 to 228.1 ps
   clock-tree FF: core_clk 298.8 to 473.6 ps, skew 133.0 ps; each lane_rclk 100.2 to 137.4 ps
   gray-buses: PASS, at most 296.8 ps of delay and 143.7 ps of skew (read pointers at SS)
   flat-timing func SS: setup -35.4 ps (tns -134.4 ps, 6 endpoints), out of the lanes -32.9 ps at the same
                  u_lane3/dump_slot[2] path; 4,776 register pins with more than one clock
   flat-timing func FF: hold met, the same 4,776 pins; shift at SS and FF: PASS

Against run top-12: clock slew at TT 156.7 ps at 258 pins against 115.0 ps at 531, setup -28.4 ps at 4 endpoints against -60.6 ps at 6, hold met in shift where one port missed by 0.7 ps, and the core clock 719.6 ps with 210.5 ps of skew against 746.0 ps and 233.9 ps. The ECO's 40 ps setup margin kept the paths that it repaired, and what misses now lies where it repaired nothing: ``res_valid``, whose reset gating crosses the die from the west edge to the north pins against the port's 500 ps budget, and the lane's dump slot into column 3's ring SRAM address, which runs through the column's share at the far end of the lane's north pins (the SRAM's view is typical only, so that path is an estimate).

With ``signoff/pending`` narrowed to the items that fail, ``signoff run --only parasitics,slack,clocks`` on the same database ends ``SIGNOFF PARTIAL`` with slack and clocks ``OPEN``: every failing item has its own row, and no row stands over an item that passes.

Full sign-off of run top-13
===========================

``signoff run --record signoff/acq_top.toml`` at seven cores on run top-13 after its ECO (commit ``82be713``, RTL of ``327f500``, lane-13 inside), 5,052 s in all:

.. code-block:: none

   PASS  lock, size, design, structure, equiv, bench, coverage, mutants, placement, grid, crossings,
         parasitics, electrical, corners, sdc, macros, routing, goals
   FAIL  gatesim   6 of 24 items passed: every test fails on the synthesized and on the final netlist
                   synth/test=workload: result word 0 is 0x012a0100eff192c7 (lane 0 rank 0 phase 9 bin 10 ...
                   power 4025586375), expected 0x000501001524d55a (... phase 0 bin 5 ... power 354735450)
   ERROR power, ir  the workload test=workload fails on the final netlist
   FAIL  rtl       632 of 11079 registers' next states differ from the RTL: u_post0.word_slot[1][0] ...
                   256 of 3968 macro inputs differ: u_post7.u_accumulation_sram.u_macro/wd_in[32] ...
   FAIL  lvs       wells: 2952 n-wells reach no tap (fill every row): 521.331,112.59 um, 427.635,112.59 um ...
   FAIL  drc       rule/M6.W.3: 48 of 'M6 vertical width may not be an even integer multiple of its minimum width'
                   rule/M7.W.3: 4 (539 of 2,695 windows sampled)
   FAIL  levels    acq_lane: report.json says PASS, but changed since: rtl/acq_fft_stage.sv, rtl/models/...
   OPEN  slack, clocks  (the rows of the timing groups above)

Gate-level simulation
---------------------

Cause. The column sends the eight bins of an accumulation word one a cycle from the SRAM's output, and read the word once: for bins 1 to 7 the output was held while ``ce_in`` was low. The project's SRAM models held it, and the bench on RTL passed. The kit's fakeram model, which sign-off puts in place of each macro in the netlists, drives ``rd_out`` unknown in every cycle without ``ce_in``, so the powers summed in every survey were wrong, and the results depended on the start (seeds 1 and 2 gave different words). The same bench with the project's models changed to the kit's behaviour fails on the RTL of ``327f500`` (workload, seed 1: result word 0 power 3,191,278,220 against 354,735,450), with only the accumulation SRAM's model changed as well, and passes with only the ring SRAM's changed, whose data the column takes into a register in the cycle after the read.

Fix (commit ``b61b981``). The column reads the word again in every cycle of its extraction that has no other access (``sram_enable`` includes ``extracting``, and the address falls back to the word read last), which also covers the read after a write that the ``restore`` register made. The SRAM models in ``rtl/models/`` give an unknown output after a cycle without an access, as the kit's do. The fakeram Liberty counts its clock pin's energy in every cycle whether ``ce_in`` is high or not, so sign-off's power does not rise with the added reads; a compiled SRAM would spend a read in each of them.

Register matching
-----------------

Cause. The 632 registers that the rtl check could not match are the column's eight word slots (``logic [31:0] word_slot [8]``), shifted as a whole, and the FFT's third stage's delay lines (``delay_re``, ``delay_im``). Yosys took each such unpacked array as a memory and merged its words into rows of 128 bits (``word_slot[1][0]`` of the netlist drives ``write_word[128]``, bit 0 of slot 4), so the names no longer named the RTL's items, and the SRAM inputs behind them followed.

Fix (commit ``b61b981``). Both arrays are packed, so synthesis keeps one register for each item.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of ``327f500``, run top-13
     - RTL of ``b61b981``, its synthesis
   * - bench on RTL (project's models, kit behaviour)
     - fails (workload)
     - 12 of 12 runs pass, also from random starts (seed 3)
   * - gatesim
     - 6 of 24
     - 24 of 24
   * - rtl
     - 4 of 6 items (632 registers, 256 macro inputs)
     - 7 of 7 (two compare points rest on 20,000 random cycles)
   * - equiv, size
     - pass
     - pass
   * - mutants (all, control), coverage
     - 29 of 30, 18 of 20; 100%
     - 29 of 30, 18 of 20 (survivors 13, 93, 101); pass

The second column is ``signoff run --only size,equiv,gatesim,rtl`` with a copy of ``signoff/acq_top.toml`` that names the synthesized database as the layout's netlist, so both netlists of gatesim are the synthesis; its ``structure`` item failed there only because that netlist has no scan ports yet. The bench, coverage and mutants are ``--only lock,design,bench,coverage,mutants`` on ``signoff/acq_top.toml``.

DRC, wells and levels
---------------------

The DRC markers sit on the clock trunk in the channel at y 214 to 226 um: its rule doubles the width on M6 and M7, and the kit allows there only 1, 5, 9 and more times the minimum width. The ECO's new route (commit ``f397887``) now routes the trunk at the minimum width with the rule's double spacing, which is the wire of the trunk probe (`clock_trunk.rst <clock_trunk.rst>`_); a run of the clock tree stage is not needed for it, since the ECO routes every net again.

The wells item names 2,952 n-wells, 369 for each lane, at the same place inside each lane. The lane cell in the top's GDS holds its 2,582 tap cells with their well shapes (counted with KLayout), and the lane's own sign-off passes the same item on the same GDS, so this is listed as a fault of the check at the top (``signoff/pending``, ``acq_top:lvs:wells``). The levels item asks for the lane to be signed off again after files that the lane's design lists changed; the lane's elaborated RTL is unchanged, and ``signoff run --record signoff/acq_lane.toml`` at commit ``7c41234`` (three cores, beside the top's route) gave ``SIGNOFF PASS acq_lane`` with 27 checks and the figures of run lane-13 unchanged in ``runs/signoff.csv``.

Run top-14: the repaired RTL
============================

``make top`` at eight threads and 14 for the detailed route, commit ``ca8644c`` (RTL of ``b61b981``, lane-13's views), from synthesis: scan 13 s, global placement 480 s, placement 51 s, clock tree 421 s, shift hold 83 s, global route 5,404 s, most of it in the stage's setup repair beside sign-off and CI runs (setup -162.0 ps before it and -50.4 ps after it, hold -114.1 ps at FF before the ECO, 10,001 hold buffers). The ``make`` that started the run was stopped by mistake at 14:28 while its detailed route ran on; the route ended clean and its database was moved into place as the stage's recipe does, and ``make top`` then went on from the ECO at commit ``7c41234``, whose flow files after the route are those of ``f397887``.

.. code-block:: none

   route      clean in 7,614 s at 14 threads (998,877 um, 753,409 vias, peak 21.0 GB)
              passes: 26,564 6,393 5,484 960 284 142 83 59 54 26 13 7 7 1 1 1 0

A first func session at ``f397887`` (963 s) left four clock nets with pins over 55 ps at SS: the roots of the columns' gated trees (``clknet_0_post_clock[N]``, up to 171.9 ps), which carry the tree builder's non-default rule and drive an SRAM's clock pin (25 fF) at the macro's edge, and which the edits then left alone. Commit ``1be4324`` gives such a root's SRAM pin a buffer of its own and forms the sink groups at the pins' own places; commit ``549ffb2`` lets the ECO's route keep a changed net's rule (its first attempt stopped at the check for one). The ECO then ran again from its func session:

.. code-block:: none

   eco_func   861 s: before setup -60.0 ps, hold -102.2 ps, the flow's extraction of the route
              eco trim: 106 clock nets with pins over 55.0 ps at the slow corner
              eco trim: 189 clock buffers, 14 drivers resized, 0 nets left with pins over 55.0 ps
              eco trim: core_clk mean arrival 606.1 ps; u_result_fifo/entry[1][29] at 535.5 ps and
                        entry[3][17] at 538.3 ps: 4 BUFx2 each on the clock pin
              eco trim: 76 port registers, 8 clock delay buffers; 220 nets on the setup paths within 15 ps
              hold rounds -120.7 -> -56.1 -> -46.7 -> -46.7 ps; chains 359 BUFx2 at 285 endpoints
              after: setup +51.9 ps, hold -25.0 ps (estimate); 5,544 cells changed
   eco_shift  566 s: hold in shift -119.1 -> -14.9 ps in three rounds, chains 34 BUFx2 at 34 endpoints
   eco route  9,966 changed nets with new guides, 67,692 keep theirs; trunk rule to 32 nm on M6 and M7
              clean in 9,630 s at 14 threads (1,016,036 um, 794,747 vias, peak 23.8 GB)
              passes: 27,866 7,119 6,173 1,038 311 215 119 86 74 30 19 8 2 2 0
   final      235 s; flow's report: setup -61.7 ps, hold -29.9 ps, 73,989 cells, 13,683 hold buffers
   gds        48 s

Full sign-off of run top-14
---------------------------

``signoff run -j 11 --record signoff/acq_top.toml`` on the final database of run top-14, with the pending list of ``af6e880``, beside ``make clock-tree``, ``gray-buses``, ``flat-timing``, ``vt-share``, ``xprop``, ``scan-shift-top`` and ``power-ratio``. It read the pending rows of run top-13; the rows under which nothing failed any more (gatesim, rtl, power, ir and the trunk's drc rule) were then taken out, and the rows of the new misses put in (``signoff/pending``); a second run of the parasitics, slack, electrical and clocks groups with that list (``7361966``) read each of them ``OPEN``, with the same figures. It took 5,074 s and ended ``SIGNOFF FAIL`` (20 checks pass). Groups as the run reported them:

.. code-block:: none

   pass     lock size design structure equiv bench coverage mutants placement grid parasitics
            corners crossings drc constrained exceptions sdc macros routing levels goals
   pass     gatesim 24 runs, rtl, power (303.6 mW at TT, 289.9 mW of it in the lanes and SRAMs),
            ir (0.527%, 3.69 mV): each failed only on its stale pending row
   open     lvs: wells, 2,952 n-wells inside the lanes (tool: row)
   fail     slack: setup/func/SS -61.7 ps (5 endpoints), u_register_file/access_address[7] to
            response_data[7]; res_valid -32.7 ps; hold at FF -29.9 ps (170 endpoints in func,
            172 in shift), at TT -17.6 ps, u_result_fifo/entry[29][25] to entry[6][25] SI;
            removal/shift/FF -4.6 ps, lane5_rst_n to u_lane5/lane_rst_n
   fail     electrical: slew at SS 320.5 ps against 320 ps at u_column2/_1132_/A
   fail     clocks: slew at TT 95.2 ps at 45 of 11,104 pins (u_post1/acc_address_received[1]);
            port skew 70.5 ps at SS and 55.0 ps at TT at u_post7/word_slot[150]

Against run top-13, the repaired RTL passes gate-level simulation, rtl, power and drop, and the trunk at the layers' minimum width passes drc; clock slew at TT falls from 258 pins and 156.7 ps to 45 pins and 95.2 ps. Hold, met on run top-13, now misses at FF and TT in both modes, and the register file's read path, launched 638.9 ps and captured 534.1 ps after the clock pin at SS, misses setup by 61.7 ps. The ECO's sessions had ended at hold -25.0 ps (func) and -14.9 ps (shift) on their own estimate, and setup +51.9 ps, which the new route took to -61.7 ps; the misses were not traced further in this run.

The path to the latest register, ``u_post5/word_slot[10]`` at 818.2 ps (``make clock-tree``, SS), runs through the trunk, whose rule now has the layers' minimum width, to its column tap in about 400 ps, then the column's gate, its inner gate and two of the trim's buffers. ``make clock-tree`` reads 818.2 ps and 255.1 ps of skew at SS (run top-13: 719.6 ps and 210.5 ps), the lanes' registers at 552.7 to 719.7 ps (513.9 to 651.8 ps), each lane_rclk at 167.4 to 241.2 ps; ``make gray-buses`` passes (296.8 ps and 143.7 ps at SS, as on run top-13, since the buses lie inside the lanes); ``make flat-timing`` fails as listed under ``flat_timing`` in ``signoff/pending``; ``make vt-share`` passes (12.05% SLVT in the top, 1.50% overall); ``make xprop`` passes; ``make power-ratio`` passes at 3.48% (idle 7.260 mW against 208.835 mW of standard-cell power at TT, the top's own cells and eight lanes). ``make scan-shift-top`` did not run on this layout: started with ``THREADS=4``, its prerequisites rebuilt both levels' stages from synthesis at four threads, which rewrote the chain lists of run top-14, and it was stopped in the lane's detailed route. The final databases, netlists, parasitics and GDS of lane-13 and top-14, which every figure above reads, were not touched.

A probe of ``make flat-timing``'s list of 4,776 register pins with more than one clock in func (run top-13's netlists, one ``sta`` session at SS): the pins are the rclk registers of every lane, and at ``u_lane0/u_fifo_write/clear_done`` the timer's clocks property holds ``lane0_rclk`` alone, as it does at the top's rclk multiplexer output; the multiplexer's other input carries ``core_clk`` and its select is held by the case on ``test_mode``. Why ``check_setup`` lists the pins is not found.
