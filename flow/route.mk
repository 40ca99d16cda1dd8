# clock tree, routing and the final views of both levels, after flow/pnr.mk's placement

# the router's result depends on the thread count, so these stages always run with eight
ROUTE_THREADS := 8

route_settings = $(call pnr_settings,$(1)) && set -a && . ./flow/cts/$(1).cfg && . ./flow/route/$(1).cfg && set +a
route_openroad = $(call pnr_env,$(1)) $(call pnr_time,$(1),$(2)) openroad -exit -no_init -threads $(ROUTE_THREADS) \
  -log $(BUILD)/$(1)/logs/$(2).log

route_inputs = $(PNR_SDC_$(1)) $(pnr_tech_files) flow/cts/corners.tcl flow/pdn/check_supply.tcl flow/report/stage_metrics.tcl \
  flow/report/clock_spread.tcl flow/cts/balance_sinks.tcl \
  flow/floorplan/$(1).cfg flow/place/$(1).cfg flow/cts/$(1).cfg flow/route/$(1).cfg \
  $(if $(filter $(PNR_TOP),$(1)),$(PNR_SLICE_LIBS))

# $(call route_stage,level,script,input stage,output stage,log name)
route_stage = $(call route_settings,$(1)) && INPUT=$(BUILD)/$(1)/$(3).odb OUTPUT=$(BUILD)/$(1)/$(4).odb \
  REPORTS=$(BUILD)/$(1)/reports $(call route_openroad,$(1),$(5)) $(2)

# layout of the final database: the kit's cells, then the slice's own GDS at the top
FINAL_LEFS = $(shell sed -n 's/^set tech_lef //p' $(PNR_TECH)) \
  $(shell sed -n '/^set cell_lefs {/,/^}/p;/^set macro_lefs {/,/^}/p' $(PNR_TECH) | grep -v '[{}]')
FINAL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)
FINAL_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
final_extra_lefs = $(if $(filter $(PNR_TOP),$(1)),$(PNR_SLICE_LEF))
final_extra_gds = $(if $(filter $(PNR_TOP),$(1)),$(PNR_SLICE_DIR)/6_final.gds)
route_gds = $(call pnr_time,$(1),6_gds) klayout -zz -r flow/final/stream_gds.py -rd lyt_file=$(FINAL_LYT) \
  -rd def_file=$(BUILD)/$(1)/6_final.def -rd lefs="$(abspath $(FINAL_LEFS) $(call final_extra_lefs,$(1)))" \
  -rd gds="$(FINAL_GDS) $(call final_extra_gds,$(1))" -rd top=$(1) -rd out=$(BUILD)/$(1)/6_final.gds \
  -rd empty='fake.*' > $(BUILD)/$(1)/logs/6_gds.log 2>&1

define route_level
$(2)_DIR := $(BUILD)/$(1)
.PHONY: cts-$(2) groute-$(2) route-$(2) eco-$(2) final-$(2) gds-$(2)
cts-$(2): $(BUILD)/$(1)/4_cts.odb
groute-$(2): $(BUILD)/$(1)/5_1_groute.odb
route-$(2): $(BUILD)/$(1)/5_route.odb
eco-$(2): $(BUILD)/$(1)/5_3_eco.odb
final-$(2): $(BUILD)/$(1)/6_final.odb
gds-$(2): $(BUILD)/$(1)/6_final.gds

# clock tree, then setup and hold repair with the tree's latencies
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/3_place.odb pnr-force
	$$(call pnr_stage,$$@,$(BUILD)/$(1)/3_place.odb flow/cts/cts.tcl flow/cts/check_latency.tcl flow/cts/balance_sinks.tcl flow/cts/scan_order.tcl flow/cts/tree_repair.tcl \
	  $$(call route_inputs,$(1)),$$(call route_stage,$(1),flow/cts/cts.tcl,3_place,4_cts,4_cts))

# the clock groups balanced on global-route parasitics, then global route, antennas and timing
$(BUILD)/$(1)/5_1_groute.odb: $(BUILD)/$(1)/4_cts.odb pnr-force
	$$(call pnr_stage,$$@,$(BUILD)/$(1)/4_cts.odb flow/route/balance_clock.tcl flow/route/global_route.tcl \
	  $$(call route_inputs,$(1)),$$(call route_stage,$(1),flow/route/balance_clock.tcl,4_cts,5_0_balance,5_0_balance) && \
	  $$(call route_stage,$(1),flow/route/global_route.tcl,5_0_balance,5_1_groute,5_1_groute))

# detailed route and fill
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_1_groute.odb pnr-force
	$$(call pnr_stage,$$@,$(BUILD)/$(1)/5_1_groute.odb flow/route/detail_route.tcl \
	  $$(call route_inputs,$(1)),$$(call route_stage,$(1),flow/route/detail_route.tcl,5_1_groute,5_route,5_2_route))

# timing repair on the routed database, with its own extraction, and the new cells' nets routed again
$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_route.odb pnr-force
	$$(call pnr_stage,$$@,$(BUILD)/$(1)/5_route.odb flow/eco/eco.tcl flow/eco/unrouted.tcl flow/place/port_buffers.tcl flow/cts/tree_repair.tcl \
	  $$(call route_inputs,$(1)) flow/eco/$(1).cfg,set -a && . ./flow/eco/$(1).cfg && set +a && \
	  $$(call route_stage,$(1),flow/eco/eco.tcl,5_route,5_3_eco,5_3_eco))

# final database, netlist, DEF and extraction, with the routed timing
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/5_3_eco.odb pnr-force
	$$(call pnr_stage,$$@,$(BUILD)/$(1)/5_3_eco.odb flow/final/final.tcl \
	  $$(call route_inputs,$(1)),$$(call route_stage,$(1),flow/final/final.tcl,5_3_eco,6_final,6_final))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $(call final_extra_gds,$(1)) pnr-force
	$$(call pnr_stage,$$@,$(BUILD)/$(1)/6_final.odb flow/final/stream_gds.py $(FINAL_LYT) $(FINAL_GDS) \
	  $(call final_extra_gds,$(1)) $(call final_extra_lefs,$(1)),$$(call route_gds,$(1)))
endef

$(eval $(call route_level,$(PNR_SLICE),slice))
$(eval $(call route_level,$(PNR_TOP),top))

# the ECO's check for signal nets without a wire, on each level's routed database: none there, and the
# one net whose wire the test destroys; it reads finished databases and builds none
.PHONY: unrouted-self-test
unrouted-self-test:
	@mkdir -p $(BUILD)/self-test/unrouted
	for level in $(PNR_SLICE) $(PNR_TOP); do \
	  INPUT=$(BUILD)/$$level/6_final.odb openroad -exit -no_init -threads 1 \
	    -log $(BUILD)/self-test/unrouted/$$level.log flow/eco/unrouted_self_test.tcl > /dev/null || exit 1; \
	  grep "^unrouted-self-test: $$level has no signal net without a wire" $(BUILD)/self-test/unrouted/$$level.log || exit 1; \
	done
