=====================
Top: first placement
=====================

Run top-1, ``make top-place`` with four threads, on the top's own logic with the eight partitions as macros (views written from the placed lane of lane-2) and the sixteen SRAMs placed in their columns.

.. code-block:: none

   gpl:   summary: setup wns -1.6 ps, tns -2.0 ps, hold wns -19.1 ps, 142135 cells, 24928 taps, 24 macros, 21598 scan flops, slvt 26.6%
   place: summary: setup wns -10.9 ps, tns -25.6 ps, hold wns -19.3 ps, 142135 cells, 24928 taps, 24 macros, 21598 scan flops, slvt 26.6%
   Design area 184529 um^2 70% utilization.

The partitions are 81.8 um wide, not the planned 64 um, so their pitch grew and the die is wider than the planned 620 um. Global placement took 44 minutes for the 142,000 cells of the eight back ends.

The worst path, at -10.9 ps after legalization, is the 43-bit noise-floor sum of a peak finder (``u_post7/u_peak_finder/total``), a ripple of AOI21 and OAI21 gates from the magnitude read to the sum register. This accumulation is not one of the loops that the plan keeps in one cycle, so it can be split into two halves with a registered carry, as the NCO accumulators already are. The slack is within 5% of the period, which was the aim of this stage.

SLVT stands at 26.6% of the top's own instances, close to the 28% cap. The cell count, three times the locked bar, is finding R18 of the design review.

Run top-2
=========

Commit ``61bebcc`` removes the rows from the channels between partitions, so the placer can no longer spread back-end cells into them. The back ends stay in their columns and the top's tap cells fall from 24,928 to 14,526.

.. code-block:: none

   gpl:   setup wns -8.5 ps, tns -15.9 ps
   place: setup wns -1.1 ps, tns -1.1 ps, hold wns -19.2 ps, 142187 cells, 14526 taps, slvt 26.6%

The worst path is now the accumulation SRAM's read data into the saturating add of ``u_post7/u_accumulator``, which the planned early SRAM clock will help. The placer's routability estimate is high (total overflow 192.6), so the back ends in the SRAM gaps are a risk for global routing. The placement checks of the top find 56 unconstrained endpoints (the lanes' ``scan_out`` and ``lane_rst_n`` pins and the 16 registers of reserved status bits), which the lane's view gives no arc. CI runs these checks on the lane only.
