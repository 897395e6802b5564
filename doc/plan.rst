Rajang-DBF design plan
======================

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer for
rail and non-terrestrial radio units. It sits beside four transceiver chips and
passes beams to the baseband FPGA. Four identical slices, one per receive lane,
turn their four elements into partial beam sums. The spine adds the partial sums,
delays each beam by its tracked delay, interpolates the fractional part and sends
the beams out on two lanes. A tracker in the spine keeps the delay, the Doppler
phase and two steering phases of every beam, steps them every sample and corrects
them once per slot from measurements that the baseband writes over SPI.

This document is the specification. The port and register level behaviour that a
testbench checks is in the interface specification, which this document does not
repeat.

Levels and clocks
-----------------

The slice (``dbf_slice``) is hardened once and placed four times as ``u_slice0``
to ``u_slice3``. The chip (``dbf_chip``) holds the pad ring, the four slices and
the spine (``u_spine``, module ``dbf_spine``), which is flat logic at the chip
level. The parameter ``NUM_BEAMS`` sets the beam count. It is 8 in this design.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - pad ``core_clk``
     - 7.2338 ns (138.24 MHz)
     - func
   * - ``rx_clk0`` to ``rx_clk3``
     - pads ``rx_clk[3:0]``
     - 21.7014 ns (46.08 MHz), both edges
     - func
   * - ``tx_clk0``, ``tx_clk1``
     - ``core_clk`` divided by 2, forwarded on ``tx_clk[1:0]``
     - 14.4676 ns
     - func
   * - ``spi_sck``
     - pad ``spi_sck``
     - 50 ns (20 MHz)
     - func
   * - ``scan_clk``
     - pad ``core_clk``
     - 40 ns (25 MHz)
     - shift

``core_clk`` is frequency-locked to the transceivers with unknown phase, so it is
timed as asynchronous to ``rx_clk``. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. OCV is 5% early and late on cells and nets.

Sample schedule
---------------

One sample period is 18 ``core_clk`` cycles (7.68 MSPS) and is called a slot.
The spine's sequencer counts the slot cycle (0 to 17), the block sample
``frame_sample`` (slot number modulo 64) and the delay-line write pointer (slot
number modulo 256). All three start at 0 when the core reset is released.

Let E\ :sub:`j` be the j-th rising ``core_clk`` edge after ``rst_n`` rises, with
``rst_n`` rising at least 1 ns before E\ :sub:`1`. The core reset synchronizer
releases at E\ :sub:`2`. Cycle n of slot k is the interval from edge
E\ :sub:`2+18k+n` to E\ :sub:`3+18k+n`. A register that "updates in cycle n" takes
its new value at the edge that ends cycle n.

.. list-table:: Work in one slot (spine cycle numbers)
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - ``frame_start`` and ``frame_sample`` at the slice ports
   * - b (0 to 7)
     - tracker steps beam b
   * - 2b + 3
     - ``bcast_*`` of beam b at the slice ports
   * - 2
     - slice clocks the first alignment-buffer read of the slot (edge E\ :sub:`5+18k`)
   * - 10
     - SPI writes to tracker values and rates take effect
   * - 12
     - slot-update corrections take effect

The latency reference of slot k is edge E\ :sub:`5+18k`, the first
alignment-buffer read. The latency of slot k is the number of ``core_clk``
cycles from that edge to the edge at which the last word of slot k's output
frame appears on the ``tx_data`` pins. It is at most 60 cycles.

Lane format and capture
-----------------------

A lane carries four elements of 12-bit I and Q per sample, 96 bits, as six
``rx_clk`` cycles of two 8-bit beats. Beat j (0 to 11) is sent on the rising
edge for even j and the falling edge for odd j, the rising beat of each cycle
first. The 96 bits are sent MSB first in the order element 0 I, element 0 Q,
element 1 I, and so on to element 3 Q, with ``rx_data[7]`` the earliest bit of a
beat. Beat j carries bits 95-8j down to 88-8j of that vector.

``rx_frame`` is high on the rising beat of the first cycle of every sample. On
the falling beat of that cycle it is high when the sample is sample 0 of a
64-sample block (the block marker), which the transceivers assert at the same
sampling instant on all lanes. It is low on every other beat. A rising-beat
frame bit always restarts the beat count, so a lane realigns on its next
sample.

