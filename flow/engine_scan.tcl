set build $::env(QCE_BUILD)
set stage_input $build/floorplan.odb
source $::env(QCE_ROOT)/flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage and
# keeps its name. SE joins scan_en now, SI waits for the stitching.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} $name {SDFH\1} twin]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
      dict incr others $name
    }
    continue
  }
  set instance_name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] ${instance_name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $instance_name
  incr swapped
}
puts "scan: $swapped flops swapped"
dict for {name count} $others {
  puts "scan: $count $name left without a scan twin"
}

write_db $build/scan.odb
