=======================
Achernar-ACQ specification
=======================

Achernar-ACQ searches eight antenna-band inputs for GNSS signals. Each lane correlates its samples with a local Gold code at ``CODE_PHASES`` code phases, half a chip apart, and with two carrier replicas 8 kHz apart. Every window (125 us, 125,000 samples) each correlator tap dumps a partial sum. The top keeps the eight partial sums of each 1 ms epoch in a ring SRAM, runs a zero-padded 16-point FFT over them, and adds the squared magnitudes into an accumulation SRAM over the epochs of a survey. At the end of a survey it reports the four strongest bins of each lane on a 64-bit valid/ready stream.

The method is the partial matched filter with FFT described in "A New FFT Acquisition Scheme Based on Partial Matched Filter in GNSS Receivers for Harsh Environments" (section 2.3). The carrier pair sits at plus and minus 1/(2 Tp) of the search centre, with Tp the 125 us partial-correlation length, so the two 16-point spectra join into 32 contiguous Doppler bins at 500 Hz spacing.

The design is implemented in ASAP7. Setup is timed at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C), and power at TT. The core clock runs at 1.0 GHz and equals the sample rate.

Levels and sizes
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Content
   * - partition
     - ``acq_lane``
     - ``u_lane0`` to ``u_lane7``
     - elastic buffer, unpack and deskew, carrier NCOs and mixers, code generator, correlator array, lane control
   * - top
     - ``acq_top``
     -
     - epoch distribution and core count, eight column shares ``u_post0`` to ``u_post7`` with 16 SRAMs, one shared back end ``u_post``, result merger and FIFO, APB slave and register file, survey control, clock gates, clock muxes and reset synchronizers

The partition is hardened once and placed eight times. The sizing parameter ``CODE_PHASES`` sits in ``acq_pkg``. It must be even and between 40 and 64, because a lane yields ``32 x CODE_PHASES`` bins per epoch and the throughput goal is 1,280 bins. It is set to 40, the smallest value that meets the goal.

The plan estimated 25,000 instances for the partition and 16,000 for the top's own logic. The first synthesis at 40 code phases gave about 55,600 cells for the partition, of which 45,800 are the 80 taps, and about 143,700 for the top's own logic, of which 122,700 were eight back ends. With one shared back end the top's own logic is about 47,460 cells: 17,000 in the columns' shares of the back end, 7,000 in the columns, 16,800 in the shared back end, 4,100 in the result FIFO and 2,500 in the rest. The planned sizes are corrected to these figures. The counts by unit are kept in ``runs/sizing.rst``.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - samples per window W
     - 2,500 to 125,000, reset 125,000
     - 125 us at 1 GHz. The lower limit gives the shared back end five windows to read eight lanes' rings (10,528 cycles at 40 code phases), see below.
   * - accumulator width
     - 25 bits signed
     - 125,000 x 127 = 15,875,000, below 2^24 = 16,777,216
   * - taps
     - ``2 x CODE_PHASES`` complex taps (80)
     - one per code phase and carrier
   * - dump beat
     - 64 bits, ``CODE_PHASES`` beats per dump
     - four 16-bit components after one rounder and saturator at the head of the dump chain
   * - ring SRAM
     - ``12 x CODE_PHASES / 2`` = 240 of 256 words of 128 bits
     - two beats a word, 12 slots of ``CODE_PHASES / 2`` words, eight slots an epoch
   * - accumulation SRAM
     - ``4 x CODE_PHASES`` = 160 of 256 words of 256 bits, and words 254 and 255
     - eight 32-bit bins a word, 32 bins a code phase, the lane's total in word 254 and its list in word 255
   * - FFT output
     - 20 bits signed per component
     - 8 x 32,768 x (cos + sin) <= 370,728 < 2^19
   * - squared magnitude
     - 39 bits before the shift
     - 2 x 370,728^2 < 2^39
   * - noise-floor sum T
     - 43 bits
     - 1,280 bins of 32 bits (2,048 bins at 64 code phases)
   * - back-end time per lane and epoch
     - ``32 x CODE_PHASES + 36`` cycles
     - one bin a cycle, so 1,316 cycles at 40 code phases and 10,528 cycles for eight lanes

