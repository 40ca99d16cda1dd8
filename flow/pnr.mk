BUILD ?= build
NUM_THREADS ?= 4

PNR_SLICE := anomaly_slice
PNR_TOP := anomaly_detector
PNR_SLICE_DIR := $(BUILD)/$(PNR_SLICE)
PNR_TOP_DIR := $(BUILD)/$(PNR_TOP)
PNR_ABSTRACT_DIR := $(PNR_SLICE_DIR)/abstract
PNR_CORNERS := SS TT FF

# technology set-up, netlists and constraints come from the synthesis stages
PNR_TECH ?= $(BUILD)/tech/tech.tcl
PNR_TECH_TARGET ?= tech
PNR_MAKE_TRACKS ?= $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
PNR_CONSTRAINT_CHECK ?= flow/synth/check_constraints.tcl
PNR_SDC_$(PNR_SLICE) ?= constraints/$(PNR_SLICE).sdc
PNR_SDC_$(PNR_TOP) ?= constraints/$(PNR_TOP).sdc
PNR_SYNTH_TARGET_$(PNR_SLICE) ?= synth-slice
PNR_SYNTH_TARGET_$(PNR_TOP) ?= synth-top

# the slice as the top reads it, from its routed and extracted database; an earlier stage
# (PNR_ABSTRACT_SOURCE=3_place) lets the top start sooner, with an estimated clock latency
PNR_ABSTRACT_SOURCE ?= 6_final
PNR_SLICE_LEF := $(PNR_ABSTRACT_DIR)/$(PNR_SLICE).lef
PNR_SLICE_LIBS := $(foreach corner,$(PNR_CORNERS),$(PNR_ABSTRACT_DIR)/$(PNR_SLICE)_$(corner).lib)

