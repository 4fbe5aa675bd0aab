set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_def $::env(SCAN_DEF)

# CONSTRAINTS
# Shift mode holds the scan enable high. Here it is freed and timed as the tester drives it between shift and
# capture: it changes up to 16 ns after a clk edge, like every other test input, and must settle by the next one.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_SPEF)
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 16.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# ENDPOINTS
# Every scan enable pin of a scan flop or clock gate must be reached from the port.
set enable_pins [get_pins -quiet */SCE]
set faults 0
proc worst {delay scene} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scene $scene \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set slack 1e9
  set names {}
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  return [list $slack [dict size $names]]
}
lassign [worst max slow] setup setup_endpoints
lassign [worst min fast] hold hold_endpoints
puts [format "SCAN_EN %d enable pins, %d reached at the slow corner (setup), %d at the fast corner (hold)" \
  [llength $enable_pins] $setup_endpoints $hold_endpoints]
puts [format "SCAN_EN setup slack %.3f ns (slow), hold slack %.3f ns (fast)" $setup $hold]
if {[llength $enable_pins] < 1000 || $setup_endpoints < [llength $enable_pins] || $hold_endpoints < [llength $enable_pins]} {
  puts "SCAN_EN FAIL not every scan enable pin is timed from scan_en"
  incr faults
}
if {$setup < 0 || $hold < 0} {
  puts "SCAN_EN FAIL negative slack"
  incr faults
}
report_checks -from [get_ports scan_en] -path_delay max -scene slow -format end -group_path_count 1
report_checks -from [get_ports scan_en] -path_delay min -scene fast -format end -group_path_count 1

# FIGURES
set file [open $::env(FIGURE) w]
puts $file [format "FIGURE scan_enable_setup_slack_ns %.3f" $setup]
puts $file [format "FIGURE scan_enable_hold_slack_ns %.3f" $hold]
puts $file [format "FIGURE scan_enable_pins_timed %d" [expr {min($setup_endpoints, $hold_endpoints)}]]
puts $file [expr {$faults ? "FAIL" : "PASS"}]
close $file
puts [expr {$faults ? "SCAN_EN FAILED with $faults faults" : "SCAN_EN PASSED"}]
exit [expr {$faults ? 1 : 0}]