The 18 capture flops of a lane (nine bits on each edge) are clocked straight
from the lane clock through the test clock mux. The rising-edge flops are
followed by the deserializer on the rising edge. A lane writes nothing until it
has seen a block marker after its reset. After a lane clock stop, WRITE_POSITION
and the lane's buffer contents are not specified until its next block marker.

Alignment buffer
----------------

Each slice holds a two-port 256x32 SRAM. Port A is written on ``rx_clk`` and
port B is read on ``core_clk``. Element e of block sample m is stored at address
``4*m + e`` as ``{8'b0, I[11:0], Q[11:0]}``. The rx side keeps a block-sample
counter that is cleared by the block marker and counts completed samples. After
the fourth element of sample m is written, the write position becomes m. It
crosses to ``core_clk`` in Gray code through a two-flop synchronizer, together
with a started flag that is set by the first block marker after reset. The
write position changes at the second rising ``rx_clk`` edge after the last beat
of the sample, and the lane monitor takes it at the third or fourth ``core_clk``
edge after that, through the synchronizer and its register.

In slot k the slice reads block sample ``r = (frame_sample - read_offset) mod 64``,
one element per cycle, where ``read_offset`` comes from the LANE_CONTROL
register. The 2P macro has no collision handling, so a read must stay at least
two samples from the write. The distance ``d = (write_position - r) mod 64``
must lie in 2 to 61.

The lane monitor in the core domain decides whether the lane contributes.

.. list-table:: Lane monitor
   :header-rows: 1

   * - Condition
     - Effect
   * - lane soft reset set, or started flag low
     - error
   * - write position unchanged for more than 22 core cycles (54 in the first interval after the started flag rises), and not changing in this cycle
     - error (stalled lane)
   * - d outside 2 to 61 at cycle 2 of a slot
     - error
   * - no error since the started flag rose or the write position last became 0, and the write position has since reached 63
     - lane contributes from cycle 2 of the next slot

The started flag rising counts as the write position becoming 0, since the
position is already 0 after reset. ``stat_align_error`` and
``stat_lane_locked`` are registered copies of the monitor's state, one cycle
late. The window error lasts one cycle. Any error clears
``stat_lane_locked`` at once and restarts the sequence in the last row, so the
lane is accepted again only once a full fresh block of 64 samples has been
written. A lane contributes to slot k only if it is locked in cycle 2 of slot k.
Otherwise its four samples are taken as zero for that slot.

The stall limit after a lane's first interval is 22 core cycles, so the error
is raised once the write position has not changed for 23 cycles. In traffic
the position changes every 18 core cycles, or 17 and 19 when the synchronizer
takes a change one cycle early or late, which leaves 5 cycles of margin. A lane
clock stop that loses a sample, or cuts one short so that the next frame bit
restarts the beat count, leaves the block counter one sample behind for the
rest of the block, and holds the position for 32 core cycles or more. A restart
that misses the next sample's frame bit merges the rest of the cut-short sample
with that sample, which then completes early. The two intervals around it add
up to three sample periods, less at most 2 cycles for the synchronizer and 3
for a lane that comes back on another phase, so one of them is at least 25
cycles. Either way the error is raised before the lane writes the sample of
the wrong position, so the lane never contributes a sample of another instant.
A stop shorter than about four core cycles after which the lane repeats or
skips a whole sample, and a phase step that replays or skips beats, leave every
interval at 21 cycles or less, which no stall limit can tell from traffic. The
interface specification therefore asks a lane to go on with the sample of its
own instant after a stop.

At a lane start the position stays 0 through sample 0, so it first changes when
sample 1 has been written, 36 core cycles after the started flag, which crosses
in the same synchronizer. The first interval after the started flag therefore
has the limit of 54, which leaves 19 cycles of margin. A stop in that interval
cannot lock the lane one position off, because the lane locks only on a block
in which the position reaches 63. The stall error ends in the cycle in which the
position changes, so a change to 0 that ends a stall starts the fresh block.

A stopped lane is flagged 23 core cycles (0.17 us) after the last change of its
write position. The monitor sees that change in the same cycle of every slot,
within one cycle, set by the lane's phase. If it falls in cycle 0 to 15 of slot
k, the lane contributes zero from slot k + 2, and if it falls in cycle 16 or
17, from slot k + 3. A stopped lane whose distance d drops below 2 earlier is
caught by the window check instead. Until one of the two errors, the lane's
reads return samples that were written before the clock stopped, so a stopped
lane never contributes a sample from an earlier pass through the buffer.

Weight generator
----------------

The spine broadcasts, for beam b in slot k, the top 16 bits of the Doppler
phase and of the two steering phases (``bcast_doppler``, ``bcast_steer_x``,
``bcast_steer_y``). The phase of element ix (0 to 3) of slice s (iy = s, from
the tie-off ``ctrl_slice_row``) is, in 16-bit turns,

``p = (doppler + ix*steer_x + iy*steer_y) mod 65536``.

The phase is converted by a quarter-wave table with linear correction. Let
``S[i] = round(2047 * sin(pi * i / 128))`` for i = 0 to 64, ``D[i] = S[i+1] - S[i]``
for i = 0 to 63 and ``D[64] = 0``. For an argument a from 0 to 16384,

``s(a) = S[a >> 8] + ((D[a >> 8] * (a & 255) + 128) >> 8)``, and ``c(a) = s(16384 - a)``.

With ``q = p[15:14]`` and ``a = p[13:0]``:

.. list-table:: Quadrant map
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - c(a)
     - s(a)
   * - 1
     - -s(a)
     - c(a)
   * - 2
     - -c(a)
     - -s(a)
   * - 3
     - s(a)
     - -c(a)

cos and sin are 12-bit signed values from -2047 to 2047.

Beam MAC and partial sums
-------------------------

Each slice runs two complex 12x12 multiply-accumulates per cycle, beam b in two
consecutive cycles (elements 0 and 1, then 2 and 3), beams in the order 0 to 7.
For sample x = (xi, xq) and weight (cos, sin) the product is

``re = xi*cos - xq*sin``, ``im = xi*sin + xq*cos``.

The partial sum of beam b is ``psum = (sum of re over the four elements + 32) >>> 6``,
and likewise for im, each 20-bit signed. All shifts in this document are
arithmetic and round toward minus infinity. No saturation is needed because the
sum of four products stays below 2\ :sup:`25`. ``ctrl_beam_enable`` is sampled
with ``frame_start``. A disabled beam gives a partial sum of zero for the whole
slot, and its accumulator clock is gated.

The partial sums leave the slice one beam every two cycles with ``psum_valid``,
all from flops. All four slices have the same latency, so the spine adds the
four words that arrive together. The spine knows the beam of each word from its
sequencer's slot cycle, so the port carries no beam index.

Beam adder and delay lines
--------------------------

The beam sample is ``y = (psum0 + psum1 + psum2 + psum3 + 32) >>> 6`` for I and Q,
each 16-bit signed, again without saturation.

Each beam has a single-port 256x32 delay line holding ``{I[15:0], Q[15:0]}``.
Sample k of every beam is written at address ``k mod 256``. The tap of age a
for sample k is at address ``(k - a) mod 256``. The tracked delay of beam b for
slot k is ``D = I + mu`` with integer I (1 to 254) and fraction mu, and the
interpolator reads the taps of ages I-1, I, I+1 and I+2. The tap of age 256,
needed when I is 254, sits at the address that sample k overwrites. Each beam
therefore accesses its line in a fixed order within its five-cycle window: read
age I+2, write sample k, read ages I+1, I and I-1. The age-0 tap, needed when I
is 1, is read after the write and so returns sample k. No tap is ever newer than
the sample just written.

Farrow interpolator
-------------------

The interpolator is a cubic Lagrange filter in Farrow form, shared by all beams,
one I or Q evaluation per cycle. With taps x0 to x3 of ages I-1 to I+2 and
``m = mu`` as a 10-bit unsigned fraction (``delay[23:14]``):

.. code-block:: text

   d3 = -x0 + 3*x1 - 3*x2 + x3
   d2 = 3*x0 - 6*x1 + 3*x2
   d1 = -2*x0 - 3*x1 + 6*x2 - x3
   h2 = d2 + ((d3 * m) >>> 10)
   h1 = d1 + ((h2 * m) >>> 10)
   h0 = (h1 * m) >>> 10
   y  = x1 + ((h0 * 10923 + 32768) >>> 16)
   out = clamp((y + 8) >>> 4, -2048, 2047)

``d1`` to ``d3`` are six times the polynomial coefficients, and the last multiply
divides by six. ``out`` is the 12-bit output word.

Output lanes
------------

Beams alternate between the output lanes: even beams on lane 0, odd beams on
lane 1. Each lane sends nine 12-bit words per slot on ``tx_clk`` (69.12 MHz),
one word per ``tx_clk`` period.

.. list-table:: Output frame of slot k on lane l
   :header-rows: 1

   * - Word
     - Content
     - ``tx_frame``
   * - 0
     - header
     - 1
   * - 1, 2
     - I, Q of beam l
     - 0
   * - 3, 4
     - I, Q of beam l + 2
     - 0
   * - 5, 6
     - I, Q of beam l + 4
     - 0
   * - 7, 8
     - I, Q of beam l + 6
     - 0

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Content
   * - 11:6
     - block sample r read in slot k
   * - 5:2
     - delay-limit flags of the lane's beams in slot k (bit 2 for beam l)
   * - 1
     - 1 when any of the four lanes was not locked in slot k
   * - 0
     - lane index l

Each lane has its own divide-by-2 of ``core_clk`` next to its pads. The lane
registers are clocked by the divided clock and change on its rising edge. The
forwarded ``tx_clk`` is the divided clock inverted, so its rising edge falls in
the middle of each word. Both dividers start on the same ``core_clk`` edge after
reset, so the phase of ``tx_clk`` to the slot is fixed.

Tracker
-------

The tracker holds four parameters for each beam in flops: the delay, the
Doppler phase, the x steering phase and the y steering phase (p = 0 to 3). Each
has a 32-bit value and a 24-bit signed rate.

.. list-table:: Tracker state formats
   :header-rows: 1

   * - Parameter
     - Value
     - Rate unit
     - Rate to value
   * - delay (p = 0)
     - unsigned 8.24 samples, held in 1.0 to 0xFEFF_FFFF
     - 2\ :sup:`-24` samples per sample
     - ``r``
   * - phases (p = 1 to 3)
     - 2\ :sup:`-32` turns, wraps
     - 2\ :sup:`-28` turns per sample
     - ``r << 4``

Per-sample step. In cycle b of every slot the tracker updates beam b. With
``run`` active each value adds its rate (phases wrap modulo 2\ :sup:`32`). The
delay is then clamped to 0x0100_0000 to 0xFEFF_FFFF, also when ``run`` is
inactive, and a clamp sets the beam's delay-limit flag for that slot and its
sticky bit in DELAY_LIMIT. In the same cycle the delay is split into I
(``delay[31:24]``) and mu (``delay[23:14]``), and the read base
``(write_pointer - I) mod 256`` is formed. This is one combinational path of
one cycle, since the beams follow back to back. Slot k uses the values after
its own step.

``run`` follows the RUN bit of TRACKER_CONTROL, sampled at the start of every
slot whose ``frame_sample`` is 0. Stepping therefore starts and stops on block
boundaries, which lets software load all values with RUN clear and start every
beam in the same slot.

Slot update. Each parameter of each beam is a two-state Kalman filter f =
4b + p with value v and rate r. The covariance is kept normalized by the
measurement noise and counted in slots of ``N = 2**L`` samples (L from
TRACKER_CONTROL), so that the gains need no units. The baseband writes the
innovation e (measured error of the current track, signed, in value units) and
sets the filter's bit in MEASURE_VALID. Writing START begins an update at the
first slot k0 whose ``frame_sample`` is 0. Filter f is processed in slots
k0 + 4f to k0 + 4f + 3, and its corrections take effect in cycle 12 of slot
k0 + 4f + 3. BUSY is set when START is written and clears at the edge that ends
cycle 17 of slot k0 + 127, together with the MEASURE_VALID clear. L must not change while BUSY is set. A correction that clamps the
delay sets its bit in DELAY_LIMIT but not the header flag of any slot.

.. list-table:: Tracker store, words 4f to 4f+3 of the 256x64 SRAM
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 4f
     - p00 (unsigned Q16.16)
     - p01 (signed Q16.16)
   * - 4f + 1
     - p11 (unsigned Q16.16)
     - q00 (unsigned Q16.16)
   * - 4f + 2
     - q11 (unsigned Q16.16)
     - e (signed innovation)
   * - 4f + 3
     - K0 (unsigned, 16 bits used)
     - K1 (signed, 18 bits used, sign-extended)

Words 128 to 255 are not used by the tracker and serve software as scratch.

.. code-block:: text

   predict, in Q16.16, with sat_u32 clamping to 0 .. 2**32-1 and sat_s32 to 32-bit signed
     p00' = sat_u32(p00 + 2*p01 + p11 + q00)
     p01' = sat_s32(p01 + p11)
     p11' = sat_u32(p11 + q11)
   gains
     S  = p00' + 65536
     K0 = floor(p00' * 65536 / S)
     K1 = sign(p01') * min(floor(|p01'| * 65536 / S), 131071)
   update, when the filter's MEASURE_VALID bit is set
     dv = (K0 * e) >>> 16
     dr = (K1 * e) >>> (16 + L + rs)          rs = 0 for the delay, 4 for the phases
     v  = v + dv                              delay clamped as in the step; phases wrap
     r  = sat_s24(r + dr)
     p00'' = K0
     p01'' = (p01' * (65536 - K0)) >>> 16
     p11'' = sat_u32(p11' - ((K1 * p01') >>> 16))
   without a measurement
     p'' = p', K0 = K1 = 0 in word 4f+3, v and r unchanged

