set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}

# LIMITS
# Every release: insertion at most 2.7 ns and skew at most 0.6 ns over all sinks. The SRAM clock pins lie at most
# 0.1 ns ahead of their registers, unless CLOCK_LEAD gives a designed lead: then each pin leads the mean arrival at
# its SRAM's read data capture registers by that window at the slow corner, lags them at neither corner and leads by
# at most the window's top at the fast one, and the other sinks keep within CLOCK_SINK_SKEW of each other.
set insertion_limit 2.7
set skew_limit 0.6
set lead_limit 0.1
set lead_window {}
set sink_skew_limit {}
if {[info exists ::env(CLOCK_LEAD)] && [string trim $::env(CLOCK_LEAD)] ne ""} {
  set lead_window $::env(CLOCK_LEAD)
  set sink_skew_limit $::env(CLOCK_SINK_SKEW)
  if {[llength $lead_window] != 2 || ![string is double -strict $sink_skew_limit]} {
    puts "CLOCK FAIL unread bars: CLOCK_LEAD '$lead_window', CLOCK_SINK_SKEW '$sink_skew_limit'"
    exit 1
  }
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
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# SINKS
# Every edge-triggered register and the clock pins of each SRAM (A_CLK, and B_CLK on a two-port macro). Insertion
# is the late arrival of the rising edge from the clock pin of the block, and skew the spread of that arrival over
# the sinks.
set sinks [all_registers -edge_triggered -clock_pins]
set sram_cells {}
foreach master $sram_masters {
  lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
set sram_pins [concat [get_pins -of_objects $sram_cells -filter "name == A_CLK"] \
  [get_pins -of_objects $sram_cells -filter "name == B_CLK"]]
foreach pin [concat $sinks $sram_pins] {
  dict set unique [get_full_name $pin] $pin
}
set sinks [dict values $unique]
set sram_names [dict create]
foreach pin $sram_pins {
  dict set sram_names [get_full_name $pin] 1
}
if {[llength $sram_cells] != 8 || [llength $sram_pins] < 8 || [llength $sinks] < 1000} {
  puts "CLOCK FAIL found [llength $sinks] sinks, [llength $sram_cells] SRAMs and [llength $sram_pins] SRAM clock pins"
  exit 1
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    error "no rising clock edge reaches [get_full_name $pin] at the $corner corner"
  }
  return [list $clock $late]
}

# The registers that launch into an SRAM port or capture from it, found through the logic between them.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}
proc cone {pins direction} {
  set found {}
  set seen {}
  set next [expr {$direction eq "in" ? "output" : "input"}]
  set back [expr {$direction eq "in" ? "input" : "output"}]
  while {[llength $pins]} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $next"] {
      set cell [get_cells -of_objects $other]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[info exists ::clock_pin($name)]} {
        dict set found $name $::clock_pin($name)
      } elseif {[get_property $cell ref_name] ni $::sram_masters} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == $back"]
      }
    }
  }
  return [dict values $found]
}
proc capture_registers {cell} {
  cone [get_pins -of_objects $cell -filter "direction == output && name =~ *_DOUT*"] out
}
proc port_registers {cell port} {
  set inputs [get_pins -of_objects $cell -filter "direction == input && name =~ ${port}_*"]
  set outputs [get_pins -of_objects $cell -filter "direction == output && name =~ ${port}_DOUT*"]
  lsort -unique [concat [cone $inputs in] [cone $outputs out]]
}

# MEASURE
set faults 0
set figures {}
foreach corner {slow fast} {
  set times {}
  foreach pin $sinks {
    lassign [arrival $pin $corner] clock late
    dict set times [get_full_name $pin] $late
    dict lappend by_clock($corner) $clock $late
  }
  set values [dict values $times]
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
  puts [format "CLOCK %s corner: %d sinks, insertion %.3f ns, skew %.3f ns" $corner [llength $values] $insertion $skew]
  dict for {clock list} $by_clock($corner) {
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    puts [format "CLOCK %s corner: %-8s %5d sinks, %.3f to %.3f ns, mean %.3f ns" $corner $clock [llength $list] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] $mean]
  }
  dict set figures clock_insertion_${corner}_ns $insertion
  dict set figures clock_skew_${corner}_ns $skew
  if {[llength $lead_window]} {
    set register_times {}
    dict for {name time} $times {
      if {![dict exists $sram_names $name]} {
        lappend register_times $time
      }
    }
    set sink_skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    puts [format "CLOCK %s corner: %d sinks but the SRAM clock pins, skew %.3f ns" $corner [llength $register_times] \
      $sink_skew]
    dict set figures register_skew_${corner}_ns $sink_skew
    if {$sink_skew > $sink_skew_limit} {
      puts [format "CLOCK FAIL skew over the sinks but the SRAM clock pins %.3f ns over %.2f ns at the %s corner" \
        $sink_skew $sink_skew_limit $corner]
      incr faults
    }
  }
  if {$insertion > $insertion_limit} {
    puts [format "CLOCK FAIL insertion %.3f ns over %.1f ns at the %s corner" $insertion $insertion_limit $corner]
    incr faults
  }
  if {$skew > $skew_limit} {
    puts [format "CLOCK FAIL skew %.3f ns over %.1f ns at the %s corner" $skew $skew_limit $corner]
    incr faults
  }

  # SRAM CLOCK PINS
  set worst_lead -1e9
  set least_lead 1e9
  foreach pin $sram_pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set port [string index [get_property $pin name] 0]
    set registers [expr {[llength $lead_window] ? [capture_registers $cell] : [port_registers $cell $port]}]
    if {![llength $registers]} {
      puts "CLOCK FAIL no register reaches or leaves $name"
      incr faults
      continue
    }
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [dict get $times [get_full_name $register]]}]
    }
    set lead [expr {$sum / [llength $registers] - [dict get $times $name]}]
    set worst_lead [expr {max($worst_lead, $lead)}]
    set least_lead [expr {min($least_lead, $lead)}]
    puts [format "CLOCK %s corner: %-34s %4d registers, ahead of their mean by %6.3f ns" $corner $name \
      [llength $registers] $lead]
    if {![llength $lead_window]} {
      if {$lead > $lead_limit} {
        puts [format "CLOCK FAIL %s is %.3f ns ahead of its registers at the %s corner" $name $lead $corner]
        incr faults
      }
    } else {
      lassign $lead_window lead_least lead_most
      if {$corner eq "slow" ? ($lead < $lead_least || $lead > $lead_most) : ($lead < 0 || $lead > $lead_most)} {
        puts [format "CLOCK FAIL %s leads its capture registers by %.3f ns at the %s corner, outside %s ns" $name \
          $lead $corner [expr {$corner eq "slow" ? "$lead_least to $lead_most" : "0 to $lead_most"}]]
        incr faults
      }
    }
  }
  dict set figures sram_clock_lead_${corner}_ns $worst_lead
  if {[llength $lead_window]} {
    dict set figures sram_clock_lead_least_${corner}_ns $least_lead
  }
}

# FIGURES
set file [open $::env(FIGURE) w]
dict for {name value} $figures {
  puts $file [format "FIGURE %s %.3f" $name $value]
}
puts $file [expr {$faults ? "FAIL" : "PASS"}]
close $file
puts [expr {$faults ? "CLOCK FAILED with $faults faults" : "CLOCK PASSED"}]
exit [expr {$faults ? 1 : 0}]
