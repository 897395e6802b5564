Run chip-route-19: antenna diodes at the slice ports, the slices' nets and the memory inputs; core rings 5.0 um apart
=====================================================================================================================

Build: a clean build folder, the slice from commit ``38ab1e1`` on four
threads (stages on cores 0 to 3; the sign-off on cores 0 to 11, its recorded
run on cores 12 to 14), the chip
from the same commit on twelve threads (cores 0 to 11). Commits ``9ba3691``
and ``03410e1`` after it add own checks and change no flow stage.

What the run was for
--------------------

On the GDS of commit ``cd7f39a`` (run chip-route-18's flow), with the metal
and gates inside the macros counted and a driver or diode counted only from
the metal that joins it, three slice input nets were over the antenna limit
of 200 (``u_slice3/bcast_doppler[3]`` 466 on Metal4,
``u_slice1/bcast_doppler[2]`` 433, ``u_slice0/bcast_doppler[3]`` 338), and
the kit's rule TM2.bR marked the north and south core ring pairs (2 markers,
at (1383.84, 343.38) and (1383.84, 2427.36)). The sign-off showed neither.

The flow of this run:

- the slice's global routing stage puts a diode inside the core next to each
  input port, beside each gate of each input net, and 20 um (the halo) off
  the memory's edge level with each memory input that no tie cell holds;
- the chip's global routing stage puts a diode beside each gate on any net
  that reaches a slice, and 5 um (the halo) off the memory's edge level with
  each memory input of the spine that no tie cell holds;
- the chip's core rings stand 5.0 um apart instead of 3.0 um.

Slice
-----

Global routing stage::

    antenna_sram: 44 memory inputs given a diode, 262 held by tie cells
    slice: antenna diodes at 92 input ports, 99 gates of the inputs and 44 memory inputs
    slice: 235 diodes placed, moved 20.87 um on average and at most 48.00 um (antenna_hold3416_A)

The detailed route ended with no violation and needed no antenna round
(``slice: 0 routing violations after 0 rounds of antenna repair``). Every
input pin of the abstract now carries the diffusion of two diodes, for
example ``bcast_doppler[3]``: ``ANTENNADIFFAREA 4.0308``, ``ANTENNAGATEAREA
0.1092``.

A first form of the stage put the port's diode on the net before it went
through the net's gates, so that each port diode got a diode of its own (92
more, seen as ``antenna_antenna_port_*`` pins in the sign-off's timing
audit); its sign-off failed only on the record (61 excepted endpoints
against the 49 recorded). Commit ``38ab1e1`` mends it; this run is of that
commit.

Sign-off, ``signoff run signoff/slice.toml`` with ``--record``: SIGNOFF PASS,
29 checks pass. Without ``--record``, the same build failed only the record
(55 excepted endpoints against the 49 recorded before the diodes; the
diodes' pins are timing endpoints). Figures:

==========================  ==========================================================
Figure                      Value
==========================  ==========================================================
Setup, slow                 +0.050 ns (``rx_data[6]`` to ``u_capture.fall_data[6]``)
Hold, slow / fast           +0.143 / +0.022 ns (``bcast_steer_y[5]``)
Shift mode, hold slow/fast  +0.247 / +0.062 ns
DRC, LVS, antennas          0 markers; clean; 0 nets
IR drop                     VDD 0.124%, VSS 0.085%
Cells                       11,326 logic; 14,182 placed with 241 diodes
Power                       19.926 mW
==========================  ==========================================================

``make antenna-gds-slice`` on the slice's GDS: 0 markers (395 s, one
thread).

A later probe, run by mistake with the slice's build folder as its own,
wrote its older flow's slice stages from floorplan to global routing over
this run's and was stopped during detailed routing. Those stages were run
again at commit ``38ab1e1`` in the same folder; the final stage's DEF came
out byte-identical to the signed-off one (md5 ``b1861670``), and the GDS,
views and sign-off were not touched.

.. image:: chip-route-19/slice.png

Chip to global routing
----------------------

Stage times: synthesis 19 s, power grid 15 s, global placement 32 s,
placement 319 s, clock tree 431 s, shift hold 20 s, global routing 129 s.
After the clock tree, setup at slow was -1.391 ns (run chip-route-17:
-1.422 ns).

Global routing stage::

    sram_antenna: 483 memory inputs given a diode, 1022 held by tie cells
    chip: 242 diodes beside the gates on the slices' nets, 483 beside memory inputs
    chip: 725 diodes placed, moved 7.79 um on average and at most 45.84 um (slice_antenna_228)
    chip: grt slow setup -2.957 ns, hold -0.308 ns

No edge over capacity. The worst setup on the global routes is 0.276 ns
worse than run chip-route-17's -2.681 ns; the path was not read.

Power grid
----------

The stage's database has the rings 5.0 um apart (TopMetal2, south: VDD
323.88 to 339.88 um, VSS 344.88 to 360.88 um; north: VSS 2,409.86 to
2,425.86 um, VDD 2,430.86 to 2,446.86 um), and all shapes of VDD and VSS
connected. A GDS written from the power grid stage's database with the
chip's GDS stage's steps (pads, bond pads, seal ring, memories, slices,
rings and straps, and the three fills; no standard cells or signal routes,
none of which use TopMetal2) passes ``make tm2-wide-space``::

    tm2_wide_space: 3823 TopMetal2 polygons, 349 wide, 0 close pairs over the run, 0 markers

