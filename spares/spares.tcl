set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set reach 150.0

proc um {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [$box xCenter]] [um [$box yCenter]]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# REGISTERS
# Every flop of the design with its clock domain and reset net, as global placement left them
set registers {}
set resets [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lappend registers [list $inst [centre $inst] $clock]
  set reset [[$inst findITerm RESET_B] getNet]
  set tied 0
  foreach iterm [$reset getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    dict incr resets [list $clock [$reset getName]]
  }
}
puts "SPARES [llength $registers] registers"

# Each domain's spare flops take the reset net that most of its reset registers share, which is the domain's
# synchronized reset. Registers without a reset have the pin tied high and are not counted.
foreach clock {clk axi_clk} {
  set best 0
  dict for {key count} $resets {
    if {[lindex $key 0] eq $clock && $count > $best} {
      set best $count
      set domain_reset($clock) [$block findNet [lindex $key 1]]
    }
  }
  set domain_clock($clock) [port_net $clock]
  puts "SPARES $clock flops reset by [$domain_reset($clock) getName] ($best registers)"
}
set scan_enable_net [[[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm X] getNet]

# REGIONS
# The rows that hold registers, found from the SRAM places and the floorplan's keep-outs of 10 um at the short
# edges and 40 um at the pin edges: the east region, the west strip, the gap between the columns, and the two
# channels of each column.
set halo_sides 10.0
set halo_pins 40.0
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [um [$box xMin]] [list [um [$box yMin]] [um [$box yMax]] [um [$box xMax]]]
  }
}
if {[dict size $columns] != 2} {
  error "expected two SRAM columns, found [dict size $columns]"
}
lassign [lsort -real [dict keys $columns]] west_left centre_left
# In a column of two SRAM types the regions east of it begin at its narrowest macro, so that the rows beside the
# narrower macros and their channel lie in a region and get clusters.
set west_right [tcl::mathfunc::min {*}[lmap macro [dict get $columns $west_left] { lindex $macro 2 }]]
set centre_right [tcl::mathfunc::min {*}[lmap macro [dict get $columns $centre_left] { lindex $macro 2 }]]

set regions [list \
  east [list [expr {$centre_right + $halo_sides}] $core_bottom $core_right $core_top] \
  west [list $core_left $core_bottom [expr {$west_left - $halo_sides}] $core_top] \
  gap [list [expr {$west_right + $halo_sides}] $core_bottom [expr {$centre_left - $halo_sides}] $core_top]]
set channel_count 0
foreach left [list $west_left $centre_left] {
  set stack [lsort -real -index 0 [dict get $columns $left]]
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set lower_edge [expr {[lindex $lower 1] + $halo_pins}]
    set upper_edge [expr {[lindex $upper 0] - $halo_pins}]
    if {$upper_edge - $lower_edge > 100.0} {
      lappend regions channel[incr channel_count] [list $left $lower_edge [lindex $lower 2] $upper_edge]
    }
  }
}

# CLUSTER GRID
# Each region is cut into the fewest equal tiles whose corners lie within 140 um of the tile's centre, which
# leaves 10 um of the 150 um reach for the cluster's own size. A tile that holds no register gets no cluster.
set design_reach 140.0
set sites {}
foreach {region box} $regions {
  lassign $box left lower_edge right upper_edge
  set width [expr {$right - $left}]
  set height [expr {$upper_edge - $lower_edge}]
  set best ""
  for {set rows 1} {$rows <= 20} {incr rows} {
    set half_height [expr {$height / (2.0 * $rows)}]
    if {$half_height >= $design_reach} {
      continue
    }
    set columns_needed [expr {int(ceil($width / (2.0 * sqrt($design_reach ** 2 - $half_height ** 2))))}]
    if {$best eq "" || $columns_needed * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns_needed $rows]
    }
  }
  lassign $best across up
  set kept 0
  for {set row 0} {$row < $up} {incr row} {
    for {set column 0} {$column < $across} {incr column} {
      set x [expr {$left + ($column + 0.5) * $width / $across}]
      set y [expr {$lower_edge + ($row + 0.5) * $height / $up}]
      set near {}
      foreach register $registers {
        if {[distance [lindex $register 1] [list $x $y]] <= $reach} {
          lappend near $register
        }
      }
      if {[llength $near]} {
        lappend sites [list $region $x $y $near [expr {$width / $across}] [expr {$height / $up}]]
        incr kept
      }
    }
  }
  puts [format "SPARES %-9s %4.0f x %4.0f um, %d x %d tiles, %d with registers" $region $width $height $across $up $kept]
}

