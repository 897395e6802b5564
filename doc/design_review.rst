Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, resets, and the
timing, area and clock budgets. Each row gives the failing case, its severity,
the fix now in the plan, and the test or run that covers it. A later change of
the architecture is reviewed the same way and adds rows here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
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
     - testbench cases at delays 1.0, 1.5, 128.25 and 254.9, a rate that
       drives a beam past each end, and the workload's ``latency_cycles``
       figure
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
     - capture-skew script on the routed slice at all three corners (open
       until the first routed slice)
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
   * - 6
     - A 4 mA output pad into 10 pF takes about 12.5 ns from the falling SCK
       to MISO, against 12 ns.
     - medium
     - MISO and the lane outputs use 16 mA pads.
     - ``spi_miso`` output timing in ``func`` at the slow corner
   * - 7
     - The last rising SCK of a write sets the request toggle, and
       ``spi_cs_n`` may rise 2 ns later. If the toggle and its data clear with
       ``spi_cs_n``, the core may miss the write, or see a second change and
       perform a write with cleared data.
     - high
     - The request toggle and the completed address and data sit in flops that
       only ``rst_n`` clears, and stay until the next frame completes.
     - testbench: one write per frame with ``spi_cs_n`` rising from 2 ns to
       25 ns after the last SCK
   * - 8
     - ``rx_clk`` stops with the write position at 20. The read position keeps
       moving, the distance leaves its window only briefly, and the lane would
       then feed the same stale block into every beam. A soft-reset lane reads
       old data until its next block marker.
     - high
     - The lane monitor flags a write position that does not move for 54 core
       cycles (three sample periods), and any error drops the lock until a
       block marker and then a full fresh block of 64 samples. An unlocked
       lane contributes zero.
     - testbench cases of a stopped lane and a soft-reset lane, checked
       against the model with the lane's samples zero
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
   * - 11
     - The chip scan table sent the chains of slice 1 (north-west) to the
       south output lane and those of slice 2 (south-east) to the north lane,
       so two chain ends would cross the die next to the spine's column.
     - low
     - Lane 0 takes the chains of the south slices and lane 1 those of the
       north slices.
     - chip floorplan and scan routing at the first routed chip (open)
   * - 12
     - After a lane's started flag rises, its write position first changes
       36 core cycles later, when sample 1 has been written, and the stall
       rule fires after 41 unchanged cycles. A lane start has only four or
       five cycles of margin against a false stall error. A stopped lane also
       drops out three slots after its last position change if the monitor
       sees that change in cycles 0 to 15 of a slot, but four slots after it
       in cycles 16 and 17, so the slot depends on the lane phase.
     - medium
     - The stall limit is three sample periods, 54 core cycles. A lane start
       has at least 17 cycles of margin and traffic 35. A stopped lane is
       flagged 0.40 us after its last position change and drops out four
       slots after it for a change in cycles 2 to 17. The window check still
       catches a stopped lane whose read position reaches its write position
       first.
     - testbench run ``lane_start``, and the stopped lanes of the ``lanes``
       run, whose drop-out slots differ between the two limits
