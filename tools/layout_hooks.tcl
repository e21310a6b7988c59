# procs of the layout scripts that need the router's own commands

# keep nets to a range of routing layers, such as M6-M7
proc hold_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
