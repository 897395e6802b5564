Run views-5: the shift views in the chip's sign-off, tried with the mode's own name
===================================================================================

Row ``shift_views`` of ``signoff/pending`` says that the chip's shift-mode
sign-off reads the slice's func views. Run views-4 found that a variable of
the configuration's ``[vars]``, given another value under the shift mode,
reaches the timing session but not the macro's Liberty path, which is
expanded with the global value. This run tried the variable that the
sign-off itself sets for each session, ``SIGNOFF_MODE`` (``signoff 1.6d``,
the version of run views-4).

Try: a copy of ``signoff/chip.toml``, not committed, whose slice ``lib``
paths read ``$slice_views/dbf_slice_${SIGNOFF_MODE}_slow.lib`` (and
``_typ``, ``_fast``), over a scratch views folder in which
``dbf_slice_func_*.lib`` and ``dbf_slice_shift_*.lib`` link to the func and
shift views of run chip-route-11. ``signoff validate`` accepted it. It was
run as ``signoff run ... --only slack -j 4`` on run chip-route-11's final
database, into a folder of its own:

::

    ERROR slack        0 of 1 items passed, 0 s
            error run: corner slow_1p08V_125C: there is no file /var/cache/rajang/tooltry2/views/dbf_slice_${SIGNOFF_MODE}_slow.lib

The session's own variable is not expanded in a macro's paths either, and
the check cannot run. The row stays, with its reason starting 'tool:'; the
hand-off's comparison of the shift views against flat timing of the chip in
shift mode still stands in for it.
