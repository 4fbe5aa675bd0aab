set top $::env(TOP)
set out $::env(REV1_FLOW)

# START
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set changed [dict create]
set net_held [dict create]
set moves {}

proc fail {text} {
  puts "EDIT FAIL $text"
  exit 1
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc note_change {net} {
  dict set ::changed [$net getName] 1
}

# Spares and their ties are dont_touch, which also refuses a new connection, so it is lifted for each move and set
# again after it
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      dict set ::net_held [$other getName] [list $other [$other isDoNotTouch]]
      $other setDoNotTouch 0
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::moves [list [$inst getName] [[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] \
    [$net getName]]
  $inst setDoNotTouch $held
}

# A register keeps a suffix from synthesis ($_DFF_P_ and the like), so a name that matches no cell is tried with one
set suffixed [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Za-z0-9_]+$} [$inst getName] -> base]} {
    dict lappend suffixed $base $inst
  }
}

proc find_cell {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [$::block findInst $escaped]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {[dict exists $::suffixed $escaped] && [llength [dict get $::suffixed $escaped]] == 1} {
    return [dict get $::suffixed $escaped]
  }
  fail "no single cell $name"
}

proc find_pin {reference} {
  if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $reference -> name pin]} {
    fail "$reference is not CELL/PIN"
  }
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$reference has no such pin"
  }
  return $iterm
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc inputs_of {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
    set iterm
  }
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nets that carry a signal in its own polarity: its net and those that buffers and pairs of inverters drive
# from it, since a spare may tap the copy nearest to it, as the mapping check measures
proc signal_nets {net} {
  set found {}
  set queue [list $net 1]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net true]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {$true} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        continue
      }
      set output [[output_of [$iterm getInst]] getNet]
      if {$output ne "NULL"} {
        lappend queue $output [expr {$kind eq "inv" ? !$true : $true}]
      }
    }
  }
  return $found
}

# A spare may join a net only below the library's fanout limit, since no buffer can be added
set fanout_limit 8

proc loads {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}

