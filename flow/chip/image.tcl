# Chip layout picture

source $::env(PROJECT_ROOT)/flow/chip/open.tcl
set stage [expr {[info exists ::env(CHIP_IMAGE_STAGE)] ? $::env(CHIP_IMAGE_STAGE) : "3_place"}]
open_chip $stage

# Draw cells, macros and pads, without the grid's top layers
save_image -resolution 2.0 \
  -display_option {Layers/TopMetal2 false} -display_option {Layers/TopMetal1 false} \
  $build_dir/$stage.png
puts "chip: wrote $build_dir/$stage.png"
