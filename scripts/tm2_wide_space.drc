# TopMetal2 space beside wide lines on a GDS (the kit's rule TM2.bR)
#
# TM2.bR asks TM2_bR um between TopMetal2 lines where at least one of them is
# wider than TM2_bR_w um and they run side by side over more than TM2_bR_cr
# um; the values are read from the kit's rule table. The kit's deck writes
# this rule as a separation between TopMetal2 and its own wide part, which
# KLayout 0.30 reports as no marker where two such lines stand closer. Here
# the space is measured on TopMetal2 itself, over the projection limit, and
# kept where either line of the pair is wide.
#
# Run: klayout -b -r tm2_wide_space.drc -rd input=GDS -rd topcell=TOP
#      -rd report=LYRDB -rd rules=JSON
require 'json'

rules = JSON.parse(File.read($rules))['drc_rules']
space = rules.fetch('TM2_bR').to_f
half_width = rules.fetch('TM2_bR_w').to_f / 2
run = rules.fetch('TM2_bR_cr').to_f

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-half_width.um).sized(half_width.um)
pairs = topmetal2.space(space.um, projection_limits((run + 0.001).um, nil))
markers = pairs.polygons.interacting(wide)
puts "tm2_wide_space: #{topmetal2.count} TopMetal2 polygons, #{wide.count} wide, #{pairs.count} close pairs over the run, #{markers.count} markers"
markers.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{2 * half_width} um, over a run of more than #{run} um, is #{space} um")
