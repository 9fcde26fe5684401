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