# READ DATA REGISTER
# The planned first metal fix adds a STATUS bit from a 32-input OR of DROPPED_BEATS, eight NOR4, two NAND4, a NOR2
# and an inverter, and a read multiplexer term with its word decode next to the read data register. The clusters
# beside that register hold enough for it half as much again.
set read_flops {}
foreach bterm [$block getBTerms] {
  if {![string match {s_axi_rdata*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no register drives [$bterm getName]"
    }
    if {[string match sg13g2_sdfrb* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend read_flops $driver
}
set read_x 0.0
set read_y 0.0
foreach flop $read_flops {
  lassign [centre $flop] x y
  set read_x [expr {$read_x + $x / [llength $read_flops]}]
  set read_y [expr {$read_y + $y / [llength $read_flops]}]
}
puts [format "SPARES read data register of %d flops centred at %.1f %.1f um" [llength $read_flops] $read_x $read_y]

# The read multiplexer's word decode starts at the read address registers, which global placement may put a few
# hundred um from the read data register. One of the clusters goes halfway between them, so that a gate joining
# both stays within reach.
set address_x 0.0
set address_y 0.0
set address_flops {}
foreach register $registers {
  if {[regexp {^u_registers\.(read_word|read_address_held)} [[lindex $register 0] getName]]} {
    lappend address_flops $register
  }
}
if {![llength $address_flops]} {
  error "no read address registers in u_registers"
}
foreach register $address_flops {
  lassign [lindex $register 1] x y
  set address_x [expr {$address_x + $x / [llength $address_flops]}]
  set address_y [expr {$address_y + $y / [llength $address_flops]}]
}
puts [format "SPARES read address registers of %d flops centred at %.1f %.1f um" [llength $address_flops] \
  $address_x $address_y]

# MIX
# Every cluster holds the small gates that most metal fixes use, a four-input NAND and NOR, a mux and an XOR, and
# one scan flop. Tiles with over half again the mean count of placed cells get a second set of the two-input and
# AOI and OAI gates, since dense logic is where a fix is most likely to need several.
set base_mix {inv_1 2 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 xor2_1 1 nand4_1 1 nor4_1 1}
set dense_mix {nand2_1 1 nor2_1 1 a21oi_1 1 o21ai_1 1}
set read_mix {inv_1 2 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 nand4_1 2 nor4_1 4}
set read_clusters 3

set cell_count [dict create]
foreach site $sites {
  dict set cell_count [lrange $site 0 2] 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre $inst] x y
  foreach site $sites {
    lassign $site region site_x site_y near tile_width tile_height
    if {abs($x - $site_x) <= $tile_width / 2 && abs($y - $site_y) <= $tile_height / 2} {
      dict incr cell_count [list $region $site_x $site_y]
      break
    }
  }
}
set mean_cells [expr {[::tcl::mathop::+ {*}[dict values $cell_count]] / double([llength $sites])}]

# ROWS
# Cluster cells go side by side in rows of at most 30 um, one row above the other, so that a cluster fits the
# 50 um west strip. Each row piece keeps to one row segment and clear of cells already fixed.
set row_limit 30.0
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set row_height [um [[lindex [[lindex [$block getRows] 0] getSite]] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]]]
  }
}

proc segment_at {y left right} {
  foreach segment $::segments {
    lassign $segment row_y row_left row_right orient
    if {abs($row_y - $y) < 0.01 && $left >= $row_left - 0.001 && $right <= $row_right + 0.001} {
      return $orient
    }
  }
  return ""
}

