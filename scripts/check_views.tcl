set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)

set faults 0
proc fault {text} {
  puts "VIEWS FAIL $text"
  incr ::faults
}

# TOLERANCE
# 5 ps either way, since model and layout are timed on one timer. The derivation is in the integration notes
# (Views check).
set tolerance 0.005
set supply_layer TopMetal1
set free_layer TopMetal2

# HAND-OFF SDC
# Each corner's SDC, of either mode, must stand alone: no source command and no path into the machine's
# installation. The shift mode's holds scan_en and scan_mode high.
foreach {mode corner} {func slow func fast shift slow shift fast} {
  set path $views/${top}_[expr {$mode eq "shift" ? "shift_" : ""}]$corner.sdc
  if {![file exists $path]} {
    fault "$path is missing"
    continue
  }
  set text [read [open $path]]
  if {$mode eq "shift"} {
    foreach port {scan_en scan_mode} {
      if {![regexp -line "^set_case_analysis 1 \\\[get_ports \\{$port\\}\\\]" $text]} {
        fault "$path does not hold $port high"
      }
    }
  }
  foreach pattern {{(^|[;\[])\s*source\M} {/opt/}} {
    if {[regexp -line -- $pattern $text match]} {
      fault "$path holds '[string trim $match]'"
    }
  }
  if {[string match *-reference_pin* $text]} {
    fault "$path still names a reference pin"
  }
}

# TIMING
# Each figure file comes from its own session (scripts/view_ports.tcl), one corner and one view a session.
proc load {path} {
  if {![file exists $path]} {
    fault "$path is missing"
    return {}
  }
  set found {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PORT - CLOCK { dict set found [lindex $words 1] [lrange $words 2 end] }
      default { fault "$path has a line it should not: $line" }
    }
  }
  close $file
  return $found
}

# Sign of a difference (model less layout) at which the model promises more than the layout gives
set optimistic_sign {setup 1 hold -1 max -1 min 1}
proc compare {corner kind port model layout} {
  set difference [expr {$model - $layout}]
  if {abs($difference) > $::tolerance + 1e-9} {
    set text [format "%s corner: %s %s is %.4f ns in the model and %.4f ns on the layout" $corner $port $kind $model \
      $layout]
    if {[dict exists $::optimistic_sign $kind]} {
      append text [expr {$difference * [dict get $::optimistic_sign $kind] > 0 ? " (optimistic)" : " (pessimistic)"}]
    }
    fault $text
  }
  upvar #0 worst($corner,$kind) worst
  if {![info exists worst] || abs($difference) > abs([lindex $worst 0])} {
    set worst [list $difference $port]
  }
  return [format "%s %.4f %.4f %+.4f" $kind $model $layout $difference]
}

set kinds {setup hold max min latency_min latency_max}
set not_carried {}
foreach corner {slow fast} {
  set model [load $work/model_$corner.txt]
  set layout [load $work/layout_$corner.txt]
  if {![dict size $model] || ![dict size $layout]} {
    fault "$corner corner: no figures"
    continue
  }
  set names [lsort -dictionary -unique [concat [dict keys $model] [dict keys $layout]]]
  foreach name $names {
    if {![dict exists $model $name] || ![dict exists $layout $name]} {
      fault "$corner corner: $name is only in the [expr {[dict exists $model $name] ? "model" : "layout"}]"
      continue
    }
    set from_model [dict get $model $name]
    set from_layout [dict get $layout $name]
    set kind [lindex $from_layout 0]
    if {$name in {clk axi_clk}} {
      puts "VIEWS $corner $name [compare $corner latency_min $name [lindex $from_model 0] [lindex $from_layout 0]]\
        [compare $corner latency_max $name [lindex $from_model 1] [lindex $from_layout 1]]"
      continue
    }
    if {$kind ne [lindex $from_model 0]} {
      fault "$corner corner: $name is timed as '$from_model' in the model and '$from_layout' on the layout"
      continue
    }
    switch -- $kind {
      input {
        lassign $from_layout - clock setup hold
        if {[lindex $from_model 1] ne $clock} {
          fault "$corner corner: $name is on [lindex $from_model 1] in the model and on $clock on the layout"
          continue
        }
        puts "VIEWS $corner $name input $clock [compare $corner setup $name [lindex $from_model 2] $setup]\
          [compare $corner hold $name [lindex $from_model 3] $hold]"
      }
      output {
        lassign $from_layout - clock late early
        if {[lindex $from_model 1] ne $clock} {
          fault "$corner corner: $name is on [lindex $from_model 1] in the model and on $clock on the layout"
          continue
        }
        puts "VIEWS $corner $name output $clock [compare $corner max $name [lindex $from_model 2] $late]\
          [compare $corner min $name [lindex $from_model 3] $early]"
      }
      bound {
        puts [format "VIEWS %s %s bound: slack %.4f ns in the model, %.4f ns on the layout, not carried by the model" \
          $corner $name [lindex $from_model 2] [lindex $from_layout 2]]
        lappend not_carried $name
      }
      none {
        puts "VIEWS $corner $name untimed in both"
      }
      default {
        fault "$corner corner: $name has an unknown kind $kind"
      }
    }
  }
  foreach kind $kinds {
    if {![info exists worst($corner,$kind)]} {
      fault "$corner corner: no $kind figure"
      continue
    }
    lassign $worst($corner,$kind) difference port
    puts [format "VIEWS %s corner: worst %-11s difference %+.4f ns (%s)" $corner $kind $difference $port]
    dict set figures views_${kind}_${corner}_ns [expr {abs($difference)}]
  }
}
puts "VIEWS max-delay bounds not carried by the model: [lsort -unique $not_carried]"

