chip-route-4: detailed routing of the 1,000 um repair limit, stopped
=====================================================================

The global routes of run chip-grt-5 (build commit ``e1fb973``, the current RTL
and the slice views of run slice-route-5) went on to detailed routing without
any change, to see whether the router clears the 383 edges that global routing
left over capacity in the column's centre.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27543.     iteration 0,  4 min
   [INFO DRT-0199]   Number of violations = 2547.      iteration 3,  4 min
   [INFO DRT-0199]   Number of violations = 1254.      iteration 8,  6 min
   Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1
   Metal Spacing       33      6     76    273     23
   Short               93     70    526    125     29
   [INFO DRT-0199]   Number of violations = 933.       iteration 10, 11 min
   [INFO DRT-0199]   Number of violations = 736.       iteration 11, 25 min
       Completing 70% with 663 violations.             iteration 12, 14 min so far

The violations fell by about 20% an iteration from iteration 8 on, while each
iteration took twice as long as the one before. Most of them are shorts on
Metal4 and spacing on Metal5, the layers that cross the delay lines' macros,
where global routing had its overflow (Metal4 85 and Metal5 191 edges). At that
rate the router would not have finished within its 64 iterations in a working
day, so the run was stopped after 100 minutes of detailed routing.

The cause is the wire length limit of placement repair. At 500 um global
routing overflowed 7,660 edges (run chip-grt-4), at 1,000 um 383, and without a
limit 60 (run chip-route-3): the extra buffers and their pins land in the
column's centre, where the macros leave only narrow channels. The limit is
dropped (``max_wire_length 0``), and the long nets that it served are left to
the repair stage on the extracted wires after routing, where their real load is
known.

Not run: the antenna rounds, the repair stage, GDS, sign-off. No database was
saved, since the router writes its result only at the end.
