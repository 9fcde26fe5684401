=======================
Top: routing and GDS
=======================

First pass: run top-3
=====================

Run top-3 took the top from placement through global route with ``make top-gds`` at eight threads, placed on the placed lane's views (commit ``dd4b0ba``) and timed on the routed lane's views of run lane-3 from the clock tree on. Its tree came from the tree builder with ``-no_insertion_delay``, because the builder reads the lane view's clock tree path (207 ps) as if in ns and pads every other sink by tens of ns. The builder moved the root, the test mux's last gate, to the middle of the die, built eight H-tree levels to the back ends' clock gates and five more below each gate, and did not balance the gated back ends against the ungated registers. At SS the top's registers saw between 388 and 1,324 ps, 936 ps of skew, and more than 21,000 endpoints missed hold by up to 730 ps, so hold repair was off. Its detailed route was stopped unfinished.

.. code-block:: none

   cts:  summary: setup wns -798.4 ps, tns -6146.3 ps, hold wns -462.7 ps, 146348 cells, slvt 26.0%
   grt:  summary: setup wns -151.8 ps, tns -3409.9 ps, hold wns -493.7 ps, 146503 cells, slvt 26.0%

Second pass: run top-4
======================

Run top-4 takes the top from its scan stitching to GDS on the placement and stitch of run top-3 (held with ``make -o``), the routed lane views of run lane-4, and the clock tree of commit ``ada479e``. The top's elaboration is from the RTL before the freeze commit ``27f2475``; that commit changed only assertions and the flags that they read in the three files that differ, which synthesis removes.

The clock tree
--------------

``flow/acq_top/clock_tree.tcl`` builds the tree that the plan describes, in four steps.

1. Every sink comes off the test mux's output. A trunk of BUFx16f buffers runs from the mux at the west pin along the channel north of the partitions, as a binary tree on one line: each branch point halves the columns it serves, so every column's leaf sees the same seven buffers and the same 656 um of wire. Wires longer than 120 um get a repeater.
2. At each column's leaf hang the lane's clock gate, placed beside the partition's ``core_clk`` pin, the back end's clock gate, placed at its registers' centre, and one buffer for each group of the column's ungated registers (those below the SRAMs and those in the north band, assigned by the nearest leaf). The lane and back-end gates are ICGx4 instead of the wrapper's ICGx1, which took 110 ps to drive a lane's clock pin. The back ends' inner clock gates come off their back end's net, and each group's registers move behind a buffer of their own, apart from the group's gates.
3. The tree builder builds a tree under each of the 174 nets that clock registers or gates (``-clk_nets``), and nothing above them.
4. Buffer chains at the groups' inputs balance the mean arrivals at SS: each back end's inner gates against its other registers, each ungated group's registers against its gates, and then every group of every column against the latest, the lanes counted with their view's insertion (186.2 ps). Each chain buffer gave 22 to 25 ps. The SRAM clock pins are then hung on a buffer of their back end's tree about 60 ps ahead of its registers, as before.

.. code-block:: none

   core clock: 3128 sinks taken off the mux at (51.8, 216.7), channel at y 218.4
   nets for the tree builder: 174
   inner gates, pass 1: 159 chain buffers
   inner gates, pass 2: 37 chain buffers
   inside the groups, balanced: widest spread 31.2 ps
   across the columns, pass 1: widest spread 244.0 ps, 198 chain buffers
   across the columns, pass 2: widest spread 54.1 ps, 40 chain buffers
   across the columns, balanced: widest spread 23.7 ps
     u_lane_gate0/u_cell/CLK                  852.3 ps
     u_post_gate0/u_cell/CLK                  845.1 ps
     clock_group_column_0/A                   841.1 ps

The groups' means at SS then lie within 24 ps of each other at about 850 ps with placement parasitics, against 600 ps of insertion in the plan. The trunk alone takes about 390 ps at SS from the mux to a leaf on the M5 estimate (0.5 ps per um, the buffers already about as far apart as their delay allows), the test mux 70 ps, and a back end's gate and tree 300 to 400 ps; the latest group sets the mean that every other group is brought to. The trunk's length is set by the die, 760 um wide for a top three times its planned size (R18).

