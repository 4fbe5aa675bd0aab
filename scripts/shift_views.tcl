# Hand-off SDC of the shift mode for one corner, written like the functional one of flow/views.tcl: port budgets
# restated as plain numbers against the clock pins, from the routed block with the views' parasitics.
set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# LIBRARIES
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $libraries $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_views/lib/${master}_$sram_corner.lib
}
read_db $::env(FLOW_INPUT)

# CONSTRAINTS
# Without the ports' driving cell, as for the functional views
set ::clock_tree_built 1
set text [read [open constraints/shift.sdc]]
set sdc [file dirname $::env(FLOW_INPUT)]/shift_views.sdc
set file [open $sdc w]
puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text ""]
close $file
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $views/$top.spef

# ARRIVALS AT THE REFERENCE REGISTERS
foreach clock {clk axi_clk} {
  set pin [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising edge of $clock reaches [get_full_name $pin]"
  }
  set arrival($clock,-min) $early
  set arrival($clock,-max) $late
  puts [format "VIEWS shift, %s corner: %s budgets count from %.4f ns (min) and %.4f ns (max)" $corner $clock $early $late]
}

# HAND-OFF CONSTRAINTS
set path $views/${top}_shift_$corner.sdc
write_sdc -no_timestamp $path.written
set written [open $path.written]
set file [open $path w]
set restated 0
while {[gets $written line] >= 0} {
  if {[regexp {^(# generated-by|# libraries|current_design)} $line]} {
    continue
  }
  if {[string match *-reference_pin* $line]} {
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
    if {![regexp $pattern $line -> direction delay clock side before after]} {
      error "can't restate $line"
    }
    set shift [expr {$direction eq "input" ? $arrival($clock,$side) : -$arrival($clock,$side)}]
    set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s %s%s" $direction [expr {$delay + $shift}] \
      $clock $side $before $after]
    incr restated
  }
  puts $file $line
}
close $written
close $file
file delete $path.written
puts "VIEWS shift, $corner corner: $restated port delays restated in $path"
