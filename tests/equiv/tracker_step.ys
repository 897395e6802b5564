# Equivalence of the tracker's step with its frozen form
# Run by tests/equiv/run.sh, which puts the step's source in place of @STEP_SV@.
read_slang tests/equiv/tracker_step_frozen.sv @STEP_SV@ --top dbf_tracker_step_frozen --top dbf_tracker_step
proc
opt_clean
miter -equiv -flatten -make_assert dbf_tracker_step_frozen dbf_tracker_step miter
hierarchy -top miter
flatten
opt -fast
sat -verify -prove-asserts miter
