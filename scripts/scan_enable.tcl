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

# TREE
# The tree is walked from the port through buffers. Every SCE pin must lie at the same depth, and no net of the
# tree may drive more than the library's eight loads.
set block [ord::get_db_block]
set depths [dict create]
set buffers 0
set widest 0
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        dict incr depths $depth
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
set reached [tcl::mathop::+ 0 {*}[dict values $depths]]
set shallowest [tcl::mathfunc::min 0 {*}[dict keys $depths]]
set deepest [tcl::mathfunc::max 0 {*}[dict keys $depths]]
if {[dict size $depths]} {
  set shallowest [tcl::mathfunc::min {*}[dict keys $depths]]
}
puts [format "SCAN_EN tree of %d buffers, %d SCE pins at depth %d to %d, widest net %d loads" \
  $buffers $reached $shallowest $deepest $widest]
if {$reached != [llength $enable_pins] || $shallowest != $deepest || $widest > 8} {
  puts "SCAN_EN FAIL the scan enable is no balanced tree of at most eight loads a net"
  incr faults
}

# INSERTION
# Arrivals with no input delay at the port are the tree's own delay.
set_input_delay 0.0 -clock clk [get_ports scan_en]
foreach corner {slow fast} {
  set earliest 1e9
  set latest 0.0
  set worst ""
  foreach pin $enable_pins {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      puts "SCAN_EN FAIL no arrival from scan_en at [get_full_name $pin]"
      incr faults
      continue
    }
    set earliest [expr {min($earliest, $rise_early, $fall_early)}]
    if {max($rise_late, $fall_late) > $latest} {
      set latest [expr {max($rise_late, $fall_late)}]
      set worst [get_full_name $pin]
    }
  }
  set insertion($corner) [list $earliest $latest $worst]
  puts [format "SCAN_EN insertion at the %s corner %.3f to %.3f ns, latest at %s" $corner $earliest $latest $worst]
}
set_input_delay {*}$core -max 16.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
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
puts $file [format "FIGURE scan_enable_buffers %d" $buffers]
puts $file [format "FIGURE scan_enable_depth %d" $deepest]
foreach corner {slow fast} {
  puts $file [format "FIGURE scan_enable_insertion_%s_ns %.3f" $corner [lindex $insertion($corner) 1]]
}
puts $file "FIGURE scan_enable_latest_pin [lindex $insertion(slow) 2]"
puts $file [expr {$faults ? "FAIL" : "PASS"}]
close $file
puts [expr {$faults ? "SCAN_EN FAILED with $faults faults" : "SCAN_EN PASSED"}]
exit [expr {$faults ? 1 : 0}]
