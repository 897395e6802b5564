#!/bin/bash
# Prove the RTL changes made after the freeze equivalent to the frozen RTL
# The tracker's step is a combinational block, so one SAT proof over its miter
# covers it. The Kalman engine keeps its registers, so its proof pairs them by
# name and proves the logic between them. Each proof is also run on a copy with
# a fault put in, and must fail there; otherwise the check would pass on anything.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${EQUIV_OUT:-build/equiv}
mkdir -p "$out"
prove() {
  sed "s#@STEP_SV@#$1#" tests/equiv/tracker_step.ys > "$out/$2.ys"
  yosys -q -l "$out/$2.log" "$out/$2.ys" > /dev/null 2>&1
}
if ! prove rtl/control/dbf_tracker_step.sv tracker_step; then
  echo "equiv: FAIL tracker step differs from its frozen form (see $out/tracker_step.log)"
  exit 1
fi
grep -q "SUCCESS" "$out/tracker_step.log" || { echo "equiv: FAIL no proof result in $out/tracker_step.log"; exit 1; }
sed 's/assign next_value\[p\] = run ? stepped : value\[p\];/assign next_value[p] = stepped;/' \
  rtl/control/dbf_tracker_step.sv > "$out/tracker_step_bad.sv"
if cmp -s rtl/control/dbf_tracker_step.sv "$out/tracker_step_bad.sv"; then
  echo "equiv: FAIL the bad input could not be made"; exit 1
fi
if prove "$out/tracker_step_bad.sv" tracker_step_bad; then
  echo "equiv: FAIL the proof passed on a step without run's select"; exit 1
fi
grep -q "model found: FAIL" "$out/tracker_step_bad.log" || { echo "equiv: FAIL bad input failed without a counterexample"; exit 1; }
echo "equiv: PASS tracker step equals its frozen form, and the bad input fails"

# The Kalman engine's adder, made a carry-select adder after the freeze
prove_kalman() {
  sed "s#@KALMAN_SV@#$1#" tests/equiv/kalman.ys > "$out/$2.ys"
  yosys -q -l "$out/$2.log" "$out/$2.ys" > /dev/null 2>&1
}
if ! prove_kalman rtl/control/dbf_kalman.sv kalman; then
  echo "equiv: FAIL Kalman engine differs from its frozen form (see $out/kalman.log)"
  exit 1
fi
grep -q "Equivalence successfully proven" "$out/kalman.log" || { echo "equiv: FAIL no proof result in $out/kalman.log"; exit 1; }
sed 's/alu_middle\[12\] ? alu_high_1 : alu_high_0/alu_middle[11] ? alu_high_1 : alu_high_0/' \
  rtl/control/dbf_kalman.sv > "$out/kalman_bad.sv"
if cmp -s rtl/control/dbf_kalman.sv "$out/kalman_bad.sv"; then
  echo "equiv: FAIL the Kalman bad input could not be made"; exit 1
fi
if prove_kalman "$out/kalman_bad.sv" kalman_bad; then
  echo "equiv: FAIL the proof passed on an engine whose upper part takes the wrong carry"; exit 1
fi
grep -q "Found [0-9]* unproven \$equiv cells in .equiv_status -assert" "$out/kalman_bad.log" && ! grep -q "No SAT model" "$out/kalman_bad.log" || { echo "equiv: FAIL Kalman bad input failed without unproven cells"; exit 1; }
echo "equiv: PASS Kalman engine equals its frozen form, and the bad input fails"
