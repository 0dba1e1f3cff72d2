set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir

open_repair_stage $stage_dir $build_dir/place/$design_name.odb 0

proc middle_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# clock gate copies
# one clock gate feeds the lanes, the register file, fetch and write-back, so its own tree would span the
# die and set the latency that every other branch waits for. The gated registers of each region are
# split into tiles of 400 um, every tile with 16 or more of them gets a copy of the gate at their
# middle, and the trunk carries the free clock to every copy.
set clock_gate_cell sg13g2_slgcp_1
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_tile [expr {round(400.0 * [$block getDbUnitsPerMicron])}]
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set regions [lsort -unique [lmap load [$gated_net getITerms] {
    expr {[$load isInputSignal] && [[$load getInst] getGroup] ne "NULL" ? [[[$load getInst] getGroup] getName] : [continue]}
  }]]
  if {[llength $regions] == 1 && [string match *_channel_* [lindex $regions 0]]} {
    continue
  }
  set by_tile [dict create]
  set tile_group [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL"} {
      dict lappend by_tile "" $iterm
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set tile [format "%s_%d_%d" [$group getName] [expr {$x / $gate_tile}] [expr {$y / $gate_tile}]]
    dict lappend by_tile $tile $iterm
    dict set tile_group $tile $group
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {name loads} $by_tile {list $name [llength $loads]}]]] 0]

  # registers of thin tiles and of no region join the nearest tile that gets a gate, so that no
  # gate's own tree spans the die
  set kept_middles [dict create]
  dict for {tile loads} $by_tile {
    if {$tile ne "" && ([llength $loads] >= 16 || $tile eq $largest)} {
      dict set kept_middles $tile [middle_of [concat {*}[lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]]]
    }
  }
  dict for {tile loads} $by_tile {
    if {[dict exists $kept_middles $tile]} {
      continue
    }
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      dict for {kept middle} $kept_middles {
        set distance [expr {abs([lindex $middle 0] - $x) + abs([lindex $middle 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $kept
          set nearest_distance $distance
        }
      }
      dict lappend by_tile $nearest $iterm
    }
    dict unset by_tile $tile
  }
  dict for {tile loads} $by_tile {
    if {$tile eq $largest || $tile eq "" || [llength $loads] < 16} {
      continue
    }
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_$tile]
    set copy_net [odb::dbNet_create $block [$gated_net getName]_$tile]
    $copy_net setSigType CLOCK
    foreach pin {GATE CLK SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $copy setPlacementStatus PLACED
    [dict get $tile_group $tile] addInst $copy
  }

  # the gate itself moves to the middle of the registers it kept
  set sum_x 0
  set sum_y 0
  set kept 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr kept
    }
  }
  if {$kept > 0} {
    $gate setLocation [expr {$sum_x / $kept}] [expr {$sum_y / $kept}]
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] removeInst $gate
    }
  }
}

# clock trunk
# The tree builder, given the whole clock, strung up to 17 buffers on one branch to balance branches
# that detour round the SRAMs. The trunk is therefore drawn here: a spine of buf_16 down the centre
# from the clock pin with a node every 300 um, and from each node a rib to every tap at that height, with a buffer every
# 400 um. Each group of sinks (one SRAM channel, or one 400 um tile of a band or of the centre) hangs
# on a tap of its own at its middle, and the tree builder makes only the trees below the taps.
set die [$block getDieArea]
set root_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set pad_master [[ord::get_db] findMaster $pad_master_name]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [$clock_pin_box xCenter]
set edge_inset [expr {round(20.0 * $dbu)}]
set trunk_step [expr {round(400.0 * $dbu)}]
set spine_step [expr {round(300.0 * $dbu)}]
set tile_size [expr {round(400.0 * $dbu)}]
set smallest_group 8

