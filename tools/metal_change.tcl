# Steps of a metal-only change that laypnr offers beyond OpenROAD's command set, under the names that its scripts
# call.

# Detailed routing of the change: no cell may be added, so antennas are mended with metal bridges alone, and the
# scratch session has no timing to weigh
proc route_metal_change {seed report} {
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -bridge_antennas -no_timing \
    -or_seed $seed -output_drc $report -verbose 1
}

# The detailed router's rule check on a layout as it stands, routing nothing
proc check_routing_rules {report} {
  detailed_route -check_only -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 -output_drc $report
}
