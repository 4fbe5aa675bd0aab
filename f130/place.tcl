# Release 1.3's placement (release 1.0's, with the spare cells put in after global placement), with the SRAM read
# data capture registers placed and fixed by their pins before global placement starts, and the old 40 um keep-out
# at the pin edges blocked for every other cell.
source f130/capture.tcl
# The spare cell script finds the rows that hold registers from the same keep-out, so it too takes the grade's
set capture_halo 10.0
trace add variable halo_pins write {apply {args {
  if {$::halo_pins != $::capture_halo} {
    set ::halo_pins $::capture_halo
  }
}}}
# The planned first metal fix joins the DROPPED_BEATS counter, which this grade's placement spreads further from
# the register block than release 1.3's did, so the spare script covers it with clusters of the read mix too.
set change_registers {^u_input\.g_counter\\\[1\\\]\.counter_value}
trace add execution global_placement enter {apply {args {uplevel #0 {
  place_capture_registers
  block_pin_edges
}}}}
source spares/place.tcl