The engine writes p'' to words 4f and 4f+1 and the gains to word 4f+3.
MEASURE_VALID is sampled at k0, and the sampled bits are cleared when BUSY
clears. While BUSY is set, SPI accesses to the tracker store are not performed.
They set ACCESS_ERROR and a read returns 0.

Resets
------

``rst_n`` asserts asynchronously and releases through one synchronizer per
clock domain. Each lane's soft reset joins ``rst_n`` at the
lane's reset synchronizer, so it asserts with no ``rx_clk`` running and releases
on two ``rx_clk`` edges. The output lanes and their dividers take the core reset
through two more ``core_clk`` flops without asynchronous clear, for assertion as
well as release. When those flops assert, the lane registers load the idle word
at the next divided-clock edge and the divider then stops with ``tx_clk`` high.
The lanes leave reset on one ``core_clk`` edge.

The users of the tracker store take the core reset through two more
``core_clk`` flops in the same way: the Kalman engine, the core side of the SPI
slave and the registers of an SPI store access. The store macro's enable,
write enable and address then change only at ``core_clk`` edges when ``rst_n``
falls, so a reset never writes a store word that is not being written in that
cycle. An SPI store access is made in the cycle after its request is seen, from
those registers.

The SPI side has no reset synchronizer, because ``spi_sck`` runs only inside a
frame. Its shift and count flops clear asynchronously while ``rst_n`` is low,
while ``spi_cs_n`` is high, or while the core has not yet seen ``spi_cs_n`` high
since the core reset was released. The last condition makes the rest of a frame
that was under way at reset ignored. A completed write toggles a request flop
that only ``rst_n`` clears, so that raising ``spi_cs_n`` can neither lose nor
repeat it, and its address and data are held in flops without reset until the
next write completes. The minimum lengths and the state after each reset are in the interface
specification.

