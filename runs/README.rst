Runs
====

Each row is a run that decided something. Its record is the ``.rst`` file of the
same name, with the tool's own lines, the diagnosis and the fix that followed.
Figures are at the slow corner unless a column says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `slice-place-1 <slice-place-1.rst>`_
     - slice
     - placed
     - +0.07
     - 0
     - -0.63 (ideal clocks)
     - not routed
     - not run
     - 277,444
   * - `chip-place-1 <chip-place-1.rst>`_
     - chip
     - placed
     - +0.111 core_clk; -34.056 on the spi_cs_n crossing; -4.489 tx outputs with ideal clocks
     - -115.361
     - not run
     - not routed
     - not run
     - spine 382,922 of cells in a 1,921.92 x 1,924.02 um core
   * - `chip-place-2 <chip-place-2.rst>`_
     - chip
     - placed
     - -0.051 core_clk; -34.054 on the spi_cs_n crossing; -4.547 tx outputs with ideal clocks
     - -116.259
     - not run
     - not routed
     - not run
     - spine as in chip-place-1
   * - `slice-route-1 <slice-route-1.rst>`_
     - slice
     - routed, sign-off run
     - +0.058
     - 0
     - +0.018 (fast)
     - 0
     - 0
     - 195,923 of cells, 60.4%
   * - `slice-route-2 <slice-route-2.rst>`_
     - slice
     - routed, sign-off run
     - +0.070; shift +15.517
     - 0
     - +0.018 (fast)
     - 0
     - 0
     - 195,928 of cells, 60.4%
   * - `slice-route-3 <slice-route-3.rst>`_
     - slice
     - routed, sign-off run
     - +0.049; shift +15.504
     - 0
     - +0.016 (fast)
     - 0
     - 0
     - 195,970 of cells, 60.4%
   * - `chip-route-1 <chip-route-1.rst>`_
     - chip
     - clock trees, global route overflowed
     - -0.592 core_clk; -34.161 spi_cs_n crossing
     - not recorded
     - -0.082 (slow), +0.037 (fast)
     - 29,240 edges
     - not run
     - core 1921.92 x 1924.02 um
   * - `chip-route-2 <chip-route-2.rst>`_
     - chip
     - routed, filled, GDS; partial sign-off
     - -1.699 core_clk; -34.174 spi_cs_n crossing
     - not recorded
     - -0.619 (slow), -0.213 (fast)
     - 52 edges, cleared by detailed routing
     - 0 router violations, 181 antenna nets
     - 3,091,624 in a 2041.92 x 2044.98 um core, die 2771 x 2771 um
   * - `sim-1 <sim-1.rst>`_
     - chip and slice
     - gate-level scan shift and four-state reset
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 chains shift; no unknown control output
   * - `checks-1 <checks-1.rst>`_
     - chip and slice
     - own STA checks
     - 
     - 
     - 
     - 
     - 
     - see the record
   * - `slice-route-4 <slice-route-4.rst>`_
     - slice
     - routed, filled, GDS; sign-off OPEN on gate simulation only
     - +0.050
     - 0
     - +0.118 (slow), +0.016 (fast)
     - cleared by detailed routing
     - 0 markers
     - lane chain behind a rising-edge flop
   * - `slice-route-5 <slice-route-5.rst>`_
     - slice
     - routed, filled, GDS; sign-off PASS
     - +0.031; shift +0.611
     - 0
     - +0.134 (slow), +0.016 (fast)
     - 0
     - 0 markers
     - 197,906 of cells, 60.8%; scan feed-through, metal fill to 35%
   * - `lanes-1 <lanes-1.rst>`_
     - chip
     - clock trees, global route (no detailed routing)
     - 
     - 
     - 
     - 
     - 
     - output lane skew 0.537, 0.522 ns on placement parasitics
   * - `fill-1 <fill-1.rst>`_
     - chip
     - GDS fill on the layout of chip-route-2
     - 
     - 
     - 
     - 
     - density: 10 markers left, over the slices
     - 
   * - `chip-route-3 <chip-route-3.rst>`_
     - chip
     - routed, filled, GDS; full sign-off recorded
     - -1.775 core_clk; -34.174 spi_cs_n crossing
     - see runs/signoff.csv
     - -0.543 (slow), -0.279 (fast)
     - 60 edges, cleared by detailed routing
     - 10 density markers over the slices; LVS 24 of 25
     - die 2771 x 2771 um, 2 antenna nets
   * - `sim-2 <sim-2.rst>`_
     - chip and slice
     - gate-level scan shift and four-state reset
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 chains shift; no unknown control output
   * - `checks-2 <checks-2.rst>`_
     - chip and slice
     - own STA checks
     - 
     - 
     - 
     - 
     - 
     - see the record
   * - `rc-1 <rc-1.rst>`_
     - chip
     - wire estimate against extraction on chip-route-3; chip-place-3 placed again with the clock's figure
     - -1.195 placed (chip-place-3)
     - 
     - 
     - 
     - 
     - extracted 0.202 fF/um; long nets routed up to 3.3 times their Steiner length
   * - `checks-fail-1 <checks-fail-1.rst>`_
     - chip and slice
     - own checks on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 checks fail as expected
   * - `chip-grt-4 <chip-grt-4.rst>`_
     - chip
     - global route, stopped before detailed routing
     - -13.045 at global route (-1.539 after the tree)
     - -1,374.8
     - -1.225 (slow), -3.705 (fast) at global route
     - 7,660 edges
     - not run
     - repair limit 500 um; 1,976 buffers placed in 647 nets
   * - `chip-grt-5 <chip-grt-5.rst>`_
     - chip
     - global route
     - -13.888 at global route (-1.611 after the tree)
     - -1,761.3
     - -1.174 (slow), -4.196 (fast) at global route
     - 383 edges
     - not run
     - repair limit 1,000 um; 1,255 buffers in 257 nets
   * - `chip-route-4 <chip-route-4.rst>`_
     - chip
     - detailed routing of chip-grt-5, stopped at iteration 12
     - not judged
     - 
     - 
     - 383 edges
     - 736 router violations after 12 iterations, not converging
     - repair limit 1,000 um
   * - `views-1 <views-1.rst>`_
     - slice and chip
     - swept timing views against flat timing, shift views, hand-off
     - 
     - 
     - 
     - 
     - 
     - views within 20 ps of flat timing (func), 17 ps (shift), on the slice of slice-route-4
   * - `views-2 <views-2.rst>`_
     - slice and chip
     - views of slice-route-5 with the scan feed-through; chip early sign-off; hand-off trial
     - -1.386 flat, -1.388 on the views (boundary)
     - 
     - 
     - 
     - 
     - views within 45 ps of flat timing (func), 28 ps (shift)
   * - `chip-route-5 <chip-route-5.rst>`_
     - chip
     - routed, sign-off run before the repair stage
     - -8.197
     - 
     - -0.185 (slow), -0.253 (fast), -0.379 (shift)
     - 107 edges
     - 0 router violations; DRC and LVS clean; 175 antenna nets
     - die 2771 x 2771 um; 232.4 mW at typical
   * - `checks-3 <checks-3.rst>`_
     - chip and slice
     - own checks and simulations on chip-route-5
     - -8.197 flat, -0.414 across the boundary
     - 
     - -0.253 flat (fast)
     - 
     - 
     - capture skew 1.215 to 1.274 ns, core_clk skew 1.138 ns
   * - `slice-route-6 <slice-route-6.rst>`_
     - slice
     - routed, sign-off run, from a clean checkout
     - +0.020; shift +15.402
     - 0
     - +0.013 (fast)
     - 0
     - 0
     - 197,880 of cells; lane data nets kept from repair
   * - `chip-route-6 <chip-route-6.rst>`_
     - chip
     - routed, repaired on the extracted wires, sign-off run
     - -6.106
     - 
     - -0.148 (slow), -0.067 (fast), -0.518 (shift)
     - 2 edges
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - die 2771 x 2771 um; 238.4 mW at typical
   * - `checks-4 <checks-4.rst>`_
     - chip and slice
     - own checks and simulations on chip-route-6
     - -6.092 flat, across the boundary
     - 
     - -0.148 flat (slow)
     - 
     - 
     - capture skew 1.119 to 1.220 ns, core_clk skew 1.234 ns (slow)
   * - `views-3 <views-3.rst>`_
     - slice and chip
     - slice views of the release build timed at their output pins; hand-off
     - -6.092 flat, -6.115 on the views (boundary)
     - 
     - +0.011 flat, +0.014 on the views (fast, boundary)
     - 
     - 
     - views within 36 ps (setup) and 49 ps (hold) of flat timing in both modes; make handoff passes
   * - `grt-7 <grt-7.rst>`_
     - chip
     - global routing of chip-route-6's placement, by router setting
     - -4.859 estimate (chosen setting; -6.678 before)
     - 
     - 
     - 0 edges, 64 detoured nets (127 before)
     - 
     - resistance-aware settings dropped after detailed routing stalled
   * - `chip-route-7 <chip-route-7.rst>`_
     - chip
     - routed again, repaired on the extracted wires, sign-off run
     - -6.917
     - -270.3
     - +0.005 (slow), -0.013 (fast), -0.755 (shift)
     - 0 edges
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 194 slew and 51 capacitance pins over; 235.2 mW at typical
   * - `checks-5 <checks-5.rst>`_
     - chip and slice
     - own timing checks on chip-route-7
     - +0.263 flat across the boundary; -6.917 flat inside the spine
     - 
     - -0.013 flat (fast)
     - 
     - 
     - capture skew 1.066 to 1.143 ns, core_clk skew 0.542 ns (slow), all pass
   * - `repair-1 <repair-1.rst>`_
     - chip
     - one round of the second repair stage on run chip-route-7
     - -1.096
     - -236
     - -0.108 (slow), -0.126 (fast)
     - 0
     - not run
     - 
   * - `tracker-1 <tracker-1.rst>`_
     - chip
     - start points of run repair-1's setup misses; the tracker's step alone
     - -1.096 (375 of 394 endpoints from the tracker's ``run``)
     - -236
     - not judged
     - not routed
     - not run
     - 
   * - `clock-1 <clock-1.rst>`_
     - chip
     - leaf balancing on run chip-route-9's routed database, gate chains shortened
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - 
   * - `clock-2 <clock-2.rst>`_
     - chip
     - global routing of run chip-route-9's clock tree with clock nets on Metal4 and Metal5
     - -4.398
     - -488
     - -0.511 (slow), -3.384 (fast), before repair
     - 80
     - not run
     - 
   * - `chip-route-9 <chip-route-9.rst>`_
     - chip
     - clean build with the tracker step changed, to GDS and the full sign-off (SIGNOFF FAIL: routing, DRC, clocks; slack, electrical open)
     - -4.559 (round 1), -3.436 (final)
     - -597.1 (final)
     - -0.128 (slow), -0.033 (fast); shift -0.720
     - 26 edges
     - 3 router spacing markers and 1 DRC marker (TM1.b) at one place; LVS clean; 0 antenna nets
     - 9 slew and 4 capacitance pins over; 249.6 mW at typical
   * - `repair-3 <repair-3.rst>`_
     - chip
     - a third repair round on run chip-route-9 with stronger leaf drivers and buffered slice and pad outputs
     - -3.248
     - -522.7
     - -0.078 (slow), -0.124 (fast); shift -0.785
     - not read
     - not run
     - clocks check passes (145.25 ps at typical); 2 slew and 1 capacitance pins over
   * - `route-fix-1 <route-fix-1.rst>`_
     - chip
     - the route fix's nets made anew below TopMetal1, on run chip-route-9's repair-stage database
     - not judged
     - not judged
     - not judged
     - not read
     - routing check passes (3 TopMetal1 spacing markers before); DRC not run
     - 
   * - `chip-route-10 <chip-route-10.rst>`_
     - chip
     - clean build with the clock-gate chains shortened; judged after the eco stage and after each round of the second repair stage (partial sign-offs)
     - -3.227 (after eco), -2.181 (round 1), -1.462 (round 2)
     - -148.2 (after eco), -82.7 (round 1), -84.5 (round 2)
     - round 2: func passes at every corner; shift -0.041 (fast)
     - 2 edges
     - route fix: no router violation
     - round 1: core_clk 5.766 ns, skew 0.601 ns; clock pin slew 112.46 ps; round 2: 8 slew and 2 capacitance pins over
   * - `views-4 <views-4.rst>`_
     - chip
     - the shift views in the chip's sign-off tried again with a mode variable in the slice's Liberty paths
     - 
     - 
     - 
     - 
     - 
     - the shift session still reads the func views (tool row stays)
   * - `chip-route-11 <chip-route-11.rst>`_
     - slice and chip
     - clean build of both levels on a new machine, the chip's second repair round carried on by hand; GDS and full sign-off of both levels (slice SIGNOFF PASS, 29 checks; chip SIGNOFF FAIL, slack and electrical open)
     - slice: passes; chip: -1.515 (223 eps)
     - chip: -86.49
     - slice: passes; chip: func passes, shift -0.039 at fast
     - 2 edges
     - 0 markers at both levels
     - chip cells 726,388
   * - `kalman-1 <kalman-1.rst>`_
     - chip
     - the Kalman filter's worst setup paths read on run chip-route-11's routed database; a placement region for the filter tried
     - -1.680 (k0, before the repair stages)
     - 
     - 
     - 
     - 
     - launch clock 0.838 ns late behind the predict gate's delay chain; carry chain along the 785 um memory; the region stopped the placer (RSZ-2008) or left 244 of 548 cells outside (DPL-0017)
   * - `kalman-2 <kalman-2.rst>`_
     - chip
     - the Kalman engine's adder made a carry-select adder (proven equal); a placement region with the reset kept from repair tried; judged at placement
     - Kalman -1.176 to -0.096 (placement estimate)
     - 
     - 
     - 
     - 
     - the region stopped check_placement inside the tool, not taken; the adder taken
   * - `tracker-2 <tracker-2.rst>`_
     - chip
     - the tracker's output registers kept beside its step by a region during global placement; judged at placement
     - tracker -0.778 (86 eps), against none failing without the region (placement estimate)
     - 
     - 
     - 
     - 
     - not taken: the region crowded the step's logic
   * - `tracker-3 <tracker-3.rst>`_
     - chip
     - a register for the tracker step's result ahead of the eight beams' output registers (bench 17 of 17); judged at placement and after the tree
     - tracker -1.103 at placement; -1.872 after the tree (-0.575 without)
     - -99.9 after the tree (-73.1 without)
     - 
     - 
     - 
     - not taken: the step's own paths got worse
   * - `views-5 <views-5.rst>`_
     - chip
     - the shift views in the chip's sign-off tried with the session's SIGNOFF_MODE in the slice's Liberty paths
     - 
     - 
     - 
     - 
     - 
     - the variable is not expanded there and the check cannot run (tool row stays)
   * - `views-6 <views-6.rst>`_
     - chip
     - the try of run views-4 run again with the same sign-off version
     - 
     - 
     - 
     - 
     - 
     - the shift session still reads the func view (tool row stays)
   * - `views-7 <views-7.rst>`_
     - chip
     - the try of run views-4 run again with the same sign-off version, on run chip-route-12's database
     - 
     - 
     - 
     - 
     - 
     - all three shift sessions still read the func views (tool row stays)
   * - `slew-1 <slew-1.rst>`_
     - chip
     - the placement stage's repair given a slew margin of 50 and a capacitance margin of 20; judged after the tree
     - -0.607 after the tree (-0.575 without)
     - -92.3 after the tree (-73.1 without)
     - 
     - 
     - 
     - not taken
   * - `chip-route-12 <chip-route-12.rst>`_
     - chip
     - the chip with the carry-select Kalman adder and antennas left to the last repair round, on run chip-route-11's slice; its repair stage run again with the passes of run detour-1, then carried on by hand through round 2's antennas, the hold stage, GDS and sign-off
     - -4.045 after the eco stage (372 eps); -3.628 after repair round 1 (the stage's own extraction); -0.695 at sign-off (332 eps); -0.589 with a third round (276 eps)
     - -158.7; -108.7 after repair round 1; -86.91 at sign-off; -56.53 with a third round
     - func -0.518 at fast after the eco stage; at sign-off -0.104 at fast in both modes (2 eps, a delay line's address); passes with a third round
     - 67 edges
     - 0 markers; LVS clean (two rounds)
     - taken: three repair rounds; slew 5 pins and capacitance 2 with two rounds, 1 and 0 with three; power 242.17 mW
   * - `detour-1 <detour-1.rst>`_
     - chip
     - the slow stages of run chip-route-11's worst paths read: nets detoured by the eco stage's incremental global route, and weak gates; tries on its repaired database
     - -1.163 (a round with both new passes); -1.506 (13 critical detoured nets routed again alone); -1.481 (control round)
     - -50.7; -83.5; -77.1
     - -0.179 at slow after the round with both passes (+0.144 control); shift: 134 hold buffers routed clean
     - 
     - 0 violations
     - taken: critical detours routed again, slow gates buffered, functional and shift hold repaired on the last extraction
   * - `chip-eco-1 <chip-eco-1.rst>`_
     - chip
     - run chip-route-11's routed chip through one round of the new repair stage, the hold stage, routing repair, GDS and sign-off, each started by hand
     - -1.163 (162 eps)
     - -48.56
     - passes in both modes at every corner (shift +0.044 at fast)
     - 
     - see the record
     - best chip figures so far; slew 0 pins, capacitance 1 pin
   * - `clock-3 <clock-3.rst>`_
     - chip
     - tree and global routing of run chip-route-12's placement with clock nets on Metal4 and Metal5 and the tree built on their estimate
     - -6.416 on the global routes
     - -591.5
     - -0.239 (slow), before repair
     - 105
     - not run
     - not taken: insertion unchanged after the tree, 57 overflowed Metal4 edges
   * - `clock-4 <clock-4.rst>`_
     - chip
     - tree and global routing of run chip-route-12's placement with the spine's clock pins in eight groups fed from the pad
     - -0.459 core_clk after the tree; -6.164 on the global routes
     - -442.8 on the global routes
     - -0.379 (slow) on the global routes
     - 51
     - not run
     - insertion 4.404 ns after the tree (5.313); not taken alone: a tail of the tracker's gated output registers on the global routes; taken with the clock gate clones of run clock-5
   * - `clock-5 <clock-5.rst>`_
     - chip
     - tree and global routing of run chip-route-12's placement with clock gates cloned beside their far registers, far gates moved, and the eight clock groups
     - -0.324 after the tree; -3.913 on the global routes
     - -15.1 after the tree; -354.1 on the global routes
     - -0.392 (slow) on the global routes
     - 0
     - not run
     - insertion 3.413 ns after the tree and 4.337 ns on the global routes (5.313 and 7.259); taken
   * - `chip-route-13 <chip-route-13.rst>`_
     - chip
     - a clean build with the clock tree in groups and clock gate clones, through three repair rounds into the hold stage; the repair stage's database (and round 3's before its antenna rounds) taken through GDS and sign-off by hand
     - -0.409 at sign-off with the antenna rounds; -0.377 before them
     - -15.21 (146 endpoints); -17.48 before the antenna rounds
     - func -0.016 at fast (1 endpoint), shift -0.041 at fast (3), the hold stage skipped
     - none
     - 0 markers at sign-off, antennas clean; 0 router violations after the routing repair
     - cell area 691,165 (sign-off record)
   * - `read-registers-1 <read-registers-1.rst>`_
     - chip
     - tree and global routing of run chip-route-13's placement with each delay line's read registers moved beside its output pins (four threads)
     - -0.576 after the tree; -4.913 on the global routes
     - -16.4 after the tree; -349.6 on the global routes
     - -0.577 (slow) on the global routes
     - 0
     - not run
     - insertion 5.040 ns on the global routes (4.337 ns in run chip-route-13); not taken
   * - `clock-6 <clock-6.rst>`_
     - chip
     - tree stage of run chip-route-13's placement with the core_clk pad buffer's 11 loads split between two buffers (four threads)
     - -0.373 after the tree
     - -12.7 after the tree
     - +0.059 / +0.035 (slow, fast) after the tree
     - not routed
     - not run
     - no clock net over 8 loads (one before); insertion 3.520 ns after the tree (3.413); taken
   * - `chip-route-14 <chip-route-14.rst>`_
     - both
     - a clean build of the mended lane monitor and tracker store reset (commit 533d3b2); the slice signed off; the chip ended in its eco stage when its machine was shut down, and its build folder was lost
     - slice +0.046; chip -1.422 after the tree, -2.681 on the global routes
     - slice 0; chip not kept
     - slice +0.138 / +0.019 (slow, fast)
     - none
     - slice 0 markers; chip 2 router violations at iteration 64
     - slice 14,047 cells placed
   * - `views-8 <views-8.rst>`_
     - chip
     - the shift mode on corners of its own, whose slice views are the shift views, on run chip-route-15's detailed routing database
     - -2.662 (func, slow; unrepaired database)
     - 
     - shift -0.359 at slow_shift (unrepaired database)
     - 
     - 
     - the shift sessions read the slice's shift views; corners passes; taken, tool row closed
   * - `chip-route-15 <chip-route-15.rst>`_
     - both
     - a clean build of the mended RTL with every detailed route stopped at iteration 40; the slice signed off; the chip stopped in its first repair round, whose detailed routing did not converge (memory repeaters across delay line 7); the eco stage's database through the routing repair stage's first route, GDS and sign-off by hand
     - slice +0.046; chip -1.391 at sign-off (before the repair stage)
     - chip -117.2 (233 endpoints)
     - slice +0.138 / +0.019; chip -0.043 at slow (4 endpoints), shift -0.106 at slow
     - none
     - slice 0 markers; chip 0 markers, antennas on 214 nets (no antenna round), 1,173 router violations at iteration 26 of the stopped repair round
     - chip cell area 655,715 (sign-off)
   * - `chip-route-16 <chip-route-16.rst>`_
     - chip
     - run chip-route-15's build carried on from its eco stage, with new routes of the later stages kept off the memories (commits 4276109, e8aeca3); the three repair rounds routed clean in minutes; the third round's antenna rounds took about an hour each and had not ended; its database before them through the routing repair stage's script, GDS and sign-off by hand
     - -0.353 at sign-off (round 3, before its antenna rounds)
     - -6.298 (45 endpoints)
     - +0.133 / +0.051; shift -0.022 at fast (1 endpoint)
     - none
     - 0 markers; antennas on 219 nets (before the antenna rounds); 544 router violations at iteration 9 of the first attempt (Metal4 obstruction alone), stopped
     - chip cell area 658,880 (sign-off)
   * - `chip-route-17 <chip-route-17.rst>`_
     - slice, chip
     - clean build on a new machine; slice signed off again; chip's diodes at the global routes tried in three attempts and taken out; two repair rounds (the third stopped on RSZ-0074), the new skew stage delaying 89 capture registers' clocks, the hold stage and a full sign-off with ``--record``; no antenna repair after the eco stage, since the mend of router violations crashed the skew stage
     - slice +0.046; chip -0.094 at sign-off (-0.414 after the repair rounds)
     - chip -0.256 (6 endpoints)
     - slice +0.138 / +0.019; chip +0.083 / +0.053; shift +0.013 / +0.009
     - none
     - slice 0 markers; chip 0 markers, LVS clean, antennas on 203 nets
     - slice cell area 196,828; chip 659,986 (sign-off)
   * - `chip-route-18 <chip-route-18.rst>`_
     - chip
     - run chip-route-17's skew stage database through the new trim stage (clock delay cells off registers over the skew ceiling or starting setup misses), the hold stage, the new antenna stage (diodes routed within the nets' own guides, six rounds) and the new close stage (drivers at the slew and load limits, setup sizing, hold in both modes), three sign-offs; the third signed off
     - +0.016 at sign-off (-0.089 before the trim stage)
     - 0
     - +0.138 / +0.053; shift +0.071 / +0.009
     - none
     - 0 markers, LVS clean, no antenna net
     - chip cell area 661,363 (sign-off)
   * - `chip-route-19 <chip-route-19.rst>`_
     - slice, chip
     - clean build with antenna diodes at the slice ports, beside the gates on the slices' nets and at the memory inputs, and the core rings 5.0 um apart; slice signed off; chip's detailed routing stopped at iteration 22 of 40 (200 violations); a probe routed to iteration 8 and streamed to GDS without the repair and antenna stages: TM2.bR 0 markers, 13 hold buffers on slice input nets over the antenna limit (256.7 to 832.4) on the GDS with the slices' insides
     - slice +0.050 at sign-off; chip -2.957 on the global routes
     - not measured
     - slice +0.143 / +0.022
     - none (chip global routes)
     - slice 0 markers, antennas on its GDS 0 markers; chip TM2.bR 0 markers on the power grid stage's GDS
     - slice cell area 197,557 (sign-off)
   * - `chip-route-20 <chip-route-20.rst>`_
     - slice, chip
     - clean build: slice with a diode against each gate of its input nets, placed before legalization and held, and an abstract that claims a pin's diffusion only where the net's wires stay on the pin's layer; slice signed off; `make antenna-pins-slice` fails on the slice of the earlier flow and passes on this one; a chip probe without the diodes at the slices' input gates and the memory inputs taken to detailed routing
     - slice +0.047 at sign-off (a first build with a 0.05 ns repair margin: -0.065); chip probe -5.340 on the global routes
     - not measured
     - slice +0.151 / +0.028
     - none (chip probe's global routes)
     - slice DRC pass, antennas with the chip's wire on the pins passes
     - slice cell area 197,051 (sign-off)