The chains are cell delay, while much of a back end's tree is wire. Balanced at SS, the groups drift apart at FF, where cells are about twice as fast and wires are not: on the estimate with the platform's clock wire resistance, a column's ungated registers arrive about 260 ps before a back end's at FF. That is where the remaining hold misses come from.

Repair
------

.. code-block:: none

   cts:  RSZ-0046 Found 18319 endpoints with hold violations.  RSZ-0032 Inserted 18543 hold buffers.
   cts:  summary: setup wns -778.9 ps, tns -964.9 ps, hold wns -99.7 ps, 163691 cells, slvt 23.1%
   shift_hold: RSZ-0032 Inserted 1066 hold buffers.
   grt:  Total  15145500  1426004  9.42%  0 / 0 / 0
   grt:  summary: setup wns -110.9 ps, tns -331.9 ps, hold wns -89.7 ps, 164872 cells, slvt 23.0%

Hold repair after the tree inserted 18,543 buffers, mostly on the chains' SI pins between groups, and could not close the last endpoints within its margin. At global route the hold repair reroutes each new buffer incrementally; at the top it ran for more than 40 minutes at 4,946 endpoints without finishing, and was stopped. The same stage without hold repair (``flow/acq_top/repair.tcl``) took 13 minutes and gave the database that was routed.

The worst setup path after global route runs from the ``scan_in[34]`` port to the first flop of chain 34 in ``u_post1``, about 600 um from the pin, in ``func`` against the port's 0.5 ns budget. All 36 top scan pins sit at the north edge and the chains that start far from them carry that hop; the pins over each chain's strip, or repeaters on the hop at stitching, would remove it.

Detailed route and GDS
----------------------

Detailed routing took 2 hours 13 minutes and 21 GB at eight threads, from 31,438 markers after the first pass to 3,127, 1,647, 55, 4 and none. The final stage's own extraction (10 ps hold uncertainty, both corners) gives:

.. code-block:: none

   route:  elapsed 7998.12 s, peak 20995408 KB
   final:  summary: setup wns 87.0 ps, tns 0.0 ps, hold wns -159.7 ps, 164872 cells, 24 macros, 21582 scan flops, slvt 23.0%

The routed layout is pictured in ``acq_top_routed.png`` (from ``final.gds`` by ``flow/gds_image.py``).

Clock insertion and skew across both levels
-------------------------------------------

``make clock-tree`` on both levels' final netlists and parasitics, every lane copy, register clock pins of both levels:

.. code-block:: none

   clock       sinks    count earliest ps   latest ps late spread early spread
   core_clk    lane0     9349       787.0       938.8        28.8        24.4     (SS)
   core_clk    sram        16       688.6       886.3        94.2        84.5     (SS)
   core_clk    top      21501       707.0       987.6       172.0       148.8     (SS)
   core_clk    all      96293       707.0       987.6       172.0       148.8     (SS)
   core_clk    all      96293       460.0       635.9       107.1        88.3     (FF)
   lane0_rclk  lane0      587       302.8       382.1         8.5        21.0     (SS)
   MISS clock_tree 987.6ps core_clk insertion at slow, above 600 ps
   MISS clock_tree 172.0ps core_clk skew at slow, above 100 ps
   MISS clock_tree 635.9ps core_clk insertion at fast, above 600 ps
   MISS clock_tree 107.1ps core_clk skew at fast, above 100 ps
   MISS clock_tree 382.1ps lane0_rclk insertion at slow, above 350 ps   (376.2 to 384.6 ps over the eight lanes)

Against run top-3 (388 to 1,324 ps, 936 ps of skew at placement), the spread of the core clock fell to 172 ps at SS, and every lane copy lies within 17 ps of the others. The insertion still misses the 600 ps of the plan by 388 ps at SS; the trunk's length and the test mux take most of it (see above). Each lane's rclk reaches its write side 26 to 35 ps later than the 350 ps limit: the top's rclk test mux drives the lane's pin with about 100 ps, and the lane's own tree takes 278 ps.