Test
----

In ``test_mode`` every domain takes ``core_clk``, the dividers are bypassed and
the reset synchronizers pass ``rst_n`` directly. The output lane registers are
then clocked by ``core_clk``, while ``tx_clk`` still shows the divider. The lane
domains ignore the lane soft resets, and the SPI side takes ``core_clk`` as its
clock and is cleared by ``rst_n`` alone, so that scan capture sees every flop
under one clock and one reset. Scan uses mux flops. Each slice has two chains,
its ``core_clk`` flops and its ``rx_clk`` flops. The lane chain starts with one
rising-edge flop, then the falling-edge flops and then the other rising-edge
flops, because the chip's shift inputs change until 20 ns after the rising edge,
when a falling-edge flop samples. The spine has four chains. The twelve
chip-level chains take their inputs from rx data pads and drive tx data pads in
``test_mode``. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with their
test enable on ``scan_en``.

The input pad of spine chain j, ``rx_data<j>[2]``, drives only its lane pin on
slice j. The slice passes the bit to its ``scan_through`` output through one
AND gate with ``test_mode``, which stands beside the lane pin, and the spine's
chain starts at that output on the slice's spine edge. ``scan_through`` is
therefore low in functional mode, and the lane net carries no more than the
other data bits of its lane.

.. list-table:: Chip scan chains
   :header-rows: 1

   * - Chain
     - Scan input pad
     - Scan output pad
   * - slice s, chain c (s = 0 to 3, c = 0, 1)
     - ``rx_data<s>[c]``
     - lane 0 for the south slices (s = 0, 2) and lane 1 for the north slices (s = 1, 3): ``tx_data<s mod 2>[2*(s / 2) + c]``
   * - spine chain j (j = 0 to 3)
     - ``rx_data<j>[2]``, through ``scan_through`` of slice j
     - ``tx_data0[4 + j]`` for j = 0, 1 and ``tx_data1[4 + j - 2]`` for j = 2, 3

