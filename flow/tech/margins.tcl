# setup margin in ps for each pre-route stage, subtracted from its slack
# (repair_timing -setup_margin), from the fit to routed, extracted WNS

# no wires at all, an estimate of 15% of an 800 ps logic path
set setup_margin(floorplan) 120

# ideal clocks, so the tree's skew (about 30 ps) and the 5% derate on its unshared
# part (about 15 ps) are missing; the fitted layer RC reads 17 ps better here than
# the first set, and the slice's trials needed 58 to 108 ps
set setup_margin(place) 90

# routing detours and the coupling of crowded nets are missing; the slice's trial
# with the fitted layer RC came 15 ps pessimistic with this margin, and the top's
# route with the first set 12 ps optimistic at 40
set setup_margin(cts) 60

# the global routes' tree of a large fanout net misses the resistance to its far
# sinks (53 of the slice's worst 1,000 paths over 5% short); the slice's trial
# came 14 ps pessimistic with this margin
set setup_margin(grt) 55
