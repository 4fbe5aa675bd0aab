# Each layout stage and timing script of release 1.6 runs here, with both SRAM types' views and cell lists.
source lp/sram_types.tcl
source $::env(STAGE_SCRIPT)
