set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
set lead_limit 0.1

# DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# SINKS
# Every edge-triggered register and both clock pins of each SRAM. Insertion is the late arrival of the rising
# edge from the clock pin of the block, and skew the spread of that arrival over the sinks.
set sinks [all_registers -edge_triggered -clock_pins]
set sram_cells [get_cells -filter "ref_name == $sram" *]
set sram_pins [concat [get_pins -of_objects $sram_cells -filter "name == A_CLK"] \
  [get_pins -of_objects $sram_cells -filter "name == B_CLK"]]
foreach pin [concat $sinks $sram_pins] {
  dict set unique [get_full_name $pin] $pin
}
set sinks [dict values $unique]
if {[llength $sram_pins] != 16 || [llength $sinks] < 1000} {
  puts "CLOCK FAIL found [llength $sinks] sinks and [llength $sram_pins] SRAM clock pins"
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
      } elseif {[get_property $cell ref_name] ne $::sram} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == $back"]
      }
    }
  }
  return [dict values $found]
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
  foreach pin $sram_pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set port [string index [get_property $pin name] 0]
    set registers [port_registers $cell $port]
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
    puts [format "CLOCK %s corner: %-34s %4d registers, ahead of their mean by %6.3f ns" $corner $name \
      [llength $registers] $lead]
    if {$lead > $lead_limit} {
      puts [format "CLOCK FAIL %s is %.3f ns ahead of its registers at the %s corner" $name $lead $corner]
      incr faults
    }
  }
  dict set figures sram_clock_lead_${corner}_ns $worst_lead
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
