=======================
Achernar-ACQ interface
=======================

This document gives what is seen at the ports and registers of ``acq_top`` and of the partition ``acq_lane``. Formats, windows and the survey sequence are defined in the specification. Times in core cycles refer to ``core_clk`` at 1.0 GHz.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``epoch_strobe``
     - in
     - 1
     - ``core_clk``
     - west
     - one-cycle pulse at each 1 ms epoch
   * - ``lane<i>_rclk``
     - in
     - 1
     -
     - south
     - recovered clock of lane i, 250 MHz
   * - ``lane<i>_rst_n``
     - in
     - 1
     - async
     - south
     - write-side reset of lane i, active low
   * - ``lane<i>_valid``
     - in
     - 1
     - ``lane<i>_rclk``
     - south
     - word valid
   * - ``lane<i>_data``
     - in
     - 32
     - ``lane<i>_rclk``
     - south
     - four complex 4-bit samples
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - selects ``scan_clk`` on every clock tree and the reset pins on every synchronized reset
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - north
     - scan shift enable
   * - ``scan_in[4i+3:4i]``, ``scan_out[4i+3:4i]``
     - in, out
     - 4
     - ``scan_clk``
     - south
     - scan chains of partition i
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - in, out
     - 4
     - ``scan_clk``
     - north
     - scan chains of the top
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - result word accepted
   * - ``res_data``
     - out
     - 64
     - ``core_clk``
     - north
     - result word
   * - ``apb_pclk``
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``apb_pclk``
     - north
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - north
     - APB completion and error

Scan outputs are driven only once the chains are stitched, and are 0 in the RTL.

Lane input
----------

Each ``lane<i>_rclk`` runs at exactly a quarter of the core rate with a phase that is unknown and wanders. Data and valid are sampled at its rising edge. A word with ``lane<i>_valid`` low is stored as a zero word and flags a gap. While the lane runs, a word is taken at every edge. While it is off, the pins are ignored.

Result stream
-------------

``res_valid`` and ``res_data`` come from registers. A word is transferred in each cycle in which ``res_valid`` and ``res_ready`` are both high, and ``res_data`` holds while ``res_valid`` is high and ``res_ready`` is low. ``res_ready`` may be low for any time. The words of a survey come in lane order, rank 0 first, and the last word carries the ``last`` flag. During ``core_rst_n`` and until its first word after reset, ``res_valid`` is low.

APB
---

The slave follows APB3. Every access has at least one wait state. ``apb_pready`` rises for one cycle when the core-side access completes, with ``apb_prdata`` valid for reads and ``apb_pslverr`` high for an error. An access that errors has no effect. The errors are:

- an address that holds no register,
- a write to a read-only register,
- a write of 1 to ``CONTROL.start`` while a survey is busy,
- any access while the core side is in reset, or until the APB side has seen the reset end.

An access takes at most nine ``apb_pclk`` cycles from its setup cycle to the cycle in which ``apb_pready`` is high, the first access after an APB reset included. An access that finds the slave idle takes five, or up to seven for a write that is forwarded to a lane. An access that begins in the cycle after the previous one ends, or first after an APB reset, waits two more cycles for the acknowledgement to be seen low. An access refused during a core reset completes with one wait state. An access that the core side has already performed before a core reset arrives completes without an error, because it took effect.

Registers
=========

