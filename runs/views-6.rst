Run views-6: the shift views in the chip's sign-off, tried once more
====================================================================

Row ``shift_views`` of ``signoff/pending`` says that the chip's shift-mode
sign-off reads the slice's func views. The sign-off's guide on closing was
corrected after its version 1.2; the installed version is still ``signoff
1.6d``, the version of runs views-4 and views-5. The try of run views-4,
which came closest, was run again unchanged.

Try: the configuration copy of run views-4 (not committed), with
``slice_model = "dbf_slice"`` under ``[vars]``, the slice's ``lib`` paths
written as ``$slice_views/${slice_model}_slow.lib`` (and ``_typ``,
``_fast``), and the shift mode given ``vars = { slice_model =
"dbf_slice_shift" }``, run as ``signoff run ... --only slack -j 1`` into a
folder of its own on run chip-route-11's detailed-routed database. The run
was stopped once the shift sessions had been written; only their scripts
were read.

The shift session at slow (``timing/shift/slow_1p08V_125C/sta.tcl``) again
lists ``dbf_slice_slow.lib``, the func view, among its Liberty files, and
``"slice_model" "dbf_slice_shift"`` among its variables: the mode's value
reaches the session but not the macro's Liberty path. The row stays, with
its reason starting 'tool:'; the hand-off's comparison of the shift views
against flat timing of the chip in shift mode still stands in for it.
