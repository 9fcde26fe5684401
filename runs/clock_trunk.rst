========================================
Core clock trunk: delay per um and muxes
========================================

The top's core clock runs from the ``core_clk`` pin through one test mux and a trunk of repeaters to each lane's ``core_clk`` pin, 656 um to the farthest lane, within 350 ps at SS. On the first full pass the trunk of BUFx16f every 120 um on the M5 estimate took about 390 ps (0.5 ps per um) and the test mux 70 ps. This record measures the delay per um of repeater chains on M5, M6 and M7, the root mux, and the rclk test mux, and gives the trunk's cell, spacing and layer.

Method
======

``flow/trunk_probe.tcl`` builds a bare block of its own and reads the flow's libraries and constraints as the stages do (``flow/load.tcl``, the kit's SS and FF Liberty of LVT, RVT and SLVT, ``setRC.tcl``). It runs in four parts, one session each:

- ``trunk_M5``, ``trunk_M6`` and ``trunk_M7``: 63 chains, one for each of nine repeater cells and seven spacings from 60 to 250 um. Each chain runs 760 um, about the longest trunk run across the top, along the layer's preferred direction, and the chains lie 2 um apart on a die 800 um long and 166 um wide. The die is no wider than the chains need, because detailed routing takes time in proportion to its area. Every input is a clock driven by a BUFx4_ASAP7_75t_R, as the top's constraints drive their pins.
- ``mux``: each candidate of the root mux beside a west pin, driving a trunk buffer (BUFx16f or BUFx24) and its 120 um of trunk to the next BUFx16f, and each candidate of the rclk mux between a south pin and a lane pin 6 um along the edge, alone or followed by a buffer, with 100 fF and 50 fF set on the lane pin. A candidate passes ``core_clk`` with its select tied to the functional side.

Cells are placed where the probe puts them and legalized. The global router keeps clock nets on the probed layer and the one below it (it takes no range of one layer), and since the two run in different directions every long segment of a straight chain lies on the probed layer. The probe checks this on the route guides and stops if any wire between two repeaters has less than 90% of its length there. The mux part routes on the top's clock layers, M4 to M7.

Each part is timed twice in OpenSTA: on the global route with the platform's per-layer resistance and capacitance (``estimate_parasitics -global_routing``), and after detailed routing and extraction with the kit's rules (``extract_parasitics``, as ``flow/final.tcl`` does), read back for SS and FF. A chain is read from its second repeater's input to its last, so that every stage counted has a repeater driving it. The delay per um is the later of the rising and falling edges over that length, and the slew is the worst at any repeater input counted.

The two parasitic readings bracket the trunk. The extraction sees a lone wire with no neighbour, which a trunk with a double-spacing rule approaches. The platform's figures were fitted to routed designs and carry about twice the extracted capacitance per um (0.176 fF per um on M6, against 0.095 extracted on a 120 um stage, whose 1.42 kOhm agrees with the platform), so they stand for a trunk among crowded signal wires. The M5 estimate with BUFx16f every 120 um reads 0.546 ps per um, close to the 0.5 ps per um of the first pass, whose tree was built on the same figures.

Results
=======

Repeater chains on M6
---------------------

Delay per um at SS, extracted, with the worst repeater input slew in ps in parentheses:

.. list-table::
   :header-rows: 1

   * - Cell
     - 60 um
     - 80 um
     - 100 um
     - 120 um
     - 150 um
     - 200 um
     - 250 um
   * - BUFx10_L
     - 0.534 (19)
     - 0.449 (25)
     - 0.402 (31)
     - 0.373 (37)
     - 0.351 (50)
     - 0.339 (76)
     - 0.337 (106)
   * - BUFx12f_L
     - 0.435 (19)
     - 0.372 (25)
     - 0.336 (31)
     - 0.319 (38)
     - 0.304 (52)
     - 0.298 (78)
     - 0.300 (110)
   * - BUFx16f_L
     - 0.485 (18)
     - 0.407 (23)
     - 0.365 (29)
     - 0.343 (37)
     - 0.324 (50)
     - 0.315 (76)
     - 0.315 (108)
   * - BUFx24_L
     - 0.585 (19)
     - 0.482 (23)
     - 0.425 (29)
     - 0.391 (36)
     - 0.363 (48)
     - 0.347 (74)
     - 0.345 (106)
   * - BUFx12f_SL
     - 0.373 (18)
     - 0.321 (24)
     - 0.291 (30)
     - 0.278 (37)
     - 0.268 (50)
     - 0.267 (77)
     - 0.274 (109)
   * - BUFx16f_SL
     - 0.416 (17)
     - 0.352 (22)
     - 0.318 (29)
     - 0.300 (36)
     - 0.285 (49)
     - 0.281 (75)
     - 0.286 (107)
   * - BUFx24_SL
     - 0.503 (19)
     - 0.418 (24)
     - 0.371 (29)
     - 0.344 (36)
     - 0.320 (48)
     - 0.308 (74)
     - 0.309 (106)
   * - CKINVDCx16_L
     - 0.354 (37)
     - 0.321 (48)
     - 0.305 (59)
     - 0.303 (72)
     - 0.292 (89)
     - 0.299 (129)
     - 0.316 (176)
   * - CKINVDCx20_L
     - 0.388 (42)
     - 0.348 (53)
     - 0.331 (66)
     - 0.323 (77)
     - 0.313 (99)
     - 0.317 (140)
     - 0.331 (190)

