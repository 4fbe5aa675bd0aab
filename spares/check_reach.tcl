set prefix REACH
source spares/spare_cells.tcl

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrb* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  fault "the layout holds no registers"
  finish
}

# CLUSTERS WITH A FREE GATE
# A cluster whose gates are all in use can take no further change, so it does not count for reach.
set free_clusters [dict create]
foreach inst $spare_gates {
  if {[is_free $inst]} {
    regexp {^spare_([a-z][0-9]+)_} [$inst getName] -> cluster
    dict set free_clusters $cluster 1
  }
}
set reach_centres [dict create]
dict for {cluster cluster_centre} $cluster_centres {
  if {[dict exists $free_clusters $cluster]} {
    dict set reach_centres $cluster $cluster_centre
  } else {
    puts "REACH spare_$cluster has no free spare gate left"
  }
}
if {![dict size $reach_centres]} {
  fault "no spare cluster has a free gate"
  finish
}

# NEAREST CLUSTER
set farthest {-1.0 "" ""}
set beyond 0
foreach register $registers {
  set place [centre $register]
  set nearest {1e12 ""}
  dict for {cluster cluster_centre} $reach_centres {
    set gap [distance $place $cluster_centre]
    if {$gap < [lindex $nearest 0]} {
      set nearest [list $gap $cluster]
    }
  }
  if {[lindex $nearest 0] > $reach && [incr beyond] <= 10} {
    fault [format "%s is %.1f um from its nearest cluster spare_%s" [$register getName] {*}$nearest]
  }
  if {[lindex $nearest 0] > [lindex $farthest 0]} {
    set farthest [list [lindex $nearest 0] [$register getName] [lindex $nearest 1]]
  }
}
lassign $farthest gap register cluster
puts [format "REACH %d registers, %d clusters" [llength $registers] [dict size $reach_centres]]
if {$beyond} {
  fault [format "%d registers, the farthest %.1f um from a spare cluster, over the %.1f um reach" $beyond $gap $reach]
}
puts [format "FIGURE spare_reach_um %.1f" $gap]
puts "FIGURE spare_reach_register $register"
puts "FIGURE spare_reach_cluster spare_$cluster"

# CLUSTERS BY REGION
set regions [dict create]
foreach cluster [dict keys $cluster_centres] {
  dict incr regions [string index $cluster 0]
}
foreach region [lsort [dict keys $regions]] {
  puts "FIGURE spare_clusters_$region [dict get $regions $region]"
}

# READ DATA REGISTER
set read_flops {}
foreach inst $registers {
  if {[regexp {^u_registers\.s_axi_rdata\\?\[[0-9]+\\?\]} [$inst getName]]} {
    lappend read_flops $inst
  }
}
if {[llength $read_flops] != 32} {
  fault "the read data register has [llength $read_flops] flops, not 32"
} else {
  set read_x 0.0
  set read_y 0.0
  foreach flop $read_flops {
    lassign [centre $flop] x y
    set read_x [expr {$read_x + $x / 32.0}]
    set read_y [expr {$read_y + $y / 32.0}]
  }
  set near 0
  foreach flop $spare_flops {
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock eq ""} {
      fault "no clock port reaches [$flop getName]/CLK"
    } elseif {$clock eq "axi_clk" && [distance [centre $flop] [list $read_x $read_y]] <= $reach} {
      incr near
    }
  }
  puts [format "REACH read data register centred at %.1f %.1f um" $read_x $read_y]
  puts "FIGURE spare_axi_clk_flops_near_read_data $near"
}

finish
