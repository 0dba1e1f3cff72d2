# Global routing capacity in a box: the supply shapes, obstructions and instances that lie in it, then a
# global route without congestion rounds at the given layer adjustments, whose report names each gcell
# where usage exceeds capacity. Giving one vertical layer an adjustment of 1 reads the other alone.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/routing.tcl
read_db $::env(CAPACITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(CAPACITY_BOX) {expr {round($value * $dbu)}}] box_x1 box_y1 box_x2 box_y2
set strip_layers [expr {[info exists ::env(CAPACITY_STRIP)] ? $::env(CAPACITY_STRIP) : ""}]
set adjustments [expr {[info exists ::env(CAPACITY_ADJUSTMENTS)] ? $::env(CAPACITY_ADJUSTMENTS) : $route_layer_adjustments}]

proc in_box {x1 y1 x2 y2} {
  expr {$x2 > $::box_x1 && $x1 < $::box_x2 && $y2 > $::box_y1 && $y1 < $::box_y2}
}

proc microns {values} {
  lmap value $values {format %.3f [expr {$value / double($::dbu)}]}
}

# supply shapes, and with CAPACITY_STRIP those that reach its layers are taken out
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set kind via:[$via getName]
        set shapes [lmap box [$sbox getViaBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      } else {
        set kind wire
        set shapes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      set inside 0
      set on_strip_layer 0
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {[in_box $x1 $y1 $x2 $y2]} {
          set inside 1
          puts "shape $net_name $kind $layer [microns [list $x1 $y1 $x2 $y2]]"
          if {$layer in $strip_layers} {
            set on_strip_layer 1
          }
        }
      }
      if {$inside && $on_strip_layer} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "supply shapes removed: $removed"

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[in_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    set layer [$box getTechLayer]
    puts "obstruction [expr {$layer eq "NULL" ? "none" : [$layer getName]}] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    puts "instance [$inst getName] [[$inst getMaster] getName]"
  }
}

apply_routing_layers $adjustments
file delete $::env(CAPACITY_REPORT)
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file $::env(CAPACITY_REPORT)
if {![file exists $::env(CAPACITY_REPORT)]} {
  error "no gcell over capacity, so the report gives no capacity; raise an adjustment"
}