Addresses are byte addresses. Reserved bits read 0 and ignore writes. A write of a value outside a field's range stores the nearest limit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41435101
     - identification
   * - 0x004
     - ``CONTROL``
     - WO, reads 0
     - 0
     - [0] start: 1 starts a survey
   * - 0x008
     - ``STATUS``
     - RO, [1] W1C
     - 0
     - [0] busy, [1] overrun, [15:8] survey number of the last survey started. The first survey after a core reset is number 1, and the number wraps from 255 to 0
   * - 0x00C
     - ``EPOCHS``
     - RW
     - 1
     - [8:0] epochs per survey, 1 to 256. ``EPOCHS`` is taken when ``CONTROL.start`` is written, and a later write applies to the next survey
   * - 0x010
     - ``WINDOW``
     - RW
     - 125000
     - [16:0] window length W in samples, 2,500 to 125,000
   * - 0x014
     - ``DUMP_SHIFT``
     - RW
     - 9
     - [3:0] dump shift s, 0 to 9
   * - 0x018
     - ``MAG_SHIFT``
     - RW
     - 6
     - [5:0] magnitude shift g, 0 to 38
   * - 0x01C
     - ``LANE_ENABLE``
     - RW
     - 0
     - [7:0] enable of lane i, [15:8] off at end of survey of lane i
   * - 0x020
     - ``LANE_FLAGS``
     - W1C
     - 0
     - [7:0] error of lane i, [15:8] gap of lane i, [23:16] saturation of lane i
   * - 0x024
     - ``LANE_STATE``
     - RO
     - 0x00FF
     - [7:0] lane i idle, [15:8] lane i running

The block of lane i starts at ``0x100 + 0x40 x i``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CARRIER_A``
     - RW
     - 0
     - [31:0] frequency word of carrier A
   * - 0x04
     - ``CARRIER_B``
     - RW
     - 0
     - [31:0] frequency word of carrier B
   * - 0x08
     - ``CODE_FREQ``
     - RW
     - 0
     - [31:0] code NCO word Fc
   * - 0x0C
     - ``G1_TAPS``
     - RW
     - 0
     - [13:0] feedback taps of G1
   * - 0x10
     - ``G2_TAPS``
     - RW
     - 0
     - [13:0] feedback taps of G2
   * - 0x14
     - ``G1_INIT``
     - RW
     - 0
     - [13:0] initial state of G1
   * - 0x18
     - ``G2_INIT``
     - RW
     - 0
     - [13:0] initial state of G2
   * - 0x1C
     - ``CODE_LENGTH``
     - RW
     - 1
     - [13:0] code length L in chips, 1 to 16,383
   * - 0x20
     - ``DESKEW``
     - RW
     - 0
     - [5:0] deskew D, 0 to 32
   * - 0x24
     - ``STATUS``
     - RO
     - 0x10080
     - [15:0] the lane's ``lane_status`` as last seen, bit 7 being ``uncalibrated`` and bit 15 reading 0, [16] ``lane_idle``
   * - 0x28
     - ``PROGRESS``
     - RO
     - 0
     - [31:0] bins written to the accumulation SRAM, wrapping
   * - 0x2C
     - ``EPOCHS_DONE``
     - RO
     - 0
     - [8:0] complete epochs accumulated in the current or last survey

The error and gap bits of ``LANE_FLAGS`` are set by the lane's status pulses. The saturation bits are set by every saturated dump beat, in a survey or not, and come from no ``lane_status`` pulse. Each bit stays set until written with 1. The survey's own flags in the result words are collected separately, over the window that the specification gives for the lane error flag.

Partition ports
===============

Every partition port is registered inside the partition next to its pin, so the top-to-partition paths run from register to register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``lane_rclk``
     - in
     - 1
     -
     - south
     - recovered clock, or ``scan_clk`` in test mode
   * - ``lane_rst_n``
     - in
     - 1
     - async
     - south
     - write-side reset
   * - ``lane_valid``, ``lane_data``
     - in
     - 1, 32
     - ``lane_rclk``
     - south
     - lane words
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``scan_clk``
     - south
     - scan chains
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - gated core clock, or ``scan_clk`` in test mode
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - north
     - synchronous core reset, active low
   * - ``epoch``
     - in
     - 1
     - ``core_clk``
     - north
     - epoch pulse from the balanced pipeline
   * - ``core_count``
     - in
     - 7
     - ``core_clk``
     - north
     - free-running count of core cycles modulo 128, equal at every lane in every cycle
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - ``core_clk``
     - north
     - configuration write
   * - ``lane_status``
     - out
     - 16
     - ``core_clk``
     - north
     - status, below
   * - ``lane_idle``
     - out
     - 1
     - ``core_clk``
     - north
     - the lane may have its clocks stopped
   * - ``dump_valid``, ``dump_slot``, ``dump_phase``, ``dump_data``, ``dump_sat``
     - out
     - 1, 3, 6, 64, 1
     - ``core_clk``
     - north
     - dump beats
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static, ``scan_clk``
     - north
     - test controls

