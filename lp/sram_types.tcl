# Release 1.6 has two SRAM types: the block's two-port macro for the histograms and the single-port macro for the
# TDI partial sums and the line buffers. The block's stage scripts name the two-port macro alone. Here each read of
# its Liberty or LEF also reads the single-port macro's. The SRAM cells whose clock pins the clock tree stage aligns,
# the SRAM inputs that global route keeps off Metal2, and the SRAMs of release 1.5's timing table take in the
# single-port macros as well.
set two_port RM_IHPSG13_2P_512x32_c2_bm_bist
set single_port RM_IHPSG13_1P_256x64_c2_bm_bist

# VIEWS
# A script that reads both types itself reads each file once.
if {[info commands block_read_liberty] eq ""} {
  set views_read {}
  proc read_view {command args} {
    set file [lindex $args end]
    set key [list $command [lrange $args 0 end-1] [file normalize $file]]
    if {$key ni $::views_read} {
      lappend ::views_read $key
      $command {*}$args
    }
  }
  rename read_liberty block_read_liberty
  proc read_liberty {args} {
    read_view block_read_liberty {*}$args
    set file [lindex $args end]
    if {[string first $::two_port [file tail $file]] == 0} {
      read_view block_read_liberty {*}[lrange $args 0 end-1] [string map [list $::two_port $::single_port] $file]
    }
  }
  rename read_lef block_read_lef
  proc read_lef {args} {
    read_view block_read_lef {*}$args
    set file [lindex $args end]
    if {[file tail $file] eq "$::two_port.lef"} {
      read_view block_read_lef {*}[lrange $args 0 end-1] [string map [list $::two_port $::single_port] $file]
    }
  }
}

# SRAM CELL LISTS
proc add_single_port_cells {name1 name2 op} {
  upvar #0 $name1 cells
  set cells [concat $cells [get_cells -filter "ref_name == $::single_port" *]]
}
proc add_single_port_inputs {name1 name2 op} {
  upvar #0 $name1 pins
  set cells [get_cells -filter "ref_name == $::single_port" *]
  set pins [concat $pins [get_pins -of_objects $cells -filter "direction == input"]]
}
trace add variable ::sram_cells write add_single_port_cells
trace add variable ::srams write add_single_port_cells
trace add variable ::sram_inputs write add_single_port_inputs
