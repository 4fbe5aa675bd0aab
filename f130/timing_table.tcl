source flow/setup.tcl

# TIMING
# Parasitics come before the constraints, so that the port budgets' reference registers are picked on the wires
# that sign-off sees, and again after them, because a load set after the parasitics is timed wrongly until they
# are read again.
proc read_parasitics {} {
  if {[info exists ::env(TABLE_SPEF)] && $::env(TABLE_SPEF) ne ""} {
    read_spef $::env(TABLE_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
read_parasitics
read_constraints

# The flow leaves the scan enable free for hold repair. The table shows functional operation, as sign-off's
# functional mode does.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
read_parasitics

set block [ord::get_db_block]

# CELLS
set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set clock_gates {}
foreach master $gate_masters {
  lappend clock_gates {*}[get_cells -quiet -filter "ref_name == $master" *]
}
set srams [get_cells -quiet -filter "ref_name == $sram" *]
set sram_names [lsort [lmap cell $srams { get_full_name $cell }]]
if {[llength $srams] != 8} {
  error "found [llength $srams] instances of $sram, not 8"
}
if {![llength $clock_gates]} {
  error "found no clock gate of [join $gate_masters { or }]"
}

# SRAM PINS
# Inputs by their use, from the macro's pin names. Port A reads and port B writes, and the BIST ports are tied off.
set sram_classes {
  address {*ADDR*}
  data    {*DIN* *BM*}
  enable  {*MEN *REN *WEN *BIST_EN}
  clock   {*CLK}
  delay   {*DLY}
}
set sram_pin_class [dict create]
set sram_mterms [concat {*}[lmap master [lsort -unique [lmap name $sram_names { [[$block findInst $name] getMaster] getName }]] {
  [[ord::get_db] findMaster $master] getMTerms
}]]
foreach mterm $sram_mterms {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set found ""
  dict for {class patterns} $sram_classes {
    foreach pattern $patterns {
      if {$found eq "" && [string match $pattern $name]} {
        set found $class
      }
    }
  }
  if {$found eq ""} {
    error "$sram input $name fits no pin class"
  }
  dict set sram_pin_class $name $found
}

# ENDPOINTS
# Every pin with a setup or recovery check, sorted by kind. The scan flops' SCD and SCE pins and the lockup latches
# carry only the chains, which functional mode times all the same, so they form a group of their own.
set scan_pins {SCD SCE}
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set endpoint_kind [dict create]
set endpoint_pin [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $sram_names} {
    set kind [dict get $sram_pin_class [get_property $pin lib_pin_name]]
  } elseif {[get_property $pin lib_pin_name] in $scan_pins} {
    set kind scan
  } elseif {[dict exists $async_pins $name]} {
    set kind async
  } else {
    set kind register
  }
  dict set endpoint_kind $name $kind
  dict set endpoint_pin $name $pin
}
foreach pin [all_registers -level_sensitive -data_pins] {
  dict set endpoint_kind [get_full_name $pin] scan
  dict set endpoint_pin [get_full_name $pin] $pin
}
foreach pin [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"] {
  dict set endpoint_kind [get_full_name $pin] gate
  dict set endpoint_pin [get_full_name $pin] $pin
}

# Endpoint pins of the given kinds whose names match one of the patterns
proc endpoints {kinds {patterns *}} {
  set found {}
  dict for {name kind} $::endpoint_kind {
    if {$kind ni $kinds} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [dict get $::endpoint_pin $name]
        break
      }
    }
  }
  return $found
}
set functional {register address data enable gate}

# CLOCK GATE DELAY
# Late rising arrival at GCLK less that at CLK, with the late derate, at the slow corner
proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge at [get_full_name $pin]"
  }
  return $late
}
proc gate_delay {cell} {
  set name [get_full_name $cell]
  expr {[rising_arrival [get_pins $name/GCLK]] - [rising_arrival [get_pins $name/CLK]]}
}