On the platform's estimate the same chains read 0.375 to 0.376 ps per um for BUFx12f_SL at 120 and 150 um, 0.427 for BUFx12f_L and 0.453 for BUFx16f_L at 120 um, with about 60 ps of slew at 120 um and 82 ps at 150 um. The larger buffers lose on M6: the wire's resistance, not the drive, limits a stage, so the input capacitance of BUFx16f and BUFx24 costs more than their drive gains. Each cell has a broad optimum from 120 to 200 um, and past 150 um the slew grows faster than the delay falls. The clock inverters are close to the best buffers per um, but with twice the slew.

Layers
------

Delay per um at 120 and 150 um (extracted, then estimated):

.. list-table::
   :header-rows: 1

   * - Cell and spacing
     - Corner
     - M5
     - M6
     - M7
   * - BUFx12f_SL, 120 um
     - SS
     - 0.293, 0.464
     - 0.278, 0.375
     - 0.272, 0.354
   * - BUFx12f_SL, 150 um
     - SS
     - 0.282, 0.481
     - 0.268, 0.376
     - 0.260, 0.353
   * - BUFx12f_SL, 120 um
     - FF
     - 0.230, 0.377
     - 0.208, 0.288
     - 0.206, 0.272
   * - BUFx12f_SL, 150 um
     - FF
     - 0.229, 0.403
     - 0.208, 0.299
     - 0.203, 0.282
   * - BUFx16f_L, 120 um
     - SS
     - 0.361, 0.546
     - 0.343, 0.453
     - 0.339, 0.426

M7 is 2% (extracted) to 6% (estimated) faster per um than M6, by its lower capacitance, and M5 is 5% to 24% slower. The ranking of cells and spacings is the same on all three layers.

In this kit M5 and M7 run north to south and M6 runs east to west. A trunk along the row of partitions can only use M6 in the preferred direction. M7 serves the north to south legs, such as a run from a north ``core_clk`` pin to the channel.

Root mux
--------

From the pin to the trunk buffer's input, with its first 120 um stage beside it (extracted, SS and FF, in ps):