Minimum window
--------------

The ring of each lane holds S slots of ``CODE_PHASES / 2`` words, with S the smaller of 12 and ``floor(512 / CODE_PHASES)``. Dump d of the lane's ring epoch e is written to slot ``(8e + d) mod S``, so the first dump that overwrites a slot of the last complete epoch is dump ``S - 8`` of the next one. That dump ends ``S - 7`` windows after the strobe that ended the epoch, and the back end must have read all eight lanes' rings by then::

   (S - 7) x W >= 8 x (32 x CODE_PHASES + 36) + 50

where 50 cycles cover the request's way to the back end with some margin. The minimum window is therefore the larger of 2,500 and ``(8 x (32 x CODE_PHASES + 36) + 50) / (S - 7)``.

.. list-table::
   :header-rows: 1

   * - ``CODE_PHASES``
     - Slots S
     - Minimum window
   * - 40 and 42
     - 12
     - 2,500 (2,116 and 2,218 from the ring)
   * - 44 and 46
     - 11
     - 2,901 and 3,029
   * - 48 and 50
     - 10
     - 4,209 and 4,380
   * - 52 to 56
     - 9
     - 6,825 to 7,337
   * - 58 to 64
     - 8
     - 15,186 to 16,722

Above 42 code phases the window register's lower limit of 2,500 no longer protects the ring, and from 58 code phases on only eight slots fit, so the window or the engine must change with the size. The RTL derives S from ``CODE_PHASES``.

Data formats
============

Lane words
----------

A lane word carries four complex samples, sample 0 first in time. Sample j is bits ``[8j+7:8j]``, with I in the low nibble and Q in the high nibble. Both are 4-bit two's complement (-8 to 7).

Carrier NCOs and mixers
-----------------------

Each carrier NCO is a 32-bit phase accumulator. In epoch sample n (counted from 0 at the epoch) its phase is ``n x F mod 2^32``, where F is the carrier's frequency word, so the phase is 0 at sample 0 of every epoch. The table index is the phase's top six bits, ``i = phase[31:26]``. The tables hold ``C[i] = round(15 cos(2 pi i / 64))`` and ``S[i] = round(15 sin(2 pi i / 64))``, rounded half away from zero.

The mixer rotates the sample by the negative phase and clamps each component to the range -127 to 127::

   I' = clamp(I x C[i] + Q x S[i])
   Q' = clamp(Q x C[i] - I x S[i])

A carrier offset of f Hz from the sample's own frequency needs ``F = round(f / 1e9 x 2^32)`` taken mod 2^32. Software sets carrier B 8 kHz above carrier A and the search centre 4 kHz above A. These spacings follow the window: the carriers sit ``1 / (2 Tp)`` either side of the centre and the bins are ``1 / (16 Tp)`` apart, where Tp is W samples. At the scaled window of 2,500 samples used by the sustained-workload test, the carriers are therefore 200 kHz either side of the centre and the bins 25 kHz apart.

Code generator
--------------

The code NCO is a 32-bit accumulator that starts at 0 at every epoch and adds the code frequency word ``Fc`` in every sample. The half-chip count before epoch sample n is ``h(n) = floor(n x Fc / 2^32)``. Half chip j carries chip ``floor(j / 2)``.

The Gold code comes from two 14-bit Fibonacci LFSRs, G1 and G2, with programmable taps, initial states and code length L (1 to 16,383 chips). At every epoch both registers load their initial states, and chip 0 is ``G1[0] xor G2[0]``. Each register advances from r to ``{parity(r & taps), r[13:1]}``, so chip c is the output after c advances. After chip L - 1 both registers load their initial states again, so the code repeats every L chips.

Tap k (0 to ``CODE_PHASES - 1``) in epoch sample n uses the code bit of half chip ``h(n) - k``. A half chip before the start of the epoch (``h(n) - k < 0``) has code bit 0.

Correlator taps
---------------

