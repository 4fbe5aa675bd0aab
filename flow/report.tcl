source flow/setup.tcl

set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports
file mkdir $reports
estimate_parasitics -placement

# PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -fields {capacitance slew fanout} \
  > $reports/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {capacitance slew fanout} \
  > $reports/hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/hold_slow.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $reports/setup_slow_ends.txt

# UNITS
# The worst setup path into each unit's registers and SRAM pins, and the worst hold, so each unit's author sees
# the paths that end in their logic.
set units {u_core_reset u_axi_reset u_input u_tdi u_settings u_background u_filter u_segmenter u_sizer u_records
           u_registers}
set table [open $reports/units.txt w]
set paths [open $reports/unit_paths.txt w]
puts $table [format "%-14s %8s %10s %10s  %s" unit cells "setup ns" "hold ns" "worst setup path (slow corner)"]
foreach unit $units {
  set cells [get_cells -quiet $unit.*]
  if {![llength $cells]} {
    puts $table [format "%-14s %8d" $unit 0]
    continue
  }
  set late [lindex [find_timing_paths -path_delay max -corner slow -to $cells -group_path_count 1 -sort_by_slack] 0]
  set early [lindex [find_timing_paths -path_delay min -corner fast -to $cells -group_path_count 1 -sort_by_slack] 0]
  set setup [expr {$late eq "" ? "-" : [format %.3f [get_property $late slack]]}]
  set hold [expr {$early eq "" ? "-" : [format %.3f [get_property $early slack]]}]
  set route [expr {$late eq "" ? "" : "[get_full_name [get_property $late startpoint]] -> [get_full_name [get_property $late endpoint]]"}]
  puts $table [format "%-14s %8d %10s %10s  %s" $unit [llength $cells] $setup $hold $route]
  puts $paths "UNIT $unit"
  if {$late ne ""} {
    with_output_to_variable text [list report_checks -path_delay max -corner slow -to $cells \
      -group_path_count 1 -sort_by_slack -fields {capacitance slew fanout}]
    puts $paths $text
  }
}
close $table
close $paths

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

# POWER AND DROP
# A first estimate from ideal clocks and an input activity of 0.1. Sign-off reads the testbench's workload.
set_power_activity -input -activity 0.1
report_power -corner slow > $reports/power.txt
set drops {}
foreach net {VDD VSS} {
  with_output_to_variable text [list analyze_power_grid -net $net -corner slow]
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop]} {
    error "no static drop reported for $net"
  }
  lappend drops $drop
  set file [open $reports/ir_$net.txt w]
  puts $file $text
  close $file
}

# SUMMARY
set summary [open $reports/timing.txt w]
foreach {label value} [list \
  "setup WNS slow (ns)" [worst_slack -max -corner slow] \
  "setup TNS slow (ns)" [total_negative_slack -max -corner slow] \
  "setup WNS fast (ns)" [worst_slack -max -corner fast] \
  "hold WNS fast (ns)" [worst_slack -min -corner fast] \
  "hold TNS fast (ns)" [total_negative_slack -min -corner fast] \
  "hold WNS slow (ns)" [worst_slack -min -corner slow] \
  "cells" [llength [$block getInsts]] \
  "standard cell area (um2)" $cell_area \
  "SRAM area (um2)" $macro_area \
  "core area (um2)" $core_area \
  "utilization (%)" [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  "power estimate (mW)" [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}] \
  "static drop VDD (%)" [lindex $drops 0] \
  "static drop VSS (%)" [lindex $drops 1]] {
  set line [format "%-26s %12.3f" $label $value]
  puts $summary $line
  puts "REPORT $line"
}
close $summary
report_design_area
