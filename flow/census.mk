# hold cells of one stage by the endpoints that they serve, scan links by clock leaf and the slack of each
# repaired endpoint at FF; it reads finished databases and builds none

BUILD ?= build

CENSUS_STAGE ?= 6_final
CENSUS_LEVELS ?= anomaly_slice anomaly_detector
CENSUS_DIR ?= $(BUILD)/census/$(CENSUS_STAGE)
CENSUS_THREADS ?= 4
# the specification's limit on hold cells in each level
CENSUS_LIMIT ?= 2500

census = python3 scripts/hold_census.py --threads $(CENSUS_THREADS)

.PHONY: hold-census hold-census-self-test

hold-census:
	$(census) --build $(BUILD) --stage $(CENSUS_STAGE) --levels $(CENSUS_LEVELS) --out $(CENSUS_DIR) \
	  $(if $(CENSUS_LIMIT),--limit $(CENSUS_LIMIT))

# the census on copies of the slice's routed stage: one with a hold cell's output moved onto a net without
# a load, one without its extraction and one whose scan input cell also drives a functional load; and on
# the slice itself with a limit of one cell
census_self_test = $(CENSUS_DIR)/self-test
census_level = anomaly_slice

hold-census-self-test:
	rm -rf $(census_self_test)
	@mkdir -p $(census_self_test)/unloaded/$(census_level) $(census_self_test)/no_spef/$(census_level)
	for case in unloaded no_spef; do \
	  ln -s $(abspath $(BUILD))/tech $(census_self_test)/$$case/tech || exit 1; \
	done
	INPUT=$(BUILD)/$(census_level)/6_final.odb OUTPUT=$(census_self_test)/unloaded/$(census_level)/6_final.odb \
	  openroad -exit -no_init -log $(census_self_test)/unload.log flow/report/unload_hold_cell.tcl > /dev/null
	ln -s $(abspath $(BUILD))/$(census_level)/6_final.spef $(census_self_test)/unloaded/$(census_level)/6_final.spef
	ln -s $(abspath $(BUILD))/$(census_level)/6_final.odb $(census_self_test)/no_spef/$(census_level)/6_final.odb
	! $(census) --build $(census_self_test)/unloaded --stage 6_final --levels $(census_level) \
	  --out $(census_self_test)/unloaded/census > $(census_self_test)/unloaded.log 2>&1
	grep "FAIL: hold cell .* drives no load on net hold_census_unloaded" $(census_self_test)/unloaded.log
	! $(census) --build $(census_self_test)/no_spef --stage 6_final --levels $(census_level) \
	  --out $(census_self_test)/no_spef/census > $(census_self_test)/no_spef.log 2>&1
	grep "FAIL: .*/6_final.spef is missing" $(census_self_test)/no_spef.log
	rm -rf $(census_self_test)/shared && mkdir -p $(census_self_test)/shared/$(census_level)
	ln -s $(abspath $(BUILD))/tech $(census_self_test)/shared/tech
	INPUT=$(BUILD)/$(census_level)/6_final.odb OUTPUT=$(census_self_test)/shared/$(census_level)/6_final.odb \
	  openroad -exit -no_init -log $(census_self_test)/share.log flow/report/share_hold_cell.tcl > /dev/null
	ln -s $(abspath $(BUILD))/$(census_level)/6_final.spef $(census_self_test)/shared/$(census_level)/6_final.spef
	! $(census) --build $(census_self_test)/shared --stage 6_final --levels $(census_level) \
	  --out $(census_self_test)/shared/census > $(census_self_test)/shared.log 2>&1
	grep "FAIL: $(census_level) has 1 hold cells that drive both a scan input and functional logic" $(census_self_test)/shared.log
	! $(census) --build $(BUILD) --stage 6_final --levels $(census_level) --limit 1 \
	  --out $(census_self_test)/limit/census > $(census_self_test)/limit.log 2>&1
	grep "FAIL: $(census_level) holds .* hold cells, over the limit of 1" $(census_self_test)/limit.log
	@echo "hold-census-self-test: the census fails on a hold cell without a load, on a missing extraction, on a cell shared by a scan input and functional logic, and over its limit"
