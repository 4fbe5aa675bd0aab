source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SYNTHESIS BUFFERS
# Buffers that synthesis put on high-fanout nets are dropped, and repair builds them again from the placement.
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
# The die is 1.5 times as wide as tall. Unless OUTLINE fixes it, it is sized for 53% utilization of the core.
# The margins put the core's corner on the site and row grid, where the tracks line up with the cells' pins.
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
puts [format "FLOORPLAN cells %.0f um2, scan growth %.0f um2, SRAMs %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um (%.3f mm2), utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {$core_area / 1e6}] \
  [expr {100 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]

# TRACKS
# Metal1 to Metal5 follow the cells' grid of 0.48 by 0.42 um. TopMetal2 gets no tracks, so nothing routes there.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_layers

# SRAMS
# Rows stop 40 um from the pin edges, where the router fans out to some 280 pins a macro, and 10 um from the short
# edges, which keeps the west strip and the gap between the columns open for the input stage and the enable trunk.
set halo_pins 40.0
set halo_sides 10.0

# Two columns of four, each a north SRAM, a back-to-back middle pair and a south SRAM, so that each of the two
# channels faces two rows of pins. R0 has its pins on the south edge, MX on the north edge.
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set west_strip 60.0
set column_gap 80.0
set pair_gap [expr {2 * $row_height}]
set channel [expr {($core_height - 4 * $sram_height - $pair_gap) / 2}]
set west_column [expr {$core_left + $west_strip}]
set centre_column [expr {$west_column + $sram_width + $column_gap}]
set east_region [expr {$centre_column + $sram_width}]
puts [format "FLOORPLAN channels %.1f um, east region %.1f um wide" $channel [expr {$core_right - $east_region}]]
if {$channel < 2 * $halo_pins + 100} {
  error "channels of [format %.1f $channel] um leave under 100 um of rows between the SRAM halos"
}

set levels [dict create \
  north [list [expr {$core_top - $sram_height}] R0] \
  upper [list [expr {$core_bottom + 2 * $sram_height + $channel + $pair_gap}] MX] \
  lower [list [expr {$core_bottom + $sram_height + $channel}] R0] \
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
  lassign [dict get $levels $level] y orient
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
# Synthesis ties some 2,000 unused SRAM inputs to two tie cells, and repair would give each pin its own. Here each
# SRAM gets one tie for each eight pins of a value (the library's fanout limit), taken in order along its edge,
# placed in the first row outside the halo. Those nets are kept whole through repair.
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
    # Neighbouring pins go to different ties, since the router closed a ring of wire between two adjacent pins
    # of one net that it could not open again.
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
set third [expr {$die_height / 3}]
set east_start [expr {$east_region + $halo_sides}]
set corner_start [expr {$die_width - 120}]
set_io_pin_constraint -pin_names [get_ports {pix_valid pix_ready pix_data[*]}] \
  -region left:[format %.2f $third]-[format %.2f [expr {2 * $third}]]
set_io_pin_constraint -pin_names [get_ports {rec_valid rec_ready rec_data[*]}] \
  -region right:[format %.2f [expr {0.15 * $die_height}]]-[format %.2f [expr {0.85 * $die_height}]]
set_io_pin_constraint -pin_names [get_ports s_axi_*] \
  -region top:[format %.2f $east_start]-[format %.2f [expr {$die_width - 40}]]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}] \
  -region bottom:[format %.2f $east_start]-[format %.2f [expr {$corner_start - 20}]]
set_io_pin_constraint -pin_names [get_ports {clk axi_clk rst_n axi_rst_n}] \
  -region bottom:[format %.2f $corner_start]-[format %.2f [expr {$die_width - 20}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
# Each flop becomes its scan twin before the grid is built. The chains are stitched after global placement.
swap_scan_flops

# POWER GRID
source flow/pdn.tcl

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
