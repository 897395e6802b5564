# Equivalence of the Kalman engine with its frozen form
# Run by tests/equiv/run.sh, which puts the engine's source in place of @KALMAN_SV@.
# Both forms hold the same registers, so the proof pairs them by name and proves
# the logic between them; the clock gates and the memory are black boxes.
read_slang tests/equiv/kalman_frozen.sv @KALMAN_SV@ rtl/control/dbf_kalman_multiplier.sv tests/equiv/kalman_stubs.sv --top dbf_kalman_frozen --top dbf_kalman
proc
opt_clean
async2sync
equiv_make dbf_kalman_frozen dbf_kalman equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status -assert
