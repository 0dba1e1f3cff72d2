source flow/settings.tcl
set corner $::env(TIMING_CORNER)
set label $::env(TIMING_LABEL)
set mode $::env(TIMING_MODE)

# one corner a session, so that no corner's delays reach another's figures
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(TIMING_DIR)/$design_name.odb
read_spef $::env(TIMING_DIR)/[dict get $corner_spefs $corner]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# endpoints as register:data, register/pin or port; a pin that this layout lacks is reported absent
set out [open $::env(TIMING_OUT) w]
foreach point [split [string trim [read [open $::env(TIMING_POINTS)]]] \n] {
  set endpoint [regsub {:data$} $point {/D}]
  set target [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {![llength $target]} {
    set target [get_ports -quiet $endpoint]
  }
  if {![llength $target]} {
    puts $out "$label $mode $corner $endpoint absent"
    continue
  }
  set figures {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $target -path_delay $delay] 0]
    lappend figures [expr {$path eq "" ? "unconstrained" : [format %.3f [get_property $path slack]]}]
  }
  puts $out [format "%s %s %s %s setup %s hold %s" $label $mode $corner $endpoint {*}$figures]
}
close $out
