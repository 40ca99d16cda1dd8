BUILD ?= build
NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_TECH := $(BUILD)/tech
SYNTH_SLICE := anomaly_slice
SYNTH_TOP := anomaly_detector
SYNTH_MODES := func scan_shift flow

# flavours that abc maps logic to; on the slice SLVT took 22% of the cells
# and gave 160 ps at this stage, which leaves room under the specification's
# 35% for timing repair
SYNTH_FLAVOURS ?= LVT SLVT

.PHONY: tech synth-slice synth-top synth-force

tech: $(SYNTH_TECH)/tech.tcl
synth-force:

# $(call synth_hash,stamp,files,words) rewrites the stamp only when the content
# hashes of the files, or the words, have changed
define synth_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

synth_tech_sources = $(wildcard flow/tech/*.py flow/tech/*.toml flow/tech/*.tcl) $(wildcard flow/rc/layer_rc_*.tcl)

$(SYNTH_TECH)/inputs.sha256: synth-force
	@mkdir -p $(@D)
	@python3 flow/tech/make_tech.py --list-inputs > $(@D)/kit_inputs.txt
	$(call synth_hash,$@,$(synth_tech_sources) $$(cat $(@D)/kit_inputs.txt),$(FLOW_HOME))

$(SYNTH_TECH)/tech.tcl: $(SYNTH_TECH)/inputs.sha256
	python3 flow/tech/make_tech.py --out $(SYNTH_TECH)

# the rtl of each level, and the blocks that it reads as black boxes
synth_rtl = $(shell python3 flow/synth/rtl_files.py $(1))
synth_blackboxes_$(SYNTH_SLICE) :=
synth_blackboxes_$(SYNTH_TOP) := $(SYNTH_SLICE)

# the top's constraints are checked flat, with the slice's netlist
synth_check_netlists_$(SYNTH_SLICE) :=
synth_check_netlists_$(SYNTH_TOP) := $(BUILD)/$(SYNTH_SLICE)/1_synth.v

synth_sources = $(call synth_rtl,$(1)) flow/synth/synth.tcl flow/synth/clock_gate.v flow/synth/abc_delay.script \
  flow/synth/report_cells.py flow/synth/rtl_files.py \
  $(SYNTH_TECH)/inputs.sha256
synth_check_sources = $(BUILD)/$(1)/1_synth.v $(synth_check_netlists_$(1)) constraints/$(1).sdc \
  flow/synth/check_sdc.tcl flow/synth/check_constraints.tcl $(SYNTH_TECH)/inputs.sha256

# $(call synth_level,level): netlist and cell report
define synth_level
	@mkdir -p $(BUILD)/$(1)/logs
	env TECH_DIR=$(SYNTH_TECH) YOSYS_MAX_THREADS=$(NUM_THREADS) SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) \
	  SYNTH_NETLIST=$(BUILD)/$(1)/1_synth.tmp.v \
	  SYNTH_FLAVOURS='$(SYNTH_FLAVOURS)' SYNTH_BLACKBOXES='$(synth_blackboxes_$(1))' SYNTH_FILES='$(call synth_rtl,$(1))' \
	  yosys -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/synth/synth.tcl > /dev/null
	python3 flow/synth/report_cells.py --stat $(BUILD)/$(1)/synth_stat.json --cells $(SYNTH_TECH)/cells.json \
	  --level $(1) --json $(BUILD)/$(1)/synth_cells.json > $(BUILD)/$(1)/synth_cells.txt
	mv $(BUILD)/$(1)/1_synth.tmp.v $(BUILD)/$(1)/1_synth.v
endef

# $(call synth_check,level): the SDC of every mode read in OpenROAD on the
# netlist, with the check that the flow's stages run
define synth_check
	rm -f $(BUILD)/$(1)/1_synth.checked
	for mode in $(SYNTH_MODES); do \
	  env TECH_DIR=$(SYNTH_TECH) SDC=constraints/$(1).sdc SDC_MODE=$$mode SDC_TOP=$(1) \
	    SDC_NETLISTS='$(synth_check_netlists_$(1)) $(BUILD)/$(1)/1_synth.v' \
	    SDC_REPORT=$(BUILD)/$(1)/synth_timing_$$mode.rpt \
	    openroad -exit -no_init -threads $(NUM_THREADS) -log $(BUILD)/$(1)/logs/1_check_$$mode.log \
	    flow/synth/check_sdc.tcl > /dev/null || exit 1; \
	  tail -1 $(BUILD)/$(1)/logs/1_check_$$mode.log; \
	done
	touch $(BUILD)/$(1)/1_synth.checked
endef

# stamps and netlists stay, though make reaches them through pattern rules
.PRECIOUS: $(BUILD)/%/synth.sha256 $(BUILD)/%/check.sha256 $(BUILD)/%/1_synth.v

synth-slice: $(BUILD)/$(SYNTH_SLICE)/1_synth.checked
synth-top: $(BUILD)/$(SYNTH_TOP)/1_synth.checked

$(BUILD)/%/synth.sha256: synth-force $(SYNTH_TECH)/tech.tcl
	$(call synth_hash,$@,$(call synth_sources,$*),$(SYNTH_FLAVOURS))

$(BUILD)/%/check.sha256: synth-force $(BUILD)/%/1_synth.v
	$(call synth_hash,$@,$(call synth_check_sources,$*),$(SYNTH_MODES))

$(BUILD)/$(SYNTH_TOP)/check.sha256: $(BUILD)/$(SYNTH_SLICE)/1_synth.v

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.sha256
	$(call synth_level,$*)

$(BUILD)/%/1_synth.checked: $(BUILD)/%/check.sha256
	$(call synth_check,$*)