# expanded when a recipe runs, so after the set-up has been built
pnr_tech_files = $(PNR_TECH) $(wildcard $(dir $(PNR_TECH))*.tcl $(dir $(PNR_TECH))lib/*.lib) $(PNR_MAKE_TRACKS)

pnr_env = env LEVEL=$(1) SLICE=$(PNR_SLICE) TOP=$(PNR_TOP) SLICE_VIEWS=$(PNR_ABSTRACT_DIR) SDC=$(PNR_SDC_$(1)) TECH=$(PNR_TECH) \
  MAKE_TRACKS=$(PNR_MAKE_TRACKS) CONSTRAINT_CHECK=$(PNR_CONSTRAINT_CHECK)

# level settings, one file a stage
pnr_settings = set -a && . ./flow/floorplan/$(1).cfg && . ./flow/place/$(1).cfg && set +a

# each tool session is timed into the level's log folder
pnr_time = /usr/bin/time -a -o $(BUILD)/$(1)/logs/times.txt -f "$(2): %e s, %M kB peak"
pnr_openroad = $(call pnr_env,$(1)) $(call pnr_time,$(1),$(2)) openroad -exit -no_init -threads $(NUM_THREADS) \
  -log $(BUILD)/$(1)/logs/$(2).log
pnr_python = $(call pnr_env,$(1)) $(call pnr_time,$(1),$(2)) openroad -exit -no_init -threads $(NUM_THREADS) -python

# $(call pnr_stage,output,inputs,commands) runs the commands unless the output exists and the
# content hashes of the inputs, and the commands themselves, match the stamp beside the output
define pnr_stage
	@mkdir -p $(dir $(1)) $(PNR_SLICE_DIR)/logs $(PNR_TOP_DIR)/logs
	@sha256sum $(2) > $(1).stamp.new
	@printf '%s\n' '$(3)' | sha256sum >> $(1).stamp.new
	@if [ -f $(1) ] && cmp -s $(1).stamp.new $(1).stamp; then \
	  echo "$(1) is up to date"; \
	  rm $(1).stamp.new; \
	else \
	  rm -f $(1).stamp; \
	  echo "building $(1)"; \
	  ($(3)) && mv $(1).stamp.new $(1).stamp; \
	fi
endef

.PHONY: floorplan-slice pdn-slice gplace-slice place-slice abstract-slice
.PHONY: floorplan-top pdn-top gplace-top place-top pnr-force

floorplan-slice: $(PNR_SLICE_DIR)/2_floorplan.odb
pdn-slice: $(PNR_SLICE_DIR)/2_pdn.odb
gplace-slice: $(PNR_SLICE_DIR)/3_gplace.odb
place-slice: $(PNR_SLICE_DIR)/3_place.odb
abstract-slice: $(PNR_SLICE_LEF)
floorplan-top: $(PNR_TOP_DIR)/2_floorplan.odb
pdn-top: $(PNR_TOP_DIR)/2_pdn.odb
gplace-top: $(PNR_TOP_DIR)/3_gplace.odb
place-top: $(PNR_TOP_DIR)/3_place.odb

pnr-force:

# floorplan: core, macros, pins and taps
pnr_floorplan = $(call pnr_settings,$(1)) && \
  NETLIST=$(BUILD)/$(1)/1_synth.v OUTPUT=$(BUILD)/$(1)/2_1_floorplan.odb \
    $(call pnr_openroad,$(1),2_1_floorplan) flow/floorplan/floorplan.tcl && \
  $(call pnr_python,$(1),2_2_macros) flow/floorplan/$(1).py $(BUILD)/$(1)/2_1_floorplan.odb \
    $(BUILD)/$(1)/2_2_macros.odb > $(BUILD)/$(1)/logs/2_2_macros.log 2>&1 && \
  INPUT=$(BUILD)/$(1)/2_2_macros.odb OUTPUT=$(BUILD)/$(1)/2_floorplan.odb \
    $(call pnr_openroad,$(1),2_3_tapcell) flow/floorplan/tapcell.tcl && \
  $(call pnr_python,$(1),2_4_check_macros) flow/floorplan/check_macros.py $(BUILD)/$(1)/2_floorplan.odb

pnr_floorplan_inputs = $(BUILD)/$(1)/1_synth.v $(PNR_SDC_$(1)) $(PNR_CONSTRAINT_CHECK) $(pnr_tech_files) \
  flow/floorplan/load.tcl flow/floorplan/floorplan.tcl flow/floorplan/tapcell.tcl flow/floorplan/$(1).py \
  flow/floorplan/edge_pins.py flow/floorplan/check_macros.py flow/floorplan/$(1).cfg flow/floorplan/$(PNR_TOP).cfg

$(PNR_SLICE_DIR)/2_floorplan.odb: $(PNR_TECH_TARGET) $(PNR_SYNTH_TARGET_$(PNR_SLICE)) pnr-force
	$(call pnr_stage,$@,$(call pnr_floorplan_inputs,$(PNR_SLICE)),$(call pnr_floorplan,$(PNR_SLICE)))

$(PNR_TOP_DIR)/2_floorplan.odb: $(PNR_TECH_TARGET) $(PNR_SYNTH_TARGET_$(PNR_TOP)) $(PNR_SLICE_LEF) pnr-force
	$(call pnr_stage,$@,$(call pnr_floorplan_inputs,$(PNR_TOP)) $(PNR_SLICE_LEF) $(PNR_SLICE_LIBS),$(call pnr_floorplan,$(PNR_TOP)))

# power grid, and for the top the bump feed points
pnr_pdn = $(call pnr_settings,$(1)) && INPUT=$(BUILD)/$(1)/2_floorplan.odb OUTPUT=$(BUILD)/$(1)/2_pdn.odb \
  BUMPS=$(BUILD)/$(1)/bumps.txt $(call pnr_openroad,$(1),2_5_pdn) flow/pdn/pdn.tcl

pnr_pdn_inputs = $(BUILD)/$(1)/2_floorplan.odb $(PNR_TECH) flow/pdn/pdn.tcl flow/pdn/$(1).tcl flow/pdn/check_supply.tcl

$(PNR_SLICE_DIR)/2_pdn.odb: $(PNR_SLICE_DIR)/2_floorplan.odb pnr-force
	$(call pnr_stage,$@,$(call pnr_pdn_inputs,$(PNR_SLICE)),$(call pnr_pdn,$(PNR_SLICE)))

$(PNR_TOP_DIR)/2_pdn.odb: $(PNR_TOP_DIR)/2_floorplan.odb pnr-force
	$(call pnr_stage,$@,$(call pnr_pdn_inputs,$(PNR_TOP)) flow/pdn/bumps.py,$(call pnr_pdn,$(PNR_TOP)) && \
	  BUMPS=$(PNR_TOP_DIR)/bumps.txt $(call pnr_python,$(PNR_TOP),2_6_bumps) flow/pdn/bumps.py \
	    $(PNR_TOP_DIR)/2_pdn.odb $(PNR_TOP_DIR)/power_sources.toml)

# global placement, then repair and detailed placement
pnr_gplace = $(call pnr_settings,$(1)) && INPUT=$(BUILD)/$(1)/2_pdn.odb OUTPUT=$(BUILD)/$(1)/3_1_gplace.odb \
    $(call pnr_openroad,$(1),3_1_gplace) flow/place/global_place.tcl && \
  $(call pnr_python,$(1),3_2_scan_chains) flow/place/scan_chains.py $(BUILD)/$(1)/3_1_gplace.odb \
    $(BUILD)/$(1)/3_gplace.odb > $(BUILD)/$(1)/logs/3_2_scan_chains.log 2>&1
pnr_place = $(call pnr_settings,$(1)) && INPUT=$(BUILD)/$(1)/3_gplace.odb OUTPUT=$(BUILD)/$(1)/3_place.odb \
  REPORTS=$(BUILD)/$(1)/reports $(call pnr_openroad,$(1),3_3_place) flow/place/place.tcl

pnr_place_inputs = $(PNR_SDC_$(1)) $(PNR_CONSTRAINT_CHECK) $(pnr_tech_files) flow/floorplan/load.tcl \
  flow/place/scan_chains.py flow/place/port_buffers.tcl flow/tech/cells.toml flow/report/stage_metrics.tcl \
  flow/floorplan/$(1).cfg flow/place/$(1).cfg flow/pdn/check_supply.tcl \
  $(if $(filter $(PNR_TOP),$(1)),$(PNR_SLICE_LIBS))

$(PNR_SLICE_DIR)/3_gplace.odb: $(PNR_SLICE_DIR)/2_pdn.odb pnr-force
	$(call pnr_stage,$@,$(PNR_SLICE_DIR)/2_pdn.odb flow/place/global_place.tcl $(call pnr_place_inputs,$(PNR_SLICE)),$(call pnr_gplace,$(PNR_SLICE)))

$(PNR_SLICE_DIR)/3_place.odb: $(PNR_SLICE_DIR)/3_gplace.odb pnr-force
	$(call pnr_stage,$@,$(PNR_SLICE_DIR)/3_gplace.odb flow/place/place.tcl $(call pnr_place_inputs,$(PNR_SLICE)),$(call pnr_place,$(PNR_SLICE)))

$(PNR_TOP_DIR)/3_gplace.odb: $(PNR_TOP_DIR)/2_pdn.odb pnr-force
	$(call pnr_stage,$@,$(PNR_TOP_DIR)/2_pdn.odb flow/place/global_place.tcl $(call pnr_place_inputs,$(PNR_TOP)),$(call pnr_gplace,$(PNR_TOP)))

$(PNR_TOP_DIR)/3_place.odb: $(PNR_TOP_DIR)/3_gplace.odb pnr-force
	$(call pnr_stage,$@,$(PNR_TOP_DIR)/3_gplace.odb flow/place/place.tcl $(call pnr_place_inputs,$(PNR_TOP)),$(call pnr_place,$(PNR_TOP)))

# slice abstract, each timing view in a session of its own
pnr_abstract = $(call pnr_settings,$(PNR_SLICE)) && \
  $(foreach corner,$(PNR_CORNERS),INPUT=$(PNR_SLICE_DIR)/$(PNR_ABSTRACT_SOURCE).odb CORNER=$(corner) \
    OUTPUT=$(PNR_ABSTRACT_DIR)/$(PNR_SLICE)_$(corner).lib \
    $(call pnr_openroad,$(PNR_SLICE),4_abstract_$(corner)) flow/abstract/timing_model.tcl &&) \
  INPUT=$(PNR_SLICE_DIR)/$(PNR_ABSTRACT_SOURCE).odb OUTPUT=$(PNR_SLICE_LEF) \
    $(call pnr_openroad,$(PNR_SLICE),4_abstract_lef) flow/abstract/lef.tcl

$(PNR_SLICE_LEF): $(PNR_SLICE_DIR)/$(PNR_ABSTRACT_SOURCE).odb pnr-force
	$(call pnr_stage,$@,$(PNR_SLICE_DIR)/$(PNR_ABSTRACT_SOURCE).odb $(PNR_SDC_$(PNR_SLICE)) $(pnr_tech_files) \
	  $(wildcard $(PNR_SLICE_DIR)/$(PNR_ABSTRACT_SOURCE).spef) \
	  flow/abstract/timing_model.tcl flow/abstract/lef.tcl flow/floorplan/load.tcl,$(pnr_abstract))