proc free {y left right} {
  foreach box $::taken {
    lassign $box box_y box_left box_right
    if {abs($box_y - $y) < 0.01 && $left < $box_right - 0.001 && $box_left < $right - 0.001} {
      return 0
    }
  }
  return 1
}

# The nearest place to x, y where the rows of the given widths fit, searched outwards row by row and site by site
proc find_spot {x y widths} {
  set base_y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
  set width [::tcl::mathfunc::max {*}$widths]
  set base_x [expr {$::core_left + round(($x - $width / 2 - $::core_left) / $::site_width) * $::site_width}]
  for {set step 0} {$step < 400} {incr step} {
    foreach dy [lsort -unique [list $step [expr {-$step}]]] {
      foreach sites {0 -20 20 -40 40 -80 80 -160 160} {
        set spot_x [expr {$base_x + $sites * $::site_width}]
        set spot_y [expr {$base_y + $dy * $::row_height}]
        set fits 1
        set orients {}
        set row 0
        foreach row_width $widths {
          set row_y [expr {$spot_y + $row * $::row_height}]
          set orient [segment_at $row_y $spot_x [expr {$spot_x + $row_width}]]
          if {$orient eq "" || ![free $row_y $spot_x [expr {$spot_x + $row_width}]]} {
            set fits 0
            break
          }
          lappend orients $orient
          incr row
        }
        if {$fits} {
          return [list $spot_x $spot_y $orients]
        }
      }
    }
  }
  error "no room for a spare cluster near [format %.1f $x] [format %.1f $y]"
}

# CLUSTERS
set clusters {}
set index [dict create]
foreach site $sites {
  lassign $site region x y near
  set key [string index $region 0]
  dict incr index $key
  set name "spare_${key}[dict get $index $key]"
  set mix $base_mix
  if {[dict get $cell_count [list $region $x $y]] > 1.5 * $mean_cells} {
    dict for {type count} $dense_mix {
      dict incr mix $type $count
    }
  }
  set clocks [lmap register $near { lindex $register 2 }]
  set clock [expr {[llength [lsearch -all $clocks axi_clk]] > [llength $clocks] / 2 ? "axi_clk" : "clk"}]
  lappend clusters [list $name $x $y $mix $clock]
}
for {set cluster 1} {$cluster < $read_clusters} {incr cluster} {
  lappend clusters [list spare_r$cluster $read_x $read_y $read_mix axi_clk]
}
lappend clusters [list spare_r$read_clusters [expr {($read_x + $address_x) / 2}] [expr {($read_y + $address_y) / 2}] \
  $read_mix axi_clk]

# A release may name, in change_registers, a pattern of the registers that the planned fix joins beside the read data
# register. Where its placement leaves some of them over change_reach um from every cluster with the read mix, more
# such clusters go between those registers and the read data register: as far towards it as keeps every register of
# the group within reach, at most halfway, so that the gates that join the group's gates to the register block stay
# within reach of both, as the read address cluster does. Release 1.3 names none, and its clusters stay as they were.
if {[info exists ::change_registers]} {
  set change_reach 140.0
  set change_flops [lsearch -all -inline -index 0 -regexp [lmap register $registers {
    list [[lindex $register 0] getName] [lindex $register 1]
  }] $::change_registers]
  if {![llength $change_flops]} {
    error "no register matches $::change_registers"
  }
  set read_places [list [list $read_x $read_y] [list [expr {($read_x + $address_x) / 2}] [expr {($read_y + $address_y) / 2}]]]
  set added 0
  while {1} {
    set left [lsearch -all -inline -not -index 2 -exact [lmap flop $change_flops {
      list {*}$flop [expr {[tcl::mathfunc::min {*}[lmap place $read_places {distance $place [lindex $flop 1]}]] <= $change_reach}]
    }] 1]
    if {![llength $left]} {
      break
    }
    set first [lindex $left 0 1]
    set group [lsearch -all -inline -index 2 -exact [lmap flop $left {
      list {*}[lrange $flop 0 1] [expr {[distance $first [lindex $flop 1]] <= $change_reach}]
    }] 1]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1 0}]] / [llength $group]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1 1}]] / [llength $group]}]
    foreach share {0.5 0.4 0.3 0.2 0.1 0.0} {
      set place [list [expr {$mean_x + $share * ($read_x - $mean_x)}] [expr {$mean_y + $share * ($read_y - $mean_y)}]]
      if {[tcl::mathfunc::max {*}[lmap flop $group {distance $place [lindex $flop 1]}]] <= $change_reach} {
        break
      }
    }
    incr added
    lappend clusters [list spare_r[expr {$read_clusters + $added}] {*}$place $read_mix axi_clk]
    lappend read_places $place
    puts [format "SPARES read mix cluster added at %.1f %.1f um for %d of the change's registers" {*}$place \
      [llength $group]]
    if {$added >= 8} {
      error "the change's registers need over eight more clusters"
    }
  }
}