Each tap holds four 25-bit accumulators, one for each of ``A_I``, ``A_Q``, ``B_I`` and ``B_Q``. In each sample of a window every accumulator adds its mixed component, negated where the tap's code bit is 1::

   acc <= (first sample of window ? 0 : acc) + (code ? -x : x)

This is a one-cycle loop. The value of the accumulator after the last sample of window j is the partial sum of window j.

Windows are counted from the epoch. Window j (0 to 7) holds epoch samples ``j x W`` to ``(j + 1) x W - 1``.

Dump rounding
-------------

At the end of every window all taps copy their sums into their dump registers, which then shift to the head of the chain, code phase 0 first. The head shifts each component right by the dump shift s (0 to 9), rounding half up, and saturates it to 16 bits::

   v = (acc + (s > 0 ? 2^(s-1) : 0)) >>> s
   out = min(max(v, -32768), 32767)

A beat whose four components include a clamped one carries the saturation flag. The beat is ``{B_Q, B_I, A_Q, A_I}``.

FFT
---

For each code phase p and carrier, the eight partial sums of an epoch form ``x[n] = I + jQ`` (n = 0 to 7), zero-padded to 16 points. The FFT is a radix-2 decimation-in-frequency transform in four stages. Stage s (s = 0 to 3) has span ``d = 8 >> s`` and, for each pair ``(i, i + d)`` with ``i mod 2d < d``::

   a[i]     <= a[i] + a[i + d]
   a[i + d] <= (a[i] - a[i + d]) x W^(m),  m = (i mod d) x 2^s

The twiddle product is exact for ``m = 0`` (times 1) and ``m = 4`` (times -j, which maps ``a + jb`` to ``b - ja``). For every other m it uses ``c = round(16384 cos(2 pi m / 16))`` and ``e = round(16384 sin(2 pi m / 16))`` and rounds half up::

   re = (a x c + b x e + 8192) >>> 14
   im = (b x c - a x e + 8192) >>> 14

which is ``(a + jb)(c - je)`` scaled back by 2^14. Additions are exact. After the last stage ``a[bitreverse4(k)]`` is ``X[k]``. All values fit 20-bit signed components.

Bin k of carrier A becomes Doppler bin ``(k + 8) mod 16``. Bin k of carrier B becomes Doppler bin ``16 + (k + 8) mod 16``. Doppler bin d stands for ``(d - 16) x 500 Hz`` from the search centre at the full window.

Magnitude and accumulation
--------------------------

The magnitude of bin X is ``min((re^2 + im^2) >> g, 2^32 - 1)``, where g is the magnitude shift (0 to 38). The accumulation SRAM adds each magnitude to its bin, saturating at ``2^32 - 1``. The first complete epoch of a lane in a survey writes instead of adding.

Peak selection
--------------

After the last epoch of a survey the back end scans the lane's ``32 x CODE_PHASES`` bins. A bin is ranked above another when its power is larger, and on equal power when its code phase is lower, then when its Doppler bin is lower. The four best candidates are reported, best first.

Doppler bin 0 (the fftshifted bin 0 of carrier A) also holds the alias of a signal at the search centre, which appears at the same strength in Doppler bin 16. Bin 0 of code phase p is therefore a candidate only where its power, less the lane's mean bin power, exceeds three times that of bin 16 of the same code phase, less the mean. With N = 32 x ``CODE_PHASES`` bins and T the sum of all of them, the rule is::

   N x P0 + 2 x T > 3 x N x P16

All other bins are always candidates. A true signal at bin 0 gives bin 16 about one ninth of its power, because the partial matched filter's envelope falls from 0.64 to 0.21, and subtracting the mean keeps a weak signal in noise from being rejected as an alias.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - lane
     - lane number
   * - 60:59
     - rank
     - 0 is the strongest
   * - 58:53
     - code phase
     - tap index p
   * - 52:48
     - Doppler bin
     - d, 0 to 31
   * - 47:40
     - survey
     - survey number
   * - 39
     - last
     - last word of the survey's list
   * - 38
     - lane error
     - the lane had an error or a gap from the survey's first strobe to its ending strobe
   * - 37
     - saturation
     - a dump beat of one of the survey's epochs saturated
   * - 36
     - no data
     - the lane completed no epoch in the survey; power, phase and bin are 0
   * - 35:32
     - reserved
     - 0
   * - 31:0
     - power
     - accumulated power of the bin