# TABLE ROWS
# Each row is the worst setup path at the slow corner among those that the options select; while row_check is
# {min fast}, the worst hold path at the fast corner
set rows {}
set missing {}
set row_check {max slow}
proc row {group args} {
  foreach {option value} $args {
    if {![llength $value]} {
      lappend ::rows [list $group none "no pins for $option" "" ""]
      lappend ::missing $group
      return
    }
  }
  lassign $::row_check delay_kind corner
  set path [lindex [find_timing_paths -path_delay $delay_kind -corner $corner -group_path_count 1 -sort_by_slack \
    {*}$args] 0]
  if {$path eq ""} {
    lappend ::rows [list $group none "no path" "" ""]
    lappend ::missing $group
    return
  }
  set endpoint [get_property $path endpoint]
  set delay ""
  if {[dict exists $::endpoint_kind [get_full_name $endpoint]]
      && [dict get $::endpoint_kind [get_full_name $endpoint]] eq "gate"} {
    set delay [format %.3f [gate_delay [get_cells -of_objects $endpoint]]]
  }
  lappend ::rows [list $group [format %.3f [get_property $path slack]] \
    "``[get_full_name [get_property $path startpoint]]``" "``[get_full_name $endpoint]``" $delay]
}

# OVERALL AND UNITS
# The units are the top module's instances, found as the u_ prefixes of the flat netlist's cell names. Cells that
# the flow adds are named without the dot, even where their names begin with u_ (the SRAM clock pins' delay buffers).
row "Worst path overall"
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_\w+)\.} [$inst getName] -> unit]} {
    dict set units $unit 1
  }
}
if {![dict size $units]} {
  error "found no instance of a unit (u_*) in the netlist"
}
foreach unit [lsort [dict keys $units]] {
  row "Ending in ``$unit``" -to [endpoints [concat $functional async] $unit.*]
}
row "Scan chains in functional mode" -to [concat [endpoints scan] [get_ports -quiet scan_out*]]

# ADVANCE ENABLE
# advance is beat_held and not sweep_busy, formed in the top module and used by every unit as the enable of its
# u_advance_gate. Synthesis keeps no net of that name and repair splits it into copies, so the copies are found by
# their function: each net whose value over the advance's source registers equals that at an advance gate's GATE
# pin, or its inverse.
set advance_gates [get_cells -quiet *.u_advance_gate.u_cell]
if {![llength $advance_gates]} {
  error "found no advance clock gate (u_advance_gate)"
}
set source_clock_pins [get_fanin -to [get_pins -of_objects $advance_gates -filter "lib_pin_name == GATE"] \
  -startpoints_only -flat]
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set sources {}
foreach pin $source_clock_pins {
  if {![dict exists $register_clock_pins [get_full_name $pin]]} {
    error "the advance gates' enable starts at [get_full_name $pin], not at a register"
  }
  lappend sources [get_full_name [get_cells -of_objects $pin]]
}
set sources [lsort -unique $sources]
if {[llength $sources] > 8} {
  error "the advance gates' enable has [llength $sources] source registers, more than the function search takes"
}

# Liberty function of a cell's output, cached
set functions [dict create]
proc output_function {master pin} {
  if {![dict exists $::functions $master/$pin]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    dict set ::functions $master/$pin [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
  }
  dict get $::functions $master/$pin
}

# Truth tables over the source registers, one bit for each of their value combinations
set combinations [expr {1 << [llength $sources]}]
set all_ones [expr {(1 << $combinations) - 1}]
set table [dict create]
set queue {}
set index 0
foreach source $sources {
  set value 0
  for {set combination 0} {$combination < $combinations} {incr combination} {
    if {($combination >> $index) & 1} {
      set value [expr {$value | (1 << $combination)}]
    }
  }
  foreach iterm [[$block findInst $source] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set table [[$iterm getNet] getName] $value
      lappend queue [$iterm getNet]
    }
  }
  incr index
}

