# The pins are frozen at the released abstract, so that the block drops into the chip's place and the chip's
# routes still reach it. Pin placement from the netlist's connections reordered every edge once the netlist
# changed, so each pin is placed with the released layer and shape instead. The rules they were first placed
# by stand in the specification (bins in on the west edge above the west stack, out on the east edge above
# the east stack, the rest on the north edge over the centre, clk between two TopMetal1 straps).
set released_pins [dict create]
set pin_name ""
set in_port 0
foreach line [split [read [open $::env(PIN_REFERENCE)/$design_name.lef]] \n] {
  if {[regexp {^\s*PIN (\S+)\s*$} $line -> name]} {
    set pin_name $name
  } elseif {$pin_name ne "" && [regexp {^\s*USE (POWER|GROUND) ;} $line]} {
    set pin_name ""
  } elseif {$pin_name ne "" && [regexp {^\s*PORT\s*$} $line]} {
    set in_port 1
  } elseif {$in_port && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set pin_layer $layer
  } elseif {$in_port && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    if {![dict exists $released_pins $pin_name]} {
      dict set released_pins $pin_name [list $pin_layer $x1 $y1 $x2 $y2]
    }
  } elseif {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin_name} {
    set pin_name ""
    set in_port 0
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $released_pins $name]} {
    lappend unplaced $name
    continue
  }
  lassign [dict get $released_pins $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
    -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  dict unset released_pins $name
}
foreach name [dict keys $released_pins] {
  lappend unplaced "$name (released, not in the netlist)"
}
if {[llength $unplaced]} {
  error "ports and released pins differ: [join [lrange $unplaced 0 9] {, }]"
}