Hierarchy and internal interfaces
---------------------------------

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``dbf_chip``
     - chip
     - pads, scan output muxes, spine and slices
   * - ``dbf_spine``
     - chip
     - sequencer, broadcast, beam adder, delay lines, interpolator, output lanes, ``dbf_control``
   * - ``dbf_control``
     - chip
     - SPI slave, registers, tracker state and step, Kalman engine with the tracker store
   * - ``dbf_slice``
     - slice
     - lane capture, alignment buffer, lane monitor, weight generator, beam MAC, partial-sum port
   * - ``dbf_sram_2p_256x32``, ``dbf_sram_1p_256x32``, ``dbf_sram_1p_256x64``
     - both
     - SRAM wrappers, BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied to 1, read data registered at the macro pins
   * - ``dbf_clock_gate``
     - both
     - ``sg13g2_slgcp_1`` with test enable
   * - ``dbf_synchronizer``, ``dbf_reset_synchronizer``
     - both
     - two-flop synchronizer, reset synchronizer with ``test_mode`` bypass
   * - ``dbf_clock_mux``
     - both
     - test clock mux from a kit mux cell

Every ``core_clk`` input of the slice is registered at its port and every
``core_clk`` output comes from a flop.

.. list-table:: Slice ports
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Function
   * - ``core_clk``, ``rx_clk``, ``rst_n``
     - in
     -
     - core clock, lane clock, chip reset
   * - ``rx_data[7:0]``, ``rx_frame``
     - in
     - ``rx_clk``, both edges
     - lane data and frame bit from the lane's pads
   * - ``frame_start``, ``frame_sample[5:0]``
     - in
     - ``core_clk``
     - slot start and block sample from the sequencer
   * - ``bcast_valid``, ``bcast_beam[2:0]``, ``bcast_doppler[15:0]``, ``bcast_steer_x[15:0]``, ``bcast_steer_y[15:0]``
     - in
     - ``core_clk``
     - phases of one beam
   * - ``ctrl_slice_row[1:0]``, ``ctrl_lane_reset``, ``ctrl_read_offset[5:0]``, ``ctrl_beam_enable[7:0]``
     - in
     - ``core_clk``
     - row tie-off, lane soft reset, read offset, beam enables
   * - ``psum_valid``, ``psum_i[19:0]``, ``psum_q[19:0]``
     - out
     - ``core_clk``
     - partial sum of one beam
   * - ``stat_lane_locked``, ``stat_align_error``, ``stat_write_position[5:0]``
     - out
     - ``core_clk``
     - lane monitor state
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``
     - in
     - ``scan_clk``
     - test controls and the slice's chain inputs
   * - ``scan_out[1:0]``
     - out
     - ``scan_clk``
     - the slice's chain outputs
   * - ``scan_through``
     - out
     - ``scan_clk``
     - ``rx_data[2]`` while ``test_mode`` is high, else 0, to the spine's chain input