The lane error flag covers the survey from its first strobe to its ending strobe. An error or gap that either strobe causes, or a gap word that reaches the delay line within the deskew before the first strobe, may or may not be counted. ``LANE_FLAGS`` and ``EPOCHS_DONE`` show it.

Lane pipeline
=============

Elastic buffer
--------------

The elastic buffer is a 16-word FIFO of 33-bit entries, a 32-bit word and a gap bit. Its write side runs on ``lane_rclk``. The pointers are 5-bit Gray codes, and each crosses through a two-flop synchronizer per bit. The read side runs on ``core_clk``.

The write pointer advances in every ``lane_rclk`` cycle, whether the lane runs or not, so the address of a word is fixed by its place in the recovered clock's count. While the lane runs, the write side writes one entry in every cycle, taken from the ``lane_valid`` and ``lane_data`` pins as registered one cycle earlier. A cycle with ``lane_valid`` low writes a zero word with the gap bit set, so the samples keep their timing. A gap word that reaches the array flags a gap in the lane's status. While the lane is off, the pointer keeps counting and no entry is written.

The read side is tied to core time. The top drives ``core_count``, a free-running count of core cycles modulo 128 that every lane sees with the same value in the same cycle, and the lane registers it at its pin. While the buffer reads, the sample entering the delay line is sample S = ``core_count`` + O modulo 128 of the buffer's pointer space, where bits 6:2 of S are the word's pointer and bits 1:0 the sample within it. O is the lane's read offset. The read side takes one word every four core cycles, so S and ``core_count`` advance together, and the fill level only moves with the recovered clock's phase wander. The write side sees the read pointer two or three reads late, and the read side sees the write pointer up to one write late. The write side flags overflow when its view of the fill level reaches 16, and the read side flags underflow when it finds no word to read. Starting at eight words this leaves at least five words of tolerance each way.

The run request to the write side rises after 16 core cycles in which the write side has been seen stopped and the read pointer has moved by at most one word a cycle. The write side then writes, and the read side starts once every entry has been written since the request rose. A calibrated lane starts on its schedule. It loads the word that S reaches in the next cycle and takes the read phase from bits 1:0 of S. An uncalibrated lane starts centred. It reads eight words behind the synchronized write pointer, one core cycle after a new word becomes visible, so the start follows that word's write edge by a fixed time whatever the recovered clock's phase. The lane joins at the next epoch.

Overflow, underflow and a lane reset set the lane's error, take the lane out of its epoch, and restart the buffer. The core side drops the run request, the write side stops and acknowledges, and the buffer starts again as above. A lane turned off and on starts in the same way. Neither pointer is reset by a restart.

Calibration
-----------

Software calibrates a lane from the fill level and read phase that the status captures at each epoch, and then writes the lane's deskew. The write also calibrates the buffer. The lane stores O, the offset of the read schedule from ``core_count``, at once if its buffer is reading, or else at its next buffer start. It then clears the write side's count-lost bit by a handshake. It toggles a request into ``lane_rclk``, the write side clears the bit and returns the toggle one ``lane_rclk`` cycle later, and the lane drops ``uncalibrated`` when it sees the returned toggle with the bit clear. Writing the same deskew again, 0 included, calibrates the lane where it reads without moving it.

A calibrated lane that is turned off and on, or restarted after a buffer error, returns to its calibrated alignment sample for sample, as long as the recovered clock's wander since the calibration stays within the tolerance below. Its samples then enter the array in the same cycles as the other lanes' samples of the same epoch.

A lane is uncalibrated after a core reset, after a write-side reset, and after a restart whose calibrated word lies outside the buffer. The count-lost bit is kept in the ``lane_rclk`` domain. It is set by ``lane_rst_n`` and cleared only by the handshake, so a write-side reset while the lane's core clock is stopped is seen as soon as the clock runs again. An uncalibrated lane still runs its buffer, joins epochs and reports its status. The top keeps it out of every survey until its deskew is written again.

