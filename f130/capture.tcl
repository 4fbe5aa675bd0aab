# SRAM READ DATA CAPTURE REGISTERS (Speed grade at 130 MHz, the SRAM read path)
# Each DOUT bit that the design reads goes to the D pin of one register, with no logic in front. These procedures
# find the registers from the netlist, place each in the rows by its pin and fix it there, and keep the D nets as
# they are through repair. The registers themselves are fixed in place but left free, since the scan stitching and
# the clock tree connect them.

# The capture registers: a list of {SRAM pin register} for every DOUT pin whose net reaches a load, an error for one
# whose net reaches anything but a single register's D pin
proc capture_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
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
      if {[llength $loads] != 1 || [llength [$net getBTerms]]
          || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
        error "[$inst getName]/$pin drives [join [lmap l $loads {concat [[$l getInst] getName]/[[$l getMTerm] getName]}]], not one register's D pin"
      }
      lappend found [list $inst $iterm [$load getInst]]
    }
  }
  return $found
}

proc capture_centre {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# Each register goes into the nearest row below (or above, for an SRAM turned MX) the pin edge, at the site that
# puts its D pin under the DOUT pin, or the nearest free site of that row or the next. Registers are fixed there.
proc place_capture_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round(30.0 * $dbu)}]
  set registers [capture_registers]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend taken [$inst getBBox]
    }
  }
  set rows [$block getRows]
  set placed 0
  set worst 0
  foreach entry [lsort -command {apply {{a b} {
      expr {[lindex [capture_centre [lindex $a 1]] 0] - [lindex [capture_centre [lindex $b 1]] 0]}}}} $registers] {
    lassign $entry sram iterm register
    lassign [capture_centre $iterm] pin_x pin_y
    set box [$sram getBBox]
    set north [expr {[$sram getOrient] eq "MX"}]
    # Rows within reach of the pin edge, outside the SRAM, nearest first
    set candidates {}
    foreach row $rows {
      set row_box [$row getBBox]
      set gap [expr {$north ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
      if {$gap >= 0 && $gap < $reach && [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
        lappend candidates [list $gap $row]
      }
    }
    set candidates [lsort -integer -index 0 $candidates]
    set master [$register getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set done 0
    foreach candidate [lrange $candidates 0 1] {
      set row [lindex $candidate 1]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      # Neighbours abut or stand four sites apart: the gaps are blocked and get no fill, and the NWells of two cells
      # one or two sites apart lie closer than the kit's NWell spacing
      set spacing [expr {4 * $site}]
      set orient [$row getOrient]
      $register setOrient $orient
      $register setLocation 0 [$row_box yMin]
      set d_offset [expr {[lindex [capture_centre [$register findITerm D]] 0]}]
      set ideal [expr {$pin_x - $d_offset}]
      set ideal [expr {[$row_box xMin] + round(($ideal - [$row_box xMin]) / double($site)) * $site}]
      for {set step 0} {$step < 40 && !$done} {incr step} {
        foreach x [list [expr {$ideal + $step * $site}] [expr {$ideal - $step * $site}]] {
          if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
            continue
          }
          set y [$row_box yMin]
          set free 1
          foreach other $taken {
            if {$y >= [$other yMax] || $y + $height <= [$other yMin]} {
              continue
            }
            set gap [expr {$x >= [$other xMax] ? $x - [$other xMax] : [$other xMin] - $x - $width}]
            if {$gap < 0 || ($gap > 0 && $gap < $spacing)} {
              set free 0
              break
            }
          }
          if {$free} {
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend taken [$register getBBox]
            set done 1
            break
          }
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      error "no free site within reach of [$sram getName]/[[$iterm getMTerm] getName] for [$register getName]"
    }
    lassign [capture_centre [$register findITerm D]] d_x d_y
    set worst [expr {max($worst, abs($d_x - $pin_x) + abs($d_y - $pin_y))}]
    incr placed
  }
  foreach entry $registers {
    [[lindex $entry 1] getNet] setDoNotTouch 1
  }
  puts [format "PLACE %d read data capture registers fixed by their SRAM pins, at most %.1f um away" $placed \
    [expr {$worst / double($dbu)}]]
}

# The old keep-out of 40 um at each SRAM's pin edge, and 10 um past its short edges, is kept for every other cell, so
# that the router keeps its room to fan out from the pins: a hard blockage beyond the rows of the capture registers,
# and over those rows, hard blockages between the registers, since a fixed cell may not stand under a hard one.
proc block_pin_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set depth [expr {round(40.0 * $dbu)}]
  set side [expr {round(10.0 * $dbu)}]
  set registers [dict create]
  foreach entry [capture_registers] {
    lassign $entry sram iterm register
    dict lappend registers [$sram getName] [$register getBBox]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $side}]
    set x1 [expr {[$box xMax] + $side}]
    set north [expr {[$inst getOrient] eq "MX"}]
    set edge [expr {$north ? [$box yMax] : [$box yMin]}]
    set boxes [expr {[dict exists $registers [$inst getName]] ? [dict get $registers [$inst getName]] : {}}]
    # The band of rows that holds the registers, from the pin edge to the far side of the farthest register
    set near 0
    foreach cell $boxes {
      set near [expr {max($near, $north ? [$cell yMax] - $edge : $edge - [$cell yMin])}]
    }
    set band [expr {$north ? [list $edge [expr {$edge + $near}]] : [list [expr {$edge - $near}] $edge]}]
    set beyond [expr {$north ? [list [expr {$edge + $near}] [expr {$edge + $depth}]] \
                             : [list [expr {$edge - $depth}] [expr {$edge - $near}]]}]
    odb::dbBlockage_create $block $x0 [lindex $beyond 0] $x1 [lindex $beyond 1]
    # Between the registers of the band
    set left $x0
    set gaps 0
    foreach cell [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] {
      if {[$cell xMin] > $left} {
        odb::dbBlockage_create $block $left [lindex $band 0] [$cell xMin] [lindex $band 1]
        incr gaps
      }
      set left [expr {max($left, [$cell xMax])}]
    }
    if {$near && $left < $x1} {
      odb::dbBlockage_create $block $left [lindex $band 0] $x1 [lindex $band 1]
      incr gaps
    }
    puts [format "PLACE %s keep-out: %d blockages between its capture registers to %.2f um, one beyond to 40 um" \
      [$inst getName] $gaps [expr {$near / double($dbu)}]]
    incr count
  }
  puts "PLACE $count pin edge keep-outs blocked for all but the capture registers"
}
