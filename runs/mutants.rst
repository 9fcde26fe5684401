=================
Surviving mutants
=================

Integrated design
=================

``signoff run --only lock,design,bench,mutants,coverage`` at commit ``8bc451d`` (shared back end, result output stage, lanes that keep their calibration across restarts) passed both bars. The top caught 27 of 30 over all modules and 18 of 20 in control logic, and the lane 30 of 30 and 18 of 20, with one mutant of each lane group proved equivalent by the command. The seven survivors were answered as follows, and the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Now caught by, or why it cannot be
   * - top 7, underflow flagged whenever lane 0's buffer is empty
     - the ``lanes`` run: lane 0 wanders seven words late, to a read margin of one cycle that the bench computes from its calibration and its rclk edges. The buffer is then empty for two cycles after each read, every read still finds its word, and no underflow may be flagged
   * - top 14, survey joining at any strobe
     - the ``registers`` run: lane 5 is now calibrated before the strobe outside a survey. It used to be uncalibrated there, which alone kept it out, so the check that it sends no list could not fail
   * - top 13, FFT ring reads that never stop
     - cannot be caught at the ports: after a pass the FFT reads the ring every second cycle, a read that meets a dump write waits a cycle in place of the write, and the stream takes its data a fixed time after its start, so no output changes. The FFT unit bench (``tests/units/post``) counts 640 reads a pass and fails on all 8 of its FFT cases
   * - top 93, twiddle ``re_hold`` loaded in every cycle
     - cannot be caught: ``second_cycle`` is bit 0 of the next stream position, which is 0 outside a stream and alternates within it, so every second cycle follows a first cycle, in which both load the same result
   * - top 103, settle counter bit 1 inverted
     - cannot be caught: it relabels the counter's states, which still reach all ones 15 steps after every clear
   * - lane 91, ``on_schedule`` inverted in the read start
     - cannot be caught: the two differ where a calibrated start finds a fill outside 2 to 12 words (1 to 12 before commit ``327f500``), a misplaced start that stops the run in the same cycle. The mutant then loads the word register, which is used only while reading and is loaded again at the next start. The other difference needs a centred start outside that range, but a centred start comes a cycle after the fill read 9, so it finds 8 to 10
   * - lane 95, settle counter not cleared while the lane is off
     - not answered: the counter then counts quiet cycles while the lane is off, so a lane turned on raises its run request at once instead of 16 cycles later. Both meet the specification's rule of 16 quiet cycles, and the specification gives no start-up latency from the enable to test

The same command at commit ``988c1b7``, which holds both bench changes, gave the top 29 of 30 over all modules and 18 of 20 in control logic, and the lane 30 of 30 and 18 of 20, with the same lane mutants proved equivalent. Top 7 and 14 are now caught, in the ``lanes`` and ``registers`` runs. The survivors left are top 13, 93 and 103 and lane 91, which no input can show at a port, and lane 95, which is not answered. The two changes add no simulated time: the ``lanes`` run still ends at 117 us and the ``registers`` run at 29 us.

At commit ``327f500`` (the repairs of the merger's wait for the scan port, the restart's lower fill bound and the epochs a lane accumulates, with the new ``dropped_lists`` and ``uncalibrated_epochs`` runs and the drift case at the end of ``lanes``), the same command gave the top 29 of 30 over all modules and 18 of 20 in control logic, and the lane 30 of 30 and 18 of 20 with one mutant proved equivalent (the lane's figures from run lane-12's sign-off). The survivors are the same mutants as before: top 13, 93 and 102 (the settle counter bit, numbered 103 before), and lane 91 and 95, answered above.

At commit ``b61b981`` (the column reads the extracted word again in each idle cycle of its extraction), the same command on the top gave 29 of 30 over all modules and 18 of 20 in control logic. The survivors are top 13, 93 and 101 (the settle counter bit, numbered 102 before), answered above.

Earlier draw
============

The first draw, ``signoff run --only lock,design,bench,mutants`` at commit ``192a59b``, at the top caught 25 of 30 over all modules. Each survivor was answered by a better test, and the design was not changed.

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
