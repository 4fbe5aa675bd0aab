lassign $argv top sources out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
  set sram_masters $::env(SRAM_MASTERS)
}

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_views/lib/${master}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_views/lef/$master.lef
}
set_thread_count $::env(THREADS)

# CELLS
# Scan flops, lockup latches and delay cells are left to the layout steps, and the platform's barred cells stay barred.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# RTL
set files [split [string trim [read [open $sources]]] "\n"]
if {[info exists ::env(KERNEL_WIDTH)] && $::env(KERNEL_WIDTH) ne ""} {
  read_rtl -top $top -parameter KERNEL_WIDTH=$::env(KERNEL_WIDTH) {*}$files
} else {
  read_rtl -top $top {*}$files
}

# REGISTERS
# Registers keep their names and polarity, so that equivalence pairs them one to one and none merges across units.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_memories > $out/memories.txt
write_netlist $out/$top.v
