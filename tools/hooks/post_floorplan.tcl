# layer ranges that the floorplan asks for, pairs of a range and its nets, kept by the router
# and the repairs
if {[info exists ::net_layer_ranges]} {
  foreach {layers nets} $::net_layer_ranges {
    set_net_routing -layers $layers [get_nets $nets]
  }
}

# The repair buffers wires over the partitions and into their inputs against crosstalk, which no
# limit of the specification asks for. At the top one global-route repair added 9,298 such
# buffers (RSZ-9972) and the route overflowed. The setting is kept in the database.
if {[info exists ::noise_cures] && !$::noise_cures} {
  set_signoff_parts -noise_cures 0
}
