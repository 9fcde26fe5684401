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

The back end was 15,300 cells per lane. It streamed one bin a cycle, which the 2,500-cycle minimum window of the plan forced, because the next epoch's first dump overwrote the ring one window after the strobe. The plan counted about 16,000 cells for the whole top, and the locked ``cells = 32000`` allows 48,000 at synthesis, so the top was three times over that bar (design review R18).

Shared back end
===============

The revised plan gives the eight lanes one back end, ``u_post``, and a ring of 12 slots, so that the back end has five windows to serve all lanes. Each column keeps its ring writer, its two SRAMs and their port logic in ``u_post0`` to ``u_post7``. The counts below come from ``make top-synth`` on the same flow and the RTL of the commit that adds this section. Each row sums every instance of the module, and the rows count the 36 tie cells as well, which the total leaves out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Per lane
   * - column shares (8): SRAM ports, write word, survey state, counters
     - 14,758
     - 1,845
   * - ring writers (8)
     - 2,256
     - 282
   * - lane columns (8): setting copies, epoch, count and reset stages, read mux, gate enables
     - 7,052
     - 882
   * - FFT butterfly stages
     - 2,835
     -
   * - FFT first-stage twiddle
     - 2,131
     -
   * - FFT octant twiddle
     - 1,527
     -
   * - FFT control
     - 275
     -
   * - magnitude
     - 3,578
     -
   * - peak finder
     - 2,578
     -
   * - accumulator
     - 892
     -
   * - back-end column selects and input registers
     - 1,744
     -
   * - back-end scheduler and list reads
     - 1,244
     -
   * - result FIFO
     - 4,102
     -
   * - register file
     - 1,476
     -
   * - result merger
     - 305
     -
   * - APB slave, survey control, epoch distribution and core count, clock muxes, gates, synchronizers and top
     - 742
     -
   * - **acq_top, own cells without tie cells**
     - **47,459**
     -

The top is below the bar of 48,000 by 541 cells, against 143,714 with eight back ends. The plan's estimate of about 40,000 is not reached. The columns' shares of the back end take most of the difference, because every column registers the SRAM data at its end of the crossing: the word it writes alone is 256 flops a column, and each of the library's flops needs an inverter where its output leaves a module or feeds another flop. Synthesis maps only the inverting scan flop DFFHQN, so about 11,000 of the top's cells are inverters.

The first synthesis of the shared back end gave about 61,400 cells. The steps below brought it to the figure above, each checked by the bench. Their figures count the tie cells.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells after
   * - first synthesis: 256-bit read and write registers in each column, eight lists and totals in flops
     - 61,397
   * - bins sent straight from the SRAM output with one spare bin, lists loaded without clearing, one-hot column selects
     - 59,068
   * - write word shifted straight from the back end with every second slot inverted, ring writer without a second entry register
     - 54,123
   * - lane setting copies, counters and peak entries with the reset through their load enable
     - 51,440
   * - setting copies without reset, read as their reset value until written
     - 50,092
   * - lists kept in word 255 of each accumulation SRAM
     - 48,704
   * - ring read that waits for a dump write instead of a held write, request fields read from the columns
     - 47,818
   * - lane totals kept in word 254 of each accumulation SRAM
     - 47,495

With the result stream's output stage beside the pins (two spare entries and a registered transfer) and the accumulator's lane total split over two cycles, ``make top-synth`` at commit ``8bc451d`` gives 47,908 cells of the top's own without tie cells, 92 below the bar, of which 4,951 are in the result FIFO. The count reads every instance of the synthesized database that is neither a partition, an SRAM nor a tie cell.

The shared back end's clock gate drives 17 of the gates that synthesis adds for register groups, each column's share 9, and each column 8 on its branch of the ungated core clock.
