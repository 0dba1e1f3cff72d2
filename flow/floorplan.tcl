set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_name
source_router_hook

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# cell area with scan flops
array set twin $scan_twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[info exists twin([$master getName])]} {
    set master [$db findMaster $twin([$master getName])]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# frozen outline
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach {name value step} [list width $die_width $site_width height $die_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "die $name $value um is not a whole number of $step um steps"
  }
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# keep-out
set keepout_width [expr {ceil($die_width * $keepout_width_share / $site_width) * $site_width}]
set keepout_height [expr {ceil($die_height * $keepout_height_share / $row_height) * $row_height}]
set keepout [list [expr {$die_width - $keepout_width}] 0 $die_width $keepout_height]
create_blockage -region $keepout
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    create_obstruction -region $keepout -layer [$layer getName]
  }
}

proc cut_rows_in_box {box} {
  lassign [lmap value $box {to_dbu $value}] x1 y1 x2 y2
  foreach row [$::block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row_site getWidth]
    set left_sites [expr {($x1 - [$bounds xMin]) / $pitch}]
    set right_start [expr {[$bounds xMin] + int(ceil(double($x2 - [$bounds xMin]) / $pitch)) * $pitch}]
    set right_sites [expr {([$bounds xMax] - $right_start) / $pitch}]
    set y [$bounds yMin]
    set x [$bounds xMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${name}_left $row_site $x $y $orient HORIZONTAL $left_sites $pitch
    }
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${name}_right $row_site $right_start $y $orient HORIZONTAL $right_sites $pitch
    }
  }
}
cut_rows_in_box $keepout

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

# regions
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach {region prefixes} $::region_members {
    foreach prefix $prefixes {
      if {[string first $prefix. $name] == 0 || [string first $prefix/ $name] == 0} {
        return $region
      }
    }
  }
  foreach {region units} $::channel_members {
    foreach unit $units {
      if {[string first $unit. $name] == 0 || [string first $unit/ $name] == 0} {
        return $region
      }
    }
  }
  return ""
}

set centre_left $stack_width
set centre_right [expr {$die_width - $stack_width}]
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set region [unit_of [$inst getName]]
  if {$region ne ""} {
    dict lappend region_cells $region $inst
  }
}

# Cells outside the units (glue, clock gate, reset synchronizer) join the region that most of
# their neighbours are in. Nets of over 30 pins (clocks, resets, enables) are not counted.
set region_of [dict create]
dict for {region insts} $region_cells {
  foreach inst $insts {
    dict set region_of $inst $region
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {[dict exists $region_of $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $region_of $neighbour]} {
          dict incr votes [dict get $region_of $neighbour]
        }
      }
    }
    if {[dict size $votes] > 0} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set region_of $inst $best
      dict lappend region_cells $best $inst
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $region_of $inst] && ![[$inst getMaster] isBlock]} {
    dict set region_of $inst centre
    dict lappend region_cells centre $inst
  }
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

proc cells_in {region} {
  if {[dict exists $::region_cells $region]} {
    return [cells_area [dict get $::region_cells $region]]
  }
  return 0.0
}

# The west band is fixed by the west stack. The east band and the centre share the rest of the core at
# one density: the east band, shortened by the keep-out below the east stack, reaches west over the
# centre, and the centre runs the full height between the stacks and takes the room south of the east
# stack, west of the keep-out.
set band_height_east [expr {$die_height - $east_stack_top}]
set centre_width [expr {$centre_right - $centre_left}]
set extension_width [expr {[lindex $keepout 0] - $centre_right}]
set shared_area [expr {$stack_width * $band_height_east + $centre_width * $die_height + $extension_width * $keepout_height}]
set shared_density [expr {([cells_in east_band] + [cells_in centre]) / $shared_area}]

set overhang [expr {max(0.0, [cells_in east_band] / $shared_density / $band_height_east - $stack_width)}]
set overhang [expr {min($overhang, $centre_width / 2)}]
set overhang [expr {round($overhang / $site_width) * $site_width}]
set east_left [expr {$centre_right - $overhang}]

set region_boxes [dict create]
dict set region_boxes west_band [list [list 0 $west_stack_top $stack_width $die_height]]
dict set region_boxes east_band [list [list $east_left $east_stack_top $die_width $die_height]]
dict set region_boxes centre [list [list $centre_left 0 $east_left $die_height]]
if {$overhang > 0} {
  dict lappend region_boxes centre [list $east_left 0 $centre_right $east_stack_top]
}
dict lappend region_boxes centre [list $centre_right 0 [lindex $keepout 0] $keepout_height]
dict for {region box} $channel_boxes {
  dict set region_boxes $region [list $box]
}

