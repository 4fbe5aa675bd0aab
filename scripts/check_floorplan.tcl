set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults 0
proc fault {text} {
  puts "CHECK FAIL $text"
  incr ::faults
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# TARGETS
# Placement adds port buffers, repair and tie cells to the 53% of the floorplan.
set utilization_range {52.0 62.0}
set halo_pins 40.0
set halo_sides 10.0
set chain_count 8
set chain_balance 0.10
set lowest_layer Metal1
set highest_layer TopMetal1

# UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "CHECK utilization %.1f%% of a %.1f x %.1f um core (die %.1f x %.1f um)" $utilization \
  [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]
lassign $utilization_range least most
if {$utilization < $least || $utilization > $most} {
  fault [format "utilization %.1f%% lies outside %.0f to %.0f%%" $utilization $least $most]
}
if {abs([$die dx] - 1.5 * [$die dy]) > 2 * $dbu} {
  fault "the die is not 1.5 times as wide as tall"
}

# SRAMS
# Each is R0 (pins south) or MX (pins north), its pin edge faces a channel and not the core's edge.
if {[llength $macros] != 8} {
  fault "[llength $macros] SRAMs, not 8"
}
set keepouts {}
set east_region [$core xMin]
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set east_region [expr {max($east_region, [$box xMax])}]
  if {$orient ni {R0 MX}} {
    fault "[$inst getName] is placed $orient"
    continue
  }
  if {($orient eq "R0" && [$box yMin] <= [$core yMin]) || ($orient eq "MX" && [$box yMax] >= [$core yMax])} {
    fault "[$inst getName] turns its pins to the core's edge"
  }
  set side [expr {round($halo_sides * $dbu)}]
  set pins [expr {round($halo_pins * $dbu)}]
  set south [expr {$orient eq "R0" ? $pins : 0}]
  set north [expr {$orient eq "MX" ? $pins : 0}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $side}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $north}]]
}

# SRAM READ DATA CAPTURE REGISTERS
# Where CAPTURE_REACH is given, each DOUT pin with a load drives one register's D pin with no logic in front, whose
# D pin lies within CAPTURE_REACH um of the DOUT pin along x and y. Those registers alone may stand in the keep-outs.
set capture [dict create]
if {[info exists ::env(CAPTURE_REACH)] && $::env(CAPTURE_REACH) ne ""} {
  set reach $::env(CAPTURE_REACH)
  set farthest 0.0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match {[AB]_DOUT*} $pin] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {![llength $loads] && ![llength [$net getBTerms]]} {
        continue
      }
      set load [lindex $loads 0]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] || [[$load getMTerm] getName] ne "D"
          || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        fault "[$inst getName]/$pin drives [llength $loads] pins, not one register's D pin alone"
        continue
      }
      set a [$iterm getBBox]
      set b [$load getBBox]
      set distance [um [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]]
      set farthest [expr {max($farthest, $distance)}]
      dict set capture [[$load getInst] getName] 1
      puts [format "CHECK capture %s/%s %s %.1f um" [$inst getName] $pin [[$load getInst] getName] $distance]
      if {$distance > $reach} {
        fault [format "[[$load getInst] getName] stands %.1f um from [$inst getName]/$pin, over %.1f um" $distance $reach]
      }
    }
  }
  puts [format "CHECK %d read data capture registers, the farthest %.1f um from its pin" [dict size $capture] $farthest]
  if {![dict size $capture]} {
    fault "no SRAM DOUT pin drives a register"
  }
}

# KEEP-OUTS
set inside 0
foreach inst $cells {
  if {[dict exists $capture [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      if {[incr inside] <= 10} {
        fault "[$inst getName] stands in the keep-out of $name"
      }
    }
  }
}
puts "CHECK $inside cells in the SRAM keep-outs"

# PINS
# pix_* on the middle third of the west edge, rec_* east, s_axi_* north and scan_* south over the east region,
# clocks and resets in the southeast corner.
proc edge_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} { return [list west $y] }
  if {[$box xMax] >= [$die xMax]} { return [list east $y] }
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  if {[$box yMin] <= [$die yMin]} { return [list south $x] }
  return [list inside 0]
}
set third [expr {[$die dy] / 3}]
set corner [expr {[$die xMax] - round(150 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fault "port $name has no pin"
    continue
  }
  lassign [edge_of $bterm] edge place
  switch -glob -- $name {
    pix_* { set good [expr {$edge eq "west" && $place >= $third && $place <= 2 * $third}] }
    rec_* { set good [expr {$edge eq "east"}] }
    s_axi_* { set good [expr {$edge eq "north" && $place >= $east_region}] }
    scan_* { set good [expr {$edge eq "south" && $place >= $east_region}] }
    clk - axi_clk - rst_n - axi_rst_n { set good [expr {$edge eq "south" && $place >= $corner}] }
    default { set good 0 }
  }
  if {!$good} {
    fault "port $name lies on the $edge edge at [format %.1f [um $place]] um"
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in through buffers, inverters, hold delay cells and lockup latches to scan_out,
# counting its flops. Repair may have put inverter pairs into a chain, so an inverter is followed like a buffer.
proc passes_data {master} {
  expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]
        || [string match sg13g2_dlygate* $master]}
}
proc loads_through {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[passes_data $master] || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [passes_data [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc driven_by_port {iterm ports} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $ports}]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [passes_data [[[$other getInst] getMaster] getName]]} {
        set next [[[$other getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops [loads_through $net]
  set length 0
  set last ""
  while {[llength $flops] == 1} {
    set last [lindex $flops 0]
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      break
    }
    set flops [loads_through $net]
  }
  if {$length == 0} {
    continue
  }
  if {[llength $flops] > 1} {
    fault "chain $chain forks after [$last getName]"
  } elseif {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fault "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[driven_by_port [$last findITerm D] {rst_n axi_rst_n}]} {
    fault "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "CHECK chains of $lengths flops"
  if {[llength $lengths] != $chain_count} {
    fault "[llength $lengths] chains are stitched, not $chain_count"
  }
  if {$longest > (1 + $chain_balance) * $shortest} {
    fault "chains of $shortest to $longest flops differ by over [expr {round(100 * $chain_balance)}]%"
  }
  set scan_flops 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
      fault "[$inst getName] is no scan flop"
    }
  }
  if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
    fault "the chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
  }
} else {
  puts "CHECK no chain is stitched yet"
}

# ROUTING LAYERS
# Signals and supplies stay between Metal1 and TopMetal1, in the flow's settings and in the layout.
set tech [[ord::get_db] getTech]
set low [[$tech findLayer $lowest_layer] getRoutingLevel]
set high [[$tech findLayer $highest_layer] getRoutingLevel]
set settings [read [open flow/setup.tcl]]
foreach variable {signal_layers trunk_layers} {
  if {![regexp "set $variable (\\S+)-(\\S+)" $settings -> bottom top]} {
    fault "flow/setup.tcl sets no $variable"
    continue
  }
  foreach layer [list $bottom $top] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $low || $level > $high} {
      fault "$variable reaches $layer"
    }
  }
}
foreach grid [$block getTrackGrids] {
  set level [[$grid getTechLayer] getRoutingLevel]
  if {$level < $low || $level > $high} {
    fault "tracks on [[$grid getTechLayer] getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        fault "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && ([[$wire getTechLayer] getRoutingLevel] < $low
                             || [[$wire getTechLayer] getRoutingLevel] > $high)} {
        fault "[$net getName] has a wire on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

if {$faults} {
  puts "CHECK FAILED with $faults faults"
  exit 1
}
puts "CHECK PASSED"
