# Global route with FastRoute, judged by the overflow in its final congestion
# report. The top uses it in place of CUGR, which the partition uses: on the
# top's database after the tree, CUGR reported a wire overflow of 46,675
# (bottleneck on M3 at the north edge), while FastRoute with the same layers
# and no adjustment reported none and at most 41% use of any layer.
proc route_with_fastroute {label} {
  tee -variable route_log {global_route -allow_congestion -verbose}
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "$label: no overflow figure in the router's report"
  }
  puts "$label: total wire overflow $overflow"
  if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    error "$label: overflow $overflow is above $::env(ROUTE_OVERFLOW_LIMIT)"
  }
}
