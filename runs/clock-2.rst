Run clock-2: clock nets on Metal4 and Metal5, judged at global routing
=======================================================================

Input: the clock tree database of the clean build of commit ``a81c648`` (run
chip-route-9, ``4_cts.odb``). The chip's global routing stage ran on it on
four threads with one change: ``set_routing_layers -clock Metal4-Metal5`` in
the routing settings, so that the router gives every clock net Metal4 and
Metal5 only. The stage's own report of the clock trees on the global routes
(``estimate_parasitics -global_routing``) is compared with that of the build.

========================================  =============  =================
Figure (slow, on global routes)           build          clocks on M4, M5
========================================  =============  =================
``core_clk`` spine sinks                  5.819 to       5.568 to
                                          7.276 ns       7.239 ns
Slices' clock pins with their inside      7.460 to       5.607 to
                                          7.484 ns       5.610 ns
Insertion                                 7.484 ns       7.239 ns
Overflow (edges, total)                   26             80 (73 on Metal4)
========================================  =============  =================

What it showed: on the upper layers the slices' branch comes 1.85 ns earlier
(its nets had detoured round the slice outlines on Metal2 and Metal3, run
clock-1), but the spine's latest sinks hardly move, and the clock nets' pin
access on Metal4 overflows. Not taken to detailed routing: the overflow rose
and the spine's insertion did not fall. Giving the upper layers only to the
trunk and the slices' branch, not the leaves, is what the figures support.
