# Steps that laypnr offers beyond OpenROAD's command set, under the names that the flow scripts call.

# Layers a net keeps to through global and detailed routing
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Setup and hold repair on extracted wires, each round routed and extracted again
proc repair_on_routes {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer Metal1 -top_routing_layer TopMetal1}
}

# Opens the rings of wire that detailed routing leaves
proc open_wire_rings {} {
  finish_route
}

# Opens, dead ends, rings and joints found by metal alone; returns their count
proc wiring_faults {args} {
  check_wiring {*}$args
}

# Names of the nets that the wiring check finds a ring of wire on
proc ring_nets {} {
  with_output_to_variable text {check_wiring -verbose}
  set names {}
  foreach {line name} [regexp -all -inline -line {^Loop (\S+) } $text] {
    lappend names $name
  }
  lsort -unique $names
}
