set prefix MAPPING
source spares/spare_cells.tcl
set revision_gap 5.0
set input_count {inv 1 nand2 2 nor2 2 xor2 2 a21oi 3 o21ai 3 mux2 3 nand4 4 nor4 4}

# CELL NAMES
# A change names cells as the RTL does. Synthesis adds a suffix to a register's name ($_DFF_P_ and the like),
# so a name that matches no cell is also tried with that suffix. A cell that repair names after a register, with a
# number after the suffix (a tie cell for its reset pin), is not taken for it.
set suffixed [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]*_$} [$inst getName] -> base]} {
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
  return ""
}

proc find_pin {reference} {
  if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $reference -> name pin]} {
    return ""
  }
  set inst [find_cell $name]
  if {$inst eq ""} {
    return ""
  }
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# Every cell on a net, and on the nets that its buffers and pairs of inverters drive, since a metal change can tap
# the wire anywhere. Repair puts inverter pairs into long nets, and the net between the two carries the complement,
# so its own pins are not counted.
proc signal_cells {net} {
  set cells {}
  set visited [dict create]
  set queue [list $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue net true]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$true} {
        lappend cells $inst
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set output [lindex [lmap other [$inst getITerms] { if {![$other isOutputSignal]} continue; set other }] 0]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {[string match sg13g2_inv* $master] ? !$true : $true}]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

proc nearest {place cells} {
  set best 1e12
  foreach cell $cells {
    set best [expr {min($best, [distance $place [centre $cell]])}]
  }
  return $best
}

# FREE SPARES
set free [dict create]
foreach inst $spare_gates {
  regexp {^spare_[a-z][0-9]+_([a-z0-9]+)_} [$inst getName] -> type
  if {[is_free $inst]} {
    dict lappend free $type $inst
  }
}

# MODE
# SPARES_MAPPING=report maps no change and lists the free spares near the read data register for the next one.
# SPARES_MAP names the file for the edit, which is removed first, so that a failing run leaves no stale result.
set mode [expr {[info exists ::env(SPARES_MAPPING)] ? $::env(SPARES_MAPPING) : ""}]
set map_file [expr {[info exists ::env(SPARES_MAP)] ? $::env(SPARES_MAP) : ""}]
if {$mode ni {"" change report}} {
  fault "SPARES_MAPPING is $mode, not change or report"
  finish
}
if {$map_file ne ""} {
  file delete $map_file
  if {$mode eq "report"} {
    fault "SPARES_MAP is written only when a change is mapped, not in report mode"
    finish
  }
}

# REPORT
# Each free spare with its distance to the nearest of the 32 read data flops
if {$mode eq "report"} {
  set read_flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrb* [[$inst getMaster] getName]]
        && [regexp {^u_registers\.s_axi_rdata\\?\[[0-9]+\\?\]} [$inst getName]]} {
      lappend read_flops $inst
    }
  }
  if {[llength $read_flops] != 32} {
    fault "the read data register has [llength $read_flops] flops, not 32"
    finish
  }
  set read_places [lmap flop $read_flops { centre $flop }]

  set near_count [dict create]
  foreach type $spare_types {
    set near {}
    foreach spare [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
      set place [centre $spare]
      set best {1e12 ""}
      foreach flop $read_flops flop_place $read_places {
        set gap [distance $place $flop_place]
        if {$gap < [lindex $best 0]} {
          set best [list $gap $flop]
        }
      }
      if {[lindex $best 0] <= $reach} {
        lappend near [list {*}$best $spare $place]
      }
    }
    dict set near_count $type [llength $near]
    foreach item [lrange [lsort -real -index 0 $near] 0 2] {
      lassign $item gap flop spare place
      puts [format "MAPPING free %s (%s) at %.2f %.2f um, %.1f um from %s" [$spare getName] $type {*}$place $gap \
        [$flop getName]]
    }
  }

  set total 0
  dict for {type count} $near_count {
    puts "FIGURE spare_free_near_read_data_$type $count"
    incr total $count
  }
  puts "FIGURE spare_free_near_read_data $total"
  if {!$total} {
    fault "no free spare gate is within $reach um of the read data register"
  }
  finish
  exit
}