At each restart of a calibrated lane, the read side checks the calibrated word before it raises the run request. The fill level that the word gives, as the read side sees it, must be 2 to 12 words. The read side then finds the word and the next one written, since the next read is due within three cycles of the start, before a word written after it can be seen. The write side, which sees the read pointer up to three reads late, sees at most 15 words. From a calibration at eight words, a restart keeps the calibration within 6 words of wander towards underflow and 3.5 words towards overflow, and loses it beyond 7.25 and 4.25 words. In between, either outcome can occur, because the fill is seen through the synchronizer and the recovered clock's phase against the core clock decides in which cycle a word becomes visible. Where the calibration is lost, the lane is marked uncalibrated and the buffer restarts centred at eight words. A start on schedule that finds its word outside the range after the refill flags an error and restarts, and the check then restarts it centred.

Unpack and deskew
-----------------

The unpacker gives the four samples of a word in four consecutive cycles, sample 0 first. The deskew delay line holds 33 samples. Deskew D (0 to 32) delays the sample stream by D cycles.

At the lane's epoch cycle the status captures the fill level F and the read phase P. F is the synchronized write pointer less the read pointer, which points at the next word to read. P is the index within its word of the sample entering the delay line. That sample is sample P of the word F words before the newest word the read side sees (F = 0 is the newest). With deskew D, epoch sample 0 is the sample that entered the delay line D cycles before the epoch cycle.

A write at a ``lane_rclk`` edge becomes visible to the read side at the second core clock edge after it. The pin register samples ``epoch_strobe`` at a core clock edge, and the lanes' epoch cycle is the cycle that begins four core clock edges later.

Broadcast and correlator array
------------------------------

Both mixed samples go to every tap through a register fan-out tree of equal depth, each register driving at most about 16 loads. The code shift register, the window start and the dump load are delayed by the same depth, so every tap sees sample n with its own code bit in the same cycle.

The dump registers shift towards the head one code phase per cycle, so a dump leaves the partition as ``CODE_PHASES`` consecutive beats, code phase 0 first. Rounding once at the head rather than in every tap saves about 300 instances per code phase.

Lane control
------------

An enabled lane joins an epoch at the epoch cycle if its buffer is reading. It then counts W samples a window and dumps at the end of each window. After the eighth dump it waits for the next epoch. A strobe that comes before the eighth dump abandons the epoch's sums (no further dump of that epoch) and flags an error, and the lane starts the new epoch at once.

Clearing the lane's enable stops it at the next epoch. A lane that is in an epoch finishes it, including the eighth dump. The lane then drops its run request, and reports idle once its write side has stopped and its dump chain is empty.

Top
===

Epoch distribution
------------------

``epoch_strobe`` is registered at the west edge and sent to every lane and back end through a balanced register pipeline. Every lane's epoch register sees the strobe in the same cycle, four core cycles after the pin register samples it. After deskew, all eight arrays therefore take same-epoch samples in the same cycle.

Beside the pin register a free-running 7-bit count of core cycles runs on the ungated core clock and is cleared by the core reset. It takes the same pipeline as the strobe to every lane's ``core_count`` input, so every lane sees the same count in the same cycle.

Lane back end
-------------

One back end, ``u_post``, serves all eight lanes. It holds the FFT, the magnitude, the accumulator and the peak finder, and sits in the middle of the north band beside the merger and the registers. Each column keeps its lane's share, ``u_post0`` to ``u_post7``: the ring writer, the ring SRAM, the accumulation SRAM, their port logic, and the lane's survey state.

The ring writer packs the dump beats of code phases 2m and 2m + 1 into one 128-bit word, the even phase in the low half. Dump d of the lane's ring epoch e goes to slot ``(8e + d) mod 12`` (mod S above 42 code phases, see the minimum window) at ring address ``slot x CODE_PHASES / 2 + m``. The ring epoch advances only when an epoch's eighth dump has been written, so the slots of an epoch that an early strobe abandoned are used again by the next epoch, and a new epoch reaches the slots of the last complete epoch only with its dump 4, five windows after its strobe.