Sizes and budgets
-----------------

Latency
~~~~~~~

The baseband's timing-advance budget assumes at most 60 ``core_clk`` cycles from
the first alignment-buffer read of a sample to the last output word of that
sample at the pins, the tracked delay aside. The budget below is the plan's. The
measured figure comes from the testbench's workload run.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - alignment read and sample registers
     - 3
   * - MAC pipeline and beam order, last beam
     - 18
   * - slice port, spine port, adder, scaling
     - 4
   * - delay-line window, four reads, read register
     - 7
   * - Farrow filter, three Horner steps, round
     - 8
   * - transport to the lane, ``tx_clk`` phase, output register
     - 4
   * - the last beam's Q word after its I word
     - 2
   * - total
     - 46

Capture skew
~~~~~~~~~~~~

The capture skew of a lane is the data arrival minus the clock arrival at its
18 capture flops, for the rising and the falling transition of every data and
frame bit, against both capture edges, at all three corners, with a 0.5 ns
transition at every input pad. It must spread at most 1.2 ns. The kit's input
pad falls much more slowly than it rises (about 0.85 ns against 0.16 ns at the
slow corner), and the clock pad shows the same offset between its edges.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - pad rise and fall difference on data
     - 0.70
   * - residue of matching the two capture clocks
     - 0.10
   * - clock skew among the 18 capture flops
     - 0.10
   * - bit-to-bit route mismatch
     - 0.10
   * - drift between corners
     - 0.15
   * - total
     - 1.15

