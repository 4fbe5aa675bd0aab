set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set mode $::env(PATHS_MODE)
set label $::env(PATHS_LABEL)

# DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

proc slack_of {from to kind corner} {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay $kind -corner $corner] 0]
  if {$path eq ""} {
    return ""
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# NEW PATHS
# Into bit 3 of the read data register, from the registers that the change taps. The patterns have ? for the
# brackets, since the timer matches no escaped one.
set read_3 [lmap pin [get_pins -quiet {u_registers.s_axi_rdata?3?*/D}] {
  if {![regexp {s_axi_rdata\[3\][^0-9]} [get_full_name $pin]]} continue
  set pin
}]
set sources [dict create \
  counter [get_pins -quiet {u_input.g_counter?1?.counter_value*/CLK}] \
  read_word [get_pins -quiet {u_registers.read_word*/CLK}] \
  read_address_held [get_pins -quiet {u_registers.read_address_held*/CLK}]]
if {[llength $read_3] != 1} {
  error "found [llength $read_3] D pins of s_axi_rdata\[3\]"
}
dict for {name pins} $sources {
  if {![llength $pins]} {
    error "no register of $name"
  }
  foreach corner {slow fast} {
    foreach kind {max min} {
      set found [slack_of $pins $read_3 $kind $corner]
      set check [expr {$kind eq "max" ? "setup" : "hold"}]
      if {$found eq ""} {
        puts [format "PATHS %s %s %-17s %-5s %s none" $label $mode $name $check $corner]
      } else {
        puts [format "PATHS %s %s %-17s %-5s %s %.3f ns from %s" $label $mode $name $check $corner {*}$found]
      }
    }
  }
}

# WEST PIN REGISTERS
# The sensor inputs' registers, whose hold a moved clock trunk would take first
foreach corner {slow fast} {
  set found [slack_of [get_ports pix_*] [all_registers -data_pins] min $corner]
  puts [format "PATHS %s %s pix_inputs        hold  %s %.3f ns to %s" $label $mode $corner [lindex $found 0] \
    [get_full_name [get_property [lindex [find_timing_paths -from [get_ports pix_*] -path_delay min -corner $corner] 0] endpoint]]]
}

# WORST HOLD ENDPOINTS
foreach corner {slow fast} {
  set found {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  set rank 0
  foreach item [lrange [lsort -real -index 0 $found] 0 4] {
    puts [format "PATHS %s %s worst_hold_%d      hold  %s %.3f ns at %s" $label $mode [incr rank] $corner {*}$item]
  }
}
