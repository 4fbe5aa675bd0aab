set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set source $::env(VIEWS_SOURCE)
set sdc $views/${top}_$corner.sdc

# MODEL IN A WRAPPER
# The wrapper has the model's ports under their own names, so that the hand-off SDC reads on it unchanged.
proc write_wrapper {cell path} {
  set ports {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd] || [$port is_bus_bit]} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports "  [get_property $port direction] $range$name"
    lappend connections ".$name\($name\)"
  }
  set file [open $path w]
  puts $file "module [get_name $cell]_wrapper (\n[join $ports ",\n"]\n);"
  puts $file "  [get_name $cell] u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
}

read_lef $platform/lef/sg13g2_tech.lef
if {$source eq "model"} {
  read_lef $views/$top.lef
  read_liberty $views/${top}_$corner.lib
  set wrapper $::env(VIEWS_WORK)/wrapper_$corner.v
  write_wrapper [get_lib_cells ${top}_$corner/$top] $wrapper
  read_verilog $wrapper
  link_design ${top}_wrapper
  read_sdc $sdc
} else {
  # LAYOUT
  # The SRAMs' fast view is the kit's only fast one (1.32 V, -55 C), paired with the cells' 1.32 V, -40 C.
  set libraries {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  lassign [dict get $libraries $corner] cell_corner sram_corner
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master $sram_masters {
    read_liberty $sram_views/lib/${master}_$sram_corner.lib
  }
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_views/lef/$master.lef
  }
  read_def $::env(FINAL_DEF)
  read_sdc $sdc
  read_spef $views/$top.spef
}

# The hand-off SDC must not have pulled in the sign-off helper
if {[llength [info commands at_mean_arrival]]} {
  error "$sdc brought in at_mean_arrival"
}

# ARRIVALS
# Early and late arrival of a rising clock edge at a pin, over both transitions, as {clock early late}.
proc arrival {object} {
  with_output_to_variable text [list report_arrival -digits 6 $object]
  set found {}
  foreach {-> clock rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    set early [lsearch -all -inline -regexp [list $rise_early $fall_early] {^-?[0-9.]+$}]
    set late [lsearch -all -inline -regexp [list $rise_late $fall_late] {^-?[0-9.]+$}]
    if {[llength $early] && [llength $late]} {
      lappend found [list $clock [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  if {[llength $found] > 1} {
    error "[get_full_name $object] is reached by several clocks: $found"
  }
  return [lindex $found 0]
}

# The worst slack of the paths from a port, and whether it ends on a path delay bound (the reset ports'
# set_max_delay) rather than on a clocked check
proc worst {port side} {
  set found {}
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [$end is_path_delay]]
    }
  }
  return $found
}

# PORTS
# Inputs: the latest arrival at the port that meets setup and the earliest that meets hold. Outputs: the
# latest and earliest arrival, clock to output. Both count from the clock edge at the block's clock pin.
set figures [open $::env(VIEWS_FIGURES) w]
set counted 0
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
  lassign $port name port
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$name in {clk axi_clk} || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} {
    continue
  }
  set times [arrival $port]
  if {[get_property $port direction] eq "input"} {
    set setup [worst $port max]
    set hold [worst $port min]
    if {[llength $setup] && [lindex $setup 1]} {
      puts $figures [format "PORT %s bound - %.4f -" $name [lindex $setup 0]]
    } elseif {![llength $times] || ![llength $setup] || ![llength $hold]} {
      puts $figures "PORT $name none"
      continue
    } else {
      lassign $times clock early late
      puts $figures [format "PORT %s input %s %.4f %.4f" $name $clock [expr {$late + [lindex $setup 0]}] \
        [expr {$early - [lindex $hold 0]}]]
    }
  } else {
    if {![llength $times]} {
      puts $figures "PORT $name none"
      continue
    }
    lassign $times clock early late
    puts $figures [format "PORT %s output %s %.4f %.4f" $name $clock $late $early]
  }
  incr counted
}

# CLOCK LATENCY
# The model carries the clock tree's shortest and longest paths as tables of the clock pin's slew. The
# SDC drives no port, so the first entry (zero slew) applies. On the layout the same figures are the
# shortest and longest arrival at the clock's registers and SRAM clock pins, midway between early and late
# since the derates act on both alike.
if {$source eq "model"} {
  set text [read [open $views/${top}_$corner.lib]]
  foreach clock {clk axi_clk} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      error "the model has no pin $clock"
    }
    set end [string first "\n    pin(" $text $start]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set tree {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(\S+\) \{\s+values\("([-0-9.e]+)} $side]
      if {![regexp $pattern $group -> value]} {
        error "the model has no ${side}_clock_tree_path on $clock"
      }
      lappend tree $value
    }
    puts $figures [format "CLOCK %s %.4f %.4f" $clock {*}$tree]
  }
} else {
  foreach clock {clk axi_clk} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set found [arrival $pin]
      if {[llength $found] && [lindex $found 0] eq $clock} {
        lappend times [expr {([lindex $found 1] + [lindex $found 2]) / 2}]
      }
    }
    if {[llength $times] < 100} {
      error "only [llength $times] registers found on $clock"
    }
    puts $figures [format "CLOCK %s %.4f %.4f" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts [format "VIEWS %s %s: %d sinks, mean %.4f ns" $source $clock [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
close $figures
puts "VIEWS $source $corner: $counted ports timed"
