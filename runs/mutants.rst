=================
Surviving mutants
=================

``signoff run --only lock,design,bench,mutants`` at commit ``192a59b``. The first draw at the top caught 25 of 30 over all modules. Each survivor was answered by a better test, and the design was not changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Now caught by, or why it cannot be
   * - top 4, a squarer input bit of lane 6
     - the ``deskew`` case has no magnitude shift, so every bit of every power is compared on all eight lanes
   * - top 16, first-beat decode of lane 6's back end
     - the ``late_saturation`` case on lanes 4 to 7: only the first beat of the epoch after the survey saturates, and no list may carry the flag
   * - top 17, survey joining at any strobe
     - the ``registers`` run: a lane enabled over a strobe outside a survey and cleared before the next survey must send no list
   * - top 19, code shift chain of lane 7
     - the ``deskew`` signal sits at code phase 39, the last tap
   * - top 29, lane 3's recovered clock inverted
     - at calibration every lane must take a word into its delay line the same number of core edges after the rclk edge that wrote it
   * - top 108, peak finder done decode
     - single-lane surveys start at lane 2, so the list must wait for lane 2's own ranking. Caught on lane 2 only
   * - top 92, back-end busy stuck at 1
     - cannot be caught: it only keeps the back end's clock gate open, a power-only enable
   * - top 98, ``fft_busy`` in the ready condition
     - cannot be caught: the accumulator always finishes after the FFT, so the term is redundant
   * - top 103, settle counter bit inverted
     - cannot be caught: it relabels the counter's states, and all ones is still reached after 15 steps
   * - top 105, noise bound computed every cycle
     - cannot be caught: the bound holds the same value whenever bin 0 uses it
   * - top 106, peak entry reset
     - cannot be caught: a list is produced only after the entries have been cleared at the start of ranking
   * - lane 93 and 105, buffer start-up timing
     - not answered: both only let the buffer start a few cycles sooner after the lane is enabled, and the specification gives no start-up latency to test

Final figures: the top 30 of 30 and 15 of 20 in control logic, the lane 30 of 30 and 18 of 20. The cases that answer top 4 and top 108 cover one lane or a fraction of the faults of their kind, not all.
