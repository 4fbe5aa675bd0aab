# The block's ECO stage (flow/eco.tcl), with the SRAM clock chains trimmed once more on the extracted routes as soon
# as the stage first extracts them, before its repair, since detailed routing moves the leads that the global route
# stage set by up to 40 ps (f130/lead.tcl).
source f130/lead.tcl
trace add execution extract_parasitics leave {apply {args {
  if {[info exists ::chains_trimmed]} {
    return
  }
  set ::chains_trimmed 1
  uplevel #0 {
    set capture_pins [capture_clock_pins]
    set sram_chains [find_chains]
    hold_chains $sram_chains 0
    trim_routed $sram_chains ECO
    hold_chains $sram_chains 1
    extract_parasitics -for_timing -ext_model_file $rules
  }
}}}
source flow/eco.tcl
