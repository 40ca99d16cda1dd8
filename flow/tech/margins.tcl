# setup margin in ps for each pre-route stage, subtracted from its slack
# (repair_timing -setup_margin), until the fit to routed, extracted WNS

# no wires at all, an estimate of 15% of an 800 ps logic path
set setup_margin(floorplan) 120

# ideal clocks, so the tree's skew (about 30 ps) and the 5% derate on its
# unshared part (about 15 ps) are missing, and the Steiner wires have no detours
set setup_margin(place) 50

# routing detours and coupling are missing; the slice's first route (run route-1)
# lost 39 ps from the tree's repair to global route, against 20 ps of margin
set setup_margin(cts) 40

# routed setup came out 20 to 45 ps better than at global route on asap7
# blocks of this size (signoff help closing, asap7 at 20,000 cells and more)
set setup_margin(grt) 0
