#!/bin/bash
# Prove the RTL changes made after the freeze equivalent to the frozen RTL
# The step is a combinational block, so one SAT proof over its miter covers it.
# The proof is also run on a copy of the step with run's select removed from a
# phase, and must fail there; otherwise the check would pass on anything.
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
