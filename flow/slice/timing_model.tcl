# Slice timing model at one corner

source $::env(PROJECT_ROOT)/flow/slice/open.tcl
set corner $::env(SLICE_CORNER)
set source_stage $::env(SLICE_VIEW_SOURCE)
set views_dir $::env(SLICE_VIEWS)
file mkdir $views_dir

# Read this corner's cell and macro libraries alone
# With several corners loaded, every model gets the slow corner's clock-to-output.
set library_corners [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $library_corners $corner] cell_library sram_corner
read_liberty $kit_dir/lib/$cell_library.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
foreach lef $lef_files {
  read_lef $lef
}
read_db $build_dir/$source_stage.odb
set design [[ord::get_db_block] getName]

# Drop the input drivers, which write_timing_model would count into every arc on top of the chip's own
set stream [open $func_sdc]
set constraints [read $stream]
close $stream
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
set func_sdc $views_dir/${design}_$corner.sdc
set stream [open $func_sdc w]
puts -nonewline $stream $constraints
close $stream
puts "slice: $func_sdc has the functional constraints without $dropped set_driving_cell command(s)"

# Propagate the clocks once the tree is built
set built [expr {[scan $source_stage %d] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_slice_constraints

# Keep the arc of the scan feed-through
# The chip reads this one view in both of its modes, and in shift mode its
# spine chains start at scan_through. The functional constraints hold test_mode
# low, which would leave the port constant and without an arc, so the gate's
# test_mode input is held high for the model alone.
set_case_analysis 1 [get_pins u_scan_through_gate/B]
if {$built} {
  set_propagated_clock [all_clocks]
}

# Read the extracted wires of the final slice, or estimate them from the placement
if {[scan $source_stage %d] >= 6} {
  read_spef $build_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}

# Write the model
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# Declare the supply pins as such
# The model lists VDD and VSS as plain inputs, which the chip would take for signals.
set stream [open $lib_file]
set model [read $stream]
close $stream
regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set supply [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($supply, $level);\n"
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $supply]
  set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pattern $model $pg_pin model] != 1} {
    utl::error FLW 20 "$lib_file has no pin $supply"
  }
}
regsub {nom_voltage[^\n]*\n} $model "&$voltage_maps" model
set stream [open $lib_file w]
puts -nonewline $stream $model
close $stream
puts "slice: wrote $lib_file from $source_stage with $cell_library and ${sram_master}_$sram_corner"
