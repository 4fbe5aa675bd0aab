source flow/setup.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -output_drc $reports/route_drc.rpt
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $reports/route_drc.rpt]]]
}
set antennas [check_antennas -report_file $reports/antenna_route.txt]
set opens [wiring_faults]

# TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach {label value} [list \
  "setup WNS slow" [worst_slack -max -corner slow] \
  "setup TNS slow" [total_negative_slack -max -corner slow] \
  "hold WNS slow" [worst_slack -min -corner slow] \
  "hold WNS fast" [worst_slack -min -corner fast] \
  "hold TNS fast" [total_negative_slack -min -corner fast]] {
  puts [format "ROUTE %-16s %8.3f ns" $label $value]
}
puts "ROUTE router markers $markers, antenna violations $antennas, wiring faults $opens"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {capacitance slew fanout} \
  > $reports/route_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/route_hold_fast.txt

write_db $::env(OUT_DIR)/$top.routed.odb
write_def $::env(OUT_DIR)/$top.routed.def
