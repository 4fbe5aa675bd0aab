# SRAM CLOCK LEAD (Speed grade at 130 MHz, the SRAM read path)
# Both clock pins of each SRAM lead the mean arrival at that SRAM's read data capture registers by 0.25 to 0.35 ns
# at the slow corner, which buys the read path its margin at 7.69 ns. Arrivals are the late arrivals of the rising
# edge, as the own clock check measures them. Each SRAM's two pins hang on a chain of buffers of their own from a net
# of the tree that reaches them early enough: the clock tree stage builds the chains on placement estimates, the
# global route stage trims them again on the global routes, and the ECO stage on the extracted routes. The flow aims
# at the window's middle within 30 ps. The last buffer drives the two pins alone, which keeps their slew at the
# tree's leaf slew. lead_estimate is the command that updates the parasitics after each change.
source f130/capture.tcl
set lead_aim 0.30
set lead_band {0.27 0.33}
# The tree's buffers, which a tap may be found above, and the delay that a new tap must leave for the first two
# buffers: every chain has two at least, so that the trim has sixteen pairs of sizes to choose from
set tap_cells {sg13g2_buf_*}
set tap_room 0.24
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set chain_suffix _clock_delay_

proc lead_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock edge at [get_full_name $pin]"
  }
  return $late
}

proc capture_clock_pins {} {
  set pins [dict create]
  foreach entry [capture_registers] {
    lassign $entry macro iterm register
    dict lappend pins [$macro getName] [get_pins "[$register getName]/CLK"]
  }
  return $pins
}

proc capture_mean {sram} {
  set times [lmap clock_pin [dict get $::capture_pins $sram] { lead_arrival $clock_pin }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The lead of an SRAM's clock: the smaller of its two pins' leads
proc sram_lead {sram pins} {
  set mean [capture_mean $sram]
  tcl::mathfunc::min {*}[lmap pin $pins { expr {$mean - [lead_arrival $pin]} }]
}

proc db_iterm {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  $inst findITerm [get_property $pin name]
}

# The library's fanout limit of 8 holds on the clock nets too, so a tap must have a load to spare
set max_fanout 8
proc net_fanout {net} {
  llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net up the branch from NET whose loads the clock reaches at least LEAD ahead of the SRAM's capture registers,
# and which drives fewer than eight pins, or ""
proc early_tap {sram net lead} {
  set mean [capture_mean $sram]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match $::tap_cells [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$mean - [lead_arrival [get_pins "[$driver getName]/A"]] >= $lead && [net_fanout $net] < $::max_fanout} {
      return $net
    }
  }
}

# The last two buffers of a chain take the sizes that bring the lead nearest the aim
proc trim_chain {sram pins chain} {
  set last [lrange $chain end-1 end]
  set choices [expr {[llength $last] == 2 ? [concat {*}[lmap a $::trim_cells {lmap b $::trim_cells {list $a $b}}]] \
                                           : [lmap a $::trim_cells {list $a}]}]
  set best ""
  set best_lead 0
  foreach choice $choices {
    foreach name $last cell $choice {
      replace_cell [get_cells $name] $cell
    }
    {*}$::lead_estimate
    set trial [sram_lead $sram $pins]
    if {$best eq "" || abs($trial - $::lead_aim) < abs($best_lead - $::lead_aim)} {
      set best $choice
      set best_lead $trial
    }
  }
  foreach name $last cell $best {
    replace_cell [get_cells $name] $cell
  }
  {*}$::lead_estimate
  sram_lead $sram $pins
}

proc add_chain_buffer {sram pins chain} {
  set name [string map {. _} $sram]$::chain_suffix[expr {[llength $chain] + 1}]
  set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_2 -buffer_name $name -net_name $name]
  {*}$::lead_estimate
  concat $chain [list [$buffer getName]]
}

# Each SRAM's two pins moved to the first net up their branch that reaches them early enough, and a chain of two
# buffers or more built there until the lead lies under the aim's top; returns the chains, SRAM by SRAM: pins, buffers, tap
proc build_chains {} {
  set chains [dict create]
  foreach cell [get_cells -filter "ref_name == $::sram" *] {
    set sram [get_full_name $cell]
    if {![dict exists $::capture_pins $sram]} {
      error "$sram has no read data capture register"
    }
    set pins [list [get_pins "$sram/A_CLK"] [get_pins "$sram/B_CLK"]]
    set tap [early_tap $sram [[db_iterm [lindex $pins 0]] getNet] [expr {$::lead_aim + $::tap_room}]]
    if {$tap eq ""} {
      error "no net of the tree reaches $sram early enough"
    }
    foreach pin $pins {
      set iterm [db_iterm $pin]
      $iterm disconnect
      $iterm connect $tap
    }
    set chain [add_chain_buffer $sram $pins {}]
    set chain [add_chain_buffer $sram $pins $chain]
    while {[sram_lead $sram $pins] > [lindex $::lead_band 1] && [llength $chain] < 12} {
      set chain [add_chain_buffer $sram $pins $chain]
    }
    dict set chains $sram [list $pins $chain [$tap getName]]
  }
  return $chains
}

# The chains as a layout holds them, found back from each SRAM's pins through the buffers named after it
proc find_chains {} {
  set chains [dict create]
  foreach cell [get_cells -filter "ref_name == $::sram" *] {
    set sram [get_full_name $cell]
    set pins [list [get_pins "$sram/A_CLK"] [get_pins "$sram/B_CLK"]]
    set prefix [string map {. _} $sram]$::chain_suffix
    set chain {}
    set net [[db_iterm [lindex $pins 0]] getNet]
    if {$net ne [[db_iterm [lindex $pins 1]] getNet]} {
      error "the clock pins of $sram lie on two nets"
    }
    while {[set driver [net_driver $net]] ne "" && [string match $prefix* [$driver getName]]} {
      set chain [linsert $chain 0 [$driver getName]]
      set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain]} {
      error "$sram has no clock chain"
    }
    dict set chains $sram [list $pins $chain [$net getName]]
  }
  return $chains
}