# sink groups
# SRAM clock pins stay out of the groups. The tree builder would pad every branch to match a macro
# leaf, so each pin joins the delay chain in front of its channel's tap once the trees are built.
# A clock gate whose registers all stand in one channel (a wrapper's test or read capture gate) hangs on that
# channel's head net, ahead of its tap's two offset cells, and is balanced as a branch of its own, so that the
# channel's gates take no ribs of their own from the spine.
# The core's clock gate and its copies are taps of their own. Every other gate holds one register group
# and hangs on the rib end of the nearest tap, beside that tap, so that it takes no rib and its registers
# stand behind one gate stage like the core's.
set macro_pins {}
set gate_pins {}
set group_gates {}
set channel_gates [dict create]
set groups [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
    continue
  }
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set regions [lsort -unique [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      expr {[$load isInputSignal] && [[$load getInst] getGroup] ne "NULL" ? [[[$load getInst] getGroup] getName] : [continue]}
    }]]
    if {[llength $regions] == 1 && [string match *_channel_* [lindex $regions 0]]} {
      dict lappend channel_gates [lindex $regions 0] $iterm
    } elseif {[string match u_clock_gate.* [$inst getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend group_gates $iterm
    }
    continue
  }
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "none" : [$group getName]}]
  lassign [$iterm getAvgXY] found x y
  if {[string match *_channel_* $region]} {
    set key $region
  } else {
    set key [format "%s_%d_%d" $region [expr {$x / $tile_size}] [expr {$y / $tile_size}]]
  }
  dict lappend groups $key [list $iterm $x $y]
}

