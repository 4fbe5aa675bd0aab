set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}

# DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_views/lib/${master}_slow_1p08V_125C.lib
}
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner fast $sram_views/lib/${master}_fast_1p32V_m55C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_views/lef/$master.lef
}
read_def $::env(READ_PATH_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(READ_PATH_SPEF)

# DROPPED_BEATS READ PATH
# From the counter's registers in the input stage to the AXI read data register, the path that a STATUS bit
# made from the counter would lengthen. The pattern has ? for the brackets, since the timer matches no escaped one.
set counter [get_pins -quiet {u_input.g_counter?1?.counter_value*/CLK}]
set read_data [get_pins -quiet {u_registers.s_axi_rdata*/D}]
if {[llength $counter] != 32 || [llength $read_data] != 32} {
  error "found [llength $counter] counter and [llength $read_data] read data registers, not 32 of each"
}
foreach {corner kind} {slow max fast max slow min fast min} {
  set path [lindex [find_timing_paths -from $counter -to $read_data -path_delay $kind -corner $corner] 0]
  if {$path eq ""} {
    error "no $kind path from the counter to the read data register at the $corner corner"
  }
  puts [format "READ_PATH %-5s %s slack %.3f ns to %s" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -from $counter -to $read_data -path_delay max -corner slow -fields {capacitance slew fanout}
