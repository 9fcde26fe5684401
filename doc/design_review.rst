=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: sizes against the floorplan, budgets across the boundary and the corners, the clock and power plans, and the design's own hazards. Each finding below was shown by a failing case, and the plan was changed before design work. R12 to R17 came from a second reading of the plan and were settled in the specification. R18 came from the first synthesis. R19 to R23 came from the same kind of review of the revision that followed the first full build (one shared back end, result ready at the pin, alignment across restarts, clock budget), and the revision also settles R16 and R18. A test or run is named for each. Runs are bench runs (``+test=NAME``) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane enabled mid-epoch overflows an 8-word buffer while the read side waits for the epoch, and in steady state two words of wander already overflow it.
     - high
     - 16 words, 5-bit Gray pointers, reading starts at eight words whatever the epoch, full and empty judged with the synchronizer lag counted, leaving five words each way.
     - ``lanes`` (a lane started mid-epoch, wander of five words without error and nine with error and rejoin)
   * - R2
     - At 32 code phases a lane yields 1,024 bins per epoch against the goal of 1,280, and an odd count splits a pair across ring slots.
     - high
     - ``CODE_PHASES`` even, 40 to 64, one rounder at the head of the dump chain. The planned size is corrected if 40 is above 25,000 instances.
     - first-synthesis cell count in ``runs/``, ``FIGURE lane_bins_per_epoch`` of ``workload``
   * - R3
     - A 24-bit accumulator wraps at 65,536 full-scale samples and reads a large positive sum as negative with no flag.
     - high
     - 25-bit accumulators, mixer clamped to plus or minus 127, window limited to 2,500 to 125,000, early strobe abandons the epoch with an error.
     - ``cases`` (``saturation`` case: sign and flag), ``registers`` (window limits). The 125,000-sample bound is shown by arithmetic in the specification.
   * - R4
     - A sustained run at the specified epoch takes over two million cycles, beyond the bench's time budget.
     - high
     - The workload runs on a scaled epoch (W = 2,500, strobe every 20,000 cycles). The window's reset value is checked on its own.
     - ``workload`` and its run time in ``runs/``, ``registers`` (WINDOW reset value)
   * - R5
     - A gated lane misses a core reset and a configuration write, while APB reports success.
     - high
     - Gate enables reset to open, gates held open around every configuration write, rclk gate held open during the lane's reset.
     - ``resets`` (core reset with lanes off, then enabled), ``workload`` (configuration of a lane that is off)
   * - R6
     - One timing view of the partition cannot serve both top modes while the rclk test mux sits inside it.
     - high
     - The rclk test muxes move into the top beside each pin, and the partition's ``shift`` SDC creates ``scan_clk`` on both clock pins.
     - the top's ``signoff run`` timing in ``func`` and ``shift`` on the routed top of run top-4 (``runs/top_routing.rst``): with the lane's one view, setup passes in both modes at every corner, and the hold misses come from the top's own tree. The lane alone passes setup and hold in both modes on its one view (run lane-4, signed off).
   * - R7
     - Every fakeram input needs about 50 ps of hold, which would take thousands of hold buffers in the 26 um gap.
     - high
     - Each column's SRAM clock pins are clocked about 60 ps ahead of its back-end registers, and the top's estimate becomes about 25,000 instances.
     - hold at FF in the top's ``signoff run`` of run top-4, with the hold-buffer count in ``runs/top_routing.rst``: the tree hangs each SRAM clock pin on a buffer of its back end's tree about 60 ps ahead of its registers, and hold repair after the tree inserted 18,543 buffers at the top, mostly on the chains' SI pins. Flat timing on the routed levels puts the SRAM clock pins 689 to 886 ps at SS against 707 to 988 ps for the top's registers. In the top's ``signoff run`` of run top-4 no SRAM input misses hold: the worst is +15.5 ps at SS and +1.3 ps at FF (``u_post7/u_ring_sram`` write data).
   * - R8
     - The first partition outline gave 68% utilization, not 52%, and pushed the trunk past its insertion share.
     - medium
     - About 64 x 160 um, resized from the first synthesis, 76 um pitch, 320 ps of insertion in the top and 230 ps in the partition.
     - floorplan check script and the first placement's utilization (52.2%, run lane-2)
   * - R9
     - A signal at the search centre appears equally in Doppler bins 0 and 16 and the tie rule reports it 8 kHz away.
     - medium
     - Bin 0 is a candidate only if its power clearly exceeds that of bin 16 at the same code phase.
     - ``cases`` (``doppler_centre`` and ``doppler_minus8k`` cases)
   * - R10
     - An APB write raised during core reset is performed after the release but completes with an error.
     - medium
     - The core side takes a request only after seeing it low since its reset, and the APB side drops the request on every error.
     - ``resets`` (a write across the release of ``core_rst_n`` and one in the first cycle after it)
   * - R11
     - A 5-bit deskew register stops at 31 against a requirement of 32 samples.
     - low
     - A 33-entry delay line and a range of 0 to 32.
     - ``deskew`` (deskew 0 and 32)
   * - R12
     - The bin-0 test of R9 ignores noise. With a true bin-0 signal as strong as the noise, bin 16 holds 1.1 times the noise and bin 0 twice it, so the factor of three rejects a peak that stands far above the floor.
     - medium
     - The lane's mean bin power is taken from both bins before the factor of three is applied, computed without division as ``N x P0 + 2T > 3 x N x P16``.
     - ``cases`` (``weak_bin0`` case)
   * - R13
     - A lane turned off during the last epoch of a survey reports idle while its dump chain still holds the eighth dump, so its gates close, the epoch is lost and the merger can wait for its list forever.
     - high
     - A lane reports idle only with its dump chain empty, and the back-end gate stays open until the lane's list has been taken.
     - ``lanes`` (a lane turned off in the last epoch of a survey still delivers its list)
   * - R14
     - A core reset shorter than an ``apb_pclk`` period is never sampled by the APB side, which then waits for an acknowledge that never comes.
     - high
     - The core side holds its reset status until the APB side acknowledges having seen it, and takes no request until then.
     - ``resets`` (5 ns core reset during an access)
   * - R15
     - A cycle with ``lane_valid`` low makes the read side run one word ahead for good, moving the lane four samples against the others with no flag.
     - medium
     - The write side writes a zero word with a gap bit in every cycle while the lane runs, and the gap is flagged.
     - ``lanes`` (gap words)
   * - R16
     - Every buffer restart can move the lane's alignment by a word, and the status register cannot tell a shift of 3 samples from one of -1.
     - medium
     - The read schedule is tied to core time. Every resume and restart sets the read pointer and phase from a count of core cycles shared by all lanes and an offset stored at calibration (R20). A lane whose calibrated word no longer lies inside the buffer is marked uncalibrated (R22).
     - ``restarts`` (lanes turned off and on, moved while off and restarted after an overflow, each compared sample for sample with its calibration through the epoch snapshot, and by its list with lanes left alone)
   * - R17
     - A lane with no complete epoch in a survey reports the previous survey's sums, or uninitialized SRAM after power-up, as new peaks.
     - medium
     - The back end records whether the lane completed an epoch in the survey and otherwise sends a list with zero power and the no-data flag.
     - ``lanes`` (a lane that completes no epoch)
   * - R18
     - At one bin a cycle for each lane, which the 2,500-cycle minimum window forces, a back end takes about 15,300 cells. The top then holds about 144,000 cells of its own against the plan's 16,000 and the locked bar of 48,000 at synthesis.
     - high
     - One back end serves all eight lanes and takes them in order, about 10,480 cycles an epoch at 40 code phases. Each lane's ring holds 12 slots, so an epoch stays intact for five windows (12,500 cycles at the shortest window) after its strobe.
     - the synthesis counts in ``runs/sizing.rst`` and ``signoff/pending`` (``acq_top:size``), ``workload`` (every lane at the 2,500-cycle window, 1,280 bins per lane per epoch counted after the back end's pass, no overrun), ``backend``
   * - R19
     - With ``res_ready`` captured in a register, the output register learns that a word was taken only at the edge that ends the transfer cycle. It then either presents the word again, so 32 words arrive as 64, or moves on without ready and loses a word when the host drops ready.
     - high
     - ``res_ready`` drives only the load selects of an output stage beside the pins, about 70 registers behind one buffer tree and no clock-gate enable. The stage holds two spare entries, which a registered copy of ready refills from the result FIFO.
     - ``restarts`` and ``backend`` (lists taken with ``res_ready`` toggling in every cycle and in random bursts, each word once and in order), setup from ``res_ready`` in the top's ``signoff run``
   * - R20
     - A calibrated lane is turned off, and while its core clock is gated its recovered clock moves three words (12 ns) later, within the buffer's tolerance. A resume that takes its read position from the synchronized write pointer starts three words off, so its array takes samples 12 cycles away from the other lanes with no flag.
     - high
     - The write pointer advances in every ``lane_rclk`` cycle, the lane off included. A free-running count of core cycles on the ungated clock reaches every lane in the same cycle. Calibration stores the read pointer's offset from it, and every resume and restart sets the read pointer and phase from the count and that offset.
     - ``restarts`` (one lane moved three words and one moved 3 ns while off, each compared with its calibration through the epoch snapshot and by its list with the lanes left alone)
   * - R21
     - A lane is off with its core clock gated when its ``lane_rst_n`` pulses for 1 us. The status synchronizers on the gated clock never see the pulse, so the lane resumes against a restarted write count, up to 124 samples off, with no flag.
     - high
     - The write side keeps a sticky count-lost bit in its own domain, set by its reset and cleared only by a handshake after a deskew write. The core side reads it whenever its clock runs. A core reset also marks the lane uncalibrated. An uncalibrated lane shows it in ``LANE_STATUS`` bit 7 and takes part in no survey.
     - ``restarts`` (a write-side reset while the lane is off: uncalibrated, no list in the next survey, calibrated by its deskew write and listed in the survey after), ``resets`` (uncalibrated after each lane reset in mid-traffic and after a core reset with every lane off), ``registers`` (``LANE_STATUS`` after reset)
   * - R22
     - A wander of nine words (36 ns) from a calibrated fill of eight needs a fill of 17 in 16 entries. A restart at the calibrated word then overflows again at every epoch, and the lane never rejoins.
     - medium
     - At a restart the calibrated word must lie inside the buffer with the synchronizer lag counted. Otherwise the buffer restarts centred at eight words and the lane stays uncalibrated until its deskew is written.
     - ``lanes`` (nine words each way: uncalibrated, then a rejoin after the deskew write), ``restarts`` (an excursion of eight words that is over before the restart keeps the calibration)
   * - R23
     - At the shortest window the strobe that ends an epoch starts that epoch's processing, which lasts about 10,500 cycles. An early strobe 3,000 cycles later abandons the next epoch after its dump 0. With the ring's epoch number advanced at every strobe, the epoch after it writes its dumps 0 and 1 into slots 4 and 5 of the epoch being processed before the back end has read them for lanes 4 to 7, so wrong sums are accumulated and counted.
     - high
     - Each lane's ring epoch advances only at an eighth dump and goes to the back end with the epoch. An abandoned epoch's slots are then reused, and a new epoch reaches the last complete epoch's slots only at its dump 4, five windows after its strobe.
     - ``backend`` (the ``early_strobe`` case, lists of all eight lanes from the model, in which lanes 4 to 7 differ if the ring epoch advanced at every strobe)
