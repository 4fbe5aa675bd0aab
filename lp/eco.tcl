# The block's ECO on the routed layout. A net whose ring of wire the router draws again in the same place each time
# it is routed (run lp-3: a three-pin net whose Metal1 ring sits between two abutting cells) is kept to Metal2 and
# above, but for the way into its pins, as the stage lists the rings to route again.
trace add variable ::rings write {apply {args {
  if {[llength $::rings]} {
    keep_net_layers Metal2-TopMetal1 [get_nets $::rings]
  }
}}}
source flow/eco.tcl
