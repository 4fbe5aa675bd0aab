# SCAN TWINS
proc scan_twin {master} {
  set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  }
  if {[dict exists $twins $master]} {
    return [dict get $twins $master]
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Each flop is rebuilt as its scan twin under the same name, with its scan enable on the scan_en port.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr count
  }
  puts "SCAN $count flops swapped to scan flops"
}

# CLOCK TRACE
# The port that clocks a pin, followed back through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The port that drives a pin through buffers alone, or nothing.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_buf* [[[$other getInst] getMaster] getName]]} {
        set next [[[$other getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_nets 0
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_nets]"]
  }
  return [$iterm getNet]
}

proc new_cell {master name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# The scan inputs drive nothing before stitching, so port buffering passed them over. Each gets its buffer at
# the pin here, like every other input.
proc input_buffer {port name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax]))}] \
    [expr {max([$core yMin], min([$box yMin], [$core yMax]))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$bterm getNet]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $net
  return $net
}

# A net that feeds nothing goes, with the ties and buffers that drove only it.
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dangling $input
  }
}

# STITCHING
# Flops are ranked by clock tree, clk first, then by x, and cut into equal chains, so that only the chain at the
# border of the two trees passes from one to the other, through a lockup latch that is open while its launching
# clock is low. Within a chain each tree's flops run north along the west half and back south along the east
# half, so both ends lie near the south edge. No chain ends on the first stage of a reset synchronizer.
proc serpentine {members} {
  set half [expr {[llength $members] / 2}]
  concat [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $members $half end]]
}

proc stitch_scan_chains {count report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set clock [clock_source [$inst findITerm CLK]]
    set first_stage [expr {[data_source [$inst findITerm D]] in {rst_n axi_rst_n}}]
    lappend flops [list $inst [$box xCenter] [$box yCenter] $clock $first_stage [expr {$clock ne "clk"}]]
  }
  set flops [lsort -integer -index 5 [lsort -integer -index 1 $flops]]
  set total [llength $flops]

  set file [open $report w]
  set latches 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set order {}
    foreach tree {0 1} {
      set order [concat $order [serpentine [lsearch -all -inline -index 5 $members $tree]]]
    }
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {[lindex $order $swap 4]} {
      incr swap -1
    }
    set moved [lindex $order $swap]
    set order [lreplace $order $swap $swap [lindex $order $last]]
    set order [lreplace $order $last $last $moved]

    set previous ""
    set crossings 0
    foreach member $order {
      lassign $member flop x y clock
      set data [$flop findITerm SCD]
      if {$previous eq ""} {
        $data connect [input_buffer "scan_in\[$chain\]" "scan_in_buffer_$chain"]
      } else {
        lassign $previous last last_clock
        set source [output_net $last Q]
        if {$clock ne $last_clock} {
          set name "scan_lockup_${chain}_[incr crossings]"
          set latch [new_cell sg13g2_dllrq_1 $name $last]
          set tie [new_cell sg13g2_tiehi ${name}_tie $last]
          [$latch findITerm D] connect $source
          [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
          [$latch findITerm RESET_B] connect [output_net $tie L_HI]
          set source [output_net $latch Q]
          incr latches
        }
        $data connect $source
      }
      set previous [list $flop $clock]
    }

    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect

    # Synthesis named the tie net after the port it fed. Where that net still feeds other logic, it is renamed,
    # since a netlist would read it as the port and give the port two drivers.
    if {[$old getName] eq [$port getName]} {
      $old rename "scan_out_tie_$chain"
    }
    set net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $net
    set buffer [new_cell sg13g2_buf_4 "scan_out_buffer_$chain" [lindex $previous 0]]
    [$buffer findITerm A] connect [output_net [lindex $previous 0] Q]
    [$buffer findITerm X] connect $net
    drop_dangling $old
    puts $file "chain $chain flops [llength $order] lockups $crossings first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
  }
  close $file
  puts "SCAN $total flops in $count chains, $latches lockup latches"
}
