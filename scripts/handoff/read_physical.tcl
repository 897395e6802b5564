# Hand-off abstract and physical netlist read back

set handoff $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set kit_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Stop with a failure
proc fail {message} {
  puts "read_physical: FAIL $message"
  exit 1
}

# Read a file and fail on any warning or error it gives, but the expected ones
proc read_checked {what command {expected {}}} {
  if {[string match read_* [lindex $command 0]] && ![file readable [lindex $command end]]} {
    fail "cannot read [lindex $command end]"
  }
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} result]
  set messages [utl::teeStringEnd]
  if {$status} {
    fail "$what: $result"
  }
  foreach line [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $messages] {
    set known 0
    foreach pattern $expected {
      set known [expr {$known || [regexp $pattern $line]}]
    }
    if {!$known} {
      fail "$what: $line"
    }
  }
}

# Read the slice abstract on the kit's technology alone, for the chip
# The slice's own netlist defines the module of that name instead.
read_checked "technology LEF" [list read_lef $kit_lef_dir/sg13g2_tech.lef]
if {$level eq "chip"} {
  read_checked "slice abstract" [list read_lef $handoff/slice/dbf_slice.lef]
  set master [[ord::get_db] findMaster dbf_slice]
  if {$master eq "NULL" || $master eq ""} {
    fail "the abstract holds no macro dbf_slice"
  }
  puts "read_physical: dbf_slice.lef read on the technology LEF, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [llength [$master getMTerms]] pins"
}

# Read the cells that the level's netlist places
set lefs [list $kit_lef_dir/sg13g2_stdcell.lef $sram_lef_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
if {$level eq "chip"} {
  lappend lefs $kit_lef_dir/sg13g2_io.lef $kit_lef_dir/bondpad_70x70.lef \
    $sram_lef_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $sram_lef_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
}
foreach lef $lefs {
  read_checked "cell LEF" [list read_lef $lef]
}

# Link the netlist with every cell and supply pin
# No Liberty is read here, so no cell has a timing view.
set top [expr {$level eq "chip" ? "dbf_chip" : "dbf_slice"}]
set netlist $handoff/$level/${top}_physical.v
read_checked "physical netlist" [list read_verilog $netlist]
read_checked "link" [list link_design $top] {{ORD-2011\] LEF master \S+ has no liberty cell}}
set block [ord::get_db_block]
set count [llength [$block getInsts]]
set stream [open $handoff/$level/${top}.count]
set expected [string trim [read $stream]]
close $stream
if {$count != $expected} {
  fail "$netlist places $count instances, the database $expected"
}
puts "read_physical: $netlist linked, $count instances as in the database"
