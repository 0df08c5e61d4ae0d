# The earliest and latest clock tree path of an engine view's clk pin, in ps.
proc engine_view_paths {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path on the engine's clk pin in $view"
    }
    dict set paths $kind $value
  }
  return $paths
}
