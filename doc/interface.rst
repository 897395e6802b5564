Rajang-DBF interface specification
==================================

This document gives everything that can be seen at the chip's pins and through
its SPI registers, so that you can verify the chip from its ports. The arithmetic
of the data path and the slot schedule are in the design plan, sections Sample
schedule to Tracker.

Chip ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - in
     - south
     - 138.24 MHz core clock, ``scan_clk`` in shift mode
   * - ``rst_n``
     - in
     - south
     - chip reset, active low, asynchronous
   * - ``rx_clk[3:0]``
     - in
     - west (0, 1), east (2, 3)
     - lane clocks, 46.08 MHz, both edges
   * - ``rx_frame[3:0]``
     - in
     - with the lane
     - frame and block marker
   * - ``rx_data0[7:0]`` to ``rx_data3[7:0]``
     - in
     - with the lane
     - lane data, DDR, center-aligned
   * - ``tx_clk[1:0]``
     - out
     - south (0), north (1)
     - forwarded 69.12 MHz clock of each output lane
   * - ``tx_frame[1:0]``
     - out
     - with the lane
     - high with the header word
   * - ``tx_data0[11:0]``, ``tx_data1[11:0]``
     - out
     - with the lane
     - output words, SDR
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI mode 0 slave
   * - ``spi_miso``
     - out
     - north
     - SPI data out, 0 while ``spi_cs_n`` is high
   * - ``test_mode``
     - in
     - south
     - 0 in operation
   * - ``scan_en``
     - in
     - south
     - scan shift enable, 0 in operation

Pin timing: lane inputs have 2.0 ns setup and 2.0 ns hold to each ``rx_clk``
edge. Output words are valid from 4.0 ns before to 3.0 ns after each rising
``tx_clk``, into 10 pF. SPI inputs have 10 ns setup and 2 ns hold to the rising
``spi_sck``. ``spi_miso`` is valid within 12 ns of the falling ``spi_sck``.

Receive lanes
-------------

Each lane sends one sample of four elements every six ``rx_clk`` cycles in the
format of the design plan, section Lane format and capture. ``rx_clk`` runs at
exactly one third of ``core_clk``, with any phase. The block markers of the
four lanes must reach the chip within 30 sample periods of one another. A lane
may stop its clock at any time. Once the stop holds the lane's write position
for 23 core cycles, its samples are no longer used, and the lane is accepted
again only after a full block of 64 fresh samples, counted from a block marker.
Every stop that loses a sample or cuts one short does so. A shorter stop that
loses no beat leaves the lane's samples in place and in use. After a stop the
lane must go on with the sample of its own instant: a lane that comes back
within about four core cycles with a whole sample repeated or skipped, or whose
clock steps in phase and replays or skips beats, is used one sample off until
its next block marker.

Output lanes
------------

Each output lane sends nine words per slot as the design plan gives in section
Output lanes. From the fifth rising ``core_clk`` edge after ``rst_n`` falls
until the first frame, every word is the idle word (``tx_frame`` low and
``tx_data`` zero) and ``tx_clk`` is high. Until that edge ``tx_clk`` keeps
toggling and the word changes only at its falling edge. The first frame after reset is that of slot 0, and every later slot
sends one frame with no gap. The latency of every frame is the same, at most 60
``core_clk`` cycles as the design plan defines it.

SPI protocol
------------

The chip is an SPI mode 0 slave (clock idle low, data sampled on the rising
edge and changed on the falling edge), MSB first, up to 20 MHz. A frame starts
when ``spi_cs_n`` falls and ends when it rises.

.. list-table:: Frames
   :header-rows: 1

   * - Byte
     - Write frame (MOSI)
     - Read frame
   * - 0
     - ``{0, address[14:8]}``
     - ``{1, address[14:8]}`` on MOSI
   * - 1
     - ``address[7:0]``
     - ``address[7:0]`` on MOSI
   * - 2
     - ``data[31:24]``
     - dummy byte, MOSI ignored, MISO 0
   * - 3 to 5
     - ``data[23:0]``, MSB first
     - ``data[31:8]`` on MISO
   * - 6
     -
     - ``data[7:0]`` on MISO