# small groups join the nearest group of their region, else the nearest of any
proc group_middle {members} {
  return [middle_of [concat {*}[lmap member $members {lrange $member 1 2}]]]
}
set merged 1
while {$merged} {
  set merged 0
  dict for {key members} $groups {
    if {[llength $members] >= $smallest_group || [dict size $groups] == 1} {
      continue
    }
    lassign [group_middle $members] x y
    set region [lindex [split $key _] 0]
    set best ""
    dict for {other other_members} $groups {
      if {$other eq $key} {
        continue
      }
      lassign [group_middle $other_members] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {[lindex [split $other _] 0] ne $region} {
        set distance [expr {$distance + 1e9}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    dict set groups $best [concat [dict get $groups $best] $members]
    dict unset groups $key
    set merged 1
    break
  }
}

# spine
# root at the pin, then a node every 300 um down to the lowest tap, so that the nodes have room
# under the fanout limit for every tap
set tap_places [dict create]
dict for {key members} $groups {
  dict set tap_places $key [group_middle $members]
}
foreach iterm $gate_pins {
  lassign [$iterm getAvgXY] found x y
  dict set tap_places [[$iterm getInst] getName] [list $x $y]
}

# register group gates by tap
# each group gate hangs on the rib end of the nearest tap outside the channels, seven at most to a tap, so that
# the rib end stays under the fanout limit. A gate that finds no such tap takes a rib of its own.
set hung_gates [dict create]
foreach iterm $group_gates {
  lassign [$iterm getAvgXY] found gate_x gate_y
  set best ""
  dict for {key place} $tap_places {
    if {[string match *_channel_* $key] || ([dict exists $hung_gates $key] && [llength [dict get $hung_gates $key]] >= 7)} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $gate_x) + abs([lindex $place 1] - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    dict set tap_places [[$iterm getInst] getName] [list $gate_x $gate_y]
  } else {
    dict lappend hung_gates $best $iterm
  }
}
puts "register group gates: [llength $group_gates], on [dict size $hung_gates] taps"

set lowest [tcl::mathfunc::min {*}[lmap place [dict values $tap_places] {lindex $place 1}]]
set spine_nodes {}
set spine_input $root_net
set node_y [expr {[$die yMax] - $edge_inset}]
set index 0
while {1} {
  set node [add_buffer $trunk_master clock_spine_$index $spine_input $trunk_x $node_y]
  lassign [[$node findITerm A] getAvgXY] found pin_x pin_y
  $node setLocation [expr {2 * $trunk_x - $pin_x}] $node_y
  lappend spine_nodes $node
  set spine_input [[$node findITerm X] getNet]
  if {$node_y - $spine_step / 2 < $lowest} {
    break
  }
  set node_y [expr {max($node_y - $spine_step, [$die yMin] + $edge_inset)}]
  incr index
}

# ribs and taps
# a rib leaves its node along the spine to the tap's height, then runs across to the tap.
# a clock gate copy is a tap of its own, so that gated registers wait for one tree, not two.
set taps [dict create]
set tap_index 0
dict for {key place} $tap_places {
  lassign $place tap_x tap_y
  set node ""
  foreach candidate $spine_nodes {
    set distance [expr {abs([lindex [$candidate getLocation] 1] - $tap_y)}]
    set loads [expr {[llength [[[$candidate findITerm X] getNet] getITerms]] - 1}]
    if {$loads < 8 && ($node eq "" || $distance < $node_distance)} {
      set node $candidate
      set node_distance $distance
    }
  }
  if {$node eq ""} {
    error "no spine node has room under the fanout limit for the tap of $key"
  }
  set net [[$node findITerm X] getNet]
  set node_y [lindex [$node getLocation] 1]
  set length [expr {abs($tap_y - $node_y) + abs($tap_x - $trunk_x)}]
  set rib_count [expr {int(($length - 1) / $trunk_step)}]
  if {[dict exists $hung_gates $key]} {
    set rib_count [expr {max($rib_count, 1)}]
  }
  for {set step 1} {$step <= $rib_count} {incr step} {
    set along [expr {$step * $length / ($rib_count + 1)}]
    set rise [expr {min($along, abs($tap_y - $node_y))}]
    set x [expr {$trunk_x + ($tap_x > $trunk_x ? 1 : -1) * ($along - $rise)}]
    set y [expr {$node_y + ($tap_y > $node_y ? 1 : -1) * $rise}]
    set rib [add_buffer $trunk_master clock_rib_${tap_index}_$step $net $x $y]
    set net [[$rib findITerm X] getNet]
  }
  if {[dict exists $groups $key]} {
    set tap [add_buffer $trunk_master clock_tap_$tap_index $net $tap_x $tap_y]
    foreach member [dict get $groups $key] {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect [[$tap findITerm X] getNet]
    }
    dict set taps $key [list $tap A X]
  } else {
    set gate [$block findInst $key]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    dict set taps $key [list $gate CLK GCLK]
  }
  incr tap_index
}

# register group gates on the rib ends
dict for {key iterms} $hung_gates {
  lassign [dict get $taps $key] tap input output
  set rib_end [[$tap findITerm $input] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $rib_end
  }
}

# each SRAM clock pin belongs to the tap of the channel it faces
set macro_taps [dict create]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  dict for {key entry} $taps {
    lassign $entry tap input output
    lassign [$tap getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[string match *_channel_* $key] && ($best eq "" || $distance < $best_distance)} {
      set best [[$tap findITerm $output] getNet]
      set best_distance $distance
    }
  }
  $iterm disconnect
  dict set macro_taps [[$iterm getInst] getName] [list [[$iterm getMTerm] getName] $best]
}

# fanout of the trunk
set trunk_cells [lmap inst [$block getInsts] {
  expr {[string match clock_spine_* [$inst getName]] || [string match clock_rib_* [$inst getName]] ? $inst : [continue]}
}]
set tap_cells [lmap entry [dict values $taps] {lindex $entry 0}]
foreach inst $trunk_cells {
  set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  if {$loads > 8} {
    error "trunk cell [$inst getName] drives $loads pins, over the fanout limit of 8"
  }
}
foreach inst [concat $trunk_cells $tap_cells] {
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
}
join_regions
detailed_placement
set_dont_touch [get_cells [lmap inst [concat $trunk_cells $tap_cells] {$inst getName}]]

# wider spine
# the spine runs in the centre, where Metal4 is half empty, so it takes double width and spacing.
# the ribs keep the default rule, because they cross the SRAMs' Metal5.
create_ndr -name clock_spine -spacing [list $clock_bottom_layer 0.42 $clock_top_layer 0.42] \
  -width [list $clock_bottom_layer 0.4 $clock_top_layer 0.4]
foreach node $spine_nodes {
  assign_ndr -ndr clock_spine -net [[[$node findITerm X] getNet] getName]
}
assign_ndr -ndr clock_spine -net [$root_net getName]

# trees below the taps
# Liberty allows a fanout of 8, which binds the tree as well, so leaf clusters stay at 8.
# estimates take the trunk's own layer, since the platform's clock wire is four times as resistive.
set leaf_nets [lmap entry [dict values $taps] {[[[lindex $entry 0] findITerm [lindex $entry 2]] getNet] getName}]
foreach iterm [concat {*}[dict values $channel_gates] $group_gates] {
  lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
lappend leaf_nets [[[$block findBTerm hclk] getNet] getName]
set_wire_rc -clock -layer $clock_bottom_layer
set cts_args [list -sink_clustering_size 8 -distance_between_buffers 300 -apply_ndr none \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -clk_nets $leaf_nets]
if {[info exists cts_tool_args]} {
  lappend cts_args {*}$cts_tool_args
}
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]

# root buffer of hclk at its pin
# the port's own driver is a small buffer, so the first tree cell stands right inside the pin.
set bterm [$block findBTerm hclk]
set loads [[$bterm getNet] getITerms]
if {[llength $loads] == 1} {
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set root [[lindex $loads 0] getInst]
  $root setLocation [$pin_box xCenter] [expr {min(max([$pin_box yCenter], [$die yMin] + $edge_inset), [$die yMax] - $edge_inset)}]
  if {[$root getGroup] ne "NULL"} {
    [$root getGroup] removeInst $root
  }
}

# port budgets follow the tree
read_flow_constraints 1
estimate_parasitics -placement

# smaller tree buffers on early branches
# The tree builder takes buf_16 for most levels of the small trees below register group gates, where a
# buf_8 holds the slew well inside its limit. On every branch that runs well ahead of the latest one, each
# tree buffer that drives 8 pins or fewer becomes a buf_8, and goes back where its output slew passes
# the limit below. The latest branches keep theirs, so that insertion does not grow.
set small_tree_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set large_tree_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set tree_slew_limit 0.15
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $buffers
}
set arrivals [dict create]
dict for {name entry} [clock_branches] {
  lassign $entry inst input output
  set registers [branch_registers $inst $output]
  if {[llength $registers] > 0} {
    dict set arrivals $name [list [mean_arrival $registers] $inst $output]
  }
}
set latest [tcl::mathfunc::max {*}[lmap entry [dict values $arrivals] {lindex $entry 0}]]
set swapped {}
dict for {name entry} $arrivals {
  lassign $entry arrival inst output
  if {$arrival > $latest - 0.15} {
    continue
  }
  foreach buffer [tree_buffers [[$inst findITerm $output] getNet]] {
    if {[$buffer getMaster] eq $large_tree_buffer && [llength [[[$buffer findITerm X] getNet] getITerms]] <= 9} {
      $buffer swapMaster $small_tree_buffer
      lappend swapped $buffer
    }
  }
}
estimate_parasitics -placement
set restored 0
foreach buffer $swapped {
  if {[get_property [get_pins [$buffer getName]/X] slew_max] > $tree_slew_limit} {
    $buffer swapMaster $large_tree_buffer
    incr restored
  }
}
puts "tree buffers made buf_8: [expr {[llength $swapped] - $restored}], kept buf_16 for slew: $restored"
estimate_parasitics -placement

# SRAM offset cells
# each channel's tap gets two delay cells of its own in front of it, so that its SRAM clock pins find a net
# about 0.6 ns ahead of the channel's registers in front of the tap in every placement
dict for {key entry} $taps {
  if {![string match *_channel_* $key]} {
    continue
  }
  lassign $entry tap input_name output
  set input [$tap findITerm $input_name]
  set head_net [$input getNet]
  lassign [$tap getLocation] x y
  for {set step 0} {$step < 2} {incr step} {
    set offset_cell [add_buffer $pad_master clock_delay_lead_[lsearch [dict keys $taps] $key]_$step [$input getNet] \
      [expr {$x - ($step + 1) * round(4.0 * $dbu)}] $y]
    $offset_cell setDoNotTouch 1
    $tap setDoNotTouch 0
    $input disconnect
    $input connect [[$offset_cell findITerm X] getNet]
    $tap setDoNotTouch 1
  }
  if {[dict exists $channel_gates $key]} {
    foreach iterm [dict get $channel_gates $key] {
      $iterm disconnect
      $iterm connect $head_net
    }
  }
}
estimate_parasitics -placement

# tap delays
set balance [open $stage_dir/tap_balance.rpt w]
for {set round 1} {$round <= 2} {incr round} {
  balance_branches $round $balance
  estimate_parasitics -placement
}

# SRAM clock pins
# each SRAM clock pin joins the net of the delay chain in front of its channel's tap, with room under the
# fanout limit, whose arrival best matches the mean arrival of the registers that capture the SRAM's read
# data, less the designed offset of flow/clock_budget.tcl. The offset is sized from hold at the SRAM
# inputs, and takes time from the write and address paths, which have over 5 ns to spare. A pin on a net
# of the tap's own tree loaded it and held the whole channel 0.5 ns late.
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# nets of the delay chain in front of a pin, not the net at the branch's head, which later delay cells go behind
proc delay_chain_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set driver [source_pin $net]
    if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      return $nets
    }
    lappend nets $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the register clock pins that capture an SRAM's read data, and the delay chain in front of the gate that
