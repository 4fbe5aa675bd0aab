set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
source tools/metal_change.tcl

# The router's own rule check on a whole layout, every net as its DEF gives it
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(CHECK_DEF)
check_routing_rules $::env(CHECK_REPORT)
set count [regexp -all {violation type:} [read [open $::env(CHECK_REPORT)]]]
puts "ROUTE $count violations on [file tail $::env(CHECK_DEF)]"
