# GLOBAL ROUTE DATABASE
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_DB) holds no global route"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]

# TRACKS BY GCELL
# The router counts the tracks that obstructions and its layer adjustments take as used, so a gcell's usage is
# what is no longer free for signal wires, summed over the signal layers.
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend layers [$tech findLayer $name]
}
set file [open $::env(CONGESTION_CSV) w]
puts $file "x_um,y_um,width_um,height_um,usage,capacity"
for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
  set left [lindex $grid_x $column]
  set width [expr {[lindex $grid_x $column+1] - $left}]
  for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
    set bottom [lindex $grid_y $row]
    set height [expr {[lindex $grid_y $row+1] - $bottom}]
    set usage 0
    set capacity 0
    foreach layer $layers {
      set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
    }
    puts $file [format "%.2f,%.2f,%.2f,%.2f,%g,%g" [expr {double($left) / $units}] [expr {double($bottom) / $units}] \
      [expr {double($width) / $units}] [expr {double($height) / $units}] $usage $capacity]
  }
}
close $file

# MACROS
set file [open $::env(CONGESTION_MACROS) w]
puts $file "name,x_um,y_um,width_um,height_um"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $file [format "%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] [expr {double([$box xMin]) / $units}] \
    [expr {double([$box yMin]) / $units}] [expr {double([$box getDX]) / $units}] [expr {double([$box getDY]) / $units}]]
}
close $file
puts "CONGESTION [expr {[llength $grid_x] - 1}] x [expr {[llength $grid_y] - 1}] gcells written"
