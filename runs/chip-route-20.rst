Run chip-route-20: diodes against the gates of the slice's input nets, the abstract's diffusion by layer, and a chip probe
==========================================================================================================================

Build: a clean build folder on a new machine. The slice ran at commit
``2a67871`` (flow stages; four threads on cores 0 to 3), its sign-off on
cores 0 to 5 with ``-j 6 --record``, and its views and own checks at commit
``d866bb0``. A chip probe ran in a folder of its own (below).

What the run was for
--------------------

On run chip-route-19's chip probe, thirteen gates inside the slices, each a
hold buffer placed directly on an input port's net, were over the antenna
limit from Metal4 up, because the diodes put beside them at global routing
had been legalized up to 48 um away and were joined only through Metal5.

Why the diodes moved
--------------------

The slice's placed database (``3_place``) has each input port's pin on
Metal3 at the east or west edge, 2.1 um apart on the east edge, and its
input buffer 6 to 17 um inside; the rows there are full. Two trials, read
from the logs and databases of this build:

- Diodes put beside each gate before the placement stage's legalization,
  at the gate's east side: moved 19.66 um on average and at most 29.18 um.
- The same at the west side, with the cells first legalized with a diode's
  width (three sites) kept free west of each such gate (placement padding):
  93 diodes moved 0.54 um on average and at most 7.68 um. After the clock
  tree stage, however, 64 of the gates had no diode within 2 um:
  ``input3037`` and its diode stood 24 um apart. The clock tree stage's
  legalizer moved both, although both were legal.

The flow of commit ``2a67871`` therefore marks each such gate and its diode
FIRM after the placement stage, keeps repair off the input ports' nets that
carry these diodes during the clock tree stage (hold and setup buffers then
go after the input buffer), and gives the gates of the clock ports' and the
scan enable's nets their diodes at global routing. At global routing::

    slice: antenna diodes at 6 gates of the inputs and 44 memory inputs
    input diodes: 99 gates on input nets, nearest diode at most 1.92 um away

The detailed route ended with no violation after three antenna rounds of one
diode each (1,470 s). The final slice has 156 antenna cells.

The pin antenna check
---------------------

``make antenna-pins-slice`` (commit ``17ab746``) draws the chip's wire on
each input pin of the slice's GDS (a 4,000 um strip on the pin's layer and on
each layer above it to TopMetal1) and, where the abstract claims diffusion
at the pin, a chip gate at the strip's end, and runs the strict antenna deck.

