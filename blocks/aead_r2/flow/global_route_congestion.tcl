# Congestion allowed in every global route

# The stock flow passes GLOBAL_ROUTE_ARGS to its first global route only, and each incremental
# one after it stops the run on the overflow that the first one passed on to detailed routing.
# Add -allow_congestion to every call.
rename global_route global_route_stock
proc global_route {args} {
  if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
  global_route_stock {*}$args
}
