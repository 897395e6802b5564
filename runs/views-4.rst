Run views-4: the shift views in the chip's sign-off, tried again
================================================================

Row ``shift_views`` of ``signoff/pending`` says that the chip's shift-mode
sign-off reads the slice's func views, since the configuration gives a macro
one Liberty file for each corner in every mode (run views-3). The try that
came closest in run views-3 was run again with ``signoff 1.6d`` on this
machine.

Try: a copy of ``signoff/chip.toml``, not committed, with ``slice_model =
"dbf_slice"`` under ``[vars]``, the slice's ``lib`` paths written as
``$slice_views/${slice_model}_slow.lib`` (and ``_typ``, ``_fast``), the shift
mode given ``vars = { slice_model = "dbf_slice_shift" }``, and ``files.odb``
set to the detailed-routed database of run chip-route-11 (``5_2_route``,
before its repair stages). ``signoff validate`` accepts it. It was run as
``signoff run ... --only slack -j 1`` into a folder of its own.

The sign-off's own timing scripts show what each session read. The shift
session at slow (``timing/shift/slow_1p08V_125C/sta.tcl``):

::

    set ::so::libs [list ... "/work/clean11/build/slice/views/dbf_slice_slow.lib"]
    set ::so::vars [list "slice_model" "dbf_slice_shift" "SIGNOFF_CORNER" "slow_1p08V_125C" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "shift"]

The mode's variable reaches the session, but the macro's Liberty path was
expanded with the global value, so the shift session reads the func view
``dbf_slice_slow.lib``, as in run views-3. The func session at slow reads
the same file. The row stays, with its reason starting 'tool:'; the
hand-off's comparison of the shift views against flat timing of the chip in
shift mode still stands in for it.

The slack figures of this try (setup -2.456 ns, shift hold -0.343 ns at fast)
are those of a database before its repair stages and decide nothing.
