Run clock-3: clock nets on Metal4 and Metal5, built on their estimate, judged at global routing
===============================================================================================

Input: the placed database of run chip-route-12 (``3_place.odb``, the chip of
commit ``fa983cd``). The chip's clock tree, shift hold and global routing
stages ran on it on four threads (cores 11 to 14) in a clone of commit
``08f0c34`` with two changes:

- ``set_routing_layers ... -clock Metal4-Metal5`` in the routing settings, so
  that the global router gives every clock net Metal4 and Metal5 only, as in
  run clock-2;
- the clock wire estimate of the tree stage set from those two layers
  (``set_wire_rc -clock -resistance 7.10E-04 -capacitance 2.25E-04``: the mean
  of the two layers' resistance and fitted capacitance per um, times the
  signal nets' median detour of 1.08), so that the tree is built and balanced
  on the wires that it is given.

The stages' own reports (slow) against those of run chip-route-12:

==========================================  ==================  ==================
Figure                                      run chip-route-12   this run
==========================================  ==================  ==================
``core_clk`` spine after the tree stage     4.799 to 5.313 ns   4.894 to 5.449 ns
(placement estimate)
Delay cells of the tree's balancing         762 + 2,240         737 + 2,271
(clock gates + leaves)
``core_clk`` spine on the global routes     5.654 to 7.259 ns   5.451 to 6.786 ns
Insertion, skew on the global routes        7.259, 1.605 ns     6.786, 1.336 ns
Global routing overflow (edges)             67 (Metal5 36)      105 (Metal4 57)
Setup on the global routes (wns, tns)       -5.777, -538.5 ns   -6.416, -591.5 ns
==========================================  ==================  ==================

The tree's insertion after the tree stage does not fall with the lower
resistance of the two layers: the tree builder's stages, not its wires,
set it (run clock-4 reads the path of the latest leaf: 30 buffers). On
the global routes the spread narrows by 0.27 ns, but Metal4 takes 57
overflowed edges against 11, and setup is 0.64 ns worse. As in run clock-2,
the layers are not taken.
