source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SYNTHESIS BUFFERS
remove_buffers

# AREAS
# The starting utilization counts the standard cells, with every flop as its scan twin, and the SRAMs over the core.
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [master_area [[ord::get_db] findMaster $twin]] - [master_area $master]}]
  }
}
if {[llength $macros] != 8} {
  error "expected eight SRAMs, found [llength $macros]"
}

# OUTLINE
# The block's rule: a die 1.5 times as wide as tall, sized for 53% utilization of the core, with the core's corner on
# the site and row grid. OUTLINE holds the die that the derivative's first synthesis gave.
set utilization 0.53
set margin_x 10.08
set margin_y 11.34
set row_height 3.78
set site_width 0.48
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  lassign $::env(OUTLINE) die_width die_height
} else {
  set core_needed [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
  set linear [expr {3 * $margin_y + 2 * $margin_x}]
  set height [expr {($linear + sqrt($linear ** 2 - 6 * (4 * $margin_x * $margin_y - $core_needed))) / 3}]
  set rows [expr {round(($height - 2 * $margin_y) / $row_height)}]
  set die_height [expr {2 * $margin_y + $rows * $row_height}]
  set die_width [expr {1.5 * $die_height}]
}
set die_width [format %.2f $die_width]
set die_height [format %.2f $die_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
puts [format "FLOORPLAN cells %.0f um2, scan growth %.0f um2, SRAMs %.0f um2, together %.0f um2" $cell_area $scan_growth \
  $macro_area [expr {$cell_area + $scan_growth + $macro_area}]]
puts [format "FLOORPLAN die %.2f x %.2f um (%.4f mm2), core %.2f x %.2f um (%.3f mm2), utilization %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $core_width $core_height [expr {$core_area / 1e6}] \
  [expr {100 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_layers

# SRAMS
# The block's keep-outs: 40 um at the pin edges, where the router fans out, and 10 um at the short edges.
set halo_pins 40.0
set halo_sides 10.0

# The data flow runs west to east in two macro columns. The west column holds the four TDI SRAMs as two facing
# pairs, with the TDI logic in their two channels. The centre column holds line0 at the north edge, line1 back to
# back with hist0, and hist1 at the south edge, with the filter window in the upper channel and the background
# logic in the lower one. R0 has the pins on the south edge, MX on the north edge. The east region takes the
# segmenter, blob table, size estimator, record queue and registers.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [master_size $single_port] single_width single_height
lassign [master_size $two_port] two_width two_height
set west_strip 60.0
set column_gap 80.0
set pair_gap [expr {2 * $row_height}]
set west_column [expr {$core_left + $west_strip}]
set centre_column [expr {$west_column + $single_width + $column_gap}]
set east_region [expr {$centre_column + max($single_width, $two_width)}]
set west_channel [expr {($core_height - 4 * $single_height - $pair_gap) / 2}]
set centre_channel [expr {($core_height - 2 * $single_height - 2 * $two_height - $pair_gap) / 2}]
puts [format "FLOORPLAN west column channels %.1f um, centre column channels %.1f um, east region %.1f um wide" \
  $west_channel $centre_channel [expr {$core_right - $east_region}]]
foreach {column channel} [list west $west_channel centre $centre_channel] {
  if {$channel < 2 * $halo_pins + 100} {
    error "the $column column's channels of [format %.1f $channel] um leave under 100 um of rows between the SRAM halos"
  }
}

set west_levels [dict create \
  north [list [expr {$core_top - $single_height}] R0] \
  upper [list [expr {$core_bottom + 2 * $single_height + $west_channel + $pair_gap}] MX] \
  lower [list [expr {$core_bottom + $single_height + $west_channel}] R0] \
  south [list $core_bottom MX]]
set centre_levels [dict create \
  north [list [expr {$core_top - $single_height}] R0] \
  upper [list [expr {$core_bottom + 2 * $two_height + $centre_channel + $pair_gap}] MX] \
  lower [list [expr {$core_bottom + $two_height + $centre_channel}] R0] \
  south [list $core_bottom MX]]
set placement {
  u_tdi0 west north   u_tdi1 west upper   u_tdi2 west lower   u_tdi3 west south
  u_line0 centre north u_line1 centre upper u_hist0 centre lower u_hist1 centre south
}
foreach {wrapper column level} $placement {
  set found [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] "(^|\[./\])${wrapper}\[./\]u_macro$"]
  if {[llength $found] != 1} {
    error "no single SRAM instance for $wrapper: $found"
  }
  set x [expr {$column eq "west" ? $west_column : $centre_column}]
  lassign [dict get [set ${column}_levels] $level] y orient
  set x [expr {round(($x - $core_left) / $site_width) * $site_width + $core_left}]
  set y [expr {floor(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact
  puts [format "FLOORPLAN %-36s %s at %.2f %.2f" [lindex $found 0] $orient $x $y]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $halo_sides -halo_width_y $halo_pins

# SRAM TIE-OFFS
# As in the block: one tie for each eight SRAM pins of a value, in order along the pin edge, in the first row
# outside the halo, neighbouring pins on different ties, and those nets kept whole through repair.
set tie_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] $master
      }
    }
  }
}
set sram_ties {}
foreach inst $macros {
  set pin_edge_y [expr {[$inst getOrient] eq "R0" ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]}]
  set tie_y [expr {[$inst getOrient] eq "R0" ? $pin_edge_y - round(($halo_pins + $row_height) * $dbu)
                                             : $pin_edge_y + round($halo_pins * $dbu)}]
  foreach master {sg13g2_tielo sg13g2_tiehi} {
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $tie_nets [$net getName]] && [dict get $tie_nets [$net getName]] eq $master} {
        lappend loads [list $iterm [[$iterm getBBox] xCenter]]
      }
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [concat [lmap {even odd} $loads { set even }] [lmap {even odd} $loads { set odd }]]
    set loads [lsearch -all -inline -not -exact $loads {}]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set name "[$inst getName]_${master}_[expr {$first / 8}]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set mean_x [expr {round(([lindex $group 0 1] + [lindex $group end 1]) / 2.0)}]
      $tie setLocation $mean_x $tie_y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend sram_ties $net
    }
  }
}
foreach net [dict keys $tie_nets] {
  drop_dangling [$block findNet $net]
}
set_dont_touch [lmap net $sram_ties { $net getName }]
puts "FLOORPLAN [llength $sram_ties] tie cells for the SRAMs' unused inputs"

