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

Detailed routing took 2 hours 13 minutes and 21 GB at eight threads, from 31,438 markers after the first pass to 3,127, 1,647, 55, 4 and none. The final stage's summary follows. Its timing is not that of the routed wires: ``flow/final.tcl`` extracts and writes the SPEF but does not read it back, so its slack comes from pin loads alone. A session that reads the same extraction for both corners (the ECO's first step below) gives setup +17.8 ps and hold -81.7 ps, as sign-off does.

.. code-block:: none

   route:  elapsed 7998.12 s, peak 20995408 KB
   final:  summary: setup wns 87.0 ps, tns 0.0 ps, hold wns -159.7 ps, 164872 cells, 24 macros, 21582 scan flops, slvt 23.0%

The routed layout of run top-4 was pictured in ``acq_top_routed.png`` (from ``final.gds`` by ``flow/gds_image.py``); that picture now shows run top-5 (below), whose floorplan and placement are the same.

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
   flat timing shift slow: hold -276.4 ps over 1197 endpoints (scan_out[35]), -176.9 ps into a lane (lane7_rst_n), -3.2 ps out of a lane (to scan_out[4])
   flat timing shift fast: hold -222.5 ps over 1817 endpoints, -91.6 ps into a lane, -57.5 ps out of a lane
   power ratio: idle 10.844 mW against full load 235.317 mW, the top's own cells and 8 lanes, 4.61%: passed (at most 15%)

In ``shift`` the flat timing script first counted 195,194 endpoints unconstrained and found no path out of the lanes. With ``scan_en`` held at 1, OpenSTA passes no rising edge through the kit's clock gates, so every register behind a gate went unclocked. The script now holds ``scan_en`` at 1 on the scan flops' SE pins alone and times the gates as open, which they are in a shift. The gates' own SE pins, which ``scan_en`` holds still through a shift, are listed apart and are no miss (319 pins). The figures above are from that version, on the same databases as the ``func`` figures.

The idle-to-full ratio takes the top's full-load report from its sign-off run below and the idle report from ``signoff run --only power -D workload=test=idle`` on the same GDS (266.75 mW, of which 258.12 mW is in the lanes, counted at their workload power, and the SRAMs). The lanes' own idle and full-load figures are those of run lane-4.

``make scan-shift-top`` on the routed netlists of both levels (Icarus, 101,054 flops in 36 chains, the longest 7,167, 14,350 shift cycles):

.. code-block:: none

   compile 72.2 s, simulation 4991.1 s, in all 5065.3 s
   scan shift: 36 chains pass

Sign-off
--------

``signoff run -j 10 --record signoff/acq_top.toml`` on the GDS of run top-4 and the lane-4 views ran for 2 hours 19 minutes, and its figures are in ``runs/signoff.csv``. It ran at commit ``67fb002`` with the configuration of that commit.

.. code-block:: none

   SIGNOFF FAIL acq_top (not signed off): 24 passed; failed: macros, slack, clocks, electrical; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lock, design, bench (21 of 21), structure, coverage, equiv (6 of 6), gatesim (16 of 16), mutants, rtl, crossings, placement,
         grid, parasitics, corners, lvs (7 of 7), constrained, exceptions, sdc, power (12 of 12), drc (3 of 3), ir, routing (6 of 6), levels, goals
   OPEN  size         cells: 1.3711e+05 cells (at most 48000), on its pending row
   FAIL  slack        34 of 45 items passed
         hold/func/SS    -81.7 ps  u_post7/u_fft/u_stage2/delay_im[2][16] to u_post7/u_accumulator/scan_power[7] SI; 1160 of 47130 endpoints
         hold/func/TT    -65.6 ps  u_post4/u_peak_finder/entry_power[3][25] to u_result_fifo/entry[1][3] SI; 1444 endpoints
         hold/func/FF    -68.1 ps  same path; 1786 endpoints
         hold/shift/SS   -81.7 ps  1124 endpoints;  TT -65.6 ps, 1403;  FF -70.2 ps, scan_in[13] to u_lane3/scan_in[1], 1769
         output_hold/shift  -260.1 ps (SS), -228.5 ps (TT), -210.0 ps (FF): u_apb_slave/request_address[8] to scan_out[35]; 38 of 131 ports at FF
         removal/shift   -8.9 ps (TT), -15.2 ps (FF): core_rst_n to u_core_reset_sync/sync_stage2 RESETN
   FAIL  electrical   10 of 13 items passed
         slew/func/SS, slew/shift/SS: 4 pins over 320 ps, worst u_post6/u_ring_writer/beat_data[44] SI at 397.5 ps
         port_buffers: 81 ports meet logic with no buffer or pad between: apb_presetn, apb_psel, lane0_data[0] and 78 more
   FAIL  clocks       11 of 13 items passed
         slew/func/TT, slew/shift/TT: 76.1 ps (at most 60) at u_post7/u_accumulator/sram_write_enable CLK; 1 of 21586 pins
   FAIL  macros       14 of 15 items passed
         lef/acq_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN and 7 more
   figures: setup_slack_ns=0.017786 hold_slack_ns=-0.26008 power_mw=330.04 wire_length_um=8.1725e+05 cell_area_um2=21391 timed_endpoints=94634

