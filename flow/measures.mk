BUILD ?= build

MEASURES_SLICE := anomaly_slice
MEASURES_TOP := anomaly_detector

# the final databases by default; each can be set on the command line
MEASURES_SLICE_ODB ?= $(BUILD)/$(MEASURES_SLICE)/6_final.odb
MEASURES_TOP_ODB ?= $(BUILD)/$(MEASURES_TOP)/6_final.odb
measures_openroad = openroad -exit -no_init -threads 1 -python scripts/check_measures.py

# three sessions at once, one thread each; FLAT_TIMING_ARGS takes other netlists and SPEF files
FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_TIMING_ARGS ?=
flat_timing = python3 scripts/flat_timing.py --build $(BUILD) --jobs 3 $(FLAT_TIMING_ARGS)

# the bench logs of the top's last whole signoff run
LATENCY_LOGS ?= $(BUILD)/signoff/$(MEASURES_TOP)/bench/run.*.log

.PHONY: measures measures-self-test flat-timing flat-timing-self-test latency latency-self-test

# utilization of the slice, channels of the top, SLVT share of both; the top is judged even when the slice fails
measures:
	$(measures_openroad) --level $(MEASURES_SLICE) --odb $(MEASURES_SLICE_ODB); slice=$$?; \
	$(measures_openroad) --level $(MEASURES_TOP) --odb $(MEASURES_TOP_ODB) && [ $$slice -eq 0 ]

# the same on changed copies in memory: SLVT swapped in, cells removed, a slice shifted, lowered or removed
measures-self-test:
	$(measures_openroad) --level $(MEASURES_SLICE) --odb $(MEASURES_SLICE_ODB) --self-test; slice=$$?; \
	$(measures_openroad) --level $(MEASURES_TOP) --odb $(MEASURES_TOP_ODB) --self-test && [ $$slice -eq 0 ]

# setup, hold, recovery and removal of both levels flat, with the core clock skew across them
flat-timing:
	$(flat_timing) --out $(FLAT_TIMING_DIR)

# a cut period, an inflated SPEF on one copy, a net missing from another's SPEF and a missing netlist
flat-timing-self-test:
	$(flat_timing) --out $(FLAT_TIMING_DIR)/self_test --self-test

# descriptor latency as the testbench reports it
latency:
	python3 scripts/check_latency.py --logs '$(LATENCY_LOGS)'

latency-self-test:
	python3 scripts/check_latency.py --self-test $(BUILD)/latency_self_test
