# The block's global route stage (flow/global_route.tcl), with the SRAM clock chains trimmed again on the global
# routes as its repair begins, since the routes move the leads that the clock tree stage set on placement estimates
# (f130/lead.tcl). The chains' new sizes and any new buffer are then legalized and routed with the repair's cells.
source f130/lead.tcl
set lead_estimate {estimate_parasitics -global_routing}
trace add execution global_route leave {apply {{command code result op} {
  if {"-start_incremental" in $command && ![info exists ::chains_trimmed]} {
    set ::chains_trimmed 1
    uplevel #0 {
      set capture_pins [capture_clock_pins]
      set sram_chains [find_chains]
      hold_chains $sram_chains 0
      set sram_chains [settle_chains $sram_chains GROUTE]
      hold_chains $sram_chains 1
    }
  }
}}}
source flow/global_route.tcl
