# repairs buffer against crosstalk only where a limit asks for it
set_signoff_parts -noise_cures 0

# bound the tree's skew, which the tree builder otherwise spends on timing
set cts_tool_args {-max_skew 0.3}

# hold named nets to a range of routing layers; vias into pins may still leave it
proc hold_net_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}