Own checks on the final databases
---------------------------------

Run on run top-4 and run lane-4, beside the top's sign-off run:

.. code-block:: none

   floorplan check, acq_top:  outline 760.21 x 348.30 um, utilization 0.218, 507 pins, 24 macros, 21582 scan flops: passed
   floorplan check, acq_lane: outline 81.54 x 200.61 um, utilization 0.566, 177 pins, 9934 scan flops: passed
   vt share: acq_lane 14.23%, acq_top 23.03%, overall 16.41% SLVT: passed (at most 28%)
   shift hold proof: passed, 36 cells in 9 libraries; endpoints on both final databases: passed
   xprop: passed, 30 outputs known in 8376 samples
   gray_buses: PASS, at most 146.4 ps and 45.4 ps of bit-to-bit skew at SS, 78.7 ps and 27.4 ps at FF
   flat timing func slow:  setup -13.3 ps at 1 endpoint, hold -81.7 ps over 1155 endpoints, -20.6 ps into a lane (scan_in[13])
   flat timing func fast:  hold -68.1 ps over 1774 endpoints, -46.7 ps into a lane (scan_in[13])
   flat timing shift slow: hold -176.9 ps over 14 endpoints; 195194 unconstrained endpoints; ERROR no setup path out of the lanes
   flat timing shift fast: hold -91.6 ps over 58 endpoints; 195194 unconstrained endpoints; ERROR no setup path out of the lanes

The flat timing script stops in ``shift`` because it finds no setup path out of the lanes and counts nearly every endpoint unconstrained, so its ``shift`` figures are not to be trusted: how the script loads the ``shift`` constraints across both levels is open. The shift simulation of the top's 36 chains was not run again on the routed netlist (it took 87 minutes on the stitched top); it passed on the stitched top of run top-3, whose chains the routed top keeps.

Sign-off
--------

``signoff run -j 10 --record signoff/acq_top.toml`` was started on the GDS of run top-4 at commit ``ada479e`` with the lane-4 views, and had not ended when the session's results were committed, so nothing of it is in ``runs/signoff.csv``. What it had printed by then, 57 minutes in:

.. code-block:: none

   PASS  lock, design, bench (21 of 21), coverage, equiv (6 of 6), gatesim (16 of 16), mutants, placement, rtl, grid, lvs (7 of 7), power (12 of 12)
   OPEN  size         1 of 2 items passed; fail cells: 1.3711e+05 cells (at most 48000), on the pending row acq_top:size
   FAIL  structure    4 of 6 items passed; res_data[35:32] constant and apb_paddr[1:0] unread, not listed under [[allow]]
   FAIL  crossings    8 of 9 items passed; nothing fails under the pending row acq_top:crossings:unlisted/*: remove the row
   not yet reported: slack, corners, clocks, electrical, parasitics, routing, drc, ir, sdc, constrained, exceptions

``structure`` and ``crossings`` were mended in the configuration after the run started: the reserved result bits and the ignored address bits are listed under ``[[allow]]`` with their reasons (``signoff run --only structure`` then passed), and the stale crossings row left ``signoff/pending``. The timing reports that the run had written by then give the worst slack over the reported paths of each finished session:

.. code-block:: none

   func  SS   setup +17.8 ps   hold  -81.7 ps   (u_apb_slave registers in the APB tree, and core paths from the SS-balanced chains)
   func  FF   setup +115.4 ps  hold  -68.1 ps   (u_post4 peak finder to the result FIFO)
   shift TT   setup +781.5 ps  hold -228.5 ps
   shift FF   setup +830.7 ps  hold -210.0 ps   (u_apb_slave's last chain flop to scan_out[35]; then scan_in[13] into u_lane3, -70.2 ps)
   func TT and shift SS had not finished.

The top is therefore not signed off. Its hold misses in ``func`` come from the tree (balanced at SS with cell-delay chains, it skews at FF) and the APB tree, which the trunk's balancing does not cover; those in ``shift`` come from the chain ends at the scan ports, whose budgets count from the core clock's mean arrival while the APB chain and the lanes' first flops sit on earlier or later branches.
