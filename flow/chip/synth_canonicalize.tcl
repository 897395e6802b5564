# Chip synthesis, slice instances

# Drop the parameters of the slice instances
# The slice is a hardened black box, and the netlist readers downstream take
# no parameter on an instance of a library cell.
setparam -unset NUM_BEAMS -unset BEAM_MASK t:dbf_slice
