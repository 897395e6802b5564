Run views-8: the shift views in the chip's sign-off, by corners of the shift mode
==================================================================================

Row ``shift_views`` of ``signoff/pending`` said that the chip's shift-mode
sign-off read the slice's func views, since ``signoff`` gave a macro one
Liberty file for each corner in every mode. The installed sign-off is
``signoff 1.6d``. Its settings list ``mode[].corners``, ``corner[].lib`` and
``corner[].role``, and a macro's ``lib`` is keyed "by role or corner name".

Try: a copy of ``signoff/chip.toml`` (not committed) with three more corners,
``slow_shift``, ``typ_shift`` and ``fast_shift``, each with the role, RC,
standard-cell Liberty and pad Liberty of the kit corner that it stands for;
the slice's ``lib`` keyed by corner name, the three kit corners to the func
views and the three shift corners to the shift views; and the func mode
given ``corners`` of the three kit corners, the shift mode the three shift
corners. ``signoff validate`` accepts it. It was run on run chip-route-15's
detailed routing database (``5_2_route.odb``, before the eco stage) on cores
11 to 14, ``-j 4``, first as ``--only slack`` and then as ``--only
timing,levels,project`` and ``--only power,ir``, each into a folder of its
own.

What the sessions read (``timing/MODE/CORNER/sta.tcl``):

- ``timing/shift/slow_shift`` reads ``dbf_slice_shift_slow.lib`` with the
  kit's slow standard cells, pads and memories; ``typ_shift`` and
  ``fast_shift`` read ``dbf_slice_shift_typ.lib`` and
  ``dbf_slice_shift_fast.lib`` with their kit corners.
- The func sessions read ``dbf_slice_slow.lib``, ``dbf_slice_typ.lib`` and
  ``dbf_slice_fast.lib``, as before.
- Each shift corner's extraction is byte for byte that of its func
  counterpart (``parasitics/*.spef`` compared with ``cmp``).

``corners`` passes (15 of 15 items), and ``sdc``, ``constrained``,
``exceptions`` and ``levels`` pass. ``slack``, ``clocks`` and
``electrical`` fail on this unrepaired database, as the configuration in
use does (setup -2.662 ns at slow in func mode; shift hold -0.359 ns at
slow_shift inside the tracker). ``goals`` and ``record`` cannot judge a
partial run of a configuration of another name.

The configuration is taken into ``signoff/chip.toml``, and row
``shift_views`` leaves ``signoff/pending``: the chip's shift mode is now
signed off on the slice's shift views.
