set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# FINAL LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(REV1_ROUTED)

# SUPPLY CONNECTIONS
# The grid's rules as they stand in the power grid stage, since a DEF carries the nets but not the rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# PARASITICS
# The platform's layer and via resistances, which the flow's databases carry and extraction reads, since a DEF
# does not hold them. Without them the clock tree read 56 ps later than in release 1.3's views.
source $platform/setRC.tcl

set block [ord::get_db_block]
puts [format "FINAL %d instances, %d nets" [llength [$block getInsts]] [llength [$block getNets]]]
write_db $::env(REV1_FLOW)/$top.final.odb
