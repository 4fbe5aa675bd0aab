# The speed grade's clock trees: the block's trunks and trees (flow/cts.tcl), with the SRAM clock pins set to lead
# their read data capture registers by design in place of the block's alignment with the registers' mean.
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TAP POINT
# The trunks end on the core's centre line just east of the centre column's keep-out, the place with rows that
# lies nearest the middle of the block and of the registers.
set core [$block getCoreArea]
set centre_column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set centre_column_east [expr {max($centre_column_east, [[$inst getBBox] xMax])}]
  }
}
set tap_x [expr {$centre_column_east / double($dbu) + 20.0}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
puts [format "CTS tap point %.1f %.1f um" $tap_x $tap_y]

# TRUNKS
# Each clock runs north from its pin to the centre line and then west to the tap point, through a buffer every
# 500 um. The trunk nets take Metal5 and TopMetal1 at twice the width and spacing, and stay as built.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_step 500.0
set trunk_cell sg13g2_buf_16

proc trunk_points {start_x start_y end_x end_y step} {
  set rise [expr {$end_y - $start_y}]
  set length [expr {$rise + $start_x - $end_x}]
  set points {}
  for {set distance 10.0} {$distance < $length - $step / 2} {set distance [expr {$distance + $step}]} {
    if {$distance <= $rise} {
      lappend points [list $start_x [expr {$start_y + $distance}]]
    } else {
      lappend points [list [expr {$start_x - ($distance - $rise)}] $end_y]
    }
  }
  lappend points [list $end_x $end_y]
  return $points
}

set trunk_nets {}
set trunk_buffers {}
foreach {clock lane} {clk 0.0 axi_clk 8.0} {
  set bterm [$block findBTerm $clock]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {[$box xCenter] / double($dbu)}]
  set net [[$bterm getNet] getName]
  lappend trunk_nets $net
  set index 0
  set points [trunk_points [expr {$pin_x - $lane}] [expr {[$core yMin] / double($dbu)}] $tap_x [expr {$tap_y + $lane}] \
    $trunk_step]
  foreach point $points {
    incr index
    set buffer [insert_buffer -net $net -buffer_cell $trunk_cell -location $point \
      -buffer_name ${clock}_trunk_$index -net_name ${clock}_trunk_$index]
    set net [[[$buffer findITerm X] getNet] getName]
    lappend trunk_buffers $buffer
    lappend trunk_nets $net
  }
  puts "CTS $clock trunk of $index buffers ends on $net"
  set tap_net($clock) $net
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch $trunk_buffers
keep_net_layers $trunk_layers [get_nets $trunk_nets]
detailed_placement

# TREES
# Both trees grow from the tap point and are balanced to each other, since every path between the clock domains
# is a single-cycle path. Clusters of eight keep to the library's fanout limit, and the slew aim at the slow
# corner keeps the clock pins within the 150 ps that sign-off allows at the typical one. The skew aim is 0.2 ns, not
# the block's 0.3, since the sinks but the SRAM clock pins must keep within 0.25 ns of each other to leave the SRAM
# lead room under the 0.6 ns limit.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -max_slew 0.2
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The AXI tree is far smaller than the core's and comes out earlier, so buffers at its tap delay it until the
# mean arrivals at the registers of the two clocks lie within 50 ps at the slow corner.
set added 0
set balance_net $tap_net(axi_clk)
while {1} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  puts [format "CTS mean arrival of clk less that of axi_clk %.3f ns after %d buffers" $gap $added]
  if {$gap < 0.05 || $added >= 12} {
    break
  }
  incr added
  set buffer [insert_buffer -load_pins [get_pins -of_objects [get_nets $balance_net] -filter "direction == input"] \
    -buffer_cell sg13g2_buf_8 -location [list $tap_x [expr {$tap_y + 8.0}]] \
    -buffer_name axi_clk_delay_$added -net_name axi_clk_delay_$added]
  set_dont_touch $buffer
  set balance_net [[[$buffer findITerm X] getNet] getName]
  estimate_parasitics -placement
}

# SRAM CLOCK PINS
# Each SRAM's clock pins hang on a chain of their own that leads its read data capture registers (f130/lead.tcl)
source f130/lead.tcl
set lead_estimate {estimate_parasitics -placement}
set capture_pins [capture_clock_pins]
set sram_chains [settle_chains [build_chains] CTS]
hold_chains $sram_chains 1
set sram_cells [get_cells -filter "ref_name == $sram" *]
set sram_clock_pins [concat [get_pins -of_objects $sram_cells -filter "name == A_CLK"] \
                       [get_pins -of_objects $sram_cells -filter "name == B_CLK"]]

detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}

# SETUP REPAIR
repair_timing -setup
detailed_placement

# HOLD REPAIR
# Hold into the SRAM inputs is repaired with 0.1 ns in hand, because it is 1 ns and more at the slow corner and
# varies with the SRAM's internal timing. The extra uncertainty on their clock pins holds that margin here alone.
# Delay cells alone pad hold, since repair otherwise strings pairs of small buffers where one delay cell of the
# same area does.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use {sg13g2_buf_*}
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin 0.02
detailed_placement
set_clock_uncertainty -hold 0.05 $sram_clock_pins
unset_dont_use {sg13g2_buf_*}
set_dont_use {sg13g2_dlygate*}

# CHECKS
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
foreach {label value} [list \
  "setup WNS slow" [worst_slack -max -corner slow] \
  "setup TNS slow" [total_negative_slack -max -corner slow] \
  "hold WNS slow" [worst_slack -min -corner slow] \
  "hold WNS fast" [worst_slack -min -corner fast] \
  "hold TNS fast" [total_negative_slack -min -corner fast]] {
  puts [format "CTS %-16s %8.3f ns" $label $value]
}

write_db $::env(OUT_DIR)/$top.cts.odb
write_def $::env(OUT_DIR)/$top.cts.def