After the eighth dump of an epoch that belongs to a survey, the column raises a request that carries the epoch's first slot and whether it is the lane's first complete epoch of the survey. The back end takes one lane at a time, the lowest pending lane first. For that lane the FFT reads each code-phase pair's eight words and streams the four 16-point transforms of the pair (code phase 2m carrier A, 2m carrier B, 2m + 1 carrier A, 2m + 1 carrier B), one bin a cycle, so a lane takes ``32 x CODE_PHASES + 36`` cycles. All lanes dump in the same cycles, so the eighth lane is finished 10,528 cycles after the eighth dump at 40 code phases, within the five windows that the ring allows at the shortest window.

The accumulation SRAM holds code phase p's Doppler bins 8q to 8q + 7 in word ``4p + q``, bin ``8q + r`` in bits ``[32r + 31:32r]``. Each word is read, its eight bins arrive in eight cycles, and it is written back with their sums. The SRAM's output is valid only in the cycle after an access, so the column reads the word again in every cycle of those eight that has no other access. The back end also sums the written bins and writes the sum to bits ``[234:192]`` of word 254 after the pass, so that after the lane's last epoch of a survey word 254 holds the total T of its bins. Every write of a bin word counts eight bins in the lane's progress counter, and the write of the epoch's last word counts the epoch in ``EPOCHS_DONE``.

The back end is up to 380 um from a column, so the data between them is registered in the column and again at the back end. The ring port returns the 32 bits of the transform asked for, and the accumulation port returns the word it read one bin a cycle. A write returns the old word of its own address on the SRAM's read port, so during a pass the column keeps the bin that is due in the cycle after each write in a register. Updated bins go to the column one a cycle, and the column shifts them into the word it writes. An accumulation read reaches the back end four cycles after it leaves, and a ring read five, and the reads are issued that far ahead of their use. The FFT reads the ring every second cycle, and pairs of dump beats are written every second cycle. A read that meets a dump write waits one cycle, which is always free, and the column sends its data at the same time whether it waited or not.

After the last epoch of a survey, and once the lane's last dump has been processed, the column asks for its list. The peak finder reads T from word 254 and divides 2T by the number of bins, keeping the remainder, so that the test of bin 0 gives exactly the outcome of the rule in Peak selection. It then reads the lane's bins once and keeps the four best candidates, one bin a cycle. It uses a port of its own, so it can rank one lane while the FFT works on another, and the lists of a survey are ready about 1,500 cycles after the last lane's pass. The list is written to word 255 of the lane's accumulation SRAM, rank r's power in bits ``[64r + 31:64r]`` and its code phase and Doppler bin in bits ``[64r + 42:64r + 32]``. A lane that completed no epoch in the survey gets a list of four words with the no-data flag, without a scan. A list counts as held until the merger takes it or the lane leaves the survey. A lane that has left gets no scan. The list reads share the scan port, so the merger starts only when no scan is due, running or storing its list. The merger reads a lane's list with one read of word 255 and receives its four words in eight cycles.

SRAM clock pins of each column are clocked about 60 ps ahead of the column's port registers, because the fakeram inputs need about 50 ps of hold.

Survey control
--------------

Writing 1 to ``CONTROL.start`` starts a survey, which begins at the next epoch strobe and lasts the programmed number of epochs (1 to 256). A lane takes part if it is enabled at the survey's first strobe or is enabled before its ending strobe. A lane whose ``lane_status`` bit 7 (uncalibrated) is set takes no part while the bit is set. A lane that loses its calibration during a survey leaves it, and rejoins when its deskew is written again. An epoch belongs to the survey if its strobe is one of the survey's strobes. A lane accumulates only the survey's epochs that it completes while it takes part, the epoch in which it joins included. An epoch counts as completed when its eighth dump has reached the column. The first such epoch of each lane writes its bins, later ones add.

At the strobe that ends the survey, lanes whose ``off_at_end`` bit is set have their enable cleared. Once the back end has a list for every taking-part lane, the merger pushes the lists into the result FIFO. The survey stays busy until then.

Result stream
-------------