Setup passes at every corner of both modes (+17.8 ps at SS in ``func``). Sign-off's DRC ran on 539 of the die's 2,695 windows, as it draws them, and LVS traced the GDS's metal and vias to the cells' and the lanes' pins. Each failure is listed in ``signoff/pending`` with its figure and cause:

- Hold misses in both modes come from the tree. Balanced at SS with cell-delay chains, its groups drift apart at FF, and the hold repair after the tree stopped short of its margin. Most of the failing endpoints are SI pins of the chain hops between groups.
- ``scan_out[35]`` leaves the APB chain, whose registers hang on the short APB tree, several hundred ps ahead of the core clock's mean arrival from which the tester's hold budget counts.
- The slew misses are long chain hops and one FIFO net that no repair saw after global route. The clock pin over 60 ps at TT sits at the end of a long leaf of its back end's tree.
- The top's flow buffers none of its ports, and 81 of them reach logic or a partition pin directly.
- The top's database keeps the lane master that its floorplan read from the placed lane's LEF. Its obstructions start at x = 0.768 um on each of the 12 layers that they cover, against 0.757 um in the routed lane's LEF, and reading the routed views from the clock tree on did not replace the master. The pins agree.

ECO on the routed top: run top-5
================================

Run top-5 is run top-4 with the ECO stage (``make top-eco``, ``flow/eco.tcl`` and ``flow/eco_route.tcl``) between detailed routing and the final stage. The stage works on the routed database in three sessions. The first two each extract the routed wires, read the extraction for both corners over a placement estimate (which serves the nets without wires and those that the repair changes), and repair under one mode's constraints. The first, in ``func``, puts a buffer beside every data port, repairs slew and capacitance, and repairs hold to a 10 ps margin. The second does the same in ``shift`` without the port buffers. Each legalizes only the new and resized cells and strips the wires of every net on them. The third routes the top again.

Read this way, the routed top gives the same slack as sign-off (setup +17.8 ps and hold -81.7 ps in ``func``). Without the placement estimate, the hold repair asked the global router about each changed net and had not ended its first pass after 25 minutes. With it, the ``func`` session took 10 minutes:

.. code-block:: none

   eco func: before repair        worst slack max 17.8   worst slack min -81.7   tns min -35704.9
   RSZ-0027 Inserted 53 BUFx4_ASAP7_75t_L input buffers.   RSZ-0028 Inserted 131 BUFx4_ASAP7_75t_L output buffers.
   RSZ-0034 Found 2 slew violations.   RSZ-0039 Resized 1 instances.   RSZ-0038 Inserted 1 buffers in 2 nets.
   RSZ-0046 Found 3720 endpoints with hold violations.   RSZ-0032 Inserted 2537 hold buffers.
   eco func: 7780 new or resized cells, 13368 nets lose their wires
   eco func: after repair         worst slack max 3.5    worst slack min 10.0
   eco shift: before repair       worst slack max 696.3  worst slack min -75.1  tns min -2631.7
   RSZ-0046 Found 41 endpoints with hold violations.   RSZ-0032 Inserted 292 hold buffers.
   eco shift: 292 new or resized cells, 576 nets lose their wires
   eco shift: after repair        worst slack min 10.5

The 2,537 hold insertions of the ``func`` session added 7,594 BUFx2 cells, since one insertion can be a chain; with the port buffers, one upsized flop and one slew buffer, 7,780 cells changed. Setup fell from +17.8 to +3.5 ps on the placement estimate of the new nets. The worst ``shift`` hold path before its repair was the ``apb_prdata[2]`` output: the port buffers and the ``func`` repair had already lengthened the path to ``scan_out[35]``.

Routing the changed nets alone failed. Global routing took the 13,929 stripped nets (58,525 um, 16 s, no overflow), but the detailed router visits every region of the die whatever it has to route, and at the top it did not keep the other nets' wires:

.. code-block:: none

   Completing 40% with 1550814 violations.
   Error: u_post0/u_magnitude/_0355_ 1 pin not visited #guides = 13      (14,236 such nets)
   Error: checkConnectivity break, net lane2_data[24]
   Command terminated by signal 11
   elapsed 3619.74 s, peak 27819372 KB

An ECO on run lane-4 with two hold buffers had shown the first half of this: pin access (8 minutes at four threads) and a first pass over the whole lane at 20 GB, after which it was stopped. ``flow/eco_route.tcl`` therefore strips every signal net of the repaired top and routes it again from a new global route, as the routing stages do. That run's global route took 176,474 nets with no overflow (1,104,831 um). Its detailed route took 2 hours 50 minutes and 24.9 GB at eight threads, beside the clean ``make signoff`` run of ``runs/make_signoff.rst`` (up to 24 threads on the 15 cores for its first hour), and ended with no violation at 839,663 um of wire.