# Spare inputs take ties of the cluster's own, one for each eight pins (the library's fanout limit), and the pins
# go to the ties in turn, so that neighbouring pins of one gate never share a tie.
set fanout_limit 8
set tie_master [$db findMaster sg13g2_tielo]
set spare_insts {}
set spare_flops {}
set tie_count 0
set flop_count [dict create clk 0 axi_clk 0]
set type_count [dict create]
set cluster_places {}
foreach cluster $clusters {
  lassign $cluster name x y mix clock
  set cells {}
  dict for {type count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list sg13g2_$type ${name}_[regsub {_1$} $type {}]_$copy]
    }
  }
  lappend cells [list sg13g2_sdfrbpq_1 ${name}_flop]

  set tied 0
  foreach cell $cells {
    foreach mterm [[$db findMaster [lindex $cell 0]] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B SCE SCD}} {
        incr tied
      }
    }
  }
  set ties [expr {max(2, int(ceil($tied / double($fanout_limit))))}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set cells [linsert $cells [expr {$tie * 2}] [list sg13g2_tielo ${name}_tie_$tie]]
  }

  set widths {0.0}
  foreach cell $cells {
    set width [um [[$db findMaster [lindex $cell 0]] getWidth]]
    if {[lindex $widths end] + $width > $row_limit} {
      lappend widths 0.0
    }
    lset widths end [expr {[lindex $widths end] + $width}]
  }
  lassign [find_spot $x $y $widths] spot_x spot_y orients

  set row 0
  set cursor $spot_x
  set tie_nets {}
  set pins {}
  foreach cell $cells {
    lassign $cell master_name inst_name
    set master [$db findMaster $master_name]
    set width [um [$master getWidth]]
    if {$cursor + $width > $spot_x + [lindex $widths $row] + 0.001} {
      incr row
      set cursor $spot_x
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [lindex $orients $row]
    $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($spot_y + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend taken [list [expr {$spot_y + $row * $row_height}] $cursor [expr {$cursor + $width}]]
    set cursor [expr {$cursor + $width}]
    dict incr type_count $master_name

    if {$master_name eq "sg13g2_tielo"} {
      set net [odb::dbNet_create $block ${inst_name}_net]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
      incr tie_count
      lappend spare_insts $inst
      continue
    }
    if {$master_name eq "sg13g2_sdfrbpq_1"} {
      [$inst findITerm CLK] connect $domain_clock($clock)
      [$inst findITerm RESET_B] connect $domain_reset($clock)
      unset_dont_touch [$scan_enable_net getName]
      [$inst findITerm SCE] connect $scan_enable_net
      set_dont_touch [$scan_enable_net getName]
      dict incr flop_count $clock
      lappend spare_flops $inst
    } else {
      lappend spare_insts $inst
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCE SCD}} {
        lappend pins $iterm
      }
    }
  }
  set position 0
  foreach iterm $pins {
    $iterm connect [lindex $tie_nets [expr {$position % [llength $tie_nets]}]]
    incr position
  }
  foreach net $tie_nets {
    if {[llength [$net getITerms]] - 1 > $fanout_limit} {
      error "[$net getName] drives more than $fanout_limit pins"
    }
  }
  set_dont_touch [lmap net $tie_nets { $net getName }]
  lappend cluster_places [list $name [expr {$spot_x + [::tcl::mathfunc::max {*}$widths] / 2}] \
    [expr {$spot_y + [llength $widths] * $row_height / 2}] $clock]
}
set_dont_touch [lmap inst $spare_insts { $inst getName }]

