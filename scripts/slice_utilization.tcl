# Slice utilization at the start and at the end of the flow

set check_name slice_utilization
set build_dir $::env(SLICE_BUILD)
set failures 0

# Record a failure and go on
proc fail {message} {
  global check_name failures
  puts "$check_name: FAIL $message"
  incr failures
}

# Measure cells and macros over the core, fillers and decaps aside
proc utilization {path} {
  global check_name
  puts "$check_name: reading $path"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set core [$block getCoreArea]
  set used 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    if {[$master isBlock]} {
      incr macros
    } else {
      incr cells
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  odb::dbDatabase_destroy $database
  if {$cells == 0 || $macros != 1 || $core_area <= 0} {
    error "$path holds $cells cells and $macros macros over a core of $core_area dbu2"
  }
  puts [format "%s: %d cells and %d macro over %.0f um2 of core" $check_name $cells $macros [expr {$core_area / 1e6}]]
  return [expr {100.0 * $used / $core_area}]
}

# Starting utilization, from the first scan netlist and the alignment buffer on the floorplan
# The specification gives 56%, so a figure that rounds to 56% meets it.
set start_path $build_dir/2_1_floorplan.odb
if {![file readable $start_path]} {
  fail "cannot read $start_path"
} elseif {[catch {utilization $start_path} start]} {
  fail $start
} else {
  set verdict [expr {abs($start - 56.0) <= 0.5 ? "PASS" : "FAIL"}]
  puts [format "%s: %s starting utilization %.2f%% (limit 56%% within 0.5 point)" $check_name $verdict $start]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# Final utilization, from the routed slice
set final_path $build_dir/6_final.odb
if {![file readable $final_path]} {
  fail "cannot read $final_path"
} elseif {[catch {utilization $final_path} final]} {
  fail $final
} else {
  puts [format "%s: final utilization %.2f%% (the specification sets no limit)" $check_name $final]
}

if {$failures} {
  exit 1
}