A write takes effect only when all 48 bits have been received, and exactly once,
whenever ``spi_cs_n`` then rises within the pin timing. The register takes its
new value at the third rising ``core_clk`` edge after the 48th rising
``spi_sck``, or at the fourth when the write request reaches the core's
synchronizer too late for the first edge. Two edges pass the request through the
synchronizer and the third writes the register. A write has therefore taken
effect at most 4 ``core_clk`` periods (28.9 ns) after its 48th rising
``spi_sck``. VALUE and RATE change instead in the first cycle 10 that starts at
or after the edge at which any other register would have changed. A frame that
ends early has no effect, except that a read of the tracker store while BUSY
sets ACCESS_ERROR once its 16 address bits have been received. Bits after the last byte are ignored. A read samples
the register in one ``core_clk`` cycle during the dummy byte, so the 32 bits are
always from one instant, either before or after any update that happens
meanwhile. A read of an unused address returns 0 and a write to it has no
effect. ``spi_miso`` is 0 except during the four data bytes of a read frame.
Frames must be at least 100 ns apart (``spi_cs_n`` high).

Registers
---------

All registers are 32 bits. Bits not listed read 0 and ignore writes. RO is read
only, RW read and write, W1C cleared by writing 1, W1S started by writing 1.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - 31:0
     - RO
     - 0x4442_4608
     - chip identifier, low byte is ``NUM_BEAMS``
   * - 0x0001
     - LANE_CONTROL
     - 3:0
     - RW
     - 0xF
     - lane soft reset, one bit a lane, 1 holds the lane in reset
   * -
     -
     - 13:8
     - RW
     - 0
     - ``read_offset``. A change at or before the edge that starts slot k (E\ :sub:`2+18k`) applies from slot k, a later one from slot k+1
   * - 0x0002
     - BEAM_ENABLE
     - 7:0
     - RW
     - 0xFF
     - beam enable. A change at or before the edge that ends cycle 0 of slot k applies from slot k, a later one from slot k+1
   * - 0x0003
     - LANE_STATUS
     - 3:0
     - RO
     - 0
     - lane locked
   * -
     -
     - 7:4
     - W1C
     - 0
     - lane alignment error seen (sticky), set by every lane monitor error of the design plan (soft reset, no block marker yet, stall, window), so a bit reads 1 while its lane is in soft reset
   * - 0x0004
     - WRITE_POSITION
     - 29:0
     - RO
     - 0
     - write position of lane n in bits 8n+5 to 8n
   * - 0x0005
     - SEQUENCE_POSITION
     - 5:0
     - RO
     - 0
     - current ``frame_sample``
   * - 0x0006
     - TRACKER_CONTROL
     - 3:0
     - RW
     - 0
     - L, slot length ``2**L`` samples
   * -
     -
     - 4
     - RW
     - 0
     - RUN
   * -
     -
     - 8
     - W1S
     - 0
     - START a slot update, ignored while BUSY, reads 0
   * -
     -
     - 16
     - RO
     - 0
     - BUSY
   * -
     -
     - 17
     - W1C
     - 0
     - ACCESS_ERROR (tracker store access while BUSY)
   * - 0x0007
     - MEASURE_VALID
     - 31:0
     - RW
     - 0
     - measurement present for filter f = 4b + p, sampled with START at the block start. A change at that edge is not taken
   * - 0x0008
     - DELAY_LIMIT
     - 7:0
     - W1C
     - 0
     - beam b's delay was clamped (sticky)
   * - 0x0100 + 8b + 2p
     - VALUE
     - 31:0
     - RW
     - 0x0100_0000 for p = 0, else 0
     - value of parameter p of beam b, read after the beam's step, so a delay written out of range reads back clamped
   * - 0x0101 + 8b + 2p
     - RATE
     - 23:0
     - RW
     - 0
     - rate of parameter p of beam b, reads sign-extended to 32 bits
   * - 0x1000 + 2w + h
     - TRACKER_STORE
     - 31:0
     - RW
     - not reset
     - word w (0 to 255) of the tracker store, h = 0 for bits 63:32, h = 1 for bits 31:0

