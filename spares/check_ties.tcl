set prefix TIES
source spares/spare_cells.tcl
set fanout_limit 8
set revision_gap 5.0

# EXPECTED METAL_REV
set metal_rev 0
if {[info exists ::env(SPARES_METAL_REV)] && $::env(SPARES_METAL_REV) ne ""} {
  set metal_rev $::env(SPARES_METAL_REV)
}
if {![regexp {^[0-9]+$} $metal_rev] || [scan $metal_rev %d] > 15} {
  fault "SPARES_METAL_REV is $metal_rev, not a value from 0 to 15"
  finish
}
set metal_rev [scan $metal_rev %d]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_supply {net} {
  expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND}}
}

# The tie cell of the given cluster that drives a pin, or nothing
proc tie_of {iterm cluster} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fault "[pin_name $iterm] is unconnected"
    return ""
  }
  if {[is_supply $net]} {
    fault "[pin_name $iterm] is on the supply net [$net getName]"
    return ""
  }
  set drivers [lmap other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    $other getInst
  }]
  if {[llength $drivers] != 1 || ![regexp "^spare_${cluster}_tie_\[0-9\]+\$" [[lindex $drivers 0] getName]]} {
    fault "[pin_name $iterm] is on [$net getName], which no tie of spare_$cluster alone drives"
    return ""
  }
  return [lindex $drivers 0]
}

# True when a pin sits on a net with one driver, a port or a cell other than a tie
proc on_logic {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [is_supply $net]} {
    return 0
  }
  set drivers [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
  expr {[llength $drivers] == 1 && ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]}
}

proc has_load {inst} {
  set net [[output_of $inst] getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# USED SPARES
# A gate whose output drives a load and whose inputs have all left their ties for logic nets is in use. Any other
# gate is checked as a free spare below, so that a half-made connection fails on its output or its inputs.
set used_gates [dict create]
foreach inst $spare_gates {
  if {[is_free $inst]} {
    continue
  }
  set left_behind 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal] && ![on_logic $iterm]} {
      incr left_behind
    }
  }
  if {!$left_behind} {
    dict set used_gates $inst 1
    puts "TIES [$inst getName] is used, driving [[[output_of $inst] getNet] getName]"
  }
}

# TIED INPUTS
# Every signal input of a free spare gate, pins in the order of the cell's LEF, and the flop's D
set type_count [dict create]
foreach inst $spare_gates {
  regexp {^spare_([a-z][0-9]+)_([a-z0-9]+)_} [$inst getName] -> cluster type
  dict incr type_count $type
  if {[dict exists $used_gates $inst]} {
    continue
  }
  set previous ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fault "[pin_name $iterm] is not open, its net [$net getName] has other pins"
      }
      continue
    }
    set tie [tie_of $iterm $cluster]
    if {$tie ne "" && $tie eq $previous} {
      fault "[pin_name $iterm] shares [$tie getName] with the pin before it"
    }
    set previous $tie
  }
}

# SPARE FLOPS
set clock_count [dict create clk 0 axi_clk 0]
foreach flop $spare_flops {
  regexp {^spare_([a-z][0-9]+)_} [$flop getName] -> cluster
  tie_of [$flop findITerm D] $cluster
  foreach pin {CLK RESET_B SCE SCD} {
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_supply $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      fault "[pin_name $iterm] is not connected"
    }
  }
  set clock [clock_port [$flop findITerm CLK]]
  if {$clock eq ""} {
    fault "no clock port reaches [$flop getName]/CLK"
  } else {
    dict incr clock_count $clock
  }
}

# TIE LOADS
# A tie whose loads have all moved to logic is counted, not failed. It keeps its output net, so that the netlist
# keeps the cell.
set tie_count 0
set unloaded_ties 0
foreach tie $spare_ties {
  incr tie_count
  set net [[$tie findITerm L_LO] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    incr unloaded_ties
  }
  if {$loads > $fanout_limit} {
    fault "[$tie getName] drives $loads pins, more than $fanout_limit"
  }
  if {$drivers > 1} {
    fault "[$net getName] has $drivers drivers"
  }
}

