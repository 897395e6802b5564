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

# Run a proof script with a source file in place of its placeholder
prove() {
  local script=$1 placeholder=$2 source=$3 name=$4
  sed "s#$placeholder#$source#" "$script" > "$out/$name.ys"
  yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1
}

# Prove a block equal to its frozen form, then see the proof fail on a faulty copy
# Arguments: what, proof script, placeholder, source, log name, text of a proof,
# sed command that puts the fault in, the fault in words, text of a disproof.
check() {
  local what=$1 script=$2 placeholder=$3 source=$4 name=$5 proven=$6 fault=$7 words=$8 disproven=$9
  if ! prove "$script" "$placeholder" "$source" "$name"; then
    echo "equiv: FAIL $what differs from its frozen form (see $out/$name.log)"
    exit 1
  fi
  grep -q "$proven" "$out/$name.log" || { echo "equiv: FAIL no proof result in $out/$name.log"; exit 1; }
  sed "$fault" "$source" > "$out/${name}_bad.sv"
  if cmp -s "$source" "$out/${name}_bad.sv"; then
    echo "equiv: FAIL the $what's bad input could not be made"; exit 1
  fi
  if prove "$script" "$placeholder" "$out/${name}_bad.sv" "${name}_bad"; then
    echo "equiv: FAIL the proof passed on a $what $words"; exit 1
  fi
  if ! grep -q "$disproven" "$out/${name}_bad.log" || grep -q "No SAT model" "$out/${name}_bad.log"; then
    echo "equiv: FAIL the $what's bad input failed without a disproof"; exit 1
  fi
  echo "equiv: PASS $what equals its frozen form, and the bad input fails"
}

check "tracker step" tests/equiv/tracker_step.ys @STEP_SV@ rtl/control/dbf_tracker_step.sv tracker_step \
  "SUCCESS" 's/assign next_value\[p\] = run ? stepped : value\[p\];/assign next_value[p] = stepped;/' \
  "without run's select" "model found: FAIL"

# The Kalman engine's adder, made a carry-select adder after the freeze
check "Kalman engine" tests/equiv/kalman.ys @KALMAN_SV@ rtl/control/dbf_kalman.sv kalman \
  "Equivalence successfully proven" 's/alu_middle\[12\] ? alu_high_1 : alu_high_0/alu_middle[11] ? alu_high_1 : alu_high_0/' \
  "whose upper part takes the wrong carry" 'Found [0-9]* unproven \$equiv cells in .equiv_status -assert'
