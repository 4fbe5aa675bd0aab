# Release 1.3's floorplan (release 1.0's, with the pins moved to their places in release 1.0's final DEF), with the
# rows brought to within 10 um of the SRAMs' pin edges in place of 40 um, so that each read data capture register
# can stand by its DOUT pin (Speed grade at 130 MHz, the SRAM read path). The floorplan script holds that keep-out in
# one variable, which is given the grade's value as the script sets it. The placement stage blocks the rest of the
# old keep-out for every cell but the capture registers, so the router keeps its room to fan out from the pins.
# Macro places, pin places and the power grid are release 1.0's; the grid's rails follow the rows into the band.
set capture_halo 10.0
trace add variable halo_pins write {apply {args {
  if {$::halo_pins != $::capture_halo} {
    set ::halo_pins $::capture_halo
  }
}}}
source spares/floorplan.tcl
