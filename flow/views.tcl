set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# LIBRARIES
# A session holds one corner, so that each view carries its own corner's delays.
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $libraries [expr {$corner eq "fast" ? "fast" : "slow"}]] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_views/lib/${sram}_$sram_corner.lib
read_db $::env(FLOW_INPUT)

# CONSTRAINTS
# The timing views are written without the ports' driving cell, which the chip top's own drivers replace, so
# that no arc carries the delay of a buffer that is not there.
set ::clock_tree_built 1
set text [read [open constraints/func.sdc]]
# Kept beside the database, since it sources the sign-off helper and is no hand-off view
set sdc [file dirname $::env(FLOW_INPUT)]/func_views.sdc
set file [open $sdc w]
puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text ""]
close $file

if {$corner eq "all"} {
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # PHYSICAL VIEWS
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views/$top.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$top.spef
} else {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $views/$top.spef

  # TIMING VIEW
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

  # HAND-OFF CONSTRAINTS
  # The port budgets count from the register nearest the mean clock arrival, whose late arrival the timer adds
  # to a maximum delay and whose early arrival to a minimum one. The hand-off SDC carries those sums as plain
  # numbers against the clock pins, so that it stands without the sign-off helper. The register is chosen again
  # here because read_sdc chose it before the parasitics were read.
  foreach clock {clk axi_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no rising edge of $clock reaches [get_full_name $pin]"
    }
    set arrival($clock,-min) $early
    set arrival($clock,-max) $late
    puts [format "VIEWS %s corner: %s budgets count from %.4f ns (min) and %.4f ns (max)" $corner $clock $early $late]
  }

  write_sdc -no_timestamp $views/${top}_$corner.sdc.written
  set written [open $views/${top}_$corner.sdc.written]
  set file [open $views/${top}_$corner.sdc w]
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
    }
    puts $file $line
  }
  close $written
  close $file
  file delete $views/${top}_$corner.sdc.written
}