======================================================  =======================================================
GDS                                                     Result
======================================================  =======================================================
Slice of the flow of commit ``7fc8bef`` (run            FAIL: 14 gate polygons inside the slice, at x =
chip-route-19's flow), built again here, with its       694 to 704 um beside the east pins, up to 2,321.7,
own abstract                                            and 30 pins whose own piece joins no diode on Metal3
First slice of this run (setup margin 0.05 ns, below),  FAIL before the abstract change: 0 gate polygons, 15
abstract of commit ``5c25644``                          pins; PASS once the abstract gave those pins no
                                                        diffusion (75 of 92 input pins claim it), 231 s on
                                                        four threads
The signed-off slice of this run, its abstract of        PASS: 0 markers (92 pins drawn, 76 given a gate),
commit ``d866bb0``                                      230 s on six threads
======================================================  =======================================================

The nets of the 15 pins have wires above Metal3 inside the slice, and the
chip's wire on Metal3 joins no diode or driver there. Commit ``5c25644`` makes the
abstract give a pin its net's diffusion area only where the net's routed
wires stay on the pin's layer and below, and commit ``d866bb0`` writes
``ANTENNADIFFAREA 0.0000`` on the others, since the view check wants
antenna values on every pin. On the signed-off slice, 30 of 144 signal pins
carry 0: 16 inputs (among them ``bcast_doppler[2]``, ``[8]``, ``[10]``,
``core_clk`` and ``test_mode``), 12 ``psum`` outputs, ``scan_through``,
``stat_align_error`` and ``stat_write_position[5]``.

Slice sign-off
--------------

The first build of this flow used the clock tree stage's setup margin of
0.05 ns. Its sign-off failed on one endpoint::

    fail setup/func/slow_1p08V_125C: -0.064702 ns (at least 0),
      u_read.operand_q[15]$_DFF_P_/Q to u_mac.q_sin_high[0][34]$_DFF_P_/D
    SIGNOFF FAIL slice (not signed off): 28 passed; failed: slack

The final stage's own estimate read +0.03 ns. With a margin of 0.15 ns
(commit ``2a67871``) the clock tree stage's repair resized four more cells
and stopped at +0.058 ns on the capture paths, which it may not touch; the
clock tree stage and all later stages ran again. Sign-off of that build
(``signoff run signoff/slice.toml --record``)::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ==========================================================
Figure                      Value
==========================  ==========================================================
Setup, slow                 +0.047 ns (``rx_data[6]`` to ``u_capture.fall_data[6]``)
Hold, slow / fast           +0.151 / +0.028 ns (``bcast_beam[0]``)
Shift mode                  output setup +0.707 ns, hold +0.263 / +0.075 ns
DRC, LVS, antennas          pass
IR drop                     VDD 0.108%, VSS 0.085%
Cells                       11,326 logic; 14,093 placed, 156 of them antenna cells
Cell area, power            197,051 um2; 19.944 mW
==========================  ==========================================================

``make antenna-gds-slice`` on the same GDS, without the chip's wire: 0
markers (248 s, one thread).

``runs/signoff.csv``'s slice rows were written by that run (excepted
endpoints 51 against 55 before: the port diodes are gone).

.. image:: chip-route-20/slice.png

Chip probe
----------

The chip of this flow is not built. To judge whether its detailed routing
converges without the diodes at the slices' input gates and the memory
inputs, a probe ran the chip's stages to detailed routing in a folder of its
own, on eight threads (cores 6 to 13), at commit ``d866bb0``, with the views
of the first slice of this run (setup margin 0.05 ns; views written with
``SLICE_VIEWS_ONLY=1``). Its figures are not those of a chip of the signed-off
slice.

Stage times: synthesis 36 s, power grid 20 s, global placement 48 s,
placement 227 s, clock tree 488 s, shift hold 30 s, global routing 203 s::

    chip: 208 diodes beside the gates that the slices drive
    chip: 208 diodes placed, moved 6.81 um on average and at most 43.50 um (slice_antenna_158)
    chip: grt slow setup -5.340 ns, hold -0.434 ns

The worst setup on the global routes is at delay line 0's address clock gate
(``u_spine.g_line[0].u_line.u_address_gate.u_gate/GATE``), 2.4 ns worse than
run chip-route-19's -2.957 ns; the path was not read. The output lanes'
ports read -2.967 and -2.845 ns (``tx_frame[0]``, ``[1]``), which the repair
stage sets false.

Detailed routing, violations by iteration (the record was written during
iteration 10; the stage routes to iteration 40)::

    iteration  0 ... 9:  23332 12079 10916 940 375 292 261 259 252 251

Iterations 0 to 3 took 8.8, 7.3, 6.5 and 3.3 minutes, iterations 4 to 7
1.7 to 1.0 minutes each. Run chip-route-19 (with the 725 diodes, twelve
threads) had 23582 12037 10797 1376 644 483 418 389 330 325 over the same
iterations, and run chip-route-17's attempt 4 (no diodes at the slices'
input gates or memory inputs, eleven threads), which ended with 4
violations at iteration 40, had 24151 12135 11363 1471 605 352 282 265 258
238. Whether this probe ends clean was not seen in this run.

Not done
--------

- The chip of the signed-off slice: its stages, GDS, sign-off, `make
  antenna-gds-chip` and `make tm2-wide-space`.
- The path of the probe's -5.340 ns on the global routes was not read.
- The slice's sign-off was run once with ``--record``; no run without it
  checked the new record.
