# layer ranges that the floorplan asks for, pairs of a range and its nets, kept by the router
# and the repairs
foreach {layers nets} $::net_layer_ranges {
  set_net_routing -layers $layers [get_nets $nets]
}
