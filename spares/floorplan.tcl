# Release 1.0's floorplan, with the pins then moved to their places in release 1.0's final DEF, so that the chip
# top takes this release in place of release 1.0 with no change.
source flow/floorplan.tcl

# PINS OF RELEASE 1.0
set pin_def [open $::env(PIN_DEF)]
set text [read $pin_def]
close $pin_def
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> listed pins]} {
  error "$::env(PIN_DEF) has no PINS section"
}
set moved 0
foreach entry [lrange [split $pins ";"] 0 end-1] {
  if {[string match "*+ SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+\+ NET} $entry -> name]
      || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
      || ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
    error "unread pin in $::env(PIN_DEF): [string trim $entry]"
  }
  set bterm [$block findBTerm [string map {\\ {}} $name]]
  if {$bterm eq "NULL"} {
    error "pin $name of release 1.0 is not a port of this release"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$block getTech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
    [expr {$y + $y2}]
  $bpin setPlacementStatus PLACED
  incr moved
}
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$moved != $signal_ports} {
  error "release 1.0 places $moved pins, and this release has $signal_ports signal ports"
}
puts "FLOORPLAN $moved pins placed as in $::env(PIN_DEF)"

write_db $::env(OUT_DIR)/$top.floorplan.odb
write_def $::env(OUT_DIR)/$top.floorplan.def
