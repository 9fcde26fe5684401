=====================================
First synthesis and the choice of size
=====================================

The sizing parameter ``CODE_PHASES`` was set after the first synthesis of both levels at 40 code phases. The counts below are ASAP7 cells in the hierarchical netlists ``build/acq_lane/synth.v`` and ``build/acq_top/synth.v`` written by ``make lane-synth`` and ``make top-synth`` (flow commit ``b8307bb``, ABC delay script, LVT, RVT and SLVT allowed, flops mapped to scan-ready DFFHQN, Yosys clock gates on ICGx1). Tie cells, taps and scan swaps are not included. Each row sums every instance of the module.

Lane partition
==============

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - taps (80)
     - 45,760
   * - mixers (2)
     - 1,542
   * - dump head
     - 1,485
   * - buffer write side
     - 1,269
   * - unpack and deskew
     - 1,097
   * - lane configuration
     - 1,091
   * - buffer read side
     - 988
   * - carrier NCOs (2)
     - 688
   * - code generator
     - 569
   * - lane control
     - 332
   * - port registers, broadcast, correlator glue, synchronizers and gate
     - 817
   * - **acq_lane**
     - **55,638**

The first synthesis with ``-noabc`` and a Kogge-Stone adder map gave 97,831 cells and 12,102 um2, mostly the two inverters that plain mapping puts around every DFFHQN and the prefix adders of the 160 accumulators. The ABC delay script with the default carry-lookahead map absorbs those inverters and gave 55,638 cells and 8,240 um2 with scan.

A tap costs 572 cells, of which 100 are flip-flops, so the lane grows by about 1,144 cells per code phase over a fixed part of about 9,900. The lane is above 25,000 instances at 40 code phases, which is the smallest value that meets the throughput goal (R2), so ``CODE_PHASES`` stays at 40. The specification's planned size is corrected to about 55,000 instances. The locked ``cells = 50000`` allows 75,000 at synthesis, so the lane passes the size bar with 26% to spare.

Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Per lane
   * - magnitude (8)
     - 28,614
     - 3,577
   * - FFT butterfly stages (8)
     - 22,677
     - 2,835
   * - peak finder (8)
     - 18,258
     - 2,282
   * - FFT first-stage twiddle (8)
     - 16,760
     - 2,095
   * - accumulator (8)
     - 14,925
     - 1,866
   * - FFT octant twiddle (8)
     - 12,216
     - 1,527
   * - FFT control and queue (8)
     - 4,472
     - 559
   * - ring writer (8)
     - 2,592
     - 324
   * - back-end control and glue (8)
     - 2,142
     - 268
   * - lane columns (8): register copies, epoch and reset stages, read mux, gate enables
     - 13,928
     - 1,741
   * - result FIFO
     - 4,106
     -
   * - register file
     - 1,552
     -
   * - result merger
     - 899
     -
   * - APB slave, survey control, epoch distribution, clock muxes, gates and synchronizers
     - 573
     -
   * - **acq_top, own cells**
     - **143,714**
     -

The back end is 15,300 cells per lane. It streams one bin a cycle, which the 2,500-cycle minimum window of the plan forces, because the next epoch's first dump overwrites the ring one window after the strobe. The plan counted about 16,000 cells for the whole top, and the locked ``cells = 32000`` allows 48,000 at synthesis. The top is three times over that bar. This is recorded as finding R18 in the design review and listed in ``signoff/pending`` under ``acq_top:size``. A leaner per-lane datapath can save perhaps half of the back end, which is still not enough. Meeting the bar needs back ends shared between lanes, which in turn needs either a ring that holds more than one epoch or a longer minimum window. That is an architecture change and has not been designed.
