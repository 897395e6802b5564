Run chip-route-18: the trim, antenna and close stages on run chip-route-17's skew stage database
=================================================================================================

Build: run chip-route-17's build folder, carried on from its skew stage
database (``5_4_skew``) with the flow of commit ``048f188``, on fourteen
threads (cores 0 to 13) to the routing repair stage and on ten (cores 0 to
9) for the close stage. That commit adds three stages::

    skew -> trim -> hold (shift_repair) -> antennas -> routing repair -> close -> final -> GDS

The stages up to the skew stage were not run again. Their stamps changed
since run chip-route-17 in ``open.tcl``, ``settings.tcl``, ``eco.tcl``,
``detours.tcl`` and ``detail_route.tcl`` only: commit ``7877ac5`` took out
code that no stage calls, commits ``7e0b4c9`` and ``9256d92`` changed
comments, and commit ``048f188`` moved the antenna rounds of
``route_in_detail`` into a procedure of their own and changed them; every
stage up to the hold stage calls it with no round, so that its only step
there is the closing ``check_antennas``, as before. The stamps were taken
again with ``make build/chip/stamps/5_4_skew.md5`` and the databases up to
``5_4_skew`` marked current by hand (``touch``); stage ``synth``'s stamp did
not change. After the antenna rounds' change below, the same was done for the
trim and hold stages' databases, which were built with the rounds' earlier
form and call them with no round.

Trim stage
----------

On the skew stage's extraction the chip missed setup at slow by 0.089 ns
(-0.224 ns in all), on the tracker's step into beams 0, 5, 3, 4 and 2's
``steer_x[15]``. Without the OCV derates the spine's sinks saw the clock
from 3.044 to 3.842 ns after the pad, beam 0's ``read_base[0]`` and
``read_base[3]`` latest, against a ceiling of 3.794 ns (0.75 ns above the
earliest).

The stage took five delay cells off:

==============================  ========  ========  ======  ======================================
Cell                            slow      fast      pins    registers behind it
==============================  ========  ========  ======  ======================================
``skew_chain_2_3``              0.131 ns  0.047 ns  2       beam 0's ``read_base[0]``, ``[3]``
``leaf_trim_delay_280_0``       0.109 ns  0.041 ns  1       ``g_head[2].rate[1]``
``leaf_trim_delay_299_0``       0.110 ns  0.041 ns  3       ``g_head[2].value[4]`` to ``[6]``
``eco_leaf_delay_697_1``        0.106 ns  0.040 ns  3       ``g_head[0].value[1]`` and its leaf
``leaf_trim_delay_236_0``       0.108 ns  0.041 ns  2       ``g_head[0].rate[1]`` and its leaf
==============================  ========  ========  ======  ======================================

The chain's cell nearest beam 0's ``read_base`` registers (0.234 ns) was kept,
since their paths' setup allowed 0.157 ns. Each head register kept its other
cells because it would otherwise see the clock before the spine's earliest
sink. The route of the 5 changed nets ended clean. On its extraction setup
is +0.011 ns at slow (beam 0's ``steer_x[15]``), hold +0.086 and +0.053 ns
at slow and fast, and the spine's sinks run from 3.044 to 3.751 ns. The stage
took 402 s.

Two earlier trials of the stage did not go on:

- The first took the worst path of each path group as the worst slack at a
  register's inputs (``find_timing_paths`` gives one path a group, the
  recovery checks' group first) and would have taken the 0.234 ns cell off
  beam 0's ``read_base`` registers. It was stopped before its route.
- The second looked only at each endpoint's worst path, and sped up only
  ``g_head[2].rate[1]``. Routed, setup read -0.077 ns at slow, on the path
  from ``g_head[2].value[5]``, which enters the step's first gate beside the
  rate bit. The stage now reads every path within the setup margin.

Hold stage
----------

Functional hold met its margin (+0.086 ns at slow, +0.053 ns at fast), so
there was no functional repair. In shift mode hold read -0.080 ns at slow
and -0.122 ns at fast before repair, the worst at slow into beam 2's
``read_base[3]`` scan input, a register behind the skew stage's chains (run
chip-route-17's hold stage read -0.116 and -0.122 ns). The shift pass changed
42 nets and its router ended clean. The stage took 403 s.

Antenna stage
-------------

The antenna stage reads the hold stage's database in a session of its own.
Three forms of its rounds ran; the third is commit ``048f188``'s.

======================================  ============  =============  =============
Figure                                  global route  own guides,    own guides,
                                        of the nets   Metal2 and 3   Metal2 only,
                                                                     diodes held
======================================  ============  =============  =============
Gate pins over the rule, round by       232, 13, 4,   232, 7, 4, 3,  232, 10, 3,
round                                   1, 1, none    2 (stopped)    1, 1, 1, none
Nets on detours over three times        16 -> 66      not counted    not counted
their span and 300 um
Stage time                              2,657 s       stopped        2,222 s
Setup at slow after the routing         -2.491 ns     not run        -0.001 ns
repair stage (flow extraction)
======================================  ============  =============  =============

- **Through the incremental global router** (the rounds as the repair stage
  of run chip-route-16 ran them), with the routes kept off the memories, the
  nets of the first round came back on detours: 16 signal nets had guides
  over three times their span before the stage and 66 after it (23 and
  215 mm of guides). The tap aligner's ``newest_select[1]`` fans out through
  ``place6801``, a ``buf_8`` whose net (pins 1.5 mm apart, with pins on both
  sides of a memory) went from 4.1 to 10.2 mm of guides and 1.745 pF, and
  setup at slow read -2.491 ns into ``oldest_first[24]``. The routing repair
  stage then found a clock leaf net on a detour as well. A first run of this
  form with three rounds left one gate pin over the rule.
- **Within the nets' own guides**, with no global route: each changed net
  loses its wires and is routed again in detail within its guides, which
  gain a Metal1 box over the diode's and the gate's routing cells and a box
  over the cells between them. With Metal2 and Metal3 in that box, one read
  data net of delay line 1 kept a Metal2 violation through four rounds, a
  diode more each round: a diode guards a layer only if it joins the gate's
  wire below it. The diodes of earlier rounds were free, and each round's
  legalization moved some of them, 13 to 19 nets a round.
- **Metal2 only, every placed cell and each round's diodes held**: the
  rounds gave 232, 10, 3, 1, 1 and 1 diodes, each round's router ended
  clean (at most 3,736 violations after its first iteration), and six rounds
  left no gate pin over the rule. One net of delay line 4's read data
  (``net10618``) took a diode in each of rounds 2 to 5.

The routing repair stage then found no net with a router violation, none
without wires and no clock net on a detour (4 s).

Close, final and GDS stages
---------------------------

On the routing repair stage's extraction, setup at slow read -0.001 ns into
beam 0's ``steer_x[15]`` (from ``g_head[2].rate[1]``), against +0.011 ns on
the trim stage's; hold +0.016 ns at slow (delay line 3's ``A_ADDR[0]``) and
+0.044 ns at fast. The close stage ran in three forms, each on cores 0 to 9
(ten threads) from the routing repair stage's database:

