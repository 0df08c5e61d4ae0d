# chip_cross's guide and checks one reserved M7 track east of its pins
set cross_x [expr {$cross_x + 4 * $pitch}]
puts "case: chip_cross is expected on the M7 opening at x [expr {$cross_x / double($dbu)}] um"