The kit's deck, run through its ``run_drc.py`` with table ``topmetal2``, ran
TM2.bR on two 16 um TopMetal2 lines 3 um apart over 2,000 um and gave no
marker; ``make negative-tm2-wide-space`` sees the own check fail on them
with one marker.

Detailed routing
----------------

The stage routes to iteration 40 (``route_end_iter``). It started at about
15:55 and was stopped at 17:58, after iteration 22: at about ten minutes an
iteration it could not end, and the chip's later stages run, in the time
this run had. No database of it was written. Violations by iteration::

    iteration   0 ... 11:  23582 12037 10797 1376 644 483 418 389 330 325 264 259
    iteration  12 ... 22:  247 244 236 236 235 811 728 664 236 214 200

Run chip-route-17's attempt 4 (the same stage without the diodes, eleven
threads) had 24151, 12135, 11363, 1471, 605, 352, 282 and 265 at iterations 0
to 7, iterations 5 to 7 taking 1.0, 0.8 and 0.7 minutes. Here iterations 0 to 12
took 0.6 to 3.2 minutes each, 13 and 14 about 6, 15 and 16 about 13, 17
to 20 0.6 to 7.7, and 21 and 22 about 13 and 11. At iteration
22 the 200 violations lay on Metal4 (3 spacing, 21 shorts), Metal5 (18, 19)
and TopMetal1 (87, 52). Where
they lie, and whether the memory diodes are the cause, was not read.

Antennas on a probe of the routed chip
--------------------------------------

To judge the diodes before the chip's later stages, a copy of the build
folder ran the detailed routing stage with ``route_end_iter`` set to 8
(fourteen threads; its counts repeat the build's to iteration 8, 330
violations at the end), the final stage on that database
(``CHIP_FINAL_SOURCE=5_2_route``) and the GDS stage's steps by hand. The
probe has no repair, hold or antenna stage; ``check_antennas`` reports 190
nets over the rule on it, which the antenna stage is there to repair.

``make tm2-wide-space`` on the probe's GDS::

    tm2_wide_space: 3747 TopMetal2 polygons, 349 wide, 0 close pairs over the run, 0 markers

``make antenna-gds-chip`` on the probe's GDS (2,127 s on fourteen threads)::

    antenna_gds: FAIL 2064 markers on 458 gates over the kit's antenna limits

Each gate polygon was mapped to the instance under it in the probe's
database. 432 polygons (201 cells) lie in the spine's standard cells, and
each of those cells has an input net that ``check_antennas`` also reports. None
lies in a memory. 26 polygons, 13 gates, lie inside the slices; mapped into
the slice's database, each is the input of a hold buffer placed directly on
an input port's net, over from Metal4 up:

============================  ==========  =================
Net                           Gate        Ratio (limit 200)
============================  ==========  =================
u_slice2/ctrl_read_offset[5]  hold3426    832.4
u_slice0/bcast_doppler[2]     hold3450    556.4
u_slice2/bcast_doppler[3]     hold3439    524.1
u_slice0/ctrl_read_offset[1]  hold3451    515.4
u_slice1/ctrl_read_offset[1]  hold3451    515.4
u_slice0/bcast_doppler[3]     hold3439    465.7
u_slice2/bcast_doppler[7]     hold3443    459.8
u_slice3/bcast_doppler[7]     hold3443    459.8
u_slice1/bcast_doppler[2]     hold3450    292.5
u_slice1/bcast_doppler[3]     hold3439    272.8
u_slice2/bcast_doppler[2]     hold3450    268.0
u_slice3/bcast_doppler[2]     hold3450    268.0
u_slice0/bcast_doppler[7]     hold3443    256.7
============================  ==========  =================

The slice's own route shows why, for ``bcast_doppler[3]``: the port's pin is
on Metal3 at x = 712.32 um, the hold buffer stands at x = 704.16 um, and the
route joins them through Metal4. The port's diode (``antenna_port_13``) and
the gate's diode (``antenna_hold3439_A``) were legalized about 40 um west of
their targets, at x = 664.80 and 666.72 um, and the route reaches both only
through Metal5. Up to Metal4 the gate's piece of the net, the chip's Metal4
wire to the pin included, holds no diffusion. In the slice's routes, 33 of
the 92 input nets with a port diode use Metal4 or Metal5. The slice's GDS on
its own passes ``make antenna-gds-slice``, since without the chip's wire the
piece's metal stays under the limit.

So the diodes put in by this flow do not remove the fault at the slice
ports: they hold only where the router joins them below the layers that the
chip's wire reaches. The memories' inputs show no marker on the probe.

Not done
--------

- The chip's stages from detailed routing on, its sign-off and its own
  checks: the present flow's chip is not built.
- A check on the slice alone that each input port's pin and gates join a
  diode on Metal3 and below, which would show the fault without the chip.
- No chip layout picture is kept; the chip was not finished.