foreach region [dict keys $region_boxes] {
  set db_region [odb::dbRegion_create $block $region]
  foreach box [dict get $region_boxes $region] {
    lassign [lmap value $box {to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $db_region $x1 $y1 $x2 $y2
  }
  $db_region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $db_region $region]
  if {[dict exists $region_cells $region]} {
    foreach inst [dict get $region_cells $region] {
      $group addInst $inst
    }
  }
}

# channel mouths
# each SRAM pair's buses enter the centre through the mouth of its channel, where global routing
# ran out of tracks, so cells in front of every mouth are held to a fifth of the rows.
set mouth_depth 60.0
set mouth_margin 20.0
dict for {region box} $channel_boxes {
  lassign $box x1 y1 x2 y2
  if {$x1 == 0} {
    set mouth [list $x2 [expr {$y1 - $mouth_margin}] [expr {$x2 + $mouth_depth}] [expr {$y2 + $mouth_margin}]]
  } else {
    set mouth [list [expr {$x1 - $mouth_depth}] [expr {$y1 - $mouth_margin}] $x1 [expr {$y2 + $mouth_margin}]]
  }
  create_blockage -region $mouth -max_density 20
}

source $flow_dir/grid.tcl

# reports
proc free_area {boxes} {
  set total 0.0
  foreach box $boxes {
    set total [expr {$total + [box_free_area $box]}]
  }
  return $total
}

proc box_free_area {box} {
  lassign $box x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bounds [$inst getBBox]
    set overlap_x [expr {min($x2, [$bounds xMax] / double($::dbu)) - max($x1, [$bounds xMin] / double($::dbu))}]
    set overlap_y [expr {min($y2, [$bounds yMax] / double($::dbu)) - max($y1, [$bounds yMin] / double($::dbu))}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set area [expr {$area - $overlap_x * $overlap_y}]
    }
  }
  lassign $::keepout kx1 ky1 kx2 ky2
  set overlap_x [expr {min($x2, $kx2) - max($x1, $kx1)}]
  set overlap_y [expr {min($y2, $ky2) - max($y1, $ky1)}]
  if {$overlap_x > 0 && $overlap_y > 0} {
    set area [expr {$area - $overlap_x * $overlap_y}]
  }
  return $area
}

set report [open $stage_dir/floorplan.rpt w]
set die_area [expr {$die_width * $die_height}]
set keepout_area [expr {$keepout_width * $keepout_height}]
set utilization [expr {($cell_area + $macro_area) / ($die_area - $keepout_area)}]
set whole_core [expr {($cell_area + $macro_area) / $die_area}]
puts $report [format "die_width_um %.2f" $die_width]
puts $report [format "die_height_um %.2f" $die_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "keepout_um %.2f %.2f %.2f %.2f" {*}$keepout]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $report [format "utilization_whole_core_pct %.2f" [expr {100 * $whole_core}]]
puts $report "reserved_tracks $reserved_count"
set density_failures 0
foreach region [dict keys $region_boxes] {
  set boxes [dict get $region_boxes $region]
  set cells [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : {}}]
  set area [free_area $boxes]
  set density [expr {[cells_area $cells] / $area}]
  set outline [lmap box $boxes {format "%.2f %.2f %.2f %.2f" {*}$box}]
  puts $report [format "region %s cells %d cell_area_um2 %.1f area_um2 %.1f density_pct %.1f boxes %s" \
    $region [llength $cells] [cells_area $cells] $area [expr {100 * $density}] [join $outline ", "]]
  if {$density >= $max_region_density} {
    incr density_failures
  }
}
source $flow_dir/mouths.tcl
set full_mouths 0
foreach line [mouth_lines] {
  puts $report $line
  if {[dict get [lrange $line 2 end] use_pct] > 100} {
    incr full_mouths
  }
}
close $report
puts [exec cat $stage_dir/floorplan.rpt]
if {$density_failures > 0} {
  error "$density_failures regions start at or above [expr {100 * $max_region_density}]% density"
}
if {$full_mouths > 0} {
  error "$full_mouths channel mouths carry more nets than they have tracks"
}

write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
