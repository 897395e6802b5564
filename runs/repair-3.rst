Run repair-3: a third repair round on run chip-route-9 with stronger leaf drivers and buffered ports
====================================================================================================

Purpose: try the two repair-stage changes made after run chip-route-9 on a
routed database before a clean build reaches them: the leaf drivers made
stronger where clock pins see a slow edge (commit ``f32330e``), and a buf_16
at a slice output or a pad's core-side output over its limit (``d2d5e11``).

Method: the second repair stage's script of commit ``d2d5e11``, started from
run chip-route-9's second-round database (``5_4_repair_2``, before its route
fix) and its extraction, for one round labelled ``repair_3``, in a build
folder of its own, on seven threads (cores 0 to 3 and 12 to 14). The round's
database was judged by ``signoff run signoff/chip.toml --only
slack,electrical,clocks,parasitics``, as the partial sign-offs of run
chip-route-9 were. The round took about 35 minutes.

The stage's own lines:

::

    chip: repair_3, 24 leaf drivers made stronger for clock pin slews over 0.200 ns; worst clock pin slew 0.596 ns before, 0.200 ns after
    chip: repair_3, 0 buffers over a limit made buf_16, 3 gates given a buf_8, 3 slice or pad outputs given a buf_16, 2 memory inputs given a repeater
    chip: 5_4_repair_3_extracted slow setup -3.247 ns, hold -0.078 ns

(The first line's count is of sizes added; its wording was corrected in
commit ``8fd597c``.)

================================  ======================  ======================
Sign-off figure (slow unless      chip-route-9, after     this run, after round 3
noted)                            round 2
================================  ======================  ======================
Clocks check                      fail: clock pin slew    pass: 145.25 ps at
                                  183.02 ps at typical,   typical, 0 pins over
                                  15 pins over
Slew, capacitance pins over       9, 4                    2, 1
Setup, func                       -3.436 ns, 579 eps      -3.248 ns, 516 eps
Hold, func (slow/typ/fast)        -0.128/-0.075/-0.033    -0.078/-0.100/-0.124
                                  ns                      ns
Hold, shift (slow)                -0.720 ns, 67 eps       -0.785 ns, 69 eps
================================  ======================  ======================

- Clock pin slew passes at typical: the worst pin is now 145.25 ps, at
  ``g_entry[2].value_in[66]``.
- The slice output and the ``rst_n`` pad are no longer over their limits.
  What is left: ``place4989/A`` and ``_30597_/Y`` at 2.663 and 2.661 ns
  against 2.507 ns, and ``fanout29948/X`` at 637.3 fF against 600 fF.
- Setup is still set by the tracker's head registers (``g_head[1].value[4]``
  into ``g_output[0].doppler[14]``).
- Functional hold now misses in the tracker's shift between entries at slow
  (``g_entry[5]`` into ``g_entry[4]``, -0.078 ns) and at a delay line's
  ``A_ADDR[4]`` at typical and fast (-0.100 and -0.124 ns). The round's hold
  repair inserted 16 buffers and met its 0.05 ns margin as the flow timed it,
  before routing.
- Shift hold is set by the same scan hop into the lane-1 transport register
  as before.

Decision: both changes stay in the flow. The clean build of run chip-route-10
runs them in its eco and repair stages.
