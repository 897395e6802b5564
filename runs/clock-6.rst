Run clock-6: the core_clk pad buffer's loads split under the fanout limit
=========================================================================

The sign-off of run chip-route-13 round 3 has one pin over the fanout limit
at every corner in both modes::

    electrical fanout/func/slow_1p08V_125C fail 1 pins over; worst core_clock_pad_buffer12871/X 11 (at most 8)

Since run clock-5 the ``buf_16`` behind the ``core_clk`` pad drives the first
buffers of the eight clock groups, both output lanes' divider branches and
the slices' branch, 11 loads against the kit's Liberty limit of 8.

Fix
---

The tree stage now splits the pad buffer's loads by x into a west and an
east half, each behind a ``buf_16`` at the pad buffer's place, so every
branch keeps the same depth and the group delays that follow are balanced
as before. ``insert_buffer`` stopped on EST-0104 (inconsistent parasitics
state) at that point of the stage, so the two buffers are made with odb, as
the branches are.

Result
------

The tree stage alone, from run chip-route-13's placement, on four threads
(cores 11 to 14) against that run's eleven:

=====================================  ====================  ====================
Figure (the stage's own report, slow)  run chip-route-13     with the split
=====================================  ====================  ====================
Pad buffer's loads                     11                    2 (5 and 6 below)
Clock nets over 8 loads                1                     0
``core_clk`` spine                     2.847 to 3.413 ns     3.000 to 3.520 ns
Skew over the spine                    0.566 ns              0.519 ns
Output lane dividers                   1.631, 1.658 ns       1.705, 1.899 ns
Setup after the stage (wns, tns)       -0.324, -15.099 ns    -0.373, -12.692 ns
=====================================  ====================  ====================

The split costs about 0.1 ns of insertion, against the 6.0 ns limit. It
was judged at the tree stage only; no routed chip has it yet.
