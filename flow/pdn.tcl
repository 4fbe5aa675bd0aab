# SUPPLY NETS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal4 straps in the logic (cut at the SRAMs), Metal5 straps over the whole core and TopMetal1
# straps as the block's supply pins, where the chip top lands from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.2 -pitch 100.8 -offset 25.2
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 151.2 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run north to south on Metal4. VDD! has 32 short stripes, 47 um long, along the pin
# edge, which the core's Metal5 pitch can miss, so each SRAM gets its own Metal5 straps every 10 um, VDD and
# VSS in turn, that cross every pin and join the core's TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells $sram -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