# PINS
# Release 1.0's pin script gives each port group a stretch of one edge, measured from the die and the east edge of
# the macro columns. Each pin keeps release 1.0's edge, layer, shape and order. A group keeps release 1.0's spacing
# where its stretch on the derivative's edge holds it, and is scaled down evenly where not, at the same relative
# place in its stretch; pins closer than two tracks are then pushed apart in order. The chip top so sees the same
# pin sequence on every edge.
proc pin_stretches {die_width die_height east_start} {
  set third [expr {$die_height / 3}]
  set corner_start [expr {$die_width - 120}]
  dict create \
    sensor [list left $third [expr {2 * $third}]] \
    records [list right [expr {0.15 * $die_height}] [expr {0.85 * $die_height}]] \
    registers [list top $east_start [expr {$die_width - 40}]] \
    scan [list bottom $east_start [expr {$corner_start - 20}]] \
    corner [list bottom $corner_start [expr {$die_width - 20}]]
}
proc pin_group {name} {
  switch -glob -- $name {
    pix_* { return sensor }
    rec_* { return records }
    s_axi_* { return registers }
    clk - axi_clk - rst_n - axi_rst_n { return corner }
    default { return scan }
  }
}

set pin_def [open $::env(PIN_DEF)]
set text [read $pin_def]
close $pin_def
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> old_width old_height]} {
  error "$::env(PIN_DEF) has no die area at the origin"
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> listed pins]} {
  error "$::env(PIN_DEF) has no PINS section"
}
# Release 1.0's macro columns end at its centre column's east edge
set old_east 0
foreach {line master x} [regexp -all -inline -line {^\s*-\s+\S+u_macro\s+(\S+).*\+ (?:FIXED|PLACED|FIRM) \( (\d+) \d+ \)} $text] {
  set old_east [expr {max($old_east, $x + [[[ord::get_db] findMaster $master] getWidth])}]
}
if {$old_east == 0} {
  error "$::env(PIN_DEF) places no SRAM"
}
set old_stretches [pin_stretches [expr {$old_width / double($dbu)}] [expr {$old_height / double($dbu)}] \
  [expr {$old_east / double($dbu) + $halo_sides}]]
set new_stretches [pin_stretches $die_width $die_height [expr {$east_region + $halo_sides}]]

# Release 1.0's pins by group, in order along their edge
set groups [dict create]
foreach entry [lrange [split $pins ";"] 0 end-1] {
  if {[string match "*+ SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+\+ NET} $entry -> name]
      || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
      || ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
    error "unread pin in $::env(PIN_DEF): [string trim $entry]"
  }
  set name [string map {\\ {}} $name]
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin $name of release 1.0 is not a port of this release"
  }
  set group [pin_group $name]
  lassign [dict get $old_stretches $group] edge old_start old_end
  set along [expr {($edge in {left right} ? $y : $x) / double($dbu)}]
  if {$along < $old_start || $along > $old_end} {
    error [format "pin %s lies at %.2f um, outside release 1.0's %s stretch" $name $along $group]
  }
  dict lappend groups $group [list $along $name $layer [list $x1 $y1 $x2 $y2] $x $y]
}