# ABSTRACT
# Every signal pin of the DEF is in the LEF on the same edge, layer and place, the supply pins are TopMetal1
# straps, and no obstruction or pin takes TopMetal2.
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_views/lef/$master.lef
}
read_lef $views/$top.lef
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set master ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate getName] eq $top && [$candidate isBlock]} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  fault "the LEF has no block $top"
} else {
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault "the LEF's block is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
  }

  proc edge {box width height} {
    lassign $box layer x0 y0 x1 y1
    if {$x0 <= 0} { return west }
    if {$x1 >= $width} { return east }
    if {$y1 >= $height} { return north }
    if {$y0 <= 0} { return south }
    return inside
  }

  # Shapes as {layer x0 y0 x1 y1} from the block's lower left corner
  set def_pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    dict set def_pins [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
  }

  set width [$master getWidth]
  set height [$master getHeight]
  set signal_pins 0
  dict for {name pin} $def_pins {
    lassign $pin type shapes
    if {![dict exists $lef_pins $name]} {
      fault "the LEF has no pin $name"
      continue
    }
    lassign [dict get $lef_pins $name] lef_type lef_shapes
    if {$type in {POWER GROUND}} {
      if {$lef_type ne $type} {
        fault "$name is $lef_type in the LEF"
      }
      set layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
      if {$layers ne [list $supply_layer]} {
        fault "supply pin $name is on $layers in the LEF"
      }
      if {[llength $lef_shapes] != [llength $shapes]} {
        fault "supply pin $name has [llength $lef_shapes] shapes in the LEF and [llength $shapes] in the DEF"
      }
      puts "VIEWS LEF supply pin $name: [llength $lef_shapes] straps on $layers"
      continue
    }
    incr signal_pins
    set def_place [lmap shape $shapes { list [edge $shape $width $height] {*}$shape }]
    set lef_place [lmap shape $lef_shapes { list [edge $shape $width $height] {*}$shape }]
    if {$def_place ne $lef_place} {
      fault "pin $name is [lrange [lindex $lef_place 0] 0 1] in the LEF and [lrange [lindex $def_place 0] 0 1] in the DEF"
    } elseif {[lindex $def_place 0 0] eq "inside"} {
      fault "pin $name lies inside the block"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
      fault "the LEF has a pin $name that the DEF has not"
    }
  }
  foreach type {POWER GROUND} {
    if {$type ni [lmap pin [dict values $lef_pins] { lindex $pin 0 }]} {
      fault "the LEF has no $type pin"
    }
  }
  puts "VIEWS LEF $signal_pins signal pins on the DEF's edges, layers and places"

  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  set obstructed [lsort -unique $obstructed]
  puts "VIEWS LEF obstructions on $obstructed"
  if {$free_layer in $obstructed} {
    fault "the LEF obstructs $free_layer"
  }
  dict for {name pin} $lef_pins {
    if {$free_layer in [lmap shape [lindex $pin 1] { lindex $shape 0 }]} {
      fault "pin $name has a shape on $free_layer"
    }
  }
}

# FIGURES
set file [open $::env(FIGURE) w]
if {[info exists figures]} {
  dict for {name value} $figures {
    puts $file [format "FIGURE %s %.4f" $name $value]
  }
}
puts $file [expr {$faults ? "FAIL" : "PASS"}]
close $file
puts [expr {$faults ? "VIEWS FAILED with $faults faults" : "VIEWS PASSED"}]
exit [expr {$faults ? 1 : 0}]
