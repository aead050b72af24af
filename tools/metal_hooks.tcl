# Router settings of the metal-only change

# Hold nets to a range of routing layers in both routers
proc hold_net_layers {names bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $names]
}