# Value of an input net: a known table, a tie cell's constant, or empty
proc net_value {net} {
  if {[dict exists $::table [$net getName]]} {
    return [dict get $::table [$net getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set function [output_function [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      if {$function eq "1"} {
        return $::all_ones
      } elseif {$function eq "0"} {
        return 0
      }
    }
  }
  return ""
}

# Forward through every cell whose inputs all have tables
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set values [dict create]
    set known 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set value [expr {[$iterm getNet] eq "NULL" ? "" : [net_value [$iterm getNet]]}]
      if {$value eq ""} {
        set known 0
        break
      }
      dict set values [[$iterm getMTerm] getName] $value
    }
    if {!$known} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
          || [dict exists $table [[$iterm getNet] getName]]} {
        continue
      }
      # A function that names anything but the cell's inputs is sequential
      set function [output_function $master [[$iterm getMTerm] getName]]
      set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
      set combinational [llength $names]
      foreach name $names {
        if {![dict exists $values $name]} {
          set combinational 0
        }
      }
      if {!$combinational} {
        continue
      }
      set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {! ~ + | * &} $function] {[dict get $values &]}]
      dict set table [[$iterm getNet] getName] [expr "([subst $text]) & $all_ones"]
      lappend queue [$iterm getNet]
    }
  }
}

# The advance's tables, both polarities
set advance_values {}
foreach gate $advance_gates {
  set net [[[$block findInst [get_full_name $gate]] findITerm GATE] getNet]
  if {![dict exists $table [$net getName]]} {
    error "the enable of [get_full_name $gate] is no function of [join $sources {, }] alone"
  }
  set value [dict get $table [$net getName]]
  if {$value == 0 || $value == $all_ones} {
    error "the enable of [get_full_name $gate] is constant"
  }
  lappend advance_values $value [expr {$value ^ $all_ones}]
}
set advance_values [lsort -unique -integer $advance_values]

# The copies, and the outputs of the cells that form them from anything but another copy
set copies {}
dict for {name value} $table {
  if {$value in $advance_values} {
    dict set copies $name 1
  }
}
set advance_pins {}
set advance_cells {}
dict for {name flag} $copies {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set from_copy 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $copies [[$input getNet] getName]]} {
        set from_copy 1
      }
    }
    if {!$from_copy} {
      lappend advance_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend advance_cells [$inst getName]
    }
  }
}

set source_pins [lmap source $sources { get_pins $source/CLK }]
row "Advance enable to registers" -through $advance_pins -to [endpoints register]
row "Advance enable to clock gates" -through $advance_pins -to [endpoints gate]
row "Advance enable to SRAM enables" -through $advance_pins -to [endpoints enable]

# Logic can also take the advance's sources without a copy of the enable, so their worst paths are shown as well
row "Advance sources to registers, any logic" -from $source_pins -to [endpoints register]
row "Advance sources to clock gates, any logic" -from $source_pins -to [endpoints gate]
row "Advance sources to SRAM enables, any logic" -from $source_pins -to [endpoints enable]

# HISTOGRAM LOOP
# The count update reads, increments and writes back in one cycle, forwarding the words still in flight
set update u_background.u_update
set update_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match $update.* [get_full_name $pin]]} {
    lappend update_clock_pins $pin
  }
}
row "Histogram loop to SRAM write port" -from $update_clock_pins \
  -to [endpoints {address data enable} u_background.*.u_macro/B_*]
row "Histogram loop to count register" -to [endpoints register $update.write_data*]
row "Histogram forwarding compares" -to [endpoints register $update.match_*]
row "Histogram update registers" -to [endpoints {register gate} $update.*]

