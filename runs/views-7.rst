Run views-7: the shift views in the chip's sign-off, tried once more
====================================================================

Row ``shift_views`` of ``signoff/pending`` says that the chip's shift-mode
sign-off reads the slice's func views. The installed sign-off is still
``signoff 1.6d``, the version of runs views-4 to views-6; ``signoff help
settings`` lists ``mode[].vars`` and no Liberty key under ``[[mode]]`` or per
mode under ``[[macro]]``, as before.

Try: a copy of ``signoff/chip.toml`` (not committed) with ``slice_model =
"dbf_slice"`` under ``[vars]``, the slice's ``lib`` paths written as
``$slice_views/${slice_model}_slow.lib`` (and ``_typ``, ``_fast``), and the
shift mode given ``vars = { slice_model = "dbf_slice_shift" }``.
``signoff validate`` accepts it. It was run as ``signoff run ... --only
slack -j 1`` on run chip-route-12's three-round database into a folder of
its own, and stopped once the shift sessions had been written; only their
scripts were read.

All three shift sessions (``timing/shift/CORNER/sta.tcl``) list the func
views ``dbf_slice_slow.lib``, ``dbf_slice_typ.lib`` and
``dbf_slice_fast.lib`` among their Liberty files, and ``"slice_model"
"dbf_slice_shift"`` among their variables, as in run views-6. The row stays,
with its reason starting 'tool:'; the hand-off's comparison of the shift
views against flat timing of the chip in shift mode still stands in for it.
