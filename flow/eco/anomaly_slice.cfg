# repair on the routed database, hold at FF in ps beyond the 10 ps of uncertainty
ECO_HOLD_MARGIN=10
# hold rounds at most, each on the extraction of the one before, until the target is met
ECO_HOLD_ROUNDS=3

# clock pin slew at SS above which the clock buffer is upsized, in ps
ECO_CLOCK_SLEW=60