# REVISION TIES
# Each METAL_REV bit's tie is fixed where global placement put it, with a tie of the other polarity abutting it,
# so that a metal change alone can move the bit's load to it.
set revision_report {}
foreach inst [$block getInsts] {
  if {![regexp {g_revision\\?\[(\d+)\\?\]\.u_bit\.g_(low|high)\.u_cell$} [$inst getName] -> bit level]} {
    continue
  }
  set opposite [expr {$level eq "low" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set width [um [[$inst getMaster] getWidth]]
  lassign [centre $inst] x y
  lassign [find_spot $x $y [list [expr {2 * $width}]]] spot_x spot_y orients
  $inst setOrient [lindex $orients 0]
  $inst setLocation [expr {round($spot_x * $dbu)}] [expr {round($spot_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set twin [odb::dbInst_create $block [$db findMaster $opposite] revision_tie_${bit}_opposite]
  $twin setOrient [lindex $orients 0]
  $twin setLocation [expr {round(($spot_x + $width) * $dbu)}] [expr {round($spot_y * $dbu)}]
  $twin setPlacementStatus FIRM
  lappend taken [list $spot_y $spot_x [expr {$spot_x + 2 * $width}]]
  set_dont_touch [list [$inst getName] [$twin getName]]
  lappend revision_report [list $bit [$inst getName] [[$inst getMaster] getName] [$twin getName] $opposite \
    [distance [centre $inst] [centre $twin]]]
}
if {[llength $revision_report] != 4} {
  error "expected four METAL_REV ties, found [llength $revision_report]"
}

# REPORT
set report [open $::env(OUT_DIR)/spares.txt w]
set area 0.0
foreach type [lsort [dict keys $type_count]] {
  set master [$db findMaster $type]
  set type_area [expr {[dict get $type_count $type] * [um [$master getWidth]] * [um [$master getHeight]]}]
  set area [expr {$area + $type_area}]
  puts $report [format "cells %-18s %4d %8.1f um2" $type [dict get $type_count $type] $type_area]
}
puts $report [format "clusters %d, cells %d, area %.1f um2" [llength $clusters] \
  [::tcl::mathop::+ {*}[dict values $type_count]] $area]
puts $report "ties $tie_count, each driving at most $fanout_limit pins"
puts $report "flops clk [dict get $flop_count clk] axi_clk [dict get $flop_count axi_clk]"
set farthest {0.0 "" ""}
foreach register $registers {
  set nearest {1e9 ""}
  foreach place $cluster_places {
    set gap [distance [lindex $register 1] [lrange $place 1 2]]
    if {$gap < [lindex $nearest 0]} {
      set nearest [list $gap [lindex $place 0]]
    }
  }
  if {[lindex $nearest 0] > [lindex $farthest 0]} {
    set farthest [list [lindex $nearest 0] [[lindex $register 0] getName] [lindex $nearest 1]]
  }
}
# Registers still overlap at global placement, so the reach is judged again on the legal placement.
puts $report [format "farthest register at global placement %s, %.1f um from cluster %s" [lindex $farthest 1] [lindex $farthest 0] \
  [lindex $farthest 2]]
set read_near [dict create]
foreach cluster $clusters place $cluster_places {
  if {[distance [lrange $place 1 2] [list $read_x $read_y]] <= $reach} {
    dict for {type count} [lindex $cluster 3] {
      dict incr read_near $type $count
    }
    if {[lindex $cluster 4] eq "axi_clk"} {
      dict incr read_near axi_clk_flop
    }
  }
}
puts $report "within $reach um of the read data register: $read_near"
foreach line $revision_report {
  lassign $line bit used used_master twin twin_master gap
  puts $report [format "METAL_REV bit %d %s (%s) and %s (%s), %.2f um apart" $bit $used $used_master $twin $twin_master $gap]
}
close $report
foreach line [split [string trim [read [open $::env(OUT_DIR)/spares.txt]]] "\n"] {
  puts "SPARES $line"
}
