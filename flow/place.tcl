source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports -buffer_cell sg13g2_buf_4

# SCAN ENABLE
# The scan enable gets a tree of its own in the next stage, so repair leaves its net alone here.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "scan_en reaches [llength $port_loads] pins, not its port buffer alone"
}
set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
set_dont_touch [$scan_enable_net getName]

# GLOBAL PLACEMENT
# Timing weights the nets, but the placer's own repair passes are not kept: run while the cells are still
# spread, they buffered 5,460 nets that the finished placement leaves short.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65

# SCAN CHAINS
stitch_scan_chains 8 $::env(OUT_DIR)/scan_chains.txt

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
global_connect
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
set faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "PLACE ERROR [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "PLACE ERROR $net grid: $message"
    incr faults
  }
}
# An endpoint that check_setup lists is still bounded when a set_max_delay times a path to it, as at the reset
# synchronizers, whose asynchronous inputs have no input delay.
estimate_parasitics -placement
with_output_to_variable setup [list check_setup -verbose -unconstrained_endpoints]
set listed 0
foreach line [split $setup "\n"] {
  if {[string match "Warning: There * unconstrained endpoint*" $line]} {
    set listed 1
    continue
  }
  if {!$listed || [string trim $line] eq ""} {
    set listed 0
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string trim $line]]]
  set path [expr {$pin eq "" ? "" : [lindex [find_timing_paths -path_delay max -to $pin] 0]}]
  if {$path eq "" || [get_property $path slack] > 1e20} {
    puts "PLACE ERROR unconstrained endpoint [string trim $line]"
    incr faults
  }
}
if {$faults} {
  puts "PLACE FAILED with $faults faults"
  exit 1
}

write_db $::env(OUT_DIR)/$top.placed.odb
write_def $::env(OUT_DIR)/$top.placed.def
write_verilog $::env(OUT_DIR)/$top.placed.v
