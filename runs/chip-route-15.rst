Run chip-route-15: a clean build of the mended RTL, with routes stopped at iteration 40
=======================================================================================

Build: ``make signoff CHIP_CPUS=0-10 SIGNOFF_FLAGS="-j 11 --record"`` in a
clean checkout of commit ``f0f1da9`` with an empty build folder. The slice
runs on four threads (cores 0 to 3), the chip on eleven (cores 0 to 10). The
RTL is that of run chip-route-14 (commit ``533d3b2``); the flow differs from
it only in that every stage's detailed route stops at iteration 40.

During the chip's repair stage the checkout was brought forward to commit
``56443de``. The commits between change the chip's sign-off configuration
(the shift mode on corners of its own, run views-8), the early run's rule,
records and documents, which no stage before the routing repair reads, and
the routing repair stage (commit ``4bc9d08``), which had not yet run.

Slice
-----

The slice's stages took 10 minutes (detailed routing 394 s) and its six
timing views 9 minutes, one corner and mode a session. Every figure of its
sign-off equals run chip-route-14's, as a run at the same thread count
should::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/slice.toml --release`` on the same layout (cores 11 to
14, ``-j 4``)::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

================================  ======================  ======================
Figure (sign-off)                 run chip-route-13       this run
================================  ======================  ======================
Setup, func (slow)                +0.020 ns               +0.046 ns
Hold, func (slow, fast)           +0.124, +0.013 ns       +0.138, +0.019 ns
Setup, hold, shift (slow, fast)   +0.702, +0.045 ns       +0.737, +0.060 ns
Cells placed (logic)              14,070 (11,317)         14,047 (11,326)
Final utilization                 60.4%                   60.6%
IR drop                           0.096%                  0.124%
Power (typical)                   20.3 mW                 19.9 mW
DRC                               0 markers               0 markers
================================  ======================  ======================

Chip to the eco stage
---------------------

Placement, the tree and global routing repeat run chip-route-14's figures:
``core_clk`` -1.422 ns after the tree (tracker ``g_output[0].read_base[3]``),
insertion 3.505 ns and skew 0.536 ns; on the global routes, with no
overflow, -2.681 ns at delay line 4's address gate.

========================  ==============  ==============  ==============
Stage                     this run (s)    chip-route-14   chip-route-13
========================  ==============  ==============  ==============
synthesis                 30              36              33
placement                 450             440             361
clock tree                258             267             682
global routing            135             178             790
detailed routing          2,606           3,886           about 1,920
eco                       759             not reached     about 1,320
========================  ==============  ==============  ==============

Detailed routing ended at iteration 40 with 2 violations (1,419 after the
first iteration), 21 minutes sooner than run chip-route-14's 64 iterations,
which ended with the same count.

On the eco stage's extraction, ``core_clk`` is -1.391 ns at slow (delay
line 0's address gate), against -0.910 ns in run chip-route-13.

A clock net on a detour
-----------------------

The repair stage's first round reported a clock pin slew of 0.912 ns at
slow, at the leaf buffer ``clkbuf_5_21__f_clock_group_5_net_4_regs``
(``sg13g2_buf_16``), which it leaves as it is. Its net drives six read
registers of delay lines 0 and 2, 231 um from it across their pins. On the
detailed routing database the net has 270 um of wire; on the eco stage's
database it has 2,935 um, out to x = 2406 um and y = 359 um, with 3,298 um of
guides, 476 fF and 1,893 ohm in the extraction. No other clock net's guides
exceed three times its pin span and 300 um. The eco stage's incremental
global route had sent it round the column, and no repair stage routes a
clock net again.

Routed again alone on the eco stage's database, made anew as the routing
repair stage makes a net, its guides came to 547 um, with and without the
global router's congestion iterations. The routing repair stage now takes
such clock nets with the nets of the router's last violations (commit
``4bc9d08``).

The repair stage's first round, stopped
---------------------------------------

The first repair round changed 457 nets, kept 31 of 35 detoured nets on
their routes since they cross a memory, and routed 4 critical detoured nets
again (15,408 um of guides before, 4,061 um after). Its detailed router did
not converge::

    iteration   0 ... 16:  3237  906  739  443  427  423  415  415  415  414  406  405  400  396  387  379  373
    iteration  17 ... 26:  1162 1109 1036  844  716  698  688  686 1402 1173

The violations of the last iterations lie on Metal4 and Metal5 (539 and 538
at iteration 26) and TopMetal1 (94); at iteration 0 most were shorts on
Metal2 and Metal3. Iterations took up to 5.7 minutes. With 14 iterations to
the limit of 40 and two more rounds and the hold stage after it, the stage
could not end before this build's results were due, and it was stopped at
iteration 27, 45 minutes into the round's detailed routing.

Read afterwards on a copy of the build, the same round run to the end of its
global routes (``diag_round1_grt.odb``): 481 nets have guides over a memory
on Metal4, Metal5 or TopMetal1, against 454 on the eco stage's database,
whose detailed routing ended with one violation. 59 nets are new to that
list or run further over a memory, most of them delay lines' read data and
the repair's buffers of them: delay line 0's ``read_data[7]`` has 4,378 um of
guides for a pin span of 887 um, 929 um of them over a memory; delay line
4's ``line_write`` 4,673 um for 1,192 um. These nets were changed by the
round and routed by the incremental global router, not by the detour
reroute.

