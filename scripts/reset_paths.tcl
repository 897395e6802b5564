# Chip netlist for the reset path trace

yosys -import
set rtl_dir $::env(RESET_PATHS_RTL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the kit cells as black boxes
set macro_libs [list $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend macro_libs $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
read_liberty -overwrite -setattr liberty_cell -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$macro_libs

# Read the RTL as the chip's synthesis does
# The pads and memories keep their Liberty view over the pad models in the
# sources, and the slice stays a black box.
set arguments [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top dbf_chip --no-implicit-memories]
foreach group {common slice control spine chip} {
  set files [lsort [glob -nocomplain $rtl_dir/$group/*.sv]]
  if {[llength $files] == 0} {
    error "reset_paths: no sources in $rtl_dir/$group"
  }
  lappend arguments {*}$files
}
lappend arguments $kit/sg13g2_io/verilog/sg13g2_io.v --blackboxed-module dbf_slice
foreach lib $macro_libs {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  foreach {match cell} [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    lappend arguments --blackboxed-module $cell
  }
}
read_slang {*}$arguments
hierarchy -check -top dbf_chip
yosys proc
flatten
delete t:\$scopeinfo

# Hold test_mode and scan_en low behind their pads
# The tie keeps the net's other connections, since without -nounset it would
# cut the loads inside the spine off and leave them undriven.
foreach pin {test_mode scan_en} {
  select -assert-count 1 dbf_chip/c:pad_$pin
  select -assert-count 1 dbf_chip/w:${pin}_core
  delete dbf_chip/c:pad_$pin
  connect -nounset -set ${pin}_core 1'b0
}

# Map to single-bit gates and flops, with the constants propagated
opt
techmap
opt -fast

# Stop on any used net without a driver, such as a tie that missed its loads
check -assert
stat
write_json $::env(RESET_PATHS_JSON)