# clocks them (or of the channel's tap, for registers on the tap's own tree), so that the pin and its captures
# move together whenever delay cells go in at the head of that branch
proc sram_captures {macro_name} {
  set captures {}
  foreach pin [get_fanout -from [get_pins -of_objects [get_cells $macro_name] -filter "direction == output"] -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
      lappend captures $clock_pin
    }
  }
  return $captures
}

# a delay cell that drives an SRAM clock pin is a buf_8, as the offset cells are
proc join_sram_pin {macro_pin net} {
  set driver [[source_pin $net] getInst]
  if {[[$driver getMaster] getName] eq $::chain_master_name} {
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster $::pad_master_name]
    $driver setDoNotTouch 1
  }
  $macro_pin connect $net
}

proc sram_clock_candidates {tap_net captures} {
  set net [[[sta::sta_to_db_inst [get_cells -of_objects [lindex $captures 0]]] findITerm CLK] getNet]
  while {1} {
    set driver [source_pin $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      return [delay_chain_nets [$inst findITerm CLK]]
    }
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [delay_chain_nets [[[source_pin $tap_net] getInst] findITerm A]]
}

# the candidate net whose arrival, with about 0.2 ps a micron of new wire, best matches the wanted one, as
# {net cost arrival}. The pin's current net stays a candidate at the fanout limit.
proc best_sram_net {macro_pin tap_net captures wanted reach_price current} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set best {}
  foreach net [sram_clock_candidates $tap_net $captures] {
    set driver [source_pin $net]
    if {$driver eq "" || ($net ne $current && [llength [$net getITerms]] > 8)} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [expr {[pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] + 0.0002 * $reach}]
    set cost [expr {abs($arrival - $wanted) + $reach_price * $reach}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival]
    }
  }
  return $best
}

