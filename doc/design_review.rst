Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, resets, and the
timing, area and clock budgets. Each row gives the failing case, its severity,
the fix now in the plan, the test or run that covers it, and its status. A later
change of the architecture is reviewed the same way and adds rows here.

A status that names testbench runs rests on two sign-off runs. The sign-off of
the slice of run chip-route-15 is on the current RTL and passes the chip
testbench's runs on the RTL and with the slice's netlists. The sign-off of run
chip-route-3 passes all nine runs of its time on the RTL and on the chip's
netlists (18 of 18), but predates the RTL changes after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 20 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A beam at a tracked delay of 0.5 sample needs a sample that is written
       one period later, so its last word leaves 62 to 64 cycles after the
       read, over the 60-cycle limit. Reading the four newest samples instead
       hides a fixed 130 ns offset, and a write-before-read line holds only
       256 ages.
     - high
     - The tracked delay is measured to the interpolator's centre and held
       from 1.0 to just under 255 samples. Taps are at ages I-1 to I+2, the
       age-256 tap is read before the write and the age-0 tap after it. The
       tracker clamps at both ends and flags the beam. Latency budget 46
       cycles.
     - testbench cases at delays 1.0, 1.5, 128.25 and 254.9, a rate that drives
       a beam past each end, and the workload's ``latency_cycles`` figure
     - Closed. ``delays`` and ``workload`` pass in both sign-off runs, and the
       workload gives 44 cycles (run checks-2, and the sign-off of run
       slice-route-5).
   * - 2
     - A two-flop synchronizer on ``spi_sck`` needs two SCK edges after
       ``rst_n`` releases. They come only inside the next frame, so its first
       MOSI bits fall in reset and the frame decodes at a wrong address.
     - high
     - No synchronizer on ``spi_sck``. The SPI flops clear asynchronously
       while ``rst_n`` is low or ``spi_cs_n`` is high, and the ``spi_cs_n``
       release 10 ns before the first SCK is a timed recovery check. A read
       has one dummy byte before its data.
     - testbench write and read in the first frame after each reset at 20 MHz,
       and the recovery check in the ``func`` timing
     - Closed. ``spi``, ``resets`` and ``tx_phases`` pass in both sign-off
       runs. The sign-off of run chip-route-3 times the recovery from
       ``spi_cs_n`` to the 54 SPI frame flops with +5.213, +6.582 and +7.328 ns
       of slack at the slow, typical and fast corners.
   * - 3
     - The kit's input pad rises in about 0.15 ns and falls in about 0.7 ns at
       the slow corner, on data and clock alike. Counting both data
       transitions against both capture edges, the pad alone takes 1.12 ns of
       the 1.2 ns capture-skew limit, and a delay-matched 3.5 ns tree drifts
       about 0.13 ns more between corners.
     - high
     - The 18 capture flops get their own short clock branch, the rising-edge
       branch is delayed by the clock pad's edge difference, data paths use
       the same cell types, and the 1.2 ns is budgeted term by term.
     - capture-skew script on the routed chip and slice at all three corners
     - Closed. Run checks-5 measures 1.143, 1.094, 1.121 and 1.066 ns on
       lanes 0 to 3 at all three corners on the chip of run chip-route-7,
       with the spine's scan inputs off the lane pads and the lane data nets
       kept from the slice's repair (row 14). Each lane's spread lies between
       the falling-edge capture of one bit and the rising-edge capture of
       another, as the budget's edge term expects. Run checks-4 had lane 0 at
       1.220 ns on the chip of run chip-route-6.
   * - 4
     - A transceiver stops ``rx_clk`` to relock and software pulses the lane
       soft reset. A plain synchronizer sees no edge, so the pulse is lost and
       the deserializer resumes at a stale beat.
     - medium
     - The soft reset joins ``rst_n`` at the lane's reset synchronizer, so it
       asserts with no clock and releases on two ``rx_clk`` edges. The core
       ignores the lane while its reset or an error stands.
     - testbench case that stops ``rx_clk``, pulses the soft reset at its
       minimum length and restarts the clock, alone and with ``rst_n``
     - Closed. ``lanes`` and ``resets`` pass in both sign-off runs. The pulse
       is not at its 100 ns minimum, because the soft reset is written over SPI
       and lasts at least one write frame and the frame gap (about 2.5 us) at
       the pins. The reset test matrix of the chip testbench vectors lists this
       as a miss.
   * - 5
     - ``rst_n`` falls a few ns after the divider output rises. An
       asynchronous clear then cuts ``tx_clk`` short and clears the lane data
       inside its output window.
     - medium
     - The output lanes enter reset synchronously, load idle words, and stop
       the divider with ``tx_clk`` high. Both lanes leave reset on one
       ``core_clk`` edge.
     - testbench check of ``tx_clk`` high and low times and data changes while
       ``rst_n`` asserts at each core phase of a ``tx_clk`` period, and the
       four-state run
     - Closed. ``tx_phases`` passes in both sign-off runs, and the four-state
       run finds ``tx_clk`` known from the minimum reset length on (run sim-2).
   * - 6
     - A 4 mA output pad into 10 pF takes about 12.5 ns from the falling SCK
       to MISO, against 12 ns.
     - medium
     - MISO and the lane outputs use 16 mA pads.
     - ``spi_miso`` output timing in ``func`` at the slow corner
     - Closed. The sign-off of run chip-route-3 gives +1.852 ns of output setup
       at the slow corner, on ``spi_miso``, the worst output there.
   * - 7
     - The last rising SCK of a write sets the request toggle, and
       ``spi_cs_n`` may rise 2 ns later. If the toggle and its data clear with
       ``spi_cs_n``, the core may miss the write, or see a second change and
       perform a write with cleared data.
     - high
     - The request toggle and the completed address and data sit in flops that
       only ``rst_n`` clears, and stay until the next frame completes.
     - testbench: one write per frame with ``spi_cs_n`` rising from 2 ns to
       30 ns after the last SCK
     - Closed. The ``workload`` run's release sweep passes in both sign-off
       runs.
   * - 8
     - ``rx_clk`` stops with the write position at 20. The read position keeps
       moving, the distance leaves its window only briefly, and the lane would
       then feed the same stale block into every beam. A soft-reset lane reads
       old data until its next block marker.
     - high
     - The lane monitor flags a write position that does not move for more
       than 22 core cycles (54 in a lane's first interval, rows 12 and 16),
       and any error drops the lock until a block marker and then a full
       fresh block of 64 samples. An unlocked lane contributes zero.
     - testbench cases of a stopped lane and a soft-reset lane, checked against
       the model with the lane's samples zero
     - Closed. ``lanes`` passes in both sign-off runs.
   * - 9
     - ``rst_n`` is released in the middle of a read frame. The SPI flops
       restart at once, so the dummy byte decodes as a new command and the
       next byte as its data, which can write a register that the master never
       addressed.
     - high
     - After the core reset is released, the SPI side stays cleared until the
       core has seen ``spi_cs_n`` high. The first frame may start 200 ns
       after ``rst_n`` rises.
     - testbench case releasing ``rst_n`` inside a read frame, then checking
       every register
     - Closed. ``spi`` passes in both sign-off runs.
   * - 10
     - ``rst_n`` falls inside the setup window of a lane clock edge. Some of a
       lane's registers load the idle word and others the old word, a divider
       can give a short pulse, and the two lanes can stop a cycle apart.
     - medium
     - The output lanes and their dividers take the core reset through two
       more ``core_clk`` flops without asynchronous clear, for assertion as
       well as release, and the registers that feed them use that signal too.
     - testbench case asserting ``rst_n`` at every core phase of a ``tx_clk``
       period during traffic
     - Closed. ``tx_phases`` passes in both sign-off runs.
   * - 11
     - The chip scan table sent the chains of slice 1 (north-west) to the
       south output lane and those of slice 2 (south-east) to the north lane,
       so two chain ends would cross the die next to the spine's column.
     - low
     - Lane 0 takes the chains of the south slices and lane 1 those of the
       north slices.
     - chip floorplan and scan routing at the first routed chip
     - Closed. In the routed chips of runs chip-route-2 and chip-route-3 the
       chains of slices 0 and 2 end on ``tx_data0`` and those of slices 1 and 3
       on ``tx_data1``, and all 12 chains shift (runs sim-1 and sim-2).
   * - 12
     - After a lane's started flag rises, its write position first changes
       36 core cycles later, when sample 1 has been written, and the stall
       rule fires after 41 unchanged cycles. A lane start has only four or
       five cycles of margin against a false stall error. A stopped lane also
       drops out three slots after its last position change if the monitor
       sees that change in cycles 0 to 15 of a slot, but four slots after it
       in cycles 16 and 17, so the slot depends on the lane phase.
     - medium
     - The stall limit in a lane's first interval after its start is 54
       core cycles, which leaves a lane start at least 19 cycles of margin.
       Row 16 gives the limit after that interval. The window check still
       catches a stopped lane whose read position reaches its write position
       first.
     - testbench run ``lane_start``, and the stopped lanes of the ``lanes``
       run, whose drop-out slots differ between the two limits
     - Closed. ``lane_start`` passes on the current RTL in the slice's
       sign-off of run chip-route-15, and the stopped lanes of ``lanes``
       and ``lane_stops`` drop out in the slots that the design plan gives.
   * - 13
     - Spine chain j shifts from pad ``rx_data<j>[2]`` through slice j to its
       first flop. The slice's timing views are written from its functional
       constraints, which hold ``test_mode`` low, so ``scan_through`` has no
       arc in them. The chip's shift mode, which reads the same views, then
       finds no path to the four first scan pins, and OpenSTA lists them as
       unconstrained endpoints. Before the change, the chip sign-off of run
       chip-route-3 timed these paths from the pads, with at least 20.13 ns
       setup and 4.24 ns hold slack. The slices' lane chains were already
       untimed at the chip for the same reason, because the views relate
       ``scan_in[1]`` and ``scan_out[1]`` to ``rx_clk``, which the shift mode
       holds low, and give ``scan_in`` no hold arc.
     - medium
     - Time the chip's shift mode flat, on the routed slices' netlists and
       parasitics with the slice's shift exceptions, and judge setup and hold
       through every ``scan_through``, ``scan_in`` and ``scan_out`` pin of the
       slices. The integration notes must say which slice pins the views leave
       untimed in shift. No design change is needed. An estimate on the
       placement parasitics of the clock-tree database of the chip build
       chip7, with the feed-through's 1.19 ns (slow) and 0.45 ns (fast) from
       the shift sign-off of the slice build slice6, gives at least 18.2 ns
       setup and 6.8 ns hold slack on the four chains.
     - flat timing script in shift mode at the slow and fast corners on the
       next routed chip
     - Open. The chips of runs chip-route-5 and chip-route-6 are routed on the
       RTL with ``scan_through``, and scan shift passes through all 12 chains
       on their netlists (runs checks-3 and checks-4), but the project's flat
       timing check still reads the functional constraints only. The views of
       run slice-route-5, written again in run views-2, carry the
       feed-through's arc from ``rx_data[2]`` in both modes, and the chip's
       early sign-off with them finds every spine chain input constrained. The
       chip's sign-off times its shift mode on the slice's shift views (run
       views-8), which relate both scan inputs and both scan outputs to
       ``core_clk``, the inputs with setup and hold arcs.
   * - 14
     - The capture skew of lanes 0 and 2, which the change is meant to bring
       under 1.2 ns, has not been measured since. In the routed slice of the
       slice build slice6, the setup repair after clock-tree synthesis put a
       ``sg13g2_buf_1`` between the lane input cell and the rising-edge
       capture flop of bits 2, 5 and 6, and the new gate hangs on bit 2's
       buffer. A rising data edge then reaches the rising-edge flops 0.619 to
       0.769 ns after the pin at the slow corner, with bit 2 last. That
       spread overruns the 0.10 ns bit-to-bit term of the capture-skew budget,
       and the plan's statement that the bit-2 net carries no more than the
       other bits does not hold inside the slice.
     - medium
     - Keep the lane data nets between the input cells and the capture flops
       out of timing repair, as the flow already removes chained rebuffer
       cells, and tap the gate from the input cell's output beside the flops.
       Then measure the capture skew again.
     - capture-skew script at all three corners on the next routed chip, and
       the slice floorplan check failing on any cell other than the gate
       between a lane input cell and its two capture flops
     - Closed. The slice's clock-tree stage keeps repair off the nine lane
       data nets (run slice-route-6), and the slice floorplan check, now also
       run on the routed slice, fails on any cell other than the gate on those
       nets (seen to fail on the slice of run slice-route-5 and on a buffered
       copy). The capture skew improved on every lane (run checks-4) and
       passes on all four since run checks-5 (row 3).
   * - 15
     - The pad order's positions and its filler argument are those of a
       2650 um die with a 1921.92 um core. The frozen die is 2771 um since
       the spine column was widened (run chip-route-2). The pad of
       ``rx_data0[2]``, for example, is centred at 583 um in the pad ring of
       the chip build chip7, against 522 um in the table. With a 2131 um pad
       row, fillers beside every pad (2026 um) would also fit.
     - low
     - Derive the positions and the row length from the frozen outline, or
       give the slots alone and leave the positions to the pad ring's
       placement.
     - pad positions of the placed pad ring compared with the pad order
     - Closed. The pad order now gives the centres on the 2771 um die, taken
       from the flow's pad ring settings, and all 100 pads placed in run
       chip-grt-5 stand at them.
   * - 16
     - A lane clock stop that loses a sample, or cuts one short so that the
       next frame bit restarts the beat count, leaves the lane's block counter
       one sample behind until the next block marker. With the stall limit
       of 54 core cycles such a stop, which holds the write position for 36
       or 54 cycles, raised no error. The lane stayed locked and was added
       with samples of the next instant, and after the marker one slot read a
       sample 64 periods old.
     - high
     - After the first interval the stall limit is 22 core cycles. Traffic
       changes the write position every 17 to 19 cycles. A lost sample holds
       it for 32 or more, and a restart that merges a cut-short sample with
       the next leaves one of the two intervals around it at 25 or more, so
       the lane is flagged before it writes a sample at the wrong position
       and contributes zero until a fresh block.
     - testbench run ``lane_stops``: stops after every falling beat with
       the next sample sent on time, stops that lose one or two samples,
       and restarts that merge a cut-short sample with the next, on every
       lane, with frames and LANE_STATUS reads. It fails on the lane
       monitor before the change.
     - Closed on the RTL, where ``lane_stops`` passes in the slice's
       sign-off of run chip-route-15. A stop shorter than about four core cycles after which the lane repeats or
       skips a whole sample, and a phase step that replays or skips beats, leave every
       interval at 21 cycles or less, which no stall limit can tell from traffic.
       The lane then contributes one position off until its next block
       marker.
   * - 17
     - A stall error was still high in the cycle of the position change that
       ended it, so a change to 0 after a stall did not start the fresh block.
       The lane then relocked one block late.
     - medium
     - The stall error ends in the cycle in which the write position changes.
     - testbench run ``lane_restarts``: restarts at each half cycle from 6
       before to 2 after a marker's first beat, stopped high and low, with
       the lock read 70 slots later, and stops after a marker sample that
       end on its position 0, with frames and LANE_STATUS reads. It fails
       on the lane monitor before the change.
     - Closed on the RTL, where ``lane_restarts`` passes in the slice's
       sign-off of run chip-route-15.
   * - 18
     - ``rst_n`` cleared the Kalman engine's step, filter and running flops,
       the SPI write strobe and the SPI write hold asynchronously. Falling
       inside the tracker store's setup window at a store write, it could
       change the macro's enable, write enable and address together and
       write an undefined word at a mixed address, such as a word of another
       filter or a software scratch word.
     - high
     - The engine, the core side of the SPI slave and new store access
       registers take the core reset through two ``core_clk`` flops without
       asynchronous clear, the write hold has no reset, and an SPI store
       access is made from those registers in the cycle after its request.
     - ``make reset-paths``, which traces the chip's RTL in functional mode
       from ``rst_n`` through logic and asynchronous clears, and fails if any
       of them reaches the store's ``A_MEN``, ``A_WEN``, ``A_REN`` or
       ``A_ADDR``. It fails on all 11 pins with the control RTL before the
       change, and on a copy whose store access registers take the core
       reset again (``make negative-reset-paths``).
     - Closed on the RTL, where the check passes at every landing. The chip
       of run chip-route-18, on this RTL, says SIGNOFF PASS, LVS
       included.

Spine chain inputs through the slices
-------------------------------------

Since the change that starts spine chain j at ``scan_through`` of slice j,
pad ``rx_data<j>[2]`` drives only its slice's lane pin. One ``sg13g2_and2_1``
with ``test_mode`` beside that pin passes the bit to ``scan_through`` on the
slice's spine edge. The cases below were worked through the design plan
(sections Test, Hierarchy and internal interfaces, and Slice port budgets), the
pad order, the integration notes, the slice and chip RTL, both levels'
constraints and sign-off configurations, the chip's scan stitching, both
floorplan checks and the scan chain tracing. The results were read from the
slice build slice6, which has the gate, from the chip build chip7, stitched
with it up to clock-tree synthesis, and from OpenSTA sessions on both. Rows
13 to 15 are the cases that fail. The others hold.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Outcome
     - Read or run
   * - shift, ``test_mode`` and ``scan_en`` high
     - Each spine chain starts at its slice's ``scan_through`` pin, through a
       buffer beside the pin and repeaters every 500 um, on a rising-edge
       flop (chain 0 to 3 in chip7: the Kalman multiplier, two tracker
       entries and the SPI shift register). Chains of 1212, 1212, 1208 and
       1215 flops end on ``tx_data0[5:4]`` and ``tx_data1[5:4]``. The gate-level
       shift simulation passes all 12 chains with the routed slice and a chip
       netlist whose spine chains take ``scan_through``. It has not yet run on
       a chip netlist from the flow.
     - chip scan stitching log of chip7, shift simulation log of slice6
   * - shift, timing inside the slice
     - ``rx_data[2]`` to ``scan_through`` takes 1.19 ns at slow, against the
       1.8 ns that the 22 ns input and 15 ns output budgets leave (slack
       +0.61 ns), and hold slack is +8.40 ns at fast. The slice flow sets this
       path false, so only the sign-off times it.
     - shift timing of the slice's sign-off of slice6
   * - capture, ``scan_en`` low in ``test_mode``
     - Every first flop takes its functional input, and ``scan_through`` is
       not sampled.
     - chip scan stitching, scan flop connections
   * - functional mode
     - ``test_mode`` low holds ``scan_through`` at 0, so the slice's buffer,
       the chip's buffer and the repeaters never switch. The chip disables the
       scan data checks of every spine flop, the views give the pin no arc,
       and the slice's crossing check passes with ``test_mode`` held low.
     - functional constraints of both levels, slice sign-off of slice6
   * - reset
     - The gate has no state and touches neither ``rst_n`` nor a reset
       synchronizer, and the four-state run holds ``test_mode`` low.
     - slice RTL
   * - lane bits 0, 1 and 2 at the pads
     - Bits 0 and 1 feed the slice's two chains and their lane pins. Bit 2
       feeds only its lane pin. The pad slots follow the slice's lane pin
       order, reversed for the mirrored slices 1 and 3, and the ``scan_in``
       pins sit just below ``rx_data[0]``.
     - pad order, slice floorplan script, chip RTL
   * - the slice's own chains
     - The gate is not a flop and leaves both chains as they were (934 and
       85 flops), traced and shifted in the simulation above. Their timing at
       the chip is row 13.
     - scan chain tracing log of slice6
   * - what the checks miss
     - No check times the chip part of the feed-through (row 13). The slice
       floorplan check accepts any gate of ``rx_data[2]`` and ``test_mode``,
       and the chip check accepts a second load of the lane pad on another pin
       of the same slice. The shift simulation's tracing passes only an AND
       cell whose other input is ``test_mode``, so it catches a wrong gate or
       pin.
     - both floorplan checks, scan chain tracing
