set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# LIBRARIES
# A session holds one corner, so that each view carries its own corner's delays.
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $libraries [expr {$corner eq "fast" ? "fast" : "slow"}]] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_views/lib/${sram}_$sram_corner.lib
read_db $::env(FLOW_INPUT)

# CONSTRAINTS
# The timing views are written without the ports' driving cell, which the chip top's own drivers replace, so
# that no arc carries the delay of a buffer that is not there.
set ::clock_tree_built 1
set text [read [open constraints/func.sdc]]
set sdc $views/func_views.sdc
set file [open $sdc w]
puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text ""]
close $file

if {$corner eq "all"} {
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # PHYSICAL VIEWS
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views/$top.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$top.spef
  write_sdc -map_hpins $views/$top.sdc
} else {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $views/$top.spef

  # TIMING VIEW
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}
