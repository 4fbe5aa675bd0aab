set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# VIEW
# Cells and SRAMs without the supply grid, and the cells that the ECO added highlighted
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
select -type Inst -name eco_* -highlight 0
save_image -width $::env(PICTURE_WIDTH) {*}$options [file normalize $::env(PICTURE)]
