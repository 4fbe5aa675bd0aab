source flow/setup.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(OUT_DIR)/reports
file mkdir $reports
set rules $platform/rcx_patterns.rules

proc report_figures {stage} {
  foreach {label value} [list \
    "setup WNS slow" [worst_slack -max -corner slow] \
    "setup TNS slow" [total_negative_slack -max -corner slow] \
    "setup WNS fast" [worst_slack -max -corner fast] \
    "hold WNS slow" [worst_slack -min -corner slow] \
    "hold WNS fast" [worst_slack -min -corner fast] \
    "hold TNS fast" [total_negative_slack -min -corner fast]] {
    puts [format "ECO %-7s %-16s %8.3f ns" $stage $label $value]
  }
}

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $rules
report_figures before

# REPAIR
# Setup and hold are repaired on extracted wires, and each round is routed and extracted again. Hold keeps
# 20 ps in hand, setup 50 ps, for the difference between this extraction and sign-off's.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_on_routes 0.05 0.02 $rules
set_dont_use {sg13g2_dlygate*}

# LAST MARKERS
# Rings of wire left by the router count as faults in the wiring check, so they are opened here. The SRAM tie
# nets are kept whole until this point, which would keep their rings too.
unset_dont_touch [get_nets *_sg13g2_tie*_net]
open_wire_rings

# Rings that cannot be opened in place are routed again, net by net, at most three times.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set rings [ring_nets]
  if {![llength $rings]} {
    break
  }
  puts "ECO round $round routes [llength $rings] nets with rings again: [join $rings {, }]"
  global_route -start_incremental
  foreach name $rings {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
  open_wire_rings
}
global_connect
check_placement -verbose

# CHECKS
set faults 0
set wiring [wiring_faults -verbose]
set antennas [check_antennas -report_file $reports/antenna_final.txt]
detailed_route -check_only -output_drc $reports/final_drc.rpt
set markers 0
if {[file exists $reports/final_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $reports/final_drc.rpt]]]
}
puts "ECO wiring faults $wiring, antenna violations $antennas, router markers $markers"
if {$wiring || $antennas || $markers} {
  incr faults
}

# REPORT
extract_parasitics -for_timing -ext_model_file $rules
report_figures after
report_checks -path_delay max -corner slow -group_path_count 20 -fields {capacitance slew fanout} \
  > $reports/final_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/final_hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/final_hold_slow.txt
report_design_area

write_db $::env(OUT_DIR)/$top.eco.odb
write_def $::env(OUT_DIR)/$top.eco.def
if {$faults} {
  puts "ECO FAILED"
  exit 1
}
