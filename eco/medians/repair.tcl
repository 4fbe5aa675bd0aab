source flow/setup.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(ECO_OUT)/reports
file mkdir $reports
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

proc report_figures {stage} {
  foreach {label value} [list \
    "setup WNS slow" [worst_slack -max -corner slow] \
    "setup TNS slow" [total_negative_slack -max -corner slow] \
    "setup WNS fast" [worst_slack -max -corner fast] \
    "hold WNS slow" [worst_slack -min -corner slow] \
    "hold WNS fast" [worst_slack -min -corner fast] \
    "hold TNS fast" [total_negative_slack -min -corner fast]] {
    puts [format "REPAIR %-7s %-16s %8.3f ns" $stage $label $value]
  }
}

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $rules
report_figures before

# HOLD OVER THE WHOLE BLOCK
# Routing the edit also moves wires of neighbouring nets and of the clock trunks. In run medians-1 a trunk wire
# that gained 3 fF put the west pin registers' clock 14 ps later, and sign-off's hold fell from 27 to 17 ps on
# pix_data[18], which this timer read as 50 ps. Hold is therefore repaired on every signal net to 60 ps here,
# above the 54 ps that this timer read on the release, whose sign-off hold was 27 ps. Cells of the release stay
# locked and keep their sizes, and the clock nets are left as they are.
# Only the ends that miss the margin are padded, with delay cells alone. Repair that also keeps time in hand at
# the ends that meet it added over 500 cells for 9 such ends.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use {sg13g2_buf_*}
global_route -start_incremental
repair_timing -hold -hold_margin 0.06 -hold_missed_only -skip_cell_moves
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
unset_dont_use {sg13g2_buf_*}
set_dont_use {sg13g2_dlygate*}
extract_parasitics -for_timing -ext_model_file $rules
report_figures hold

# ANTENNAS
# Long new wires can break the antenna rule, so they get diodes and are routed again, at most three times.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $reports/antenna_repair.txt]
  if {!$antennas} {
    break
  }
  puts "REPAIR round $round: $antennas antenna violations"
  global_route -start_incremental
  unset_dont_use sg13g2_antennanp
  repair_antennas sg13g2_antennanp -ratio_margin 30
  set_dont_use sg13g2_antennanp
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
}

# RINGS OF WIRE
open_wire_rings
for {set round 1} {$round <= 3} {incr round} {
  set rings [ring_nets]
  if {![llength $rings]} {
    break
  }
  puts "REPAIR round $round routes [llength $rings] nets with rings again: [join $rings {, }]"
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

# NAMES
# Cells added by the repair take the edit's prefix, so that every added cell can be told by its name
set repairs 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM} && ![string match eco_medians_* [$inst getName]]} {
    $inst rename eco_medians_repair_[incr repairs]
  }
}
puts "REPAIR $repairs cells added by hold and antenna repair"

# FILL
# The cells of the release are unlocked again, so that the DEF gives them as placed, as release 1.0 did.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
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
puts "REPAIR wiring faults $wiring, antenna violations $antennas, router markers $markers"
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
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through [get_nets eco_medians_*] -fields {capacitance slew} \
    > $reports/median_setup_$corner.txt
  report_checks -path_delay min -corner $corner -through [get_nets eco_medians_*] > $reports/median_hold_$corner.txt
}
report_design_area

write_db $::env(ECO_OUT)/$top.eco.odb
write_def $::env(ECO_OUT)/$top.eco.def
if {$faults} {
  puts "REPAIR FAILED"
  exit 1
}