The copy's detailed routing, stopped at iteration 5 (``-droute_end_iter 5``,
eleven threads, 423 violations, as in the build), shows where they lie:

- All but a few lie between x = 1200 and 1600 um and y = 1500 and 1700 um,
  that is over delay line 7's memory (y = 1595 to 1714 um) and the 59 um
  channel between it and delay line 5's memory below (top edge at y = 1536
  um). 330 of the 423 name ``VDD`` or ``VSS``: shorts on Metal4 along the
  memory's south band, y = 1598 to 1618 um, where its supply pins lie.
- The signal nets named most are the round's new nets into
  ``repair_1_memory_repeater_*`` cells (``sg13g2_buf_4``; 23 to 48
  violations each for the six named most), delay line 7's
  ``macro_read_data`` and delay line 5's ``address`` nets.
  The repeaters stand in the channel, beside delay line 5's input pins on
  its top edge (y = 1544 to 1586 um), and their drivers, hold delay cells
  and wire buffers, stand north of delay line 7 (y = 1722 to 1740 um).

So the round's repair gave delay line 5's inputs repeaters beside their
pins, and each net from the driver to its new repeater crosses delay line
7's memory. The eco stage's net went round the memory; the new net is made
by the round, so the test that keeps a memory-crossing net on its
incremental route never sees it, and the incremental global router sends it
straight over the memory's supply pins. A repeater on the driver's side, or
no repeater where the driver is across a memory, would remove these nets;
neither is built or tried yet.

The eco stage's database, signed off by hand
--------------------------------------------

With the repair stage stopped, the chip of the mended RTL was taken from the
eco stage's database, in the build, with the checkout at ``56443de``:

1. The routing repair stage's script (``flow/chip/route_fix.tcl``) was run
   on a copy of ``5_3_eco.odb``, with the eco stage's router report as its
   list of violations, on fifteen threads (cores 0 to 14). It routed again
   the one net of that report (delay line 7's ``read_data[18]``) and the
   clock net above; its detailed route ended with no violation at iteration
   3. Its antenna round (245 diodes, 240 nets routed again) was stopped at
   iteration 11 with 314 violations, since it could not end in time, and
   its routed database before that round (``route_fix_detailed.odb``) was
   taken.
2. That database was put in the build as ``5_3_eco.odb`` (the stage's own is
   kept outside it), and ``make chip-final chip-signoff
   CHIP_FINAL_SOURCE=5_3_eco SLICE_VIEW_SOURCE=6_final CHIP_CPUS=0-14
   SIGNOFF_FLAGS="-j 15"`` ran the final stage (11 s), the GDS (411 s) and
   the sign-off (31 minutes, most of it DRC and LVS).

::

    SIGNOFF FAIL chip (not signed off): 27 passed; failed: antenna, record; open: slack, electrical; not applicable: frozen, rebuilt, faults

- Setup -1.391 ns at slow on 233 of 5,822 endpoints (-117.2 ns in all),
  worst from the sequencer's ``slot_cycle[0]`` to delay line 0's address
  gate; +0.857 ns at typical, +1.022 ns at fast.
- Hold -0.043 ns at slow on 4 endpoints, into delay line 2's ``A_ADDR``
  from its ``line_write`` register; +0.036 and +0.017 ns at typical and
  fast. Shift hold, now timed on the slice's shift views: -0.106 ns at
  slow_shift (4 endpoints, the same memory pins), -0.018 ns at typical and
  -0.020 ns at fast (8 endpoints, delay line 7's ``A_DIN``). These are the
  misses that the repair and hold stages mend.
- 66 pins over the slew limit at slow (worst 4.732 ns against 2.507 ns) and
  28 over capacitance (delay line 2's ``read_data[26]`` register at 717.9 fF
  against 300 fF), the repair stage's work. No pin is over the fanout limit:
  the pad buffer split of run clock-6 holds in a routed chip.
- Clocks pass: clock pin slew 133.4 ps at typical (the detoured leaf net is
  gone), ``spi_sck`` port skew 0.572 ns, ``scan_clk`` 0.418 ns.
- DRC (0 markers), LVS, routing, IR drop (1.729% on VSS, 0.773% on VDD),
  power (213.6 mW at typical), crossings, gate-level simulation, the bench
  and the goals pass.
- Antennas fail on 214 nets, since the database precedes the antenna round.
- ``record`` fails: the run was not recorded.

The own checks (``make checks``) on this sign-off pass but for flat timing's
setup and hold inside the spine (-1.391 and -0.043 ns at slow), the misses
above: across the slice boundary setup +0.371 ns and hold +0.181 and +0.071
ns; capture skew 1.151, 1.088, 1.142 and 1.074 ns on lanes 0 to 3; output
lane skew 0.494 and 0.644 ns; ``core_clk`` insertion 3.528 ns and skew
0.496 ns at slow; latency 44 cycles. ``make sim`` on its netlists shifts all
12 scan chains and passes the four-state reset, and ``make
slice-final-check`` passes. ``doc/measurements.rst`` is written from these
runs by ``make measurements``.

The layout picture of this final database is ``chip-route-15/layout.png``.