set placed 0
dict for {group members} $groups {
  lassign [dict get $old_stretches $group] edge old_start old_end
  lassign [dict get $new_stretches $group] edge new_start new_end
  set members [lsort -real -index 0 $members]
  set first [lindex $members 0 0]
  set span [expr {[lindex $members end 0] - $first}]
  set room [expr {$new_end - $new_start}]
  # On the track grid of the pin's layer, at least two tracks apart
  set pitch [expr {$edge in {left right} ? 0.42 : 0.48}]
  set scale [expr {$span > $room ? $room / $span : 1.0}]
  while {1} {
    set slack [expr {$room - $span * $scale}]
    set old_slack [expr {$old_end - $old_start - $span}]
    set offset [expr {$old_slack > 0 ? ($first - $old_start) / $old_slack * $slack : 0.0}]
    set places {}
    set previous ""
    foreach member $members {
      set at [expr {round(($new_start + $offset + ([lindex $member 0] - $first) * $scale) / $pitch) * $pitch}]
      if {$previous ne "" && $at < $previous + 2 * $pitch} {
        set at [expr {$previous + 2 * $pitch}]
      }
      lappend places $at
      set previous $at
    }
    if {[lindex $places end] - [lindex $places 0] <= $room - $pitch || $scale < 0.05} {
      break
    }
    set scale [expr {$scale * 0.99}]
  }
  set over [expr {[lindex $places end] - $new_end}]
  if {$over > 0} {
    set places [lmap at $places { expr {$at - ceil($over / $pitch) * $pitch} }]
  }
  if {[lindex $places 0] < $new_start - $pitch} {
    error [format "the %s pins need %.2f um, over their %.2f um stretch" $group \
      [expr {[lindex $places end] - [lindex $places 0]}] $room]
  }
  foreach member $members at $places {
    lassign $member along name layer shape x y
    switch $edge {
      left { set location [list [expr {$x / double($dbu)}] $at] }
      right { set location [list [expr {$die_width - ($old_width - $x) / double($dbu)}] $at] }
      bottom { set location [list $at [expr {$y / double($dbu)}]] }
      top { set location [list $at [expr {$die_height - ($old_height - $y) / double($dbu)}]] }
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set pin_x [expr {round([lindex $location 0] * $dbu)}]
    set pin_y [expr {round([lindex $location 1] * $dbu)}]
    lassign $shape x1 y1 x2 y2
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] [expr {$pin_x + $x1}] [expr {$pin_y + $y1}] \
      [expr {$pin_x + $x2}] [expr {$pin_y + $y2}]
    $bpin setPlacementStatus PLACED
    dict lappend pin_sequence $edge [list [expr {$edge in {left right} ? $pin_y : $pin_x}] $name]
    incr placed
  }
  puts [format "FLOORPLAN pins %-9s %3d on the %-6s edge from %.2f to %.2f um (stretch %.2f to %.2f, scale %.3f)" \
    $group [llength $members] $edge [lindex $places 0] [lindex $places end] $new_start $new_end $scale]
}
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$placed != $signal_ports} {
  error "release 1.0 places $placed pins, and this release has $signal_ports signal ports"
}
puts "FLOORPLAN $placed pins placed in release 1.0's order from $::env(PIN_DEF)"

# SCAN FLOPS
swap_scan_flops

# POWER GRID
# The block's grid, with its own Metal5 straps over both SRAM types
set sram [list $two_port $single_port]
source flow/pdn.tcl
set sram $two_port

# CHECKS
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    puts "FLOORPLAN ERROR $name is turned to [$inst getOrient]"
    incr faults
  }
  if {[$box xMin] < round($core_left * $dbu) || [$box yMin] < round($core_bottom * $dbu)
      || [$box xMax] > round($core_right * $dbu) || [$box yMax] > round($core_top * $dbu)} {
    puts "FLOORPLAN ERROR $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    puts "FLOORPLAN ERROR $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "FLOORPLAN ERROR $name overlaps [$other getName]"
      incr faults
    }
  }
}
# Pins in order and apart along each edge
dict for {edge sequence} $pin_sequence {
  set previous ""
  foreach pin [lsort -integer -index 0 $sequence] {
    if {$previous ne "" && [lindex $pin 0] - [lindex $previous 0] < round(2 * ($edge in {left right} ? 0.42 : 0.48) * $dbu)} {
      puts "FLOORPLAN ERROR pins [lindex $previous 1] and [lindex $pin 1] lie under two tracks apart"
      incr faults
    }
    set previous $pin
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FLOORPLAN ERROR [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FLOORPLAN ERROR $net grid: $message"
    incr faults
  }
}
if {$faults} {
  puts "FLOORPLAN FAILED with $faults faults"
  exit 1
}

write_db $::env(OUT_DIR)/$top.floorplan.odb
write_def $::env(OUT_DIR)/$top.floorplan.def