# SRAMS
foreach name $sram_names {
  row "SRAM ``$name`` read" -through [get_pins $name/A_DOUT*]
  row "SRAM ``$name`` address" -to [endpoints address $name/*]
  row "SRAM ``$name`` data" -to [endpoints data $name/*]
  row "SRAM ``$name`` enables" -to [endpoints enable $name/*]
}
# Hold into the SRAM inputs at the fast corner, which the clock pins' lead eases
set row_check {min fast}
foreach name $sram_names {
  row "SRAM ``$name`` address, hold at fast" -to [endpoints address $name/*]
  row "SRAM ``$name`` data, hold at fast" -to [endpoints data $name/*]
  row "SRAM ``$name`` enables, hold at fast" -to [endpoints enable $name/*]
}
set row_check {max slow}

# CLOCK CROSSINGS
# Into the functional endpoints of the capturing clock's registers, SRAMs and clock gates
proc clock_endpoints {clock} {
  set names {}
  foreach pin [all_registers -clock $clock -data_pins] {
    lappend names [get_full_name $pin]
  }
  foreach gate $::clock_gates {
    if {$clock in [lmap each [get_property [get_pins [get_full_name $gate]/CLK] clocks] { get_name $each }]} {
      lappend names [get_full_name $gate]/GATE
    }
  }
  set found {}
  foreach name $names {
    if {[dict exists $::endpoint_kind $name] && [dict get $::endpoint_kind $name] in [concat $::functional async]} {
      lappend found [dict get $::endpoint_pin $name]
    }
  }
  return $found
}
row "AXI clock to core clock" -from [get_clocks axi_clk] -to [clock_endpoints clk]
row "Core clock to AXI clock" -from [get_clocks clk] -to [clock_endpoints axi_clk]

# PORTS
foreach {interface prefix} {"Sensor stream" pix_ "Detection records" rec_ "AXI4-Lite" s_axi_} {
  row "$interface inputs (``$prefix*``)" -from [get_ports -quiet -filter "direction == input" $prefix*]
  row "$interface outputs (``$prefix*``)" -to [get_ports -quiet -filter "direction == output" $prefix*]
}
set reset_ports [get_ports -quiet -filter "direction == input" *rst_n]
if {![llength $reset_ports]} {
  lappend rows [list "Reset inputs" none "no reset port" "" ""]
  lappend missing "Reset inputs"
}
foreach port $reset_ports {
  row "Reset input ``[get_full_name $port]``" -from $port
}

# CLOCK GATE DELAYS
set delays [lsort -real -index 1 [lmap gate $clock_gates { list [get_full_name $gate] [gate_delay $gate] }]]

# WRITE
set heading [list "Path group" "Slack (ns)" Startpoint Endpoint "Gate delay (ns)"]
set widths {}
for {set column 0} {$column < [llength $heading]} {incr column} {
  set width [string length [lindex $heading $column]]
  foreach entry $rows {
    set width [expr {max($width, [string length [lindex $entry $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format %-${width}s $cell]
  }
  string trimright [join $text "  "]
}

set clock_periods [join [lmap clock [all_clocks] {
  format "%s %.2f ns" [get_name $clock] [get_property $clock period]
}] ", "]
set parasitics [expr {[info exists ::env(TABLE_SPEF)] && $::env(TABLE_SPEF) ne ""
  ? "parasitics from [file tail $::env(TABLE_SPEF)]" : "parasitics estimated from placement"}]
set file [open $::env(TABLE) w]
puts $file "Worst setup paths of [file tail $::env(FLOW_INPUT)] at the slow corner (hold at the fast corner where a\
  row says so), with propagated clocks, the sign-off derates and $parasitics ($clock_periods). Slack is in ns. Gate delay is the clock gate's own CLK to GCLK\
  delay at the slow corner, late and derated, for paths that end at its enable."
puts $file ""
puts $file $rule
puts $file [table_line $widths $heading]
puts $file $rule
foreach entry $rows {
  puts $file [table_line $widths $entry]
}
puts $file $rule
puts $file ""
puts $file [format "The %d clock gates have a CLK to GCLK delay of %.3f ns (%s) to %.3f ns (%s) at the slow corner." \
  [llength $delays] [lindex $delays 0 1] "``[lindex $delays 0 0]``" [lindex $delays end 1] "``[lindex $delays end 0]``"]
puts $file ""
puts $file "The advance enable starts at [join [lmap source $sources { string cat ``$source`` }] { and }] and has\
  [dict size $copies] nets, formed from those registers by [join [lmap cell [lsort -unique $advance_cells] {
  string cat ``$cell`` }] {, }]."
if {[llength $missing]} {
  puts $file ""
  puts $file "No path was found for: [join $missing {, }]."
}
close $file

if {[llength $missing]} {
  puts "TABLE no path for [join $missing {, }]"
  exit 1
}
