source flow/setup.tcl

# TIMING
# Functional operation with the clock tree's own latencies, as the workload runs
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -$::env(POWER_PARASITICS)
}

# ACTIVITY
# The dump comes from the RTL, so only nets whose names survive synthesis (registers, ports, kept nets) and the
# pins of the SRAMs and clock gates match it. -nets gives a net's activity to every pin on it, and the tool
# propagates the rest from there. The clock pins take their activity from the clock definitions.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
set scene [sta::cmd_scene]
report_power -scene $scene

# SPLIT
# The tool's own grouping decides the clock network: a cell is in it when every output carries a propagated clock
# (tree buffers and inverters, clock gates). The switching power of the clock nets, including the charge of every
# flop and SRAM clock pin, goes to their drivers and so counts there. The internal energy of those clock pins
# stays with the flops and SRAMs. The SRAMs are split by master.
set two_port RM_IHPSG13_2P_512x32_c2_bm_bist
set single_port RM_IHPSG13_1P_256x64_c2_bm_bist
set groups {two_port single_port clock sequential combinational}
foreach group $groups {
  dict set power $group 0.0
  dict set count $group 0
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  set outputs 0
  set clock_outputs 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
    if {[get_property $pin direction] eq "output"} {
      incr outputs
      if {[sta::is_clock $pin]} {
        incr clock_outputs
      }
    }
  }
  set instance_power [lindex [sta::instance_power $inst $scene] 3]
  if {$master eq $two_port} {
    set group two_port
  } elseif {$master eq $single_port} {
    set group single_port
  } elseif {$outputs && $clock_outputs == $outputs} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  if {$group in {two_port single_port}} {
    puts [format "POWER SRAM %s %.3f mW" $name [expr {$instance_power * 1e3}]]
  }
  dict set power $group [expr {[dict get $power $group] + $instance_power}]
  dict incr count $group
}

# REPORT
if {![dict exists $origins vcd]} {
  error "no pin took its activity from $::env(POWER_VCD)"
}
set total 0.0
foreach group $groups {
  set total [expr {$total + [dict get $power $group]}]
}
puts [format "POWER total %.2f mW" [expr {$total * 1e3}]]
foreach group $groups {
  puts [format "POWER %s %.2f mW (%d cells)" $group [expr {[dict get $power $group] * 1e3}] [dict get $count $group]]
}
set pins 0
dict for {origin number} $origins {
  incr pins $number
}
dict for {origin number} $origins {
  puts [format "POWER pins %s %d of %d (%.1f%%)" $origin $number $pins [expr {100.0 * $number / $pins}]]
}