The capture flops therefore have their own short clock branch (pad, test clock
mux, at most three buffers), apart from the deserializer and SRAM tree. The
branch to the rising-edge flops carries extra delay equal to the clock pad's
edge difference, so that both capture clocks arrive together, and the data paths
use the same cell types so that they drift alike between corners.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion limit
     - Skew limit
     - Chip share
     - Slice share
   * - ``core_clk`` from its pad to every sink
     - 6.0 ns
     - 0.8 ns
     - 3.5 ns, 0.4 ns to the slice clock ports
     - 2.5 ns, 0.4 ns
   * - ``rx_clk`` from its pad
     - 3.5 ns
     - 0.5 ns
     - pad and route to the slice port
     - test mux and local tree

The chip tree is balanced to the latency that the slice's timing views give.
Each output lane is matched within 1.0 ns across its pins.

The spine's tree is built in eight regional groups of clock pins, each fed
from the clock pad's buffer by a branch of its own, so that no register is
reached through a tree rooted in the middle of the spine (run clock-4). A
clock gate whose registers lie far apart gets a clone beside each far group
of them, on the same clock and enable, and a gate that stands far from all of
its registers moves to them (run clock-5). The memories' clock pins are in
the groups; the slices and the output lanes' dividers take branches of their
own from the pad's buffer, delayed so that they meet the spine's leaves.

The tracker's step runs from the ring's head registers through the filter
update into the beam output registers and the ring's last entry in one cycle.
On the balanced tree that path missed setup at slow by 0.414 ns after the
repair stage (run chip-route-17), while the registers that it ends in have
several nanoseconds to spare on the paths that they start. After the repair
stage, each ``core_clk`` register that still misses setup is given a chain of
delay cells ahead of its clock pin. The chain is only as long as the paths that
the register starts and its hold checks at slow and fast allow, and no register
is delayed past 0.75 ns above the spine's earliest sink on the extraction of
the chains' first route, to keep the tree's skew inside its limit.

The trim stage after it reads the extraction of those routes and takes delay
cells off clock paths, the chains' and the leaf balancing's alike. It takes
them off the path of any register that sees the clock more than 0.75 ns after
the spine's earliest sink, without the OCV derates, and off the path of any
register that starts a path within the setup margin, until the path would
meet it. A cell goes only while every register behind it keeps its setup
margin on the paths it ends and its hold margin at slow and fast on the paths
it starts, and sees the clock no earlier than the spine's earliest sink. The
hold stage after it repairs hold in both modes on the trim's extraction.

Static IR drop
~~~~~~~~~~~~~~

The limit of 3% per rail is shared between the levels because their drops add:
2.0% from the supply pads through the chip grid to the slice pins, and 1.0%
inside the slice.

Area and outline
~~~~~~~~~~~~~~~~

A slice is sized at 56% starting utilization from its first scan netlist and
its SRAM. The plan's estimate is 16,000 cells of about 17 um\ :sup:`2` and the
96,300 um\ :sup:`2` of the 2P macro (702.83 x 136.97 um), about 657,000
um\ :sup:`2` of core or 811 um square. The spine column is as wide as a delay-line
macro (416.64 um) with its halo. The core width is then two slices and the
column, about 2,080 um. The height is two slices, the channel of at most 40 um
between them and the north band with the tracker SRAM (784.48 x 118.78 um), which
stays under the width, so the square core is set by its width. The pad ring
(180 um pads, bond pads and the seal ring) adds its depth on every side. The
column is built 616.32 um wide, a delay line with a 99.84 um routing channel
on each side, because with 39.84 um channels the column's vertical wiring
overflowed global routing (run chip-route-1). The core is then 2041.92 x
2044.98 um and the die 2771 x 2771 um (run chip-route-2).

RTL freeze
~~~~~~~~~~