1. Commit ``048f188``: ``repair_timing -setup`` with a margin of 0.02 ns and
   no buffering or cloning. It swapped the pins of one gate on the path, the
   router took the two nets again and ended clean, and setup read +0.015 ns
   at slow. Its sign-off (first sign-off, below) found three pins over the
   slew limit at slow, the tap aligner's ``middle[12]`` D and the diode on its
   net (2.529 ns against 2.507 ns), delay line 2's ``read_data[18]``
   register's Q at 301.2 fF against 300 fF in shift mode (0.300 pF on the
   flow's extraction: 0.29 pF of wire from the register to the tracker, 870 um
   away), and shift-mode hold -0.055 ns at slow into delay line 3's
   ``A_ADDR[0]`` from the sequencer's ``line_write_address[0]`` (functional
   +0.016 ns).
2. Commit ``9d2b4bf``: in each mode the stage also makes stronger the drivers
   of data pins over the slew or capacitance limit, or within 3% of the
   cells' 2.507 ns slew limit, and ``sdfrbpq_1`` outputs within 3% of their
   300 fF, and it repairs hold in functional and then shift mode. It made
   three read data registers ``sdfrbpq_2``, swapped the same pins, put in two
   hold buffers in each mode, and gave ``_31348_``, the ``nand4_1`` that
   drives ``middle[12]``, a ``buf_4`` (the kit's ``nand4`` comes in one
   strength). Its sign-off (second, below) passed setup, hold and the load,
   but the buffer had taken only the diode: the loads' names came from the
   database with escaped brackets, which ``flat_pin`` did not find, so
   ``middle[12]`` D and the buffer's input stayed on the ``nand4_1``'s wire at
   2.561 ns.
3. Commit ``7b48be4``: the buffer takes the input pins of the timing net.
   The stage, as committed, put the same three read data registers on
   ``sdfrbpq_2``, the same pin swap, the buffer (now driving ``middle[12]``
   D and the diode) and two hold buffers in functional mode, and in shift
   mode made one more read data register ``sdfrbpq_2`` and ``place4576`` a
   ``buf_2``, with two hold buffers. On its extraction setup is +0.016 ns at
   slow, hold +0.138 and +0.053 ns at slow and fast in functional mode, and
   +0.138 and +0.053 ns in shift mode. It took 903 s, the final stage 10 s
   and the GDS stage 461 s.

The third form ran in a second build folder, a copy of this one's chip
folder taken after the second form, so that the second sign-off could go on
reading this folder's layout. The copy kept the first folder's stamps and
read the slice's views from the first folder (``SLICE_VIEWS``). Its first
``make`` wrote the slice's fast timing view again, into the first folder; the
file's md5 sum is the one that the chip's synthesis stamp holds.

Sign-off
--------

Each sign-off ran ``make chip-signoff`` with ``SIGNOFF_FLAGS="-j 14
--record"`` on cores 0 to 13, with the pending rows of ``chip:slack`` and
``chip:antenna`` taken out. The first two read this build folder, the third
the copy.