# REVISION TIES
# Each METAL_REV bit's tie must feed bit 4 + n of the read data register through the read multiplexer, with a
# free tie of the other polarity beside it. A metal change may move the load to either tie, so the used one is the
# tie with a load. With both or neither loaded, the tie of the RTL is taken as used, so that the checks below fail.
set read_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_registers\.s_axi_rdata\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
    dict set read_flops $bit $inst
  }
}

proc feeds {net target} {
  set visited [dict create]
  set queue [list $net]
  while {[llength $queue] && [dict size $visited] < 5000} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $target && [[$iterm getMTerm] getName] eq "D"} {
        return 1
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return 0
}

set largest_gap 0.0
set unloaded_revision_ties 0
for {set bit 0} {$bit < 4} {incr bit} {
  set rtl_tie [$block findInst "u_registers.g_revision\\\[$bit\\\].u_bit.g_low.u_cell"]
  if {$rtl_tie eq "NULL"} {
    set rtl_tie [$block findInst "u_registers.g_revision\\\[$bit\\\].u_bit.g_high.u_cell"]
  }
  set opposite [$block findInst revision_tie_${bit}_opposite]
  if {$rtl_tie eq "NULL" || $opposite eq "NULL"} {
    fault "METAL_REV bit $bit lacks its used tie or its opposite tie"
    continue
  }
  set used $rtl_tie
  if {![has_load $rtl_tie] && [has_load $opposite]} {
    set used $opposite
    set opposite $rtl_tie
  }
  set used_master [[$used getMaster] getName]
  set opposite_master [[$opposite getMaster] getName]
  if {[lsort [list $used_master $opposite_master]] ne {sg13g2_tiehi sg13g2_tielo}} {
    fault "METAL_REV bit $bit has ties $used_master and $opposite_master, not one of each polarity"
  }
  set gap [distance [centre $used] [centre $opposite]]
  set largest_gap [expr {max($largest_gap, $gap)}]
  if {$gap > $revision_gap} {
    fault [format "METAL_REV bit %d has its ties %.2f um apart, more than %.1f um" $bit $gap $revision_gap]
  }
  set output [lindex [lmap iterm [$used getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set read_bit [expr {$bit + 4}]
  set sound 1
  if {$output eq "" || [$output getNet] eq "NULL" || ![dict exists $read_flops $read_bit]
      || ![feeds [$output getNet] [dict get $read_flops $read_bit]]} {
    fault "METAL_REV bit $bit: [$used getName] does not reach the D pin of s_axi_rdata\[$read_bit\]"
    set sound 0
  }
  foreach iterm [$opposite getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      fault "METAL_REV bit $bit: [$opposite getName] already drives a load"
      set sound 0
    }
  }
  if {[[output_of $opposite] getNet] ne "NULL" && ![has_load $opposite]} {
    incr unloaded_revision_ties
  }
  set value [expr {$used_master eq "sg13g2_tiehi"}]
  set expected [expr {($metal_rev >> $bit) & 1}]
  if {$value != $expected} {
    fault "METAL_REV bit $bit reads $value from [$used getName] ($used_master), not $expected as METAL_REV $metal_rev\
      needs"
    set sound 0
  }
  if {!$sound} {
    continue
  }
  puts [format "TIES METAL_REV bit %d %s (%s) feeds s_axi_rdata\[%d\], %s (%s) %.2f um away" $bit [$used getName] \
    $used_master $read_bit [$opposite getName] $opposite_master $gap]
}

# FIGURES
set area 0.0
foreach inst [concat $spare_gates $spare_flops $spare_ties] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach type $spare_types {
  puts "FIGURE spare_cells_$type [expr {[dict exists $type_count $type] ? [dict get $type_count $type] : 0}]"
}
puts "FIGURE spare_flops [llength $spare_flops]"
puts "FIGURE spare_ties $tie_count"
puts "FIGURE spare_cells [expr {[llength $spare_gates] + [llength $spare_flops] + $tie_count}]"
puts [format "FIGURE spare_area_um2 %.1f" $area]
dict for {clock count} $clock_count {
  puts "FIGURE spare_flops_$clock $count"
}
puts [format "FIGURE metal_rev_tie_gap_um %.2f" $largest_gap]
puts "FIGURE spare_gates_used [dict size $used_gates]"
puts "FIGURE spare_ties_unloaded $unloaded_ties"
puts "FIGURE metal_rev_ties_unloaded $unloaded_revision_ties"

finish
