source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SINKS
# The port buffer at the south edge drives every SCE pin until here. Placement left the net alone.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "scan_en reaches [llength $port_loads] pins, not its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root_net [[$port_buffer findITerm X] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [list $iterm [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]]
  }
}
puts "SCAN_TREE [llength $sinks] scan enable pins"
unset_dont_touch [$root_net getName]

# TREE
# Groups of at most eight, the library's fanout limit, are cut by halving the longer side of their box, so that
# each group is compact. Every group gets a buffer at its centre, and the buffers of one level are grouped the
# same way for the next, up to a single root. The cell grows with the span that its net covers.
set fanout 8
set level_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}

proc split_groups {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set groups [expr {([llength $members] + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]
}

set level 0
set members $sinks
set tree_cells {}
set tree_nets {}
while {[llength $members] > 1} {
  set master [[ord::get_db] findMaster [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]]
  set next {}
  set index 0
  foreach group [split_groups $members $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / double([llength $group]))}]
    set name "scan_enable_${level}_[incr index]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree_cells $name
    lappend tree_nets ${name}_net
    lappend next [list [$buffer findITerm A] $x $y]
  }
  puts [format "SCAN_TREE level %d: %d %s" $level [llength $next] [$master getName]]
  set members $next
  incr level
}
[lindex $members 0 0] connect $root_net
puts "SCAN_TREE [llength $tree_cells] buffers in $level levels below the port buffer"

# LEGALIZATION
# The tree stays as built through every later repair.
set_dont_touch $tree_cells
set_dont_touch $tree_nets
global_connect
detailed_placement
check_placement -verbose

# REPORT
# Arrivals count from the port with no input delay, so they are the tree's insertion.
estimate_parasitics -placement
set_input_delay 0 -clock clk [get_ports scan_en]
set pins [get_pins -of_objects [get_nets $tree_nets] -filter "direction == input && name == SCE"]
foreach corner {slow fast} {
  set earliest 1e9
  set latest 0.0
  set worst ""
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      error "no arrival from scan_en at [get_full_name $pin]"
    }
    set earliest [expr {min($earliest, $rise_early, $fall_early)}]
    if {max($rise_late, $fall_late) > $latest} {
      set latest [expr {max($rise_late, $fall_late)}]
      set worst [get_full_name $pin]
    }
  }
  puts [format "SCAN_TREE %s corner: insertion %.3f to %.3f ns, latest at %s" $corner $earliest $latest $worst]
}
read_constraints

write_db $::env(OUT_DIR)/$top.scan_enable.odb
write_def $::env(OUT_DIR)/$top.scan_enable.def
write_verilog $::env(OUT_DIR)/$top.scan_enable.v
