==================================
Lane synthesis: mapping of the taps
==================================

Runs lane-1 and lane-2, ``make lane-place`` at 1.0 GHz with four threads.

The first synthesis (lane-1) used ``-noabc`` with a Kogge-Stone adder map, as advised for timing on other kits. It gave 97,831 cells and 12,102 um2, a partition of 98.7 x 243.3 um at 52%, far above the planned 64 x 160 um. Each tap took about 1,087 cells. Plain mapping places an inverter on each side of every DFFHQN, whose only output is inverted, and the prefix adders of the 160 accumulators are large.

Lane-2 maps with ABC's delay script and the default carry-lookahead adder, which absorbs the inverters into the logic. A tap became 572 cells and the lane 55,638 cells at synthesis and 8,240 um2 with scan flops. The placed lane meets 1.0 GHz with margin:

.. code-block:: none

   summary: setup wns 154.1 ps, tns 0.0 ps, hold wns -11.7 ps, 54311 cells, 2575 taps, 0 macros, 9934 scan flops, slvt 16.4%
   outline: 81.76 x 201.15 um
   utilization: 0.522
   floorplan check: passed

The worst path runs from the write-pointer synchronizer through the buffer's fill count into the window counter of the lane control (792.8 ps of arrival against 946.9 ps required). The tap accumulators, the one-cycle loops that cannot be pipelined, have more slack than that.

.. list-table::
   :header-rows: 1

   * - Run
     - Mapping
     - Cells
     - Area (um2)
     - WNS at SS (ps)
   * - lane-1
     - ``-noabc``, Kogge-Stone
     - 97,831
     - 12,102
     - not placed
   * - lane-2
     - ABC delay script, carry lookahead
     - 55,638
     - 8,240
     - +154.1 after placement

A separate exploration of the Vt choice, on the same RTL and not yet adopted by the flow, placed the lane with RVT first and LVT allowed, and no SLVT. It kept +172.5 ps after global placement and cut the lane's leakage at SS from 0.80 mW to 0.15 mW, which matters for the idle-power ratio. With RVT alone the dump head's rounder misses by 145 ps. Those figures came from scripts outside the flow, so the next lane run should adopt ``VT_LIST = RVT LVT`` for the partition and confirm them.