First sign-off (close stage of commit ``048f188``)::

    SIGNOFF FAIL chip (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults, record

Setup +0.015 ns at slow, hold +0.016, +0.061 and +0.044 ns at slow, typical
and fast, shift hold -0.055, +0.006 and +0.009 ns; antennas, DRC (0 markers)
and LVS pass. The misses are those listed under the close stage above.

Second sign-off (close stage of commit ``9d2b4bf``)::

    SIGNOFF FAIL chip (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Setup +0.017 ns at slow, hold +0.138, +0.091 and +0.053 ns, shift hold
+0.071, +0.055 and +0.009 ns; no pin over the load limit; 3 pins over the
slew limit at slow in both modes (``middle[12]`` D, the buffer's input and
the diode, 2.561 ns against 2.507 ns); antennas, DRC (0 markers) and LVS
pass.

Third sign-off (close stage of commit ``7b48be4``)::

    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are those below, and ``runs/signoff.csv`` holds them (the
``record`` check wrote 18 figures). The sign-off took 32 minutes, DRC 1,885 s
of it.

================================  ======================  ======================
Figure (sign-off)                 run chip-route-17       this run, third
================================  ======================  ======================
Setup at slow                     -0.094 ns (6)           +0.016 ns
Setup at typical, fast            +0.857, +1.022 ns       +0.857, +1.022 ns
Hold at slow, typical, fast       +0.083, +0.099,         +0.138, +0.091,
                                  +0.053 ns               +0.053 ns
Shift hold at slow, typical,      +0.013, +0.058,         +0.071, +0.055,
fast                              +0.009 ns               +0.009 ns
Output setup, hold at slow        +1.750, +3.099 ns       +1.748, +3.099 ns
Slew, capacitance, fanout pins    0, 0, 0                 0, 0, 0
Antennas                          203 nets                none
Clock pin slew at typical         125.2 ps                125.1 ps
Port skew at slow (spi_sck,       0.572, 0.415 ns         0.572, 0.413 ns
scan_clk)
IR drop                           1.729%                  1.729%
Power (typical)                   213.6 mW                213.6 mW
Cell area                         659,986 um2             661,363 um2
Wire length                       2.670 m                 2.672 m
DRC, LVS                          0 markers, clean        0 markers, clean
================================  ======================  ======================

The worst setup path is still the tracker's step from ``g_head[2].rate[1]``
into beam 0's ``steer_x[15]``. The worst functional hold at slow is delay
line 4's ``A_ADDR[7]``, and in shift mode at fast the tracker ring's
``g_entry[2].rate_in[10]`` into ``g_entry[1].rate_in[10]``.

Own checks and simulations
--------------------------

``make -k slice-final-check checks sim`` ran in the copy on the third
sign-off's netlists and parasitics, with the slice's sign-off of run
chip-route-17 (``slice-final-check`` found its report current). Every check
passes::

    flat_timing: PASS setup WNS at slow_1p08V_125C 0.016 ns (limit >= 0.0 ns)
    flat_timing: PASS setup WNS across the slice boundary at slow_1p08V_125C 0.552 ns (limit >= 0.0 ns)
    flat_timing: PASS hold WNS at slow_1p08V_125C 0.138 ns (limit >= 0.0 ns)
    flat_timing: PASS hold WNS across the slice boundary at slow_1p08V_125C 0.146 ns (limit >= 0.0 ns)
    flat_timing: PASS hold WNS at fast_1p32V_m40C 0.053 ns (limit >= 0.0 ns)
    flat_timing: PASS hold WNS across the slice boundary at fast_1p32V_m40C 0.053 ns (limit >= 0.0 ns)
    clock_trees: PASS core_clk insertion at slow_1p08V_125C 3.767 ns (limit <= 6.0 ns)
    clock_trees: PASS core_clk skew at slow_1p08V_125C 0.726 ns (limit <= 0.8 ns)
    clock_trees: PASS core_clk skew at typ_1p20V_25C 0.513 ns (limit <= 0.8 ns)
    clock_trees: PASS core_clk skew at fast_1p32V_m40C 0.381 ns (limit <= 0.8 ns)
    capture_skew: PASS lane0 spread 1.151 ns over 108 times (limit <= 1.2 ns)
    output_lane_skew: PASS lane1 spread 0.643 ns over 81 times (limit <= 1.0 ns)
    latency: PASS alignment-buffer read to output pins 44 core_clk cycles (limit <= 60)
    scan_shift: PASS, all 12 chains
    four_state: PASS, control outputs and control state known from the minimum reset length on

The ``rx_clk`` trees are at most 1.781 ns of insertion and 0.172 ns of skew
at slow, and capture skew of lanes 1 to 3 is 1.088, 1.142 and 1.074 ns.

The layout picture is ``chip-route-18/layout.png``, drawn from the copy's
final database by ``flow/chip/image.tcl`` with ``CHIP_IMAGE_STAGE=6_final``.
