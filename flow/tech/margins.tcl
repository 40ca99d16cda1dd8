# setup margin in ps for each pre-route stage, subtracted from its slack
# (repair_timing -setup_margin), from the fit to routed, extracted WNS; each level has its own,
# chosen by the stage's LEVEL, and a stage of another level finds none and stops

# no wires at all, an estimate of 15% of an 800 ps logic path
set setup_margins(anomaly_slice,floorplan) 120
set setup_margins(anomaly_detector,floorplan) 120

# ideal clocks, so the tree's skew (about 30 ps) and the 5% derate on its unshared
# part (about 15 ps) are missing; the fitted layer RC reads 17 ps better here than
# the first set, and the slice's trials needed 58 to 108 ps
set setup_margins(anomaly_slice,place) 90

# routing detours and the coupling of crowded nets are missing; the slice's trial
# with the fitted layer RC came 15 ps pessimistic with this margin, and the top's
# route with the first set 12 ps optimistic at 40
set setup_margins(anomaly_slice,cts) 60

# the global routes' tree of a large fanout net misses the resistance to its far
# sinks (53 of the slice's worst 1,000 paths over 5% short); the slice's trial
# came 14 ps pessimistic with this margin
set setup_margins(anomaly_slice,grt) 55

# the top, from the clean build signoff-1 at the slice's margins: placement +87.1 ps, the tree
# +51.4 (35.7 ps lost to the built tree), global route +60.3 and routed +60.9 ps, so each stage that
# repairs to its margin lay about the routed WNS under it (55.6 to 69.6 ps, over the limit of 50);
# the tree stage's margin sets where the routed WNS lands, 35 ps for about 25 to 40 ps routed, and
# placement repairs to it plus most of the tree's loss; the layer RC fitted by each net's relative
# error reads signoff-1's top paths 2.2% faster than the set it ran with, so routing may lose some
# 30 ps against global route (17 ps in top-2 before), and global route keeps 40 ps
set setup_margins(anomaly_detector,place) 65
set setup_margins(anomaly_detector,cts) 35
set setup_margins(anomaly_detector,grt) 40

if {[info exists ::env(LEVEL)]} {
  foreach margin_stage {floorplan place cts grt} {
    if {[info exists setup_margins($::env(LEVEL),$margin_stage)]} {
      set setup_margin($margin_stage) $setup_margins($::env(LEVEL),$margin_stage)
    }
  }
}
