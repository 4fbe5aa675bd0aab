set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(REV1_PASS_DIR)
set_thread_count $::env(THREADS)
source tools/metal_change.tcl

# SCRATCH SESSION
# Read from the pruned DEF, since the router cannot be kept off the wires of a routed database. Nothing of this
# session is kept but the new branches' wires.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(REV1_BASE_DEF)
set block [ord::get_db_block]

proc fail {text} {
  puts "BRANCH FAIL $text"
  exit 1
}

proc find_pin {reference} {
  regexp {^(.+)/([A-Za-z0-9_]+)$} $reference -> name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    fail "no pin $reference"
  }
  return [$inst findITerm $pin]
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# NETS TO ROUTE
# A net with no wires left is routed whole. A branch is a net of its own, from the new pin to the pin of its net
# nearest to it, so that the net's other pins keep their wires.
set routed [dict create]
set landings [dict create]
set branches [open $out/branches.txt w]
set count 0
foreach line [split [read [open $::env(REV1_PLAN)]] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    route {
      dict set routed [lindex $words 1] 1
      puts $branches "[lindex $words 1] [lindex $words 1]"
    }
    branch {
      lassign $words keyword net_name source target
      set branch [odb::dbNet_create $block "rev1_branch_$count"]
      $branch setSigType SIGNAL
      move_pin [find_pin $source] $branch
      move_pin [find_pin $target] $branch
      dict lappend landings $net_name [list [[find_pin $target] getBBox] $branch]
      dict set routed [$branch getName] 1
      puts $branches "[$branch getName] $net_name"
      incr count
    }
    "" {}
    default { fail "unread plan line: $line" }
  }
}
close $branches

# HELD WIRES
# Every other net becomes special with its wires as special shapes, which both routers take as fixed. The shapes
# on a branch's far pin go to the branch itself, so that it lands beside its own net's via rather than away from
# it as from another net's.
proc touches {shape box} {
  expr {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin] && [$shape yMin] <= [$box yMax]
        && [$shape yMax] >= [$box yMin] && ([$shape isVia] || [[$shape getTechLayer] getName] eq "Metal1")}
}

proc add_shape {swire shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
  } else {
    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
  }
}

set held_wires {}
set landed 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    lappend held_wires $swire
    set own [expr {[dict exists $landings [$net getName]] ? [dict get $landings [$net getName]] : {}}]
    $itr begin $wire
    while {[$itr next $shape]} {
      set target $swire
      foreach landing $own {
        lassign $landing box branch
        if {[touches $shape $box]} {
          if {[llength [$branch getSWires]] == 0} {
            lappend held_wires [odb::dbSWire_create $branch ROUTED]
          }
          set target [lindex [$branch getSWires] 0]
          incr landed
        }
      }
      add_shape $target $shape
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "BRANCH $landed shapes of far pins given to their branches"
set held [llength $held_wires]
puts "BRANCH [dict size $routed] nets to route ($count branches), wires of $held nets held"

# ROUTING
# Metal4 at most, so that Via4 and everything above keep their masks
if {[dict size $routed]} {
  set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
  global_route -allow_congestion -verbose
  route_metal_change $::env(REV1_SEED) $out/branches_drc.rpt
}

# BRANCH WIRES
# The held shapes go before the DEF is written, since the router's patches on them are narrower than a special
# wire can be written
foreach swire $held_wires {
  odb::dbSWire_destroy $swire
}
write_def $out/branches.def

# REPORT
foreach name [lsort -dictionary [dict keys $routed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts [format "BRANCH %s %.1f um" $name [expr {$length / double([$block getDefUnits])}]]
}
