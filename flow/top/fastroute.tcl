# Global route with FastRoute, judged by the overflow in its final congestion
# report. The top uses it in place of CUGR, which the partition uses: on the
# top's database after the tree, CUGR reported a wire overflow of 46,675
# (bottleneck on M3 at the north edge), while FastRoute with the same layers
# and no adjustment reported none and at most 41% use of any layer.
#
# Layers are assigned with the wires' resistance in view. Without it the
# router put the 250 um nets between the band and the memory port on M2 and
# M3, and the extracted route of run top_route_3 had 1,096 pins over the
# slew limit. On that run's database after the tree, the routed estimate
# before repair was -142.1 ps at SS without it and -60.4 ps with it, for
# 563 s of routing in place of 137 s. It reads the timing, so the SDC is
# loaded first.
#
# The detailed route's guides come from a route without a capacity cut.
# Run top_route_4 routed its guides without one and left 2,559 markers in
# the column channel's mouth in the band, and a quarter cut of every layer
# brought them down in a trial on that run (top_route_5). In run
# top_route_7d a cut of every layer kept the router in its extra iterations
# after 21 of them, a cut of M2 to M5 in the band's lowest 20 um after 26,
# and with no cut it converged after 4, so the cut is left out. Whether the
# detailed route converges without it is judged on that run
# (runs/top_route_7.rst).
proc route_with_fastroute {label adjustments} {
  foreach {layers adjustment} $adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  tee -variable route_log {global_route -allow_congestion -verbose -resistance_aware}
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "$label: no overflow figure in the router's report"
  }
  puts "$label: total wire overflow $overflow"
  if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    error "$label: overflow $overflow is above $::env(ROUTE_OVERFLOW_LIMIT)"
  }
}