The partition's ``lane_status`` widens the plan's eight bits to sixteen, to carry the epoch snapshot, and ``dump_sat`` carries each beat's saturation flag.

``lane_status``
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Kind
     - Meaning
   * - 0
     - running
     - level
     - the lane is in an epoch or waiting after its eighth dump
   * - 1
     - error
     - pulse
     - overflow, underflow, a write-side reset, or an epoch abandoned by an early strobe
   * - 2
     - gap
     - pulse
     - a gap word reached the delay line while the lane was running, one pulse per gap word
   * - 3
     - write reset
     - level
     - the write side is in reset
   * - 4
     - reading
     - level
     - the buffer's read side has started
   * - 5
     - dump busy
     - level
     - the dump registers hold sums not yet sent
   * - 6
     - enabled
     - level
     - the lane's run setting
   * - 7
     - uncalibrated
     - level
     - the buffer's read schedule is not calibrated, after a core reset, a write-side reset or a restart outside the tolerance, until a deskew write calibrates it
   * - 12:8
     - fill
     - level
     - fill level F at the last epoch cycle
   * - 14:13
     - phase
     - level
     - read phase P at the last epoch cycle
   * - 15
     - reserved
     -
     - 0

``lane_idle`` is high when the run setting is off, the run request to the write side is low, the lane is in no epoch, the write side has stopped and the dump chain is empty. For one or two cycles after a core reset it can be high while the status synchronizers refill, which is harmless because the top holds the gates open during and after reset.

After a buffer error the run request to the write side rises again only after 16 core cycles in which the write side has been seen stopped and the read pointer has moved by at most one word a cycle, so every synchronizer has settled before the restart. The buffer starts reading once all 16 entries have been written since.

Core reset leaves the lane uncalibrated. A deskew write (``cfg_addr`` 9) calibrates the buffer where it reads, or at its next start if it is not reading, and clears ``uncalibrated`` once the write side has returned the count-lost handshake. For a lane that reads and whose ``lane_rclk`` runs, ``lane_status[7]`` falls within 40 core cycles of the write leaving the top. A calibrated lane restarts at its calibrated alignment, sample for sample, while the fill level of its calibrated word, as the read side sees it, stays within 2 to 12 words, which gives the wander tolerance of the specification's Calibration section. Otherwise it restarts centred at eight words with ``uncalibrated`` set.

Configuration port
------------------

A configuration write is one cycle of ``cfg_valid`` with ``cfg_addr`` and ``cfg_data``. It takes effect in the lane two cycles later. The top forwards the values stored in its register file, already limited to their ranges.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Setting
   * - 0
     - [0] run
   * - 1
     - carrier A word
   * - 2
     - carrier B word
   * - 3
     - code NCO word
   * - 4, 5
     - G1 and G2 taps
   * - 6, 7
     - G1 and G2 initial states
   * - 8
     - code length
   * - 9
     - deskew
   * - 10
     - window length
   * - 11
     - dump shift

Addresses 12 to 15 are ignored. ``WINDOW`` and ``DUMP_SHIFT`` are forwarded to all lanes in the same cycle. ``LANE_ENABLE`` is forwarded as ``run`` to every lane whose bit changed.

Dump port
---------

