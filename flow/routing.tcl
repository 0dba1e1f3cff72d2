# clock nets that reach no register or macro pin
proc trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] *clk] < 0} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_*gcp_1 [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

# routing layers of every stage that routes, and of the scripts that route as it does
# The clock range holds the tree builder's nets alone, so the trunk nets are held by name where the
# router offers it. Placement takes the ranges without the adjustments, because the placer reads them
# too and would swell cells by them. Returns the trunk nets.
proc apply_routing_layers {{adjustments default}} {
  set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer -clock $::clock_bottom_layer-$::clock_top_layer
  set trunk_nets [trunk_net_names]
  if {[llength $trunk_nets] && [info commands hold_net_layers] ne ""} {
    hold_net_layers $trunk_nets $::clock_bottom_layer $::clock_top_layer
  }
  if {$adjustments eq "default"} {
    set adjustments $::route_layer_adjustments
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  return $trunk_nets
}

# The router keeps the markers of an earlier route and writes them into the report of a later route that
# stores none, so they are cleared before each route that is judged.
proc clear_route_markers {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
}

# the signal layers, bottom to top
proc signal_layers {} {
  set tech [ord::get_db_tech]
  set bottom [$tech findLayer $::signal_bottom_layer]
  set top [$tech findLayer $::signal_top_layer]
  if {$bottom eq "NULL" || $top eq "NULL"} {
    error "no layer $::signal_bottom_layer or $::signal_top_layer in the technology"
  }
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= [$bottom getRoutingLevel] && $level <= [$top getRoutingLevel]} {
      lappend layers $layer
    }
  }
  return $layers
}

# the global router's gcell edges in x and in y, the die's far edges included
proc gcell_edges {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the design has no gcell grid: it is not globally routed"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]
  return [list $grid_x $grid_y]
}
