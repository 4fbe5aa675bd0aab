# Starting utilization and aspect of a floorplan: the standard cells, with every flop already its scan twin, and the
# SRAMs, over the core, as the floorplan sized it; the die 1.5 times as wide as tall.
# FLOORPLAN_DEF is the floorplan's DEF, START_UTILIZATION the target and tolerance in percent ("53.0 0.5").
# START_AREA, where given, is the area of the release's first synthesis in um2 (cells with their scan growth, and
# SRAMs). It then stands in for the floorplan's own count, so that a die derived again from a later synthesis fails.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOORPLAN_DEF)
lassign $::env(START_UTILIZATION) target tolerance

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set faults 0
proc fault {text} {
  puts "START FAIL $text"
  incr ::faults
}

set area 0.0
set counted 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Physical cells (taps, fill, decap) carry no logic and are not in the floorplan's count
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    incr skipped
    continue
  }
  set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  incr counted
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$counted == 0 || $core_area <= 0} {
  fault "no cells or no core in $::env(FLOORPLAN_DEF)"
  exit 1
}
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "START die %.2f x %.2f um, core %.2f x %.2f um, %d cells and SRAMs of %.0f um2 (%d physical cells left out)" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $counted $area $skipped]
if {[info exists ::env(START_AREA)] && [string trim $::env(START_AREA)] ne ""} {
  set start_area [string trim $::env(START_AREA)]
  if {![string is double -strict $start_area] || $start_area <= 0} {
    fault "START_AREA '$start_area' is no area in um2"
    exit 1
  }
  set utilization [expr {100 * $start_area / $core_area}]
  puts [format "START utilization %.2f%% from the first synthesis's %.0f um2, aspect %.4f" $utilization $start_area \
    $aspect]
} else {
  set utilization [expr {100 * $area / $core_area}]
  puts [format "START utilization %.2f%%, aspect %.4f" $utilization $aspect]
}
if {abs($utilization - $target) > $tolerance} {
  fault [format "starting utilization %.2f%% lies outside %.1f%% within %.1f%%" $utilization $target $tolerance]
}
if {abs($aspect - 1.5) > 0.005} {
  fault [format "the die is %.4f times as wide as tall, not 1.5" $aspect]
}
puts [expr {$faults ? "START FAIL" : "START PASS"}]
exit [expr {$faults ? 1 : 0}]