# Every chain trimmed, until every lead lies in the aim's band, for at most six passes, since the chains share the
# tree's nets and each moves the others' arrivals a little. A chain that even its fastest sizes leave short of the
# band is moved one net further up its branch, and one whose slowest sizes leave it over the band gets one more
# buffer. Prints each SRAM's chain and lead under LABEL.
proc settle_chains {chains label} {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set settled 1
    dict for {sram entry} $chains {
      lassign $entry pins chain tap
      set lead [trim_chain $sram $pins $chain]
      if {$lead < [lindex $::lead_band 0]} {
        set input [[[ord::get_db_block] findInst [lindex $chain 0]] findITerm A]
        set tap_lead [expr {[capture_mean $sram] - [lead_arrival [get_pins "[lindex $chain 0]/A"]]}]
        set higher [early_tap $sram [$input getNet] [expr {$tap_lead + [lindex $::lead_band 0] - $lead + 0.02}]]
        if {$higher eq ""} {
          error "no net of the tree reaches $sram early enough"
        }
        $input disconnect
        $input connect $higher
        {*}$::lead_estimate
        set tap [$higher getName]
        set settled 0
      } elseif {$lead > [lindex $::lead_band 1]} {
        set chain [add_chain_buffer $sram $pins $chain]
        set settled 0
      }
      dict set chains $sram [list $pins $chain $tap]
    }
    if {$settled} {
      break
    }
  }
  dict for {sram entry} $chains {
    lassign $entry pins chain tap
    puts [format "%s %-28s %d buffers from %s, %.3f ns ahead of its capture registers' mean" $label $sram \
      [llength $chain] $tap [sram_lead $sram $pins]]
  }
  return $chains
}

# The chains' buffers kept from repair, or given back to the trim
proc hold_chains {chains hold} {
  dict for {sram entry} $chains {
    foreach name [lindex $entry 1] {
      [[ord::get_db_block] findInst $name] setDoNotTouch $hold
    }
  }
}

# On the routed layout, before the ECO stage's repair: each chain's last two buffers take the sizes that bring the
# lead nearest the aim on the wires extracted as for the hand-off SPEF, which the own clock check reads; a size change
# leaves the wires as they are, so they are not extracted again between trials. The resized buffers are then legalized with every other cell held, their nets'
# wires removed and routed again. Chains are not moved or lengthened here; a lead left outside the band is printed.
proc trim_routed {chains label} {
  set block [ord::get_db_block]
  set ::lead_estimate {}
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set changed {}
  dict for {sram entry} $chains {
    lassign $entry pins chain tap
    set before [sram_lead $sram $pins]
    set lead [trim_chain $sram $pins $chain]
    lappend changed {*}[lrange $chain end-1 end]
    puts [format "%s %-28s %d buffers from %s, %.3f ns ahead of its capture registers' mean, %.3f ns before" \
      $label $sram [llength $chain] $tap $lead $before]
  }
  remove_fillers
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
