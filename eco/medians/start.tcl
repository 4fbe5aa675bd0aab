set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# RELEASE 1.0 LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(START_DEF)

set block [ord::get_db_block]
puts [format "START %d instances, %d nets" [llength [$block getInsts]] [llength [$block getNets]]]
write_db $::env(ECO_OUT)/$top.start.odb
