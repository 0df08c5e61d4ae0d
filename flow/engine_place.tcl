set build $::env(QCE_BUILD)
set stage_input $build/grid.odb
source $::env(QCE_ROOT)/flow/load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
source $::env(QCE_ROOT)/flow/rules/clock_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# GLOBAL PLACEMENT
global_placement -density 0.60 -pad_left 1 -pad_right 1

# TIE CELLS
# Synthesis leaves a single TIELO for all constant outputs, and its net ran
# the length of the engine to 137 port buffers (0.568 ns of slew at their
# inputs, signoff-engine-3). Each load now takes a tie cell of its own
# beside it.
foreach cell {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} port {L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# REPAIR
# Only slew, capacitance and wire length here. Setup repair waits for the
# tree, since it took minutes and moved the worst paths little at this stage.
estimate_parasitics -placement
repair_design

# OUTPUT DRIVERS
# An output port drives the top's wire to its first repeater, 12 to 20 fF in
# release-1's top, where an INVx1 at the pin gave 0.19 ns of slew and the
# slowest arcs of the engine's view. Inverters and buffers that drive a port
# are raised to INVx3 and BUFx4f of their own threshold voltage.
set resized 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]
        && [regexp {^(INV|BUF)x[123]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} {
      replace_cell [$inst getName] [dict get {INV INVx3 BUF BUFx4f} $kind]_ASAP7_75t_$vt
      incr resized
    }
  }
}
puts "place: $resized output drivers resized"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# New buffers and resized cells join the supplies.
global_connect

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_wns > $build/placed_timing.txt
report_tns >> $build/placed_timing.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/placed_timing.txt
report_design_area
report_wns
report_tns

write_db $build/placed.odb

# PICTURE
save_image -width 640 $build/placed.png