# The routed capture registers come out 0.02 to 0.09 ns later against their SRAM clock pin than this stage
# estimates them (0.05 ns on average over the nine), so each pin is joined that much later than the designed offset.
set sram_route_drift 0.05
dict for {macro_name entry} $macro_taps {
  lassign $entry pin_name tap_net
  set macro_pin [[$block findInst $macro_name] findITerm $pin_name]
  set captures [sram_captures $macro_name]
  set wanted [expr {[mean_arrival $captures] - $sram_clock_offset + $sram_route_drift}]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  # a small price on reach itself keeps the pin near its net
  lassign [best_sram_net $macro_pin $tap_net $captures $wanted 0.0001 ""] best best_cost best_arrival

  # where no net of the subtree comes late enough, a chain of buf_8 beside the pin makes up the rest
  set count [expr {int(round(($wanted - $best_arrival) / $pad_delay))}]
  set bounds [[$block findInst $macro_name] getBBox]
  set into [expr {abs($pin_y - [$bounds yMin]) < abs($pin_y - [$bounds yMax]) ? -1 : 1}]
  for {set step 0} {$step < $count} {incr step} {
    set name [format "clock_sram_delay_%s_%d" [string map {. _} $macro_name] $step]
    set pad [add_buffer $pad_master $name $best [expr {$pin_x + $step * round(4.0 * $dbu)}] \
      [expr {$pin_y + $into * round(8.0 * $dbu)}]]
    $pad setDoNotTouch 1
    set best [[$pad findITerm X] getNet]
  }
  join_sram_pin $macro_pin $best
}
estimate_parasitics -placement
balance_branches 3 $balance

