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
# The detailed route's guides come from a route with the capacity of M2 to
# M5 cut by a quarter, the platform's own setting, in the band's lowest 20 um
# only, where the markers of run top_route_4 lay; the stage repairs timing
# on a route without it (flow/top/global_route.tcl). With every layer cut
# over the whole die, the router of run top_route_7d was still in its extra
# iterations after 21 of them (about 30 minutes), since over the partitions
# M6 and M7 are the only layers and the far partitions' buses and the memory
# port's nets all cross there. With M2 to M5 cut over the whole die, it
# converged, but the strip's nets took detours, and setup at SS went from
# +10.1 ps on the uncut route to -156.0 ps on the cut one, from m_axi_wready
# to the W slice's output registers.
# With none, the detailed route of run top_route_4 left 2,559 markers, 2,032
# of them in one 20 um square at the column channel's mouth in the band,
# where the global route had packed the far partitions' nets and the memory
# side's clock leaves. On that run's repaired database, the first pass of a
# detailed route on guides made with the cut counted 14,207 markers at 80%
# of its work, against 25,279 on the guides made without it; the global
# route then needed extra iterations and ended with no overflow.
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
