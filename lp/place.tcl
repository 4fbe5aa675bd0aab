# Release 1.3's placement (release 1.0's, with the spare cells put in after global placement). The planned first
# metal fix joins the DROPPED_BEATS counter, which the derivative's placement spreads further from the register
# block than release 1.3's did, so the spare script covers it with clusters of the read mix too, as on release 1.5.
set change_registers {^u_input\.g_counter\\\[1\\\]\.counter_value}
source spares/place.tcl
