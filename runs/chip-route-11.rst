Run chip-route-11: a clean build of both levels on a new machine
================================================================

Build: ``make signoff SLICE_CPUS=0-3 CHIP_CPUS=4-11 SIGNOFF_FLAGS=--record``
in a fresh clone of commit ``e25a6c3`` with an empty build folder, on a
machine that had replaced the one of run chip-route-10 (whose build folder
went with it). The slice ran on four threads, the chip on eight, as
``flow/slice/slice.mk`` and ``flow/chip/chip.mk`` pin them.

The slice
---------

The slice went to GDS in about 16.5 minutes (detailed routing 683 s) and its
full sign-off says:

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are unchanged by the run's ``--record``:
the slice reproduces its committed figures (setup, hold, power 20.3 mW, die
495,766.656 um2 within the 495,767 um2 goal). ``make slice-views`` then wrote
the slice's views, one corner and mode to a session.

The chip, up to detailed routing
--------------------------------

=======================  ==============  =====================
Stage (eight threads)    this run (s)    run chip-route-10 (s)
=======================  ==============  =====================
placement                343             242
clock tree               1,127           870
global routing           755             497
detailed routing         6,071           3,374
=======================  ==============  =====================

Every figure that the stages print up to detailed routing equals run
chip-route-10's: ``core_clk`` after the tree 4.829 to 5.288 ns (skew
0.459 ns), 2 overflowed edges in global routing, 187 antenna diodes in
detailed routing's one round, and, on the routed wires, the eco stage's leaf
balancing with 26 delay cells taken off and 1,548 added. The flow repeats
exactly at a fixed thread count; only the times differ, by 1.3 to 1.8 times
on this machine.

From the eco stage on
---------------------

To leave time for the sign-off, ``make`` was stopped (by its process ids)
while detailed routing ran, and the stages from the eco stage on were run by
hand with the stage commands of ``flow/chip/chip.mk`` on fourteen threads
(cores 0 to 13). The eco stage ran its three antenna rounds (57, 11 and 2
diodes, as in run chip-route-10).

The eco stage took 5,717 s on fourteen threads (3,587 s on ten in run
chip-route-10). The second repair stage's first round then printed the same
lines as run chip-route-10's first round:

::

    chip: repair_1, 2 sizes added to leaf drivers for clock pin slews over 0.200 ns; worst clock pin slew 0.580 ns before, 0.194 ns after
    chip: repair_1, 17 buffers over a limit made buf_16, 64 gates given a buf_8, 15 slice or pad outputs given a buf_16, 58 memory inputs given a repeater

Its first round's antenna rounds added 19 and then 1 diode. The stage
(its second round not yet started) was still running when this record was
written; the route fix,
the final database, the GDS, the chip's sign-off, the own checks and the
simulations of this build were not reached. The chip's figures in the README
stay those of run chip-route-9's full sign-off, with run chip-route-10's
partial sign-offs beside them.

Why the run did not reach sign-off
----------------------------------

A full build from a clean checkout took 4.7 hours to the start of the
second repair stage on this machine (the slice and its views 44 minutes, the
chip to detailed routing 40 minutes, detailed routing 1.7 hours, the eco
stage 1.6 hours on fourteen threads). With the second repair stage (43
minutes in run chip-route-10, and longer here), the GDS and the sign-off
(about half an hour in run chip-route-9), a build with its sign-off would
take over six hours. Its stage databases are kept in the build folder, from
which ``make`` redoes only the stages whose inputs changed, but that folder is lost when the machine is replaced.

Change after this run: the chip's stages now take one thread for each core
of ``CHIP_CPUS``, fourteen by default (``flow/chip/chip.mk``), since they run
after the slice's and left seven cores idle for the rest of the build. The
eco stage took 5,717 s on fourteen threads and printed the same figures as on
ten in run chip-route-10. Not yet in a build from placement.
