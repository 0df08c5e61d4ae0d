# Run as: sta -no_init -exit scripts/hier_flat_paths.tcl, from the project's
# root, with QCE_VIEW (hier or flat), QCE_CORNER (slow or fast) and
# QCE_SIGNOFF (the folder of both sign-off runs). It prints the worst slack
# through each listed engine port, so that the top's timing by the engine's
# views can be set beside flat timing of both netlists.
set view $::env(QCE_VIEW)
set corner $::env(QCE_CORNER)
set signoff $::env(QCE_SIGNOFF)
set kit_corner [dict get {slow SS fast FF} $corner]
set check [dict get {slow max fast min} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY
catch {sta::suppress_msg_id 1212}
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
if {$view eq "flat"} {
  read_verilog $signoff/qce_engine/layout/final.v
} else {
  read_liberty build/qce_engine/qce_engine_$corner.lib
}
read_verilog $signoff/qce_top/layout/final.v
link_design qce_top
read_spef $signoff/qce_top/parasitics/$kit_corner.spef
if {$view eq "flat"} {
  foreach engine [get_cells -filter "ref_name == qce_engine" *] {
    read_spef -path [get_full_name $engine] $signoff/qce_engine/parasitics/$kit_corner.spef
  }
}

# CONSTRAINTS
set ::env(QCE_MODE) func
set ::clock_tree_built 1
read_sdc flow/qce_top.sdc
set_propagated_clock [all_clocks]

# PORT PATHS
# Outputs of the engine end in the top's registers, and inputs end at the
# engine's port registers (flat) or at the view's check on the pin (hier).
set ports {u_engine0/res_valid u_engine0/res_data[17] u_engine7/res_valid u_engine3/smp_data[64]
           u_engine0/ev0_data[5] u_engine7/ev1_valid u_engine5/msk_data[3] u_engine2/res_grant}
foreach port $ports {
  set paths [find_timing_paths -through [get_pins $port] -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    puts "PATH $view $corner $port none"
    continue
  }
  set path [lindex $paths 0]
  puts [format "PATH %s %s %-24s slack %7.1f ps from %s to %s" $view $corner $port \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