The RTL is frozen with the die outline of 2771 x 2771 um. After the freeze an
RTL change needs a reason from a report, a review finding or a failing test.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - ``psum_beam[2:0]`` removed from the slice's and the spine's ports, with the
       beam index that the weight generator and the MAC carried to it
     - The spine takes the beam of each partial sum from its sequencer's slot
       cycle and never read the port. Its flops served no function at the chip,
       and the mutants in them could not be seen at any output.
   * - ``scan_through`` added to the slice, fed to the spine's chain input
       in place of the lane pad's net
     - On lanes 0 and 2 the slice covers the core's edge at the pad of
       ``rx_data<j>[2]``, so the spine's scan input wire ran round the slice
       and loaded the lane pad. The capture skew of those lanes was 1.470 and
       1.418 ns against 1.2 ns (run checks-2). The pad now drives only its
       slice pin.
   * - The tracker's step forms each delay and phase with its rate and
       without it, and ``run`` selects between them after the adders, in place
       of masking the rate ahead of them; the function is unchanged (a SAT
       proof of the old and new step against each other,
       ``tests/equiv/tracker_step.ys``)
     - ``run`` changes once per block, but as the mask on the rate it stood at
       the head of every carry chain of the step. It started 375 of the 394
       setup misses of run repair-1 (-1.096 ns at slow, into the beams'
       ``read_base``, ``mu``, steering and Doppler registers). Synthesized
       alone at slow, the path from ``run`` to ``read_base`` goes from 4.22 to
       1.42 ns, and the step's slowest output from 4.36 to 3.30 ns.
   * - The Kalman engine's adder (``alu_sum``) is written as a carry-select
       adder of three 12-bit parts, each upper part added for both carries in
       and selected by the carry out of the part below; the function is
       unchanged (an equivalence proof of the old and new engine, register
       by register, ``tests/equiv/kalman.ys``)
     - Written as one 36-bit sum, the adder was mapped as a ripple carry
       chain of about 40 gates, and with the placement buffers on it the path
       from the operand select into the gain bits ``k0`` and ``k1`` took
       7.69 ns against the 7.234 ns period, the worst setup path of the routed
       chip (run kalman-1). At placement, with the chip's flow otherwise
       unchanged, the engine's worst slack goes from -1.176 to -0.096 ns and
       its accumulator's from -0.392 to +0.335 ns (run kalman-2).

Beam count and cell counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``NUM_BEAMS`` is 8, the largest accepted value. At the first synthesis of the
slice (slow-corner mapping) it gave 12,039 cells with 762 ABC buffers, 11,277
without them, against the 16,000 planned. The slice's MAC rate is fixed by the
two-cycle beam slot, so the beam count moves the slice very little, and 8 is
the value nearest the plan. The spine with the control block comes to about
19,000 to 23,000 cells before placement, above the 14,000 planned and below
the limit of 28,000, mostly because of the Farrow filter's four full-precision
multiplies and the tracker's 1,800 state flops. The slice at 56% starting
utilization is set by the width of its SRAM, so its outline is 712.80 x 695.52
um rather than the 811 um square of the estimate.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's ports are timed from the mean clock arrival at its registers,
except the lane inputs, which are timed against the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget (ns)
     - Derivation
   * - ``rx_data``, ``rx_frame``
     - func
     - input 1.20 min, 9.6507 max, both edges
     - The chip pins allow 2.0 and 8.8507 ns. The window is widened by the
       input pad's fall and rise difference (0.70 ns), which data and clock
       pads share, and by the 0.10 ns route mismatch of the capture-skew
       budget.
   * - ``frame_*``, ``bcast_*``, ``ctrl_*``, ``scan_in``
     - func
     - input 0.0 min, 4.5 max
     - 4.5 ns covers the spine's clock-to-output and the chip route with its
       fanout of four, and leaves the slice about 2.5 ns to its port register.
   * - ``psum_*``, ``stat_*``, ``scan_out``, ``scan_through``
     - func
     - output 0.0 min, 4.5 max
     - the same split in the other direction (``scan_through`` is held low)
   * - every port
     - shift
     - input 8.0 to 22.0, output 15.0
     - The chip's inputs change 8 to 20 ns after the edge and its outputs are
       strobed 10 ns before the next. The slice allows 2 ns of pad and route on
       inputs and 5 ns of scan mux and output pad on outputs. ``scan_through``
       has the same 15 ns, which leaves the chip route to the spine's first
       chain flop more than the 5 ns of an output pad.