# the last round moves some capture registers against their SRAM's clock pin, which then joins the net of
# its chains that matches best again
estimate_parasitics -placement
dict for {macro_name entry} $macro_taps {
  lassign $entry pin_name tap_net
  set macro_pin [[$block findInst $macro_name] findITerm $pin_name]
  set captures [sram_captures $macro_name]
  set wanted [expr {[mean_arrival $captures] - $sram_clock_offset + $sram_route_drift}]
  set early [expr {$wanted - [pin_arrival $macro_name/$pin_name]}]
  if {abs($early) < $pad_delay / 2 || [string match clock_sram_delay_* [[[source_pin [$macro_pin getNet]] getInst] getName]]} {
    continue
  }
  set current [$macro_pin getNet]
  lassign [best_sram_net $macro_pin $tap_net $captures $wanted 0.0 $current] best best_cost
  if {$best ne $current && $best_cost < abs($early)} {
    $macro_pin disconnect
    join_sram_pin $macro_pin $best
    puts $balance [format "sram %s early_ns %.3f moved from %s to %s" $macro_name $early [$current getName] [$best getName]]
  }
}
estimate_parasitics -placement
close $balance
puts [read [open $stage_dir/tap_balance.rpt]]
join_regions
detailed_placement

# timing repair
# a hold margin of 0.1 ns covers the SRAM data and address inputs, whose hold grows once wires are extracted.
estimate_parasitics -placement
repair_design
puts "reset tree buffers sized up: [size_reset_trees]"
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
join_regions

# region density after the tree and the repairs
set density [open $stage_dir/regions.rpt w]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set cell_area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set region_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + double([$box dx]) * [$box dy]}]
  }
  puts $density [format "region %s cells %d density_pct %.1f" [$region getName] [llength [$group getInsts]] \
    [expr {100.0 * $cell_area / $region_area}]]
}
set outside_cells 0
set outside_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
    incr outside_cells
    set master [$inst getMaster]
    set outside_area [expr {$outside_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts $density [format "outside_regions cells %d cell_area_um2 %.1f" $outside_cells $outside_area]
close $density
puts [read [open $stage_dir/regions.rpt]]

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
write_report $stage_dir/timing.rpt [timing_lines]
report_clock_skew > $stage_dir/skew.rpt
report_clock_budget cts $stage_dir/clock.rpt
write_path_reports $stage_dir

write_db $stage_dir/$design_name.odb
