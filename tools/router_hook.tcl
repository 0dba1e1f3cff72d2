# repairs buffer against crosstalk only where a limit asks for it
set_signoff_parts -noise_cures 0

# no skew on purpose: the tree builder otherwise skews a leaf tree by up to 0.24 ns wherever a trial repair
# finds a gain, which moved the register skew between 0.2 and 0.5 ns from one placement to the next
set cts_tool_args {-max_skew 0}

# hold named nets to a range of routing layers; vias into pins may still leave it
proc hold_net_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}
