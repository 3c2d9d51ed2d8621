# Packet switch global routing hooks

source [file join [file dirname [info script]] ../../linkctl/flow/antennas.tcl]

# Let the incremental routes after each repair keep the few overflows that the first route
# leaves to detailed routing (GLOBAL_ROUTE_ARGS). The stock script passes them no such
# option, and on the platform's grid the first incremental route stopped on 13 overflows.
rename global_route pswitch_global_route
proc global_route {args} {
  if {"-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list pswitch_global_route {*}$args]
}