Run top-5 was then signed off in the timing groups alone, ``signoff run --only parasitics,slack,electrical,clocks,macros`` at commit ``51866a5`` (44 minutes):

.. code-block:: none

   FAIL  electrical   11 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row acq_top:electrical:port_buffers: remove the row
         fail slew/func/SS: 4 pins over; worst u_column0/_1626_/Y 0.3797 ns (at most 0.32), u_column7/_1632_/Y 0.3546 ns
   FAIL  slack        34 of 45 items passed
         fail setup/func/SS: -0.006882 ns, res_ready to u_result_fifo/res_data[8]$_SDFFE_PN0P_/D; 15 of 47183 endpoints miss
         fail hold/func/SS: -0.000166 ns, u_post0/u_ring_writer/beat_data[63] to even_beat[63]; 1 of 47130 endpoints miss
         fail hold/func/TT: -0.00531 ns; 2 of 47130 endpoints miss
         fail hold/func/FF: -0.012266 ns, u_result_fifo/entry[18][32] to entry[22][5] SI; 102 of 47130 endpoints miss
         fail output_hold/shift/SS: -0.20724 ns, u_apb_slave/request_address[8] to scan_out[35]; 1 of 131 endpoints miss
         fail hold/shift/FF: -0.016483 ns, scan_in[33] to u_post6/u_fft/u_stage3/delay_im[1][45] SI; 106 of 47130 endpoints miss
         fail removal/shift/FF: -0.00521 ns, core_rst_n to u_core_reset_sync/sync_stage2; 2 of 4 endpoints miss
   open  clocks       slew/func/TT and slew/shift/TT: 82.223 ps (at most 60), u_post7/u_accumulator/sram_write_enable CLK
   open  macros       lef/acq_lane: 12 differences from the LEF that the layout was made with (the obstructions)
   SIGNOFF FAIL acq_top (not signed off): 1 passed; failed: slack, electrical; open: macros, clocks

Against run top-4, the ECO took hold from -81.7 ps over 1,160 endpoints to -12.3 ps over 102 in ``func`` and buffered every port. What is left has three causes:

- The full new route moves every wire. The ECO repaired to a 10 ps margin on the old wires and a placement estimate of the new nets, and the new route took up to 22 ps of it at FF in ``func``. Commit ``fcedcb6`` raises the margin to 25 ps.
- The ECO repaired no setup, and the port buffer on ``res_ready`` with the new route left 15 endpoints 6.9 ps short at SS. Commit ``fcedcb6`` repairs setup in ``func`` ahead of hold.
- In ``shift`` the flow's repairs left the registers behind the kit's clock gates untimed: with ``scan_en`` held at 1 on its port, OpenSTA passes no rising edge through a gate whose SE is 1. A session on run top-5's final database with the ``shift`` constraints found no path at all to ``scan_out[35]``; with ``scan_en`` held on the scan flops' SE pins alone, as ``scripts/flat_timing.tcl`` does, it reported the sign-off miss (-225.9 ps at SS, against sign-off's -207.2 ps, the two reading the mean clock arrival from registers 18 ps apart) and the FF misses behind the back ends' gates. The ``scan_out[35]`` flop sits behind the APB slave's gate on the short APB tree, about 320 ps ahead of the core clock's mean, from which the tester's budget counts. Commit ``fcedcb6`` holds ``scan_en`` so in the ``shift`` repairs (``open_clock_gates_in_shift`` in ``flow/load.tcl``).

The same session showed that reading the constraints before or after the extracted wires moves the mean-arrival register by about 4 ps at the top and 0.03 ps in the lane, so the flow keeps its order. The routed layout of run top-5 was pictured in ``acq_top_routed.png``; that picture now shows run top-9 (``make_signoff.rst``), whose floorplan and placement are the same.

Own checks on run top-5: flat timing by ``make flat-timing`` with the finished stages held, and the SLVT and floorplan checks by their scripts alone, since their make targets would have rebuilt the lane on the newer flow of ``fcedcb6``:

.. code-block:: none

   vt share: slvt_share_acq_top: 21.96% SLVT, 37972 of 172943 cells; slvt_share_overall: 16.21% SLVT; passed
   floorplan check: outline 760.21 x 348.30 um, 507 signal pins, 24 macros, 21582 scan flops; passed
   flat timing func slow:  MISS -40.3ps setup WNS (73 endpoints, res_ready); -0.2ps hold; -22.9ps setup into lanes (scan_in[14])
   flat timing func fast:  MISS -12.3ps hold WNS (121 endpoints); -2.3ps hold into lanes (lane1_data[4])
   flat timing shift slow: MISS -224.8ps hold WNS (73 endpoints); -177.7ps hold into lanes (lane7_rst_n)
   flat timing shift fast: MISS -184.6ps hold WNS (158 endpoints); -97.9ps hold into lanes (lane7_rst_n)

Scan shift, clock trees, Gray buses and the idle-to-full power ratio were not run on run top-5.
