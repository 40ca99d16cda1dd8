# setup margin in ps for each pre-route stage, subtracted from its slack
# (repair_timing -setup_margin), from the fit to routed, extracted WNS; each level has its own,
# chosen by the stage's LEVEL, and a stage of another level finds none and stops
#
# placement, the tree and global route each repair setup to their margin, so the margined WNS of a
# stage whose repair reaches its margin is near zero and the correlation bar (no more optimistic
# than routed, at most 50 ps under it) holds while the routed WNS lands from 0 to 50 ps; global
# route's margin sets where it lands, since the routed WNS followed the global route stage's less
# 3 to 18 ps on the slice and less 0 to 17 ps on the top in the runs below, so each level aims at a
# routed WNS of about 20 to 45 ps

# no wires at all, an estimate of 15% of an 800 ps logic path
set setup_margins(anomaly_slice,floorplan) 120
set setup_margins(anomaly_detector,floorplan) 120

# the slice at 90, 60 and 55 ps: route-3 +37.9 ps routed, signoff-1 placement +89.6, tree +60.0,
# global route +61.3 and routed +43.3 ps, and signoff-2's first try with the layer RC fitted by
# relative error +88.9, +61.4, +55.3 and routed +52.2 ps, 50.8 to 53.3 ps under it and over the
# bar; the tree lost about 30 ps against placement and global route up to 6 ps against the tree;
# now global route 40 for 22 to 37 ps routed, the tree 45 and placement 75 above it by those losses
set setup_margins(anomaly_slice,place) 75
set setup_margins(anomaly_slice,cts) 45
set setup_margins(anomaly_slice,grt) 40

# the top at the slice's old margins in signoff-1: placement +87.1 ps, the tree +51.4 (35.7 ps
# lost to the built tree), global route +60.3 and routed +60.9 ps, 55.6 to 69.6 ps under it; in
# top-2 global route +56.0 and routed +39.1; read again with the layer RC fitted by relative error,
# signoff-1's stage databases give +99.3, +59.9 and +60.4 ps, global route unchanged; so global
# route 35 for 18 to 44 ps routed, the tree 35 and placement 65 for the tree's loss
set setup_margins(anomaly_detector,place) 65
set setup_margins(anomaly_detector,cts) 35
set setup_margins(anomaly_detector,grt) 35

# hold margin in ps beyond the 10 ps of uncertainty for the tree and global route stages, to which
# their hold repair brings every endpoint at FF, the scan inputs and the functional endpoints each
# to their own; an endpoint left at its margin lands at the ECO's 10 ps or above after routing,
# extraction and flat timing in 95% of cases, as fitted on signoff-2 (the fit's 95% figures, scan
# and functional: slice tree 13.8 and 13.7 ps, global route 12.3 and 14.2 ps; top tree 13.5 and
# 11.1 ps, global route 12.6 and 12.4 ps)
#
# the tree stage leaves the scan inputs to global route, whose estimate is closer to the routed
# result, since a shift link has no setup path that a hold cell could harm; at the tree's margin
# of 14 ps, 590 of the slice's 721 scan inputs under it needed under 5 ps, and global route at
# 13 ps then added only 39 cells
set scan_hold_margins(anomaly_slice,cts) ""
set scan_hold_margins(anomaly_detector,cts) ""
set scan_hold_margins(anomaly_slice,grt) 13
set scan_hold_margins(anomaly_detector,grt) 13
set hold_margins(anomaly_slice,cts) 14
set hold_margins(anomaly_slice,grt) 15
set hold_margins(anomaly_detector,cts) 12
set hold_margins(anomaly_detector,grt) 13

if {[info exists ::env(LEVEL)]} {
  foreach margin_stage {floorplan place cts grt} {
    if {[info exists setup_margins($::env(LEVEL),$margin_stage)]} {
      set setup_margin($margin_stage) $setup_margins($::env(LEVEL),$margin_stage)
    }
    if {[info exists hold_margins($::env(LEVEL),$margin_stage)]} {
      set hold_margin($margin_stage) $hold_margins($::env(LEVEL),$margin_stage)
      set scan_hold_margin($margin_stage) $scan_hold_margins($::env(LEVEL),$margin_stage)
    }
  }
}
