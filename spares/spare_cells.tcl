set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout $::env(SPARES_DEF)
set reach 150.0
set faults 0

proc fault {text} {
  puts "$::prefix FAIL $text"
  incr ::faults
}

proc finish {} {
  if {$::faults} {
    puts "$::prefix FAILED with $::faults faults"
    exit 1
  }
  puts "$::prefix PASSED"
}

# LAYOUT
if {![file exists $layout]} {
  fault "no layout at $layout"
  finish
}
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A spare gate is free while its output is open, on no net or alone on its own net
proc is_free {inst} {
  set net [[output_of $inst] getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}
}

# The port that clocks a pin, followed back through buffers, inverters and clock gates, or nothing
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# SPARE CELLS
# Cells are named spare_<cluster>_<role>, the cluster being a region letter and a number.
set spare_types {inv nand2 nor2 a21oi o21ai mux2 xor2 nand4 nor4}
set cluster_cells [dict create]
set spare_gates {}
set spare_flops {}
set spare_ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([a-z][0-9]+)_(.+)$} $name -> cluster role]} {
    fault "$name names no cluster"
    continue
  }
  if {[regexp {^tie_[0-9]+$} $role]} {
    set expected sg13g2_tielo
    lappend spare_ties $inst
  } elseif {$role eq "flop"} {
    set expected sg13g2_sdfrbpq_1
    lappend spare_flops $inst
  } elseif {[regexp {^([a-z0-9]+)_[0-9]+$} $role -> type] && $type in $spare_types} {
    set expected sg13g2_${type}_1
    lappend spare_gates $inst
  } else {
    fault "$name is no known kind of spare"
    continue
  }
  if {[[$inst getMaster] getName] ne $expected} {
    fault "$name is a [[$inst getMaster] getName], not a $expected"
  }
  dict lappend cluster_cells $cluster $inst
}
if {![dict size $cluster_cells]} {
  fault "the layout holds no spare cells"
  finish
}

# CLUSTER CENTRES
# The centre of the box around the cluster's cells
set cluster_centres [dict create]
dict for {cluster insts} $cluster_cells {
  set boxes [lmap inst $insts { $inst getBBox }]
  set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  dict set cluster_centres $cluster [list [um [expr {($left + $right) / 2.0}]] [um [expr {($bottom + $top) / 2.0}]]]
}