The parameters are p = 0 delay, 1 Doppler phase, 2 x steering phase, 3 y
steering phase, for beams b = 0 to 7.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
memory or piece of state. Each row names the testbench run (``+test=``) and the
check that covers it. A check of frames compares every output word that the
model predicts, a check of reads compares SPI read data. Cycle numbers are
those of the design plan's slot schedule.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Checked by
   * - alignment read and lane write at one address
     - cannot happen while the lane is locked, since the distance d is held to 2 to 61 and a lane outside it contributes zero
     - ``lanes``: read distances 0 and 63 (lane contributes zero), 3 and 60 (lane locks), frames and LANE_STATUS reads
   * - delay-line write and its four reads
     - fixed order: read age I+2, write, read ages I+1, I, I-1. Age 256 returns the old sample and age 0 the new one
     - ``delays``: delays 1.0 and 254.9, frames
   * - SPI write to a VALUE or RATE and the per-sample step of that beam
     - the write takes effect in cycle 10, after the step of that slot, and the next slot steps from the written value
     - ``workload``: phase and rate writes, frames and read-back
   * - SPI write to a VALUE or RATE and a slot-update correction of the same parameter
     - the write takes effect in cycle 10 and the correction adds to it in cycle 12
     - ``tracker``: value write in the slot of its correction, read of the value and frames
   * - slot-update correction and the per-sample step of the same beam
     - the step comes first (cycle b), so slot k uses the stepped value without the correction of cycle 12, and slot k+1 steps from the corrected value
     - ``tracker``: corrections of filters 4, 9 and 30, frames and value reads
   * - MEASURE_VALID write and the clear at the end of a slot update
     - the clear acts at the edge that ends cycle 17 of slot k0 + 127. A write that changes the register at that edge or later is kept whole, and one that changes it earlier loses the cleared bits
     - ``tracker``: measure write at clear, a read that accepts either outcome of a write placed around that edge
   * - SPI write to MEASURE_VALID during a slot update
     - taken, but the update uses the bits sampled at its start and clears only those
     - ``tracker``: MEASURE_VALID written while BUSY, reads after the update
   * - SPI access to the tracker store during a slot update
     - not performed, ACCESS_ERROR set, a read returns 0
     - ``tracker``: store write and read while BUSY, TRACKER_CONTROL and store reads
   * - START while BUSY, also in the cycle in which BUSY clears
     - ignored
     - ``tracker``: START while BUSY, TRACKER_CONTROL read. The clearing cycle itself is not placed by the testbench
   * - START or RUN and the block start that samples it
     - both are taken at the edge that ends cycle 17 of the slot whose ``frame_sample`` is 63. A register change at that edge takes effect one block later
     - ``workload``, ``delays``, ``tracker``: written mid-block, frames. A write at the boundary is not checked, since the SPI write latency does not place it on one edge
   * - register read while its value updates
     - all 32 bits from one cycle, before or after the update
     - ``workload``: reads of a stepping phase and of SEQUENCE_POSITION, reads against every value held in the read window
   * - beam enabled or disabled mid-slot
     - applies from the next slot start, whole slots only
     - ``lanes``: BEAM_ENABLE changed mid-slot and as a slot starts (either slot accepted there), frames
   * - lane clock stop that loses a sample or cuts one short
     - the lane is flagged once its write position has not changed for 23 core cycles, before it writes a sample at the wrong position, also when a restart merges a cut-short sample with the next. It contributes zero from the second or third slot after its last position change, as the design plan gives, sets its LANE_STATUS error bit, and contributes again only after a full fresh block from a block marker. A change of the position to 0 that ends a stall starts that block
     - ``lane_stops``: stops after every falling beat, lost samples and merged samples on each lane. ``lane_restarts``: restarts around a block marker. Frames and LANE_STATUS reads
   * - ``rst_n`` falling during a tracker store write, from SPI or the slot update
     - the store's enable, write enable and address change only at ``core_clk`` edges, so the write is made whole or not at all and every other word keeps its contents
     - ``make reset-paths``: no net that follows ``rst_n`` without a clock edge reaches those pins (RTL, functional mode)
   * - lane soft reset during a block
     - the lane's capture, deserializer and write position clear, the lane contributes zero from the next cycle 2 check, and it contributes again only after a full fresh block from the first block marker after the release
     - ``lanes``: soft reset of each lane alone. ``lane_start``: soft reset in each cycle of a sample transfer. Frames and LANE_STATUS reads
   * - W1C write and a new event in the same cycle
     - the event wins and the bit stays set
     - ``delays``: DELAY_LIMIT cleared while a clamp goes on. ``lanes``: LANE_STATUS cleared while a lane is in error. Reads
   * - delay written out of range
     - the next step clamps it, sets the flag for that slot and the sticky bit, and a read returns the clamped value
     - ``delays``: clamp every beam, frames and reads
   * - ``rst_n`` and an SPI frame
     - a frame during ``rst_n`` low and a frame under way when ``rst_n`` rises are ignored. A read whose answer crosses while ``rst_n`` falls returns no defined data
     - ``spi``: spi across rst_n. ``resets``: rst_n after spi write and rst_n in read. Reads in the next frames
   * - ``spi_cs_n`` rising while a request crosses
     - a completed write is performed once. A read ended early has no effect, and the next read returns its own register
     - ``workload``: cs_n release sweep. ``spi``: reads cut in the crossing. Reads

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` low
     - 100 ns (14 ``core_clk``, 5 ``rx_clk`` and 2 ``spi_sck`` cycles)
     - clears the control state of every domain. Registers take their reset values, every lane is in soft reset (LANE_CONTROL = 0xF), the output lanes send idle words with ``tx_clk`` high from the fifth rising ``core_clk`` edge after ``rst_n`` falls, the SPI side ignores the rest of any frame under way. Data registers and memories keep their contents
   * - lane soft reset (LANE_CONTROL bit n)
     - 100 ns
     - clears lane n's capture, deserializer and write position, also with ``rx_clk`` stopped. The lane is not locked while its bit is set and for at least one block after it clears
   * - ``spi_cs_n`` high
     - 100 ns
     - clears the SPI shift register and bit counter, ends the frame. A completed write is kept and performed once

The core sequencer and slot 0 start at E\ :sub:`2` as the design plan defines.
An output word whose taps reach a delay-line sample from before slot 0 is not
specified. A lane soft reset is set and cleared by SPI writes, so from the pins
it lasts at least one write frame and the frame gap.
The first SPI frame may start 200 ns after ``rst_n`` rises, with ``spi_cs_n``
high until then. A frame that was under way when ``rst_n`` rose is ignored,
and so may be a frame that starts earlier than 200 ns after ``rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset. A lane in
reset writes nothing into its buffer. An SPI frame during ``rst_n`` low is
ignored. An output lane in reset sends idle words.

Bring-up
--------

1. Release ``rst_n`` with all lane clocks running.
2. Write the tracker values, rates and the tracker store with RUN clear.
3. Clear the lane soft resets in LANE_CONTROL.
4. Wait one block (8.3 us) so that every lane has seen a block marker, then
   read WRITE_POSITION and SEQUENCE_POSITION, and choose ``read_offset`` so
   that every lane's distance lies in 2 to 61, near 32.
5. Wait at least two blocks (17 us) and check LANE_STATUS.
6. Set RUN. Stepping starts at the next block boundary.
