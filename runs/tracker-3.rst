Run tracker-3: a register for the tracker step's result, judged at placement and after the tree
==============================================================================================

Run chip-route-11's tracker misses (187 of 223 setup endpoints) end on the
eight beams' output registers, which the placer put beside the logic that
reads them, up to 700 um from the step (run tracker-2). A pipeline register is
the usual remedy for a path that cannot close over such a distance in one
cycle, and the latency budget has room for one (44 of 60 cycles). This
run tried one, judged it at placement and after the clock tree, and did not
take it.

The change tried (not committed)
--------------------------------

In ``rtl/control/dbf_tracker.sv``, the step's outputs to the beams (Doppler,
steering, read base, mu, delay-limit flag; 67 bits) went into one register
beside the step, clocked through its own gate in cycles 0 to 7, and beam b's
output registers took that register in cycle b+1 instead of the step's
outputs in cycle b. Beam b's outputs then hold from cycle b+2 of a slot to
cycle b+1 of the next. The readers still see the values of their own slot:
the broadcast selects beam b in cycle 2b+2, the delay lines take their read
base and mu in cycle (PSUM_CYCLE + 2b + 13) mod 18 (which lies in the new span
for PSUM_CYCLE 7 to 16; it is 10), and the output feed takes the delay-limit
flags in cycle 11 (in the new span 9 to 17). The step's delay-limit event to
the registers stayed as it was.

The chip testbench passed with it (``make bench-chip``: 17 of 17). The same
change with the output registers taking the result in cycle b+2 failed 7 of
the 17 runs (``frame differs from the model``, the broadcast then reading
beam 0's phases of the slot before), so the bench sees this timing.

At placement and after the tree
-------------------------------

Synthesized and built with the committed flow, on four threads, with run
chip-route-11's slice views; compared with the same flow without the change
(run kalman-2 at placement; run chip-route-12's clock-tree stage, on
eleven threads, after the tree). Slow corner.

=====================================  ======================  ======================
Figure                                 without the register    with the register
=====================================  ======================  ======================
Placement, tracker failing endpoints   none (output registers  51, worst -1.103 ns
(placement estimate)                   +0.076 ns)              (into the new register;
                                                               ``g_entry`` -1.102 ns)
Placement, output registers            +0.076 ns               +4.846 ns
Placement, other new misses            none                    8 in the SPI registers
                                                               (-0.896 ns)
After the tree, worst ``core_clk``     -0.575 ns (``g_output[4]``)   -1.872 ns (``g_entry[6]``)
setup (the stage's own report)
After the tree, total                  -73.145 ns              -99.916 ns
=====================================  ======================  ======================

The output registers gained 4.8 ns, but the step itself got slower: its
register sits beside it (y 1,855 to 2,090 um), yet the path from the head
registers runs through nets of up to 135 fF with a chain of placement
buffers, and the ring's tail entry (``g_entry[6]``), which the step also
feeds, got worse with it. Not taken. The step's own depth (about 40 gates
through its 128-bit entry update) and the spread of its cells remain the
cause; the register moves the miss but does not remove it at this
placement.
