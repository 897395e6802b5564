# Latency from the workload run of the chip testbench

set check_name latency
set limit 60
lassign $argv run_dir

# Stop with a failure
proc fail {message} {
  global check_name
  puts "$check_name: FAIL $message"
  exit 1
}

# Read the workload run's log
set log_path $run_dir/bench/run.test=workload.log
if {$run_dir eq "" || ![file readable $log_path]} {
  fail "cannot read $log_path"
}
puts "$check_name: reading $log_path"
set channel [open $log_path]
set lines [split [read $channel] "\n"]
close $channel

# Take the figure and the run's verdict
# The figure counts only from a run that passed, since a failing run may stop
# before every frame has been compared.
set figures {}
set verdicts {}
foreach line $lines {
  if {[regexp {^FIGURE latency_cycles (.*)$} $line -> value]} {
    lappend figures $value
  }
  if {[regexp {^BENCH (\S+)} $line -> verdict]} {
    lappend verdicts $verdict
  }
}
if {$verdicts ne "PASS"} {
  fail "the workload run did not pass (BENCH lines: [expr {[llength $verdicts] ? $verdicts : {none}}])"
}
if {[llength $figures] != 1 || ![string is integer -strict [lindex $figures 0]]} {
  fail "expected one integer latency figure, found [llength $figures]: $figures"
}
set cycles [lindex $figures 0]

# Judge against the specification's limit
set verdict [expr {$cycles <= $limit ? "PASS" : "FAIL"}]
puts "$check_name: $verdict alignment-buffer read to output pins $cycles core_clk cycles (limit <= $limit)"
if {$verdict ne "PASS"} {
  exit 1
}
