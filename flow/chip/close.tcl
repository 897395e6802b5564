# Chip closing repair on the routed wires, in functional and then shift mode
# The hold and antenna stages after the trim stage change wires and loads on
# paths that the earlier stages left with little margin. In run
# chip-route-18, with the antenna stage's diodes in, setup into beam 0's
# steer_x[15] went from +0.011 ns at slow on the trim stage's extraction to
# -0.001 ns, and the sign-off found three pins over the slew limit at slow
# (2.529 against 2.507 ns, a tap aligner register's D and the diode on its
# net), a read data register's Q at 301.2 fF against 300 in shift mode, and
# shift-mode hold -0.055 ns at slow into delay line 3's A_ADDR[0]. This stage
# reads the routing repair stage's extraction. In each mode it makes stronger
# the drivers of pins over the slew or capacitance limit, or within 3% of the
# cells' slew limit; in functional mode it resizes cells or swaps pins on
# paths that miss setup at slow (no new buffer and no clone); in both it
# repairs hold. It routes the changed nets and gives any gate that they break
# a diode, then starts itself again with CHIP_CLOSE_MODE set to shift.

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
if {[info exists ::env(CHIP_EXTRACT)]} {
  open_chip $::env(CHIP_EXTRACT)
  extract_corners $::env(CHIP_EXTRACT)
  exit
}
source $::env(PROJECT_ROOT)/flow/chip/routing.tcl
source $::env(PROJECT_ROOT)/flow/chip/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/chip/detours.tcl

# Margin of the setup sizing
# On run chip-route-17 the flow's extraction and the sign-off's gave the same
# worst setup slack (-0.094 ns).
set close_margin 0.02

# Slew and load that mark a data pin as near the cells' limits
# The cells allow 2.507 ns of slew at slow, the smallest scan flop's Q 300 fF;
# run chip-route-18's sign-off read 2.529 ns and 301.2 fF where the flow's
# extraction read 0.300 pF.
set slew_mark 2.43
set cap_mark 0.291

# Extract a stage's wires in a session of its own
proc extract_stage {stage} {
  global build_dir
  set ::env(CHIP_EXTRACT) $stage
  exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/extract_$stage.log \
    $::env(PROJECT_ROOT)/flow/chip/close.tcl >@ stdout 2>@ stderr
  unset ::env(CHIP_EXTRACT)
}

# Make stronger the drivers of the data pins over a slew or capacitance limit
# Each driver takes the next drive strength of its cell that the kit has;
# a driver whose cell has no stronger one (the kit's nand4, a221oi and o21ai
# come in one strength) gets a buf_4 beside its output pin for its loads.
proc strengthen_limit_drivers {label} {
  global cap_mark
  set block [ord::get_db_block]
  set drivers [dict create]

  # Register outputs near the Q limit of the kit's smallest scan flop
  # A design-wide limit marks every driver's pin above it, whatever its own
  # limit, so only the outputs of sg13g2_sdfrbpq_1, whose Q allows 300 fF,
  # are taken from it. The limit is lifted again afterwards.
  set_max_capacitance $cap_mark [current_design]
  foreach name [limit_violators max_capacitance] {
    set pin [flat_pin $name]
    if {$pin ne "" && [get_property $pin lib_pin_name] eq "Q" &&
        [get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_sdfrbpq_1"} {
      dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_nets -of_objects $pin]
    }
  }
  set_max_capacitance 1000 [current_design]
  foreach check {max_slew max_capacitance} {
    foreach name [limit_violators $check] {
      set pin [flat_pin $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL"} {
        continue
      }
      set driver [$db_net getFirstOutput]
      if {[$db_net getSigType] ne "CLOCK" && $driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
        dict set drivers [[$driver getInst] getName] $net
      }
    }
  }
  set resized {}
  set buffered {}
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set done 0
    if {[regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
      foreach stronger {2 4 8 16} {
        set master [[ord::get_db] findMaster ${base}_$stronger]
        if {$stronger > $drive && $master ne "NULL"} {
          $inst swapMaster $master
          lappend resized "$name ${base}_$stronger"
          set done 1
          break
        }
      }
    }
    if {!$done} {
      set net [dict get $drivers $name]
      set iterm [[sta::sta_to_db_net $net] getFirstOutput]
      set location [lmap value [pin_place $iterm] {ord::dbu_to_microns $value}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location $location -buffer_name ${label}_limit
      lappend buffered $name
    }
  }
  puts "chip: $label, [dict size $drivers] drivers at a slew or capacitance limit, [llength $resized] made stronger\
    ([join $resized {, }]), [llength $buffered] buffered ([join $buffered {, }])"
}

if {[info exists ::env(CHIP_CLOSE_MODE)]} {
  set mode shift
  set source 5_6_close_func
} else {
  set mode func
  set source 5_5_route_fix
  extract_stage $source
}
open_chip $source {slow fast}
read_chip_constraints [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_chip_routing
set_propagated_clock [all_clocks]
read_corner_spefs $source
if {$mode eq "func"} {
  # The output lanes are timed apart, as in the repair stage
  set_false_path -to [get_ports {tx_data* tx_frame*}]
  set_false_path -hold -to [get_clocks {tx_clk0_lane tx_clk1_lane}]
}
report_stage_timing close_${mode}_before

keep_routes_off_memories
start_routed_repair
set_max_transition -data_path $slew_mark [all_clocks]
strengthen_limit_drivers close_$mode
if {$mode eq "func" && [sta::worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin $close_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -max_passes 50
}
keep_lane_nets
repair_timing -hold -hold_margin $hold_margin
end_routed_repair close_$mode
reroute_detours close_$mode
route_in_detail close_$mode 3 $route_end_iter

if {$mode eq "func"} {
  save_routed_chip 5_6_close_func
  extract_stage 5_6_close_func
  set ::env(CHIP_CLOSE_MODE) shift
  exec openroad -no_init -exit -threads [ord::thread_count] -log $build_dir/logs/close_shift.log \
    $::env(PROJECT_ROOT)/flow/chip/close.tcl >@ stdout 2>@ stderr
} else {
  save_routed_chip 5_6_close
  extract_stage 5_6_close
  read_corner_spefs 5_6_close
  report_stage_timing close_shift_routed
}
