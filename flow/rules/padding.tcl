# Cells with five or more signal pins get one site of padding on each side.
# The list comes from the Liberty cells of this session that have a master in
# the database, so it follows the installed kit. Tap, fill and macro masters
# are not standard logic and are left out.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCoreAutoPlaceable]} continue
    set cell [get_lib_cells -quiet */[$master getName]]
    if {![llength $cell]} continue
    set signal_pins 0
    foreach pin [get_lib_pins -of_objects [lindex $cell 0]] {
      if {[get_property $pin direction] in {input output}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: [llength $padded] masters with five or more signal pins"
