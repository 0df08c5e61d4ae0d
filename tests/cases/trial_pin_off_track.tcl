# chip_cross's north pin one M7 pitch east of its reserved track
set moved [expr {[lindex [dict get $chip_pins chip_cross_north] 2] + $pitch}]
dict set chip_pins chip_cross_north [lreplace [dict get $chip_pins chip_cross_north] 2 2 $moved]
puts "case: chip_cross_north moved to x [expr {$moved / double($dbu)}] um"