proc nearest_pin {net place} {
  set best {1e12 ""}
  foreach iterm [$net getITerms] {
    set gap [distance $place [pin_place $iterm]]
    if {$gap < [lindex $best 0]} {
      set best [list $gap "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $best
}

# MAPPING
# The mapping check's result names the spare of every gate, so that the check and the edit agree
set spare_of [dict create]
set tie_lines {}
foreach line [split [read [open $::env(REV1_MAP)]] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate { dict set spare_of [lindex $words 1] [list [lindex $words 2] [lindex $words 3]] }
    tie { lappend tie_lines [lrange $words 1 2] }
    "" {}
    default { fail "unread mapping line: $line" }
  }
}

# GATES
# Each line of the change list in order, so that an input named by a pin takes the net on it before a later gate
# moves that pin
set gate_net [dict create]
set gates 0
set moved_pins 0
foreach line [split [read [open $::env(REV1_CHANGE)]] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[lindex $words 0] ne "gate"} {
    continue
  }
  set output ""
  if {[lindex $words end-1] eq ">"} {
    set output [lindex $words end]
    set words [lrange $words 0 end-2]
  }
  set inputs [lassign $words keyword gate type]
  if {![dict exists $spare_of $gate]} {
    fail "the mapping has no spare for $gate"
  }
  lassign [dict get $spare_of $gate] mapped_type spare_name
  if {$mapped_type ne $type} {
    fail "$gate is $type in the change but $mapped_type in the mapping"
  }
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || ![string match "spare_*_${type}_*" $spare_name]} {
    fail "$spare_name is not a spare $type"
  }
  set spare_pins [inputs_of $spare]
  if {[llength $spare_pins] != [llength $inputs]} {
    fail "$gate has [llength $inputs] inputs and $spare_name [llength $spare_pins]"
  }

  set place [centre $spare]
  set farthest {0.0 none}
  foreach input $inputs pin $spare_pins {
    if {[dict exists $gate_net $input]} {
      set net [dict get $gate_net $input]
      set join [nearest_pin $net $place]
    } else {
      set named [[find_pin $input] getNet]
      if {$named eq "NULL"} {
        fail "$input is on no net"
      }
      set join {1e12 ""}
      foreach candidate [signal_nets $named] {
        set reach [nearest_pin $candidate $place]
        if {[loads $candidate] < $fanout_limit && [lindex $reach 0] < [lindex $join 0]} {
          set join $reach
          set net $candidate
        }
      }
      if {[lindex $join 1] eq ""} {
        fail "every net that carries $input has $fanout_limit loads already"
      }
    }
    set tie_net [$pin getNet]
    if {$tie_net eq "NULL" || ![string match spare_*_tie_*_net [$tie_net getName]]} {
      fail "$spare_name/[[$pin getMTerm] getName] is not on a spare tie"
    }
    reconnect $pin $net
    note_change $tie_net
    note_change $net
    incr moved_pins
    if {[lindex $join 0] > [lindex $farthest 0]} {
      set farthest $join
    }
  }

  set spare_output [output_of $spare]
  if {[$spare_output getNet] ne "NULL"} {
    fail "$spare_name's output is not open"
  }
  set net [odb::dbNet_create $block "rev1_$gate"]
  reconnect $spare_output $net
  dict set gate_net $gate $net
  note_change $net

  # The new gate takes the pin off its old net
  if {$output ne ""} {
    set load [find_pin $output]
    note_change [$load getNet]
    reconnect $load $net
    set join [list [distance $place [pin_place $load]] $output]
    if {[lindex $join 0] > [lindex $farthest 0]} {
      set farthest $join
    }
  }
  incr gates
  puts [format "EDIT %s (%s) on %s at %.2f %.2f um, farthest join %s %.1f um" $gate $type $spare_name {*}$place \
    [lindex $farthest 1] [lindex $farthest 0]]
}

# REVISION TIES
# The loads of a revision tie move to its twin of the other polarity, whose output has had no net. The used tie
# keeps its output net, so that no cell leaves the netlist.
foreach pair $tie_lines {
  lassign $pair used_name opposite_name
  set used [find_cell $used_name]
  set opposite [find_cell $opposite_name]
  set used_net [[output_of $used] getNet]
  set opposite_output [output_of $opposite]
  if {$used_net eq "NULL" || [$opposite_output getNet] ne "NULL"} {
    fail "$used_name has no net or $opposite_name already has one"
  }
  set net [odb::dbNet_create $block "rev1_[$opposite getName]"]
  reconnect $opposite_output $net
  set loads 0
  foreach iterm [$used_net getITerms] {
    if {$iterm ne [output_of $used]} {
      reconnect $iterm $net
      incr loads
    }
  }
  note_change $used_net
  note_change $net
  puts [format "EDIT tie %s: %d loads moved to %s (%s), %.2f um away" $used_name $loads $opposite_name \
    [[$opposite getMaster] getName] [distance [centre $used] [centre $opposite]]]
}

dict for {name pair} $net_held {
  lassign $pair net held
  $net setDoNotTouch $held
}

# CHANGED NETS
set list [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $list $name
}
close $list

# MOVED PINS AND THE PINS OF CHANGED NETS
# The routing step reads them to cut the wires of pins that left a net and to choose where a branch joins it
set list [open $out/moved_pins.txt w]
foreach move $moves {
  puts $list [join $move]
}
close $list
set list [open $out/net_pins.txt w]
foreach name [lsort [dict keys $changed]] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    puts $list [join [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax]]]
  }
}
close $list
puts "EDIT $gates gates, $moved_pins spare inputs moved, [llength $tie_lines] revision ties, [dict size $changed] nets changed"

write_db $out/$top.edit.odb
write_def $out/$top.edit.def
write_verilog $out/$top.edit.v