# A join is a label, its kind (gate or cells) and the gate's name or the cells that the spare may reach.
proc join_gaps {place joins} {
  lmap {label kind value} $joins {
    if {$kind eq "gate"} {
      distance $place [centre [dict get $::mapped $value]]
    } else {
      nearest $place $value
    }
  }
}

proc farthest {gaps} {
  expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0.0}
}

# The free spares of a type with the distance to their farthest join, nearest first
proc free_spares {type joins} {
  set found {}
  if {[dict exists $::free $type]} {
    foreach spare [dict get $::free $type] {
      lappend found [list [farthest [join_gaps [centre $spare] $joins]] $spare]
    }
  }
  return [lsort -real -index 0 $found]
}

# CHANGE
# One line for each new gate, in order:
#   gate NAME TYPE INPUT... [> CELL/PIN]
# An input is a gate named on an earlier line or CELL/PIN, the net now on an existing pin. With "> CELL/PIN" the
# gate's output takes that pin off its net. A line "tie USED OPPOSITE" moves the loads of a revision tie to the tie
# of the other polarity beside it.
set change $::env(SPARES_CHANGE)
if {![file exists $change]} {
  fault "no change at $change"
  finish
}
set mapped [dict create]
set map_lines {}
set gate_type [dict create]
set gate_joins [dict create]
set gate_far [dict create]
set order {}
set mapped_count 0
set largest {0.0 none}
set number 0
foreach line [split [read [open $change]] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set where "$change line $number"

  # REVISION TIE
  if {[lindex $words 0] eq "tie"} {
    if {[llength $words] != 3} {
      fault "$where: a tie line names the used tie and its opposite"
      continue
    }
    set used [find_cell [lindex $words 1]]
    set opposite [find_cell [lindex $words 2]]
    if {$used eq "" || $opposite eq ""} {
      fault "$where: no cell [lindex $words [expr {$used eq "" ? 1 : 2}]]"
      continue
    }
    set used_net [[$used findITerm [expr {[[$used getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    set opposite_pin [expr {[[$opposite getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set opposite_net [[$opposite findITerm $opposite_pin] getNet]
    set gap [distance [centre $used] [centre $opposite]]
    if {[lsort [list [[$used getMaster] getName] [[$opposite getMaster] getName]]] ne {sg13g2_tiehi sg13g2_tielo}} {
      fault "$where: [lindex $words 1] and [lindex $words 2] are not ties of opposite polarity"
    } elseif {$used_net eq "NULL" || [llength [$used_net getITerms]] < 2} {
      fault "$where: [lindex $words 1] drives nothing to move"
    } elseif {$opposite_net ne "NULL" && [llength [$opposite_net getITerms]] > 1} {
      fault "$where: [lindex $words 2] already drives a load"
    } elseif {$gap > $revision_gap} {
      fault [format "%s: %s is %.2f um from %s, more than %.1f um" $where [lindex $words 2] $gap [lindex $words 1] \
        $revision_gap]
    } else {
      puts [format "MAPPING tie %s to %s (%s), %.2f um away, loads %d" [lindex $words 1] [lindex $words 2] \
        [[$opposite getMaster] getName] $gap [expr {[llength [$used_net getITerms]] - 1}]]
      lappend map_lines [list tie {*}[lrange $words 1 2]]
    }
    continue
  }

  # GATE
  set output ""
  if {[lindex $words end-1] eq ">"} {
    set output [lindex $words end]
    set words [lrange $words 0 end-2]
  }
  lassign $words keyword gate type
  set inputs [lrange $words 3 end]
  if {$keyword ne "gate" || ![dict exists $input_count $type]} {
    fault "$where: not a gate or tie line"
    continue
  }
  if {[llength $inputs] != [dict get $input_count $type]} {
    fault "$where: $gate ($type) takes [dict get $input_count $type] inputs, not [llength $inputs]"
    continue
  }
  if {[dict exists $mapped $gate]} {
    fault "$where: $gate is named twice"
    continue
  }
  lappend order $gate
  lappend map_lines [list gate $gate]
  dict set mapped $gate ""

  set joins {}
  set readable 1
  foreach input $inputs {
    if {[dict exists $mapped $input]} {
      if {[dict get $mapped $input] eq ""} {
        if {$readable} {
          puts "MAPPING $gate ($type) is not mapped, since $input has no spare"
        }
        set readable 0
      }
      lappend joins $input gate $input
      continue
    }
    set iterm [find_pin $input]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      fault "$where: $input is neither an earlier gate nor a connected pin"
      set readable 0
      continue
    }
    lappend joins $input cells [signal_cells [$iterm getNet]]
  }
  if {$output ne ""} {
    set iterm [find_pin $output]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      fault "$where: $output is not a connected pin"
      set readable 0
    } else {
      lappend joins $output cells [list [$iterm getInst]]
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend joins "old driver [[$other getInst] getName]" cells [list [$other getInst]]
        }
      }
    }
  }
  if {!$readable} {
    continue
  }

  # A gate beyond its reach takes its nearest spare for now, so that the moves below can still bring it within.
  lassign [lindex [free_spares $type $joins] 0] far spare
  if {$spare eq ""} {
    fault "gate $gate ($type) has no free spare of its type within $reach um of the cells it joins (none is free)"
    continue
  }
  if {$far > $reach} {
    puts [format "MAPPING %s (%s) first takes %s, %.1f um away" $gate $type [$spare getName] $far]
  }
  dict set mapped $gate $spare
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $spare]
  dict set gate_type $gate $type
  dict set gate_joins $gate $joins
  incr mapped_count
}

# REFINEMENT
# The first choice of each gate cannot see the gates that take its output, so each mapped gate in turn may move to
# the free spare of its type that brings its farthest join or taker nearest, until no gate moves.
proc links {gate place} {
  set gaps [join_gaps $place [dict get $::gate_joins $gate]]
  dict for {taker joins} $::gate_joins {
    foreach {label kind value} $joins {
      if {$kind eq "gate" && $value eq $gate} {
        lappend gaps [distance $place [centre [dict get $::mapped $taker]]]
      }
    }
  }
  farthest $gaps
}

for {set round 1} {$round <= 10} {incr round} {
  set moves 0
  foreach gate [dict keys $gate_joins] {
    set type [dict get $gate_type $gate]
    set current [dict get $mapped $gate]
    set best [list [links $gate [centre $current]] $current]
    foreach spare [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
      set cost [links $gate [centre $spare]]
      if {$cost < [lindex $best 0] - 0.05} {
        set best [list $cost $spare]
      }
    }
    set spare [lindex $best 1]
    if {$spare ne $current} {
      dict set mapped $gate $spare
      dict set free $type [concat [lsearch -all -inline -not -exact [dict get $free $type] $spare] [list $current]]
      incr moves
    }
  }
  if {!$moves} {
    break
  }
}

# PAIR MOVES
# A link whose two gates must both move is not shortened by a single move. While a gate is beyond its reach, each
# gate linked to it is tried with it on every pair of free spares of their types, and the pair that brings the longer
# of their two farthest links nearest is taken. A change that maps within reach never comes here, so its mapping is
# that of the single moves.
proc linked {gate} {
  set found {}
  dict for {other joins} $::gate_joins {
    foreach {label kind value} $joins {
      if {$kind ne "gate"} {
        continue
      }
      if {$other eq $gate} {
        lappend found $value
      } elseif {$value eq $gate} {
        lappend found $other
      }
    }
  }
  lsort -unique $found
}

proc pair_cost {gate spare other other_spare} {
  dict set ::mapped $gate $spare
  dict set ::mapped $other $other_spare
  expr {max([links $gate [centre $spare]], [links $other [centre $other_spare]])}
}

proc candidates {gate} {
  set type [dict get $::gate_type $gate]
  concat [list [dict get $::mapped $gate]] [expr {[dict exists $::free $type] ? [dict get $::free $type] : {}}]
}

for {set round 1} {$round <= 20} {incr round} {
  set worst {0.0 ""}
  foreach gate [dict keys $gate_joins] {
    set far [links $gate [centre [dict get $mapped $gate]]]
    if {$far > [lindex $worst 0]} {
      set worst [list $far $gate]
    }
  }
  lassign $worst far gate
  if {$far <= $reach} {
    break
  }

  set best [list $far "" "" ""]
  foreach other [linked $gate] {
    set start [list [dict get $mapped $gate] [dict get $mapped $other]]
    foreach spare [candidates $gate] {
      foreach other_spare [candidates $other] {
        if {$other_spare eq $spare} {
          continue
        }
        set cost [pair_cost $gate $spare $other $other_spare]
        if {$cost < [lindex $best 0] - 0.05} {
          set best [list $cost $other $spare $other_spare]
        }
      }
    }
    dict set mapped $gate [lindex $start 0]
    dict set mapped $other [lindex $start 1]
  }
  lassign $best cost other spare other_spare
  if {$other eq ""} {
    break
  }
  set left {}
  foreach moved [list $gate $other] target [list $spare $other_spare] {
    lappend left [dict get $gate_type $moved] [dict get $mapped $moved]
    dict set mapped $moved $target
  }
  foreach {type current} $left {
    dict lappend free $type $current
  }
  foreach moved [list $gate $other] {
    set type [dict get $gate_type $moved]
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] [dict get $mapped $moved]]
  }
  puts [format "MAPPING pair move %d: %s to %s and %s to %s, %.1f um in place of %.1f" $round $gate \
    [$spare getName] $other [$other_spare getName] $cost $far]
}

foreach gate [dict keys $gate_joins] {
  set spare [dict get $mapped $gate]
  set joins [dict get $gate_joins $gate]
  set gaps [join_gaps [centre $spare] $joins]
  set far [farthest $gaps]
  if {$far > $reach} {
    fault [format "gate %s (%s) has no free spare of its type within %s um of the cells it joins (on %s, %.1f um)" \
      $gate [dict get $gate_type $gate] $reach [$spare getName] $far]
  }
  if {$far > [lindex $largest 0]} {
    set largest [list $far $gate]
  }
  dict set gate_far $gate $far
  set report [lmap {label kind value} $joins gap $gaps { format "%s %.1f" $label $gap }]
  puts [format "MAPPING %s (%s) on %s, largest %.1f um: %s" $gate [dict get $gate_type $gate] [$spare getName] $far \
    [join $report ", "]]
}

# SUMMARY
puts "FIGURE spare_mapping_gates $mapped_count"
puts "FIGURE spare_mapping_unmapped [expr {[llength $order] - $mapped_count}]"
puts [format "FIGURE spare_mapping_largest_um %.1f" [lindex $largest 0]]
puts "FIGURE spare_mapping_largest_gate [lindex $largest 1]"
if {![llength $order]} {
  fault "$change lists no gate"
}

# RESULT FOR THE EDIT
# One line for each line of the change, in its order, a gate with its spare's centre and farthest join:
#   gate NAME TYPE SPARE X_UM Y_UM FARTHEST_UM
#   tie USED OPPOSITE
if {$map_file ne "" && !$faults} {
  set out [open $map_file.part w]
  foreach line $map_lines {
    lassign $line keyword gate
    if {$keyword eq "tie"} {
      puts $out [join $line]
      continue
    }
    set spare [dict get $mapped $gate]
    puts $out [format "gate %s %s %s %.2f %.2f %.1f" $gate [dict get $gate_type $gate] [$spare getName] \
      {*}[centre $spare] [dict get $gate_far $gate]]
  }
  close $out
  file rename -force $map_file.part $map_file
  puts "MAPPING wrote [llength $map_lines] lines to $map_file"
}

finish