The merger takes the lists in lane order into a 32-word FIFO. An output stage beside the pins drives ``res_valid`` and ``res_data`` from registers. ``res_ready`` drives only the selects of those registers and a register that records each transfer, which refills the stage's two spare entries from the FIFO in the next cycle. A word can be shown two cycles after the merger pushes it, and a word moves in every cycle while ``res_ready`` is held high. A word is transferred in a cycle in which both ``res_valid`` and ``res_ready`` are high. If the FIFO still holds any word when a new survey's lists are ready, the new lists are dropped and the sticky overrun flag is set, because the lanes cannot stall.

Registers
---------

An APB3 slave on ``apb_pclk`` passes each access to the core-clock register file with a four-phase request and acknowledge handshake, and holds ``apb_pready`` low until the access completes. The register map is in the interface document. Lane settings are forwarded over each lane's write-only configuration port.

Lane power-down
---------------

Each lane has two core clock gates in the top, one for the lane and one for its column's share of the back end, and the partition has a gate at its ``lane_rclk`` root. Clearing a lane's enable stops the lane at the next epoch. Its core gate closes once the lane reports idle. Its column gate closes once the lane is idle, the column has no epoch or list request open, the back end is not working on the lane, and the lane takes part in no running survey, so a lane turned off during a survey still produces its list. Setting the enable opens both gates before the run request is forwarded.

The shared back end has one gate of its own. It stays open while any lane has an epoch to process or a list not yet taken, and it opens at the first and the last strobe of every survey.

The core gates are held open while the core reset is asserted, because their enables reset to open, and for eight cycles around every configuration write to the lane. A lane that is off therefore still takes its reset and its configuration. The rclk gate is held open while the lane's write-side reset is asserted.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``core_clk``
     - west pin, test mux with ``scan_clk`` at the root
     - 1.0 ns
     - top logic, each lane and column share and the shared back end through their top-level clock gates
   * - ``lane<i>_rclk``
     - south pin under partition i, test mux with ``scan_clk`` beside the pin
     - 4.0 ns
     - the lane's buffer write side. The write pointer and the count-lost bit run on it directly, the rest through a clock gate at the partition's rclk root
   * - ``apb_pclk``
     - north pin, test mux with ``scan_clk``
     - 10 ns
     - the APB front end
   * - ``scan_clk``
     - west pin
     - 10 ns
     - every flip-flop in ``shift``

The core tree runs from the west pin as a balanced trunk along the channel north of the partitions. Its budget is 320 ps from the west pin to each partition's clock pin, 230 ps inside the partition and 50 ps of margin, within 600 ps of insertion and 100 ps of skew across both levels. The partition's share is set by its tree, which needs six buffer stages of 25 to 40 ps at SS to reach 25,000 instances over its 201 um height. The trunk's share covers the test mux and about 700 um of wire to the far partition. Each rclk tree stays within 350 ps of insertion and 80 ps of skew.

Resets are asynchronous at the pins and synchronized in their own domain. Every other flip-flop has a synchronous reset or none, because ASAP7 has no scan flip-flop with an asynchronous reset. In test mode the synchronized resets follow their pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Alone, it does
   * - ``core_rst_n``
     - core, in the top and every lane
     - clears all core-side state and marks every lane uncalibrated. ``res_valid`` is low and APB accesses complete with ``apb_pslverr`` until the APB side has seen the reset end
   * - ``lane<i>_rst_n``
     - lane i write side
     - clears the write pointer and sets the count-lost bit. The core side sees it through synchronized status, flags an error if the lane runs, marks the lane uncalibrated, leaves the current epoch and rejoins, centred, at the first epoch after the buffer refills
   * - ``apb_presetn``
     - APB front end
     - drops a request in flight. The four-phase handshake lets the core side finish, and register contents are kept

The core side of the register handshake holds a reset status from its reset until the APB side has returned a synchronized acknowledgement that it saw the status and dropped any request. Only then, and after it has seen the request low, does the core side take a request. A core reset of any length is therefore seen by the APB side, and an access in flight completes with ``apb_pslverr``. No port accepts a transfer while the logic behind it is in reset.

Modes
=====

