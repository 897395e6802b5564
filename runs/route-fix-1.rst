Run route-fix-1: the route fix's nets made anew, below TopMetal1
================================================================

Purpose: find why run chip-route-9's final database has a TopMetal1 spacing
miss (``TM1.b``, and three markers of the sign-off's routing check) between
``net18419`` and ``g_line[7]``'s ``macro_read_data[18]`` at (1434.28, 1680)
um, although the route fix rerouted both nets and its router reported no
violation.

Method: the route fix stage run again on run chip-route-9's repair-stage
database (``5_4_repair``) in a build folder of its own on five threads
(cores 0, 1 and 12 to 14), then the final stage and ``signoff run
signoff/chip.toml --only routing``. The route fix read the same router
report, with five nets:

::

    chip: 5 nets with router violations: u_spine.g_line\[6\].u_line.u_address_gate.enable, u_spine.g_line\[7\].u_line.u_memory.macro_read_data\[22\], u_spine.g_line\[7\].u_line.u_memory.macro_read_data\[18\], net18419, net18376

=============================================  ============================
Trial                                          Routing check
=============================================  ============================
Route fix as built (run chip-route-9)           fail: 3 TopMetal1 spacing
                                               markers, ``net18419`` with
                                               10 TopMetal1 segments
Signal layers Metal2 to Metal5 for the whole    stopped: ``DRT-0155 Guide in
stage                                          net _00508_ uses layer
                                               TopMetal1 (12) that is
                                               outside the allowed routing
                                               range``
Metal2 to Metal5 for the incremental global     fail: the same 3 markers at
route only, wires destroyed as before           the same places
Metal2 to Metal5 for the incremental global     pass: ``4 of 4 items
route, the nets made anew                       passed``; ``net18419`` has
                                               no TopMetal1 segment
=============================================  ============================

Cause: a net whose wires the stage destroyed kept its guides from the first
global route, so the incremental global router did not route it again and the
detailed router drew the same TopMetal1 jog within them. Only nets made after
the incremental router's start get new guides, which is why the stage already
made the unrouted nets anew.

Fix (in ``flow/chip/route_fix.tcl``): the nets of the router's violations
are made anew under their own names, as the unrouted ones were, with the
signal layers set to Metal2 to Metal5 for the incremental global route; the
chip's routing layers are set again before detailed routing, since every
other net's guides may use TopMetal1. The router ended with no violation.

Not run: DRC on the new database (it needs the GDS stage), and the other
sign-off checks.
