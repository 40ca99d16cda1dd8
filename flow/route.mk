# clock tree and routing of the slice, after flow/pnr.mk's placement

# the router's result depends on the thread count, so these stages always run with six
ROUTE_THREADS := 6

ROUTE_SLICE_DIR := $(PNR_SLICE_DIR)

route_settings = $(call pnr_settings,$(1)) && set -a && . ./flow/cts/$(1).cfg && . ./flow/route/$(1).cfg && set +a
route_openroad = $(call pnr_env,$(1)) $(call pnr_time,$(1),$(2)) openroad -exit -no_init -threads $(ROUTE_THREADS) \
  -log $(BUILD)/$(1)/logs/$(2).log

route_inputs = $(PNR_SDC_$(1)) $(pnr_tech_files) flow/cts/corners.tcl flow/pdn/check_supply.tcl \
  flow/floorplan/$(1).cfg flow/place/$(1).cfg flow/cts/$(1).cfg flow/route/$(1).cfg

.PHONY: cts-slice groute-slice route-slice

cts-slice: $(ROUTE_SLICE_DIR)/4_cts.odb
groute-slice: $(ROUTE_SLICE_DIR)/5_1_groute.odb
route-slice: $(ROUTE_SLICE_DIR)/5_route.odb

# clock tree, then setup and hold repair with the tree's latencies
route_cts = $(call route_settings,$(1)) && INPUT=$(BUILD)/$(1)/3_place.odb OUTPUT=$(BUILD)/$(1)/4_cts.odb \
  REPORTS=$(BUILD)/$(1)/reports $(call route_openroad,$(1),4_cts) flow/cts/cts.tcl

$(ROUTE_SLICE_DIR)/4_cts.odb: $(ROUTE_SLICE_DIR)/3_place.odb pnr-force
	$(call pnr_stage,$@,$(ROUTE_SLICE_DIR)/3_place.odb flow/cts/cts.tcl flow/cts/check_latency.tcl \
	  $(call route_inputs,$(PNR_SLICE)),$(call route_cts,$(PNR_SLICE)))

# global route, antennas and timing with its parasitics
route_groute = $(call route_settings,$(1)) && INPUT=$(BUILD)/$(1)/4_cts.odb OUTPUT=$(BUILD)/$(1)/5_1_groute.odb \
  REPORTS=$(BUILD)/$(1)/reports $(call route_openroad,$(1),5_1_groute) flow/route/global_route.tcl

$(ROUTE_SLICE_DIR)/5_1_groute.odb: $(ROUTE_SLICE_DIR)/4_cts.odb pnr-force
	$(call pnr_stage,$@,$(ROUTE_SLICE_DIR)/4_cts.odb flow/route/global_route.tcl \
	  $(call route_inputs,$(PNR_SLICE)),$(call route_groute,$(PNR_SLICE)))

# detailed route and fill
route_droute = $(call route_settings,$(1)) && INPUT=$(BUILD)/$(1)/5_1_groute.odb OUTPUT=$(BUILD)/$(1)/5_route.odb \
  REPORTS=$(BUILD)/$(1)/reports $(call route_openroad,$(1),5_2_route) flow/route/detail_route.tcl

$(ROUTE_SLICE_DIR)/5_route.odb: $(ROUTE_SLICE_DIR)/5_1_groute.odb pnr-force
	$(call pnr_stage,$@,$(ROUTE_SLICE_DIR)/5_1_groute.odb flow/route/detail_route.tcl \
	  $(call route_inputs,$(PNR_SLICE)),$(call route_droute,$(PNR_SLICE)))
