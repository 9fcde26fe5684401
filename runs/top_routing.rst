====================
Top: first full pass
====================

Run top-3 takes the top from placement to GDS with ``make top-gds`` at eight threads: scan stitching, clock tree synthesis with the SRAM and lane hooks of ``flow/acq_top/clock_tree.tcl``, global route and detailed route. It was placed on the placed lane's views (commit ``dd4b0ba``), and takes the routed lane's views of run lane-3 from the clock tree on.

The clock tree
==============

The first tree, with the tree builder's defaults, padded every sink but the lanes with 12,453 delay buffers and reached the top's registers after about 32 ns. The builder reads the lane view's clock tree path (207 ps) as if it were in ns, so the tree is now built with ``-no_insertion_delay`` and the lanes are balanced afterwards by ``flow/acq_top/clock_tree.tcl``: every branch of the core clock that feeds no lane clock gate gets the same buffer chain.

.. code-block:: none

   lane registers 912.0 ps (pin and 186.4 ps inside), top registers 795.3 ps, 233 branches, 6 buffers each
   top registers after the chains 941.4 ps

The SRAM clock pins were first hung on the clock net nearest their target arrival, which in four columns was the back-end clock gate's own output, 100 to 130 um away. That slowed every register behind those gates to 1.3 ns. Only clock buffers within 50 um now qualify, and the 16 SRAM pins land between 707 and 892 ps, against registers at about 795 ps before the lane chains.

The tree itself is far from the plan. The root buffer is the last gate of the core clock's test mux, which the tree builder moved to the middle of the die, so the clock crosses 350 um from the west pin through six repair buffers before the first branch. Eight levels of H-tree follow to the back-end clock gates, and five more below each gate. At SS the top's registers see between 388 and 1,324 ps, 936 ps of skew, against 600 ps of insertion and 100 ps of skew across both levels. The gated back ends trail the ungated column and north-band registers by about 600 ps, which the tree builder does not balance.

That skew puts more than 21,000 endpoints, mostly the chains' SI pins between a column register and a back-end register, up to 730 ps short of hold. Hold repair is therefore switched off at the top (``flow/acq_top/repair.tcl``) until the tree is rebuilt as the planned trunk from the west pin, with the gated branches balanced against the ungated ones. The misses stand in the sign-off run.

.. code-block:: none

   cts:  summary: setup wns -798.4 ps, tns -6146.3 ps, hold wns -462.7 ps, 146348 cells, 14526 taps, 24 macros, 21582 scan flops, slvt 26.0%
   grt:  Total  15145517  1402782  9.26%  0 / 0 / 0
   grt:  summary: setup wns -151.8 ps, tns -3409.9 ps, hold wns -493.7 ps, 146503 cells, slvt 26.0%

The worst setup paths after the tree end on SI pins of the chains, the worst at ``u_post1/u_magnitude/partial_sum[35]``. Repair at global route found 183 failing endpoints and left 75, and the worst setup slack with global-route parasitics is -151.8 ps.

Global routing had no overflow. The rclk test muxes drive each lane's ``lane_rclk`` pin with 178 ps of slew, so each rclk reaches its lane's registers after about 100 ps in the top and 270 ps in the lane.

The figures above are from the second pass, on the stitch of commit ``7d66726``, which puts a buffer beside each scan output port. A first pass on the stitch of ``f1bc301`` gave the same tree and slack within 20 ps. Detailed routing of the second pass was started at 8 threads and had reached 30% of its first iteration with 8,555 markers after 23 minutes, so it was still running when these records were written. The top has no routed layout and no sign-off run yet.
