# Placed database with a moved pin or macro and a broken scan chain

read_db $::env(NEGATIVE_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move a pin to the east edge of the die at its own height
if {[info exists ::env(NEGATIVE_PIN)]} {
  set bterm [$block findBTerm $::env(NEGATIVE_PIN)]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set depth [$box getDX]
  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] $y0 [$die xMax] $y1
  $bpin setPlacementStatus FIRM
  puts "negative: pin $::env(NEGATIVE_PIN) moved to the east edge"
}

# Move a macro east, keeping it fixed
if {[info exists ::env(NEGATIVE_MACRO)]} {
  set inst [$block findInst $::env(NEGATIVE_MACRO)]
  lassign [$inst getLocation] x y
  set offset [ord::microns_to_dbu $::env(NEGATIVE_OFFSET)]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus FIRM
  puts "negative: $::env(NEGATIVE_MACRO) moved $::env(NEGATIVE_OFFSET) um east"
}

# Put a buffer between a lane input cell and one of its capture flops
if {[info exists ::env(NEGATIVE_LANE)]} {
  set lane_net [[$block findBTerm $::env(NEGATIVE_LANE)] getNet]
  set input [[lindex [$lane_net getITerms] 0] getInst]
  set data_net [[$input findITerm X] getNet]
  set capture ""
  foreach iterm [$data_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set capture $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] negative_lane_buffer]
  $buffer setLocation {*}[$input getLocation]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block negative_lane_buffered]
  $capture disconnect
  $capture connect $buffered
  [$buffer findITerm A] connect $data_net
  [$buffer findITerm X] connect $buffered
  puts "negative: buffer between the input cell of $::env(NEGATIVE_LANE) and [[$capture getInst] getName]"
}

# Feed one flop of a chain its own output as scan data
# Its functional data can be the chain's own link, where the chain follows a
# shift register, so that would break nothing.
# The flow's list gives the chain's flops in order, named as in the database.
set chain_file [open $::env(NEGATIVE_CHAINS)]
set members {}
foreach line [split [read $chain_file] "\n"] {
  if {[llength $line] == 2 && [lindex $line 0] == $::env(NEGATIVE_CHAIN)} {
    lappend members [lindex [split $line] 1]
  }
}
close $chain_file
set name [lindex $members $::env(NEGATIVE_LINK)]
set inst [$block findInst $name]
if {$name eq "" || $inst eq "NULL"} {
  error "no flop $::env(NEGATIVE_LINK) of chain $::env(NEGATIVE_CHAIN) in $::env(NEGATIVE_CHAINS)"
}
set scan_data [$inst findITerm SCD]
set output_net [[$inst findITerm Q] getNet]
$scan_data disconnect
$scan_data connect $output_net
puts "negative: $name of chain $::env(NEGATIVE_CHAIN) takes SCD from its own output [$output_net getName]"

write_db $::env(NEGATIVE_TARGET)
puts "negative: wrote $::env(NEGATIVE_TARGET)"