In ``func`` all functional clocks run and ``test_mode`` and ``scan_en`` are 0. In ``shift`` ``scan_clk`` reaches every register and ``test_mode`` and ``scan_en`` are 1. The rclk test muxes are in the top, so in ``shift`` both clock pins of every partition carry ``scan_clk``, and one timing view of the partition serves both modes.

Each partition has four scan chains and the top four of its own, 36 at the top pins. A chain does not mix the rclk and core branches without a lockup latch, and no chain ends on a synchronizer's first stage. ASAP7's scan flip-flops have an inverting output, which the shift simulation allows for.

Crossings
=========

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - write pointer, 5-bit Gray
     - ``lane_rclk``
     - ``core_clk``
     - two-flop synchronizer per bit
   * - read pointer, 5-bit Gray
     - ``core_clk``
     - ``lane_rclk``
     - two-flop synchronizer per bit
   * - run request
     - ``core_clk``
     - ``lane_rclk``
     - two-flop synchronizer, level
   * - write-side active, overflow, refilled, reset and count-lost status
     - ``lane_rclk``
     - ``core_clk``
     - two-flop synchronizers, levels
   * - count-lost clear request
     - ``core_clk``
     - ``lane_rclk``
     - two-flop synchronizer, toggle
   * - count-lost clear acknowledgement
     - ``lane_rclk``
     - ``core_clk``
     - two-flop synchronizer, toggle, a ``lane_rclk`` cycle after the bit is cleared
   * - buffer entries
     - ``lane_rclk``
     - ``core_clk``
     - qualified by the write pointer synchronizer
   * - APB request
     - ``apb_pclk``
     - ``core_clk``
     - two-flop synchronizer, four-phase
   * - APB address, write data and direction
     - ``apb_pclk``
     - ``core_clk``
     - held while the request is high, qualified
   * - APB acknowledge and core reset status
     - ``core_clk``
     - ``apb_pclk``
     - two-flop synchronizers
   * - APB read data and error
     - ``core_clk``
     - ``apb_pclk``
     - held while the acknowledge is high, qualified
   * - reset status acknowledgement
     - ``apb_pclk``
     - ``core_clk``
     - two-flop synchronizer

Each Gray bus has a maximum delay of 1.0 ns to its synchronizer, ignoring clock latency, and no hold check. Its bit-to-bit skew must stay within 200 ps.

Floorplan
=========

The partition's outline is derived from its synthesized area at 52% utilization and an aspect of 1:2.5. The first synthesis gave 81.8 x 201.2 um, against the 64 x 160 um first planned, so the partitions' pitch and the top's width grow to match. ``lane_rclk``, ``lane_rst_n``, ``lane_valid``, ``lane_data`` and the scan chain pins are on its south edge, everything else on the north edge. Routing uses M1 to M6, with power pins on M6. Placement runs south to north in data-flow order: write side and rclk tree, then buffer read, deskew, NCOs and mixers, then the tap array with the code register beside it, and the dump chain leaving north.

The top is 761.5 x 348.8 um. The partitions sit in a row on the south edge at a 93.69 um pitch with 12 um channels, each over its lane's pins. Above each partition, past a 12 um channel, its two SRAMs stand side by side, 84 um tall. The ring SRAM is mirrored at the column's west side with its pins facing east, and the accumulation SRAM sits at the east side with its pins facing west. The back end is placed between them, in a gap of about 26 um. A north band holds survey control, the result merger, the registers, and the result and APB pins. ``core_clk``, ``scan_clk``, ``core_rst_n`` and ``epoch_strobe`` enter on the west. Routing uses M1 to M7, with M7 straps over the partitions joined to their M6 grid.

The static IR-drop limit of 3% is shared as 2.0% inside the partition and 1.0% in the top. The SRAMs are counted at 2.5 mW (256x128) and 4 mW (256x256).

RTL freeze
==========

The RTL of both levels is frozen at commit ``b61b981``, with 100% of lines and branches reached by the bench runs together at both levels (one listed exclusion, an unreachable default in the lane configuration decoder). An RTL change needs a reason from a report, a review or a failing test, and CI runs the coverage check.
