source flow/setup.tcl

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(ECO_OUT)/reports
file mkdir $reports
set block [ord::get_db_block]
set prefix eco_medians

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc report_figures {stage} {
  foreach {label value} [list \
    "setup WNS slow" [worst_slack -max -corner slow] \
    "setup WNS fast" [worst_slack -max -corner fast] \
    "hold WNS slow" [worst_slack -min -corner slow] \
    "hold WNS fast" [worst_slack -min -corner fast]] {
    puts [format "EDIT %-7s %-16s %8.3f ns" $stage $label $value]
  }
}

# START CELLS
# Every cell of release 1.0 stays where it is and keeps its size. Fill is not part of the design and is put
# back after routing.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "EDIT [dict size $start_cells] start cells locked"

# REGISTERS THAT THE EDIT READS AND FEEDS
# Found by their RTL names, which synthesis keeps. Each edit port bit maps to a net of the release.
proc register_pin {pattern pin_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$pattern\$" [plain_name $inst] -> index]} {
      dict set found $index [$inst findITerm $pin_name]
    }
  }
  return $found
}

set port_nets [dict create]
dict for {index pin} [register_pin {u_background\.applied_medians\[(\d+)\]\$_DFF_PP0_} Q] {
  dict set port_nets "medians\[$index\]" [$pin getNet]
}
dict for {index pin} [register_pin {u_registers\.read_word\[(\d+)\]\$_DFFE_PP_} Q] {
  dict set port_nets "read_word\[$index\]" [$pin getNet]
}
dict for {index pin} [register_pin {u_registers\.read_address_held()\$_DFF_PP0_} Q] {
  dict set port_nets read_address_held [$pin getNet]
}

# Read data bits 14:0 and the SLVERR bit of the response take new D nets; their old D nets feed the edit
set data_pins [register_pin {u_registers\.s_axi_rdata\[(\d+)\]\$_DFFE_PP0P_} D]
set error_pins [register_pin {u_registers\.s_axi_rresp\[(\d+)\]\$_DFFE_PP0P_} D]
set changed_pins {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend changed_pins "data_in\[$bit\]" "data_out\[$bit\]" [dict get $data_pins $bit]
}
lappend changed_pins error_in error_out [dict get $error_pins 1]

set expected [expr {56 + 6 + 1}]
if {[dict size $port_nets] != $expected || [llength $changed_pins] != 48} {
  error "EDIT found [dict size $port_nets] of $expected source registers and [expr {[llength $changed_pins] / 3}] of 16 read data registers"
}

# GLOBAL ROUTING STATE
# Nets that the edit touches are routed again once it is placed, and every other net keeps its wires.
global_route -start_incremental

# NETLIST EDIT
# The read data inputs of release 1.0 move behind the edit. No cell of the release is removed.
foreach {in_port out_port pin} $changed_pins {
  set old_net [$pin getNet]
  set new_net [odb::dbNet_create $block ${prefix}_[string map {[ _ ] {}} $out_port]]
  set register [$pin getInst]
  $register setDoNotTouch 0
  $pin disconnect
  $pin connect $new_net
  $register setDoNotTouch 1
  dict set port_nets $in_port $old_net
  dict set port_nets $out_port $new_net
}

# Cells and inner nets of the synthesized read path, named under the edit's prefix
set text [read [open $::env(EDIT_NETLIST)]]
set new_cells {}
foreach statement [split [string map {");" \x01} $text] \x01] {
  if {![regexp {(sg13g2_\w+)\s+(\S+)\s*\((.*)$} $statement -> master name pins]} {
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[string trim $name _]]
  lappend new_cells $inst
  foreach {pin_match pin_name signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set signal [string trim $signal]
    if {[dict exists $port_nets $signal]} {
      set net [dict get $port_nets $signal]
    } else {
      set net_name ${prefix}_[string trim $signal _]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    [$inst findITerm $pin_name] connect $net
  }
}
if {[regexp {\n\s*assign\s} $text]} {
  error "EDIT the read path netlist has assignments, which the edit does not take"
}
puts "EDIT [llength $new_cells] cells added from the read path netlist"
global_connect

# Repair may buffer the nets that the edit drives or loads, and no other net of the release. It resizes no cell
# of the release.
foreach name [dict keys $start_cells] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![string match ${prefix}_* [$net getName]]}]
}
foreach net [dict values $port_nets] {
  $net setDoNotTouch 0
}

# PLACEMENT
# Each new cell starts at the mean place of the pins on its nets, repeated until the cells settle, so the band
# multiplexer comes to rest near the median registers and the output gates near the read data register.
foreach inst $new_cells {
  $inst setLocation {*}[[[lindex $changed_pins 2] getInst] getLocation]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
detailed_placement
report_figures placed

# LONG NETS
# The median registers lie about 1.8 mm from the read data register, so the edit's nets are buffered for slew,
# capacitance and setup, which keeps 0.3 ns in hand for the wires that routing will draw.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_last_gasp -skip_cell_moves
detailed_placement
check_placement -verbose

# Repair's buffers take the edit's prefix too, so that every added cell can be told by its name
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match ${prefix}_* [$inst getName]]} {
    $inst rename ${prefix}_buffer_[incr buffers]
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
puts "EDIT $added cells added, $buffers of them buffers of the long nets"

# ROUTING OF THE CHANGED NETS
# Nets whose pins changed lose their wires and are routed again, and every other net keeps its own.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {in_port out_port pin} $changed_pins {
  dict set touched [[$pin getNet] getName] [$pin getNet]
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "EDIT [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_edit.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -output_drc $reports/edit_drc.rpt

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_figures routed
report_checks -path_delay max -corner slow -through [get_nets ${prefix}_*] -group_path_count 5 \
  -fields {capacitance slew fanout} > $reports/edit_setup_slow.txt
report_checks -path_delay min -corner fast -through [get_nets ${prefix}_*] -group_path_count 5 \
  > $reports/edit_hold_fast.txt

write_db $::env(ECO_OUT)/$top.edit.odb
write_def $::env(ECO_OUT)/$top.edit.def
