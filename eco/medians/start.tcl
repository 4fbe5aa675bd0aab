set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# RELEASE 1.0 LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(START_DEF)

# SUPPLY CONNECTIONS
# A DEF carries the supply nets but not the rules that joined them, which later cells need, so the grid's rules
# are given again as they stand in the release's power grid stage.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set block [ord::get_db_block]
puts [format "START %d instances, %d nets" [llength [$block getInsts]] [llength [$block getNets]]]
write_db $::env(ECO_OUT)/$top.start.odb
