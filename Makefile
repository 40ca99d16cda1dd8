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
-include flow/route.mk
-include flow/checks.mk
-include flow/scan.mk
-include flow/measures.mk
-include flow/correlation.mk
-include flow/handoff.mk
-include flow/census.mk
-include flow/hold_margins.mk

# protocol model checks, outside CI
model:
	$(MAKE) -C protocol

# bench, design rules and mutants at both levels
function:
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-only/$(SLICE).function
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-only/$(TOP).function

ci:
	bash scripts/ci.sh

# the whole build to GDS, sign-off at both levels and the project's own checks
SIGNOFF_PROJECT_TARGETS ?= flat-timing flat-timing-self-test measures measures-self-test latency latency-self-test \
  correlate-rc-levels correlate-rc-self-test correlate-margins-levels correlate-margins-self-test \
  hold-census hold-census-self-test unrouted-self-test
export SIGNOFF_PROJECT_TARGETS SIGNOFF_CORES
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/$(SLICE) $(BUILD)/$(TOP) $(BUILD)/tech

# layout pictures of both levels for runs/: cell and macro outlines with one routing layer, so that
# the slices, the macros and the placed cells show through the top's power grid
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram_256x64.lef $(BUILD)/$(SLICE)/abstract/$(SLICE).lef
PICTURE_STAGE ?= 6_final

.PHONY: pictures
pictures: $(BUILD)/$(SLICE)/$(PICTURE_STAGE).odb $(BUILD)/$(TOP)/$(PICTURE_STAGE).odb
	for level in $(SLICE) $(TOP); do \
	  INPUT=$(BUILD)/$$level/$(PICTURE_STAGE).odb OUTPUT=$(BUILD)/$$level/$(PICTURE_STAGE).def \
	    openroad -exit -no_init flow/report/write_def.tcl > $(BUILD)/$$level/logs/picture_def.log 2>&1 || exit 1; \
	done
	klayout -zz -r flow/report/layout_picture.py -rd def=$(BUILD)/$(SLICE)/$(PICTURE_STAGE).def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=runs/$(SLICE)_$(PICTURE_STAGE).png -rd width=400 -rd layers="OUTLINE M4"
	klayout -zz -r flow/report/layout_picture.py -rd def=$(BUILD)/$(TOP)/$(PICTURE_STAGE).def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=runs/$(TOP)_$(PICTURE_STAGE).png -rd width=1000 -rd layers="OUTLINE M2"
