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
# pix_data[18]. On those registers this timer reads hold 33 to 38 ps above sign-off (50 against 17 ps on
# pix_data[18], 59 against 21 ps on pix_data[17]), so hold is brought to 65 ps here on every signal net, which
# is the release's 27 ps at sign-off. Cells of the release stay locked and keep their sizes, and the clock nets
# are left as they are.
# repair_timing -hold stopped at its first end (RSZ-0064), a pin of a locked register, and added nothing. Every
# end under the margin therefore gets one delay cell in front of its pin, which leaves the other loads of its net
# as they are, and its register keeps its size.
foreach net [$block getNets] {
  if {[$net getSigType] ni {CLOCK POWER GROUND}} {
    $net setDoNotTouch 0
  }
}
set hold_margin 0.065
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
  lappend hold_ends [get_property $path endpoint]
}
global_route -start_incremental
foreach pin $hold_ends {
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  $register setDoNotTouch 0
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_medians_hold \
    -net_name eco_medians_hold
  $register setDoNotTouch 1
}
puts "REPAIR [llength $hold_ends] ends under $hold_margin ns padded with a delay cell"
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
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
# Antenna diodes take the edit's prefix too, so that every added cell can be told by its name
set diodes 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM} && ![string match eco_medians_* [$inst getName]]} {
    $inst rename eco_medians_antenna_[incr diodes]
  }
}
puts "REPAIR $diodes antenna diodes added"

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
