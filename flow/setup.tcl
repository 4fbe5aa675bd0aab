set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set_thread_count $::env(THREADS)
source tools/hooks.tcl

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib

# DESIGN
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_views/lef/$sram.lef
  read_verilog $::env(FLOW_INPUT)
  link_design $top
}

# CONSTRAINTS
# The layout is timed with the scan enable free, so that the shift paths get hold repair along with the
# functional ones. The sign-off modes hold it low in functional operation and high in shift. It switches only
# between shift and capture, where the 40 ns test cycle leaves 24 ns after the tester's 16 ns, so its paths get
# three core periods here, 21.3 ns after the port budget.
# Shift mode times the reset ports against the tester's clock with no hold exception, so their hold into the
# first synchronizer stage is repaired here as well.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path 3 -setup -end -from [get_ports scan_en]
  set_multicycle_path 2 -hold -end -from [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 [get_ports axi_rst_n]
}
read_constraints

# PARASITICS
# With the extraction rules named, placement and route estimates follow the extraction that routing will see.
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# CELLS
# Clock gates and hold cells are placed on purpose, so repair keeps to plain logic and the platform's list.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dl*
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# LAYERS
# Signals stay at or below TopMetal1, since TopMetal2 belongs to the chip top. Clock trunks take the two thick
# layers. The capacity cuts keep room on Metal2 and Metal3 for pin access, which keeps detailed routing short on IHP.
set signal_layers Metal2-TopMetal1
set trunk_layers Metal5-TopMetal1
proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::trunk_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  set_layers
}
