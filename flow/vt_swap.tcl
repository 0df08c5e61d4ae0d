read_db $::env(QCE_SWAP_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# SWAPS
# Each line of the list names a cell and its new master. The cells' nets
# must keep their wires.
set file [open $::env(QCE_SWAP_LIST)]
set swaps [split [string trim [read $file]] \n]
close $file
foreach line $swaps {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap: no cell $name or master $master_name"
  }
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "swap: net [$net getName] of $name lost its wire"
    }
  }
}
puts "swap: [llength $swaps] cells swapped, their nets keep their wires"
write_db $::env(QCE_SWAP_OUTPUT)
