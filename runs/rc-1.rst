rc-1: wire capacitance of the routed chip against its placement estimate
=======================================================================

The routed chip of run chip-route-3 missed setup by 1.775 ns on nets that
placement-stage repair had judged under their limits. This run measures how
far the flow's wire estimate was from the sign-off extraction, so that repair
works from realistic figures.

``scripts/rc_correlation.py`` reads the routed database (5_2_route of run
chip-route-3) and, for every routed net of 300 um or more, its length on each
layer. It times the nets once on the flow's placement estimate (the kit's
wire settings) and once on sign-off's slow-corner SPEF, and fits the extracted
wire capacitance to the layer lengths by least squares::

   PROJECT_ROOT=$PWD RC_DB=<chip>/5_2_route.odb \
   RC_SPEF=build/signoff/chip/parasitics/slow_1p08V_125C.spef \
   RC_SETTINGS=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl RC_OUT=build/rc/kit.txt \
   SLICE_LIB_SLOW=<slice views>/dbf_slice_slow.lib openroad -python -no_init -exit scripts/rc_correlation.py

Results
-------

.. code-block:: text

   rc: 1835 routed nets of 300 um or more
   layer      routed um   share   fitted fF/um
   Metal2         282354   20.4%   0.1977
   Metal3         388194   28.0%   0.1924
   Metal4         394578   28.4%   0.2205
   Metal5         300628   21.7%   0.1968
   TopMetal1       21679    1.6%   0.1519
   routed / estimated length: median 1.08, 90th percentile 2.36
   signal nets 1610: extracted / estimated median 1.33, extracted fF per routed um median 0.2023
   clock nets 225: extracted / estimated median 2.16, extracted fF per routed um median 0.2043

   net                                         routed um  est fF  ext fF  vias
   bcast_doppler\[1\]                               6081   390.0  1358.1    45
   bcast_beam\[0\]                                  4590   263.6  1021.8    31
   u_spine.g_line\[4\].u_line.read_data\[13\]       3825   204.4   917.5    43

The wire itself is only 17% above the kit's 0.173 fF/um. The long misses come
from length: the read register of delay line 4 sits in the southmost pair
strip at y = 410 um and drives the tap aligner at y = 1,556 um, a run of
1,146 um that was routed in 3,825 um. Over the memories Metal1 to Metal4 are
blocked, so the column's vertical wiring runs in the pair strips and the two
side channels, and long nets detour between them. The broadcast nets, which
reach the four slices from the north band, were routed at up to 2.7 times
their Steiner length.

Fix
---

- ``flow/chip/wire_rc.tcl`` replaces the kit's settings in every chip stage:
  the fitted capacitance per layer, sign-off's cut resistance (20 ohm on Via1 to
  Via4, 4 and 2.2 ohm on the top vias), and a signal estimate of 0.2185 fF/um,
  the extracted 0.202 fF/um times the median detour of 1.08.
- Every ``repair_design`` of the chip buffers nets longer than 500 um whatever
  their load (``max_wire_length`` in the settings), so that no net of the
  column is left to one weak driver however the router detours it. The
  broadcast nets become buffer trees.
- Routing extracts the chip with sign-off's rules and cut resistance, and writes
  slow and fast SPEF scaled as sign-off scales them, for the repair stage on
  the routed wires.

What was tried and not kept
---------------------------

The clock nets' figure of 2.16 was tried as the clock estimate (run
chip-place-3, the chip of run chip-route-3 placed again). The tree then reached
7.13 ns of insertion against the 6.0 ns limit, and leaf balancing added 6,015
delay cells. The clock keeps the kit's estimate, and the repair stage after
routing balances its leaves again on the extracted wires.

Not measured: resistance per layer (the fit is of capacitance only), and
nets under 300 um.