A dump is ``CODE_PHASES`` consecutive cycles of ``dump_valid``, with ``dump_phase`` counting from 0 and ``dump_slot`` giving the window (0 to 7) within the epoch. ``dump_data`` is ``{B_Q, B_I, A_Q, A_I}`` and ``dump_sat`` flags a beat with a clamped component. Dumps are at least one window apart.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring SRAM write by the ring writer and read by the FFT in the same cycle
     - the write goes first and the read is made in the next cycle. The FFT reads a lane's ring every second cycle and pairs of dump beats come every second cycle, so that cycle is always free, and the read's data reaches the back end at the same time either way
   * - a dump of a lane's next epoch and the back end's reads of its last complete epoch
     - they never meet in normal operation. The next epoch's dumps 0 to 3 go to the four slots that the last epoch left free, and its dump 4 overwrites the last epoch's dump 0 five windows after the strobe, after the back end has finished every lane (see the specification's minimum window)
   * - an early strobe while the back end processes the lane's last complete epoch
     - the ring epoch advances only at an eighth dump, so the abandoned epoch's dumps and those of the epoch after it go to the same slots, and the epoch being processed keeps its five windows
   * - epoch requests of several lanes
     - the back end takes the lowest pending lane first, one lane at a time. A lane's request stays open until the back end takes it, and a lane never has a second request open in normal operation
   * - accumulation read-modify-write and the peak scan
     - the scan of a lane starts only after that lane's last pass of the survey has written its last word and its total, so they never meet on one SRAM. The scan of one lane may run beside the pass of another
   * - a write of the pass and the bins being read out of the next word
     - the write returns the old word of its own address on the SRAM output, so the column sends the bin due in the next cycle from a register and reads the word again, and the bins go out one a cycle without a gap
   * - a lane's list and the lane leaving the survey
     - a list is dropped when the lane no longer takes part, so a lane that becomes uncalibrated after asking for its list sends no words. A lane that has left gets no scan, and the merger reads no list while a scan is due, runs or stores its list, so the lists of the lanes that stay are sent whole
   * - result FIFO push and pop in one cycle
     - both take effect
   * - a new survey's lists and a FIFO that still holds words
     - the new lists are dropped and ``STATUS.overrun`` is set. The test uses the FIFO's count before that cycle's pop. Words waiting in the output stage count as held
   * - ``CONTROL.start`` and an epoch strobe
     - a strobe that the pin samples while the access is in flight may or may not begin the survey. Otherwise the first strobe after ``apb_pready`` begins it
   * - a write of 1 to a ``LANE_FLAGS`` or ``STATUS.overrun`` bit and an event that sets the same bit, in one cycle
     - the bit stays set
   * - an APB write to ``LANE_ENABLE`` and the end-of-survey clearing of enables in the same cycle
     - the clearing is applied first, then the write
   * - an APB access and configuration forwarding
     - accesses are taken one at a time. A write that is forwarded completes on APB only after the configuration write has left the top, so a following read returns the new value and the lane has it
   * - a configuration write to a running lane
     - it takes effect at once, two cycles after it leaves the top. Sums of the epoch in progress then mix old and new settings. Settings should be written while the lane is off, except ``run`` and ``DESKEW``
   * - a configuration write to a lane that is off
     - its clock gates open for eight cycles around the write, so the lane keeps the setting
   * - ``core_rst_n`` against traffic
     - every core-side transfer stops at once. ``res_valid`` falls, queued results are lost, lanes leave their epochs, and the back end and the columns drop their work. Every lane becomes uncalibrated. An APB access in flight completes with ``apb_pslverr``, and accesses keep erroring until the APB side has seen the reset end and returned its acknowledgement, which takes up to six ``apb_pclk`` cycles after ``core_rst_n`` rises plus two ``core_clk`` cycles
   * - ``lane<i>_rst_n`` against traffic
     - lane i's write side stops, clears its write pointer and sets its count-lost bit. Within three core cycles the lane flags an error, leaves its epoch and becomes uncalibrated. After the reset ends the buffer restarts centred and the lane rejoins at the first epoch after it refills. Other lanes are not affected
   * - ``lane<i>_rst_n`` while lane i's core clock is stopped
     - the count-lost bit holds the reset in the ``lane_rclk`` domain, and the lane becomes uncalibrated within four core cycles after its clock runs again
   * - a deskew write and a buffer restart
     - a calibration that finds the buffer not reading waits for its next start. A restart during the count-lost handshake starts on the new calibration, and ``uncalibrated`` falls when the handshake completes
   * - ``apb_presetn`` against traffic
     - the APB side drops its request. A core-side access already taken completes there and its acknowledgement is absorbed. The APB side takes no new access until the core side has dropped its acknowledgement, so an access in the first cycle after the reset waits and then completes normally
