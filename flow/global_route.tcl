source flow/setup.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# SRAM INPUTS
# The SRAM input pins reach their gates on Metal3, but sign-off's antenna check counts the Metal2 under them
# against the gate as well. One address net with 245 um of Metal2 broke the rule, so nets into SRAM inputs keep
# to Metal3 and above, but for the way into their pins.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "direction == input"]
set sram_nets [get_nets -of_objects [lmap pin $sram_inputs {
  expr {[string match *_CLK [get_property $pin name]] ? [continue] : $pin}
}]]
keep_net_layers Metal3-TopMetal1 $sram_nets
puts "GROUTE [llength $sram_nets] nets into SRAM inputs kept off Metal2"

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "GROUTE before repair: setup WNS slow %.3f ns, hold WNS fast %.3f ns, hold WNS slow %.3f ns" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# REPAIR
# Hold keeps a margin of 20 ps here, since the routed wires differ a little from their estimate, and is padded
# with delay cells alone, as after the clock trees.
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use {sg13g2_buf_*}
repair_timing -hold -hold_margin 0.02
unset_dont_use {sg13g2_buf_*}
set_dont_use {sg13g2_dlygate*}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ANTENNAS
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 30
set_dont_use sg13g2_antennanp
check_antennas -report_file $reports/antenna_global.txt

# FILL
# Plain fill cells only, because the decap cells break rule M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# REPORT
estimate_parasitics -global_routing
foreach {label value} [list \
  "setup WNS slow" [worst_slack -max -corner slow] \
  "setup TNS slow" [total_negative_slack -max -corner slow] \
  "setup WNS fast" [worst_slack -max -corner fast] \
  "hold WNS slow" [worst_slack -min -corner slow] \
  "hold WNS fast" [worst_slack -min -corner fast] \
  "hold TNS fast" [total_negative_slack -min -corner fast]] {
  puts [format "GROUTE %-16s %8.3f ns" $label $value]
}
report_checks -path_delay max -corner slow -group_path_count 10 -fields {capacitance slew fanout} \
  > $reports/groute_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/groute_hold_fast.txt

write_db $::env(OUT_DIR)/$top.groute.odb
write_def $::env(OUT_DIR)/$top.groute.def