.. list-table::
   :header-rows: 1

   * - Mux
     - Cells on the clock path
     - SS
     - FF
     - Stage after it at SS
   * - none (pin to BUFx16f_L)
     - 
     - 6.5
     - 3.5
     - 36.8
   * - AO22x2_SL
     - 1
     - 26.4
     - 16.2
     - 36.3
   * - OA21x2_SL
     - 1
     - 27.9
     - 15.9
     - 36.1
   * - OA22x2_SL
     - 1
     - 28.0
     - 15.8
     - 36.4
   * - NAND2x2_SL, twice (today's)
     - 2
     - 29.3
     - 16.4
     - 35.2
   * - AO21x2_SL
     - 1
     - 29.4
     - 16.6
     - 36.2
   * - NOR2x2_SL, twice
     - 2
     - 30.1
     - 17.2
     - 36.2
   * - AO22x2_L
     - 1
     - 31.8
     - 18.1
     - 36.9
   * - AND2x6_SL then OR2x6_SL
     - 2
     - 49.5
     - 27.9
     - 34.8

Every candidate drives BUFx16f_L here. BUFx24_L as the first trunk buffer costs 5.6 ps more in its own stage and nothing in the mux. The mux cell itself costs about 20 ps at SS over a bare pin. The 70 ps of the first pass lay in what the mux drove, not in the mux.

rclk test mux
-------------

From the ``lane<i>_rclk`` pin to the lane pin (extracted, in ps):

.. list-table::
   :header-rows: 1

   * - Candidate
     - 100 fF, SS
     - 100 fF, FF
     - 50 fF, SS
     - 50 fF, FF
     - Slew at 100 fF, SS
   * - AO22x2_SL alone
     - 249.1
     - 128.6
     - 135.9
     - 71.2
     - 552
   * - AO22x2_SL, BUFx12f_L
     - 100.7
     - 59.4
     - 73.1
     - 43.4
     - 136
   * - AO22x2_SL, BUFx16f_L
     - 93.5
     - 57.1
     - 71.0
     - 43.1
     - 113
   * - AO22x2_SL, BUFx24_L
     - 89.3
     - 56.8
     - 73.0
     - 44.3
     - 94
   * - NAND2x2_SL twice, BUFx24_L
     - 91.4
     - 57.1
     - 75.1
     - 44.7
     - 93
   * - AND2x6_SL then OR2x6_SL alone
     - 122.2
     - 68.2
     - 85.1
     - 48.7
     - 205

No candidate reaches the lane pin within 40 ps at SS with 100 fF, or with 50 fF: a BUFx24 alone takes about 62 ps to drive 100 fF. The single AO22x2_SL reads 22.7 ps plus 2.26 ps per fF between the two loads, so 40 ps needs the lane pin to present about 7 fF or less (a straight-line extrapolation, not measured). That means the lane's rclk pin must go straight to its root buffer, with the tree's load behind that buffer, and the lane's view must show it.

Recommendation
==============

The trunk uses BUFx12f_ASAP7_75t_SL on M6, five stages of about 131 um over the 656 um to the far lane, behind an AO22x2_ASAP7_75t_SL root mux beside the pin. The optimum is flat from 120 to 150 um, and 131 um keeps every repeater input near 42 ps of slew extracted and 67 ps estimated. The trunk adds about 20 SLVT cells. BUFx12f_L costs about 15% more per um where SLVT is to be saved.

Predicted insertion from the ``core_clk`` pin to the far lane pin, for an unbranched path:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Corner
     - Root mux (ps)
     - Trunk (ps)
     - Total (ps)
   * - extracted, lone wire
     - SS
     - 26.4
     - 180
     - 206
   * - platform estimate
     - SS
     - 26.4
     - 246
     - 272
   * - extracted, lone wire
     - FF
     - 16.2
     - 136
     - 153
   * - platform estimate
     - FF
     - 16.2
     - 192
     - 208

Both readings leave room within the 350 ps at SS: 78 ps on the estimate. The FF figures are 74% to 76% of SS on either reading, so lanes balanced by equal trunk stages stay balanced across corners. The plan's 0.37 ps per um (245 ps over 656 um) matches the estimate with BUFx12f_SL on M6 and on M7, but a trunk along the row can only run on M6.

Open
====

- The top's trunk is a binary tree on one line, so three of its buffers on each path drive two segments. The probe measured straight chains only, and the branch points come out of the margin above.
- The probe has no neighbouring signal wires and no non-default rule. The routed top will fall between the two readings, nearer the lone wire with double spacing.
- The rclk target needs the lane's rclk pin load, which the lane's timing view must give. At 100 fF the best candidate takes 89 ps.
- The detailed router left 189 rectangle-only marks on the pads of the via stacks in each chain part, and 759 of them with 7 spacing marks beside the tie cells in the mux part, after two passes. The probe does not clear them, and they change no wire that the extraction reads.

Run
===

.. code-block:: none

   make trunk-probe PROBE_THREADS=1 -j2      # build/trunk_probe/{trunk_M5,trunk_M6,trunk_M7,mux}.csv
   make test-trunk-probe                     # stops on layer M12 and cell BUFx16_ASAP7_75t_L

Each part ran at one thread, two at a time, in 22 to 25 minutes for a chain part (most of it in detailed routing) and 11 minutes for the mux part. The M7 and mux parts ran at commit ``5190394``. The M5 and M6 parts ran on the probe of commit ``f5f31d0``, which differs only in how the table file is written. The tables are copied to ``runs/clock_trunk_chains.csv`` and ``runs/clock_trunk_muxes.csv``.
