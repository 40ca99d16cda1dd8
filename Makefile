BUILD ?= build
NUM_THREADS ?= 4
SIGNOFF_CORES ?= 8
SLICE := anomaly_slice
TOP := anomaly_detector

export BUILD NUM_THREADS

.PHONY: all ci function early model synth place signoff clean

all: place

-include flow/synth.mk
-include flow/pnr.mk

# protocol model checks, outside CI
model:
	$(MAKE) -C protocol

# bench, design rules and mutants at both levels
function:
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff-only/$(SLICE).function
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff-only/$(TOP).function

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/$(SLICE) $(BUILD)/$(TOP) $(BUILD)/tech
