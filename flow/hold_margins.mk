# hold slack of every endpoint at FF from each pre-route stage's estimate, the extraction and flat timing,
# fitted to each stage's hold margin; it reads finished databases and builds none

BUILD ?= build

HOLD_BUILD ?= $(BUILD)
HOLD_LEVELS ?= anomaly_slice anomaly_detector
HOLD_DIR ?= $(HOLD_BUILD)/hold_margins
HOLD_THREADS ?= 4
HOLD_JOBS ?= 2

hold_out = $(abspath $(HOLD_DIR))
hold_root := $(abspath .)

# the set-up names its files under build/, so the sessions run in a folder whose build link is the build read
hold_work = $(hold_out)/work

# level, database, parasitic source, SPEF, mode, output name
hold_session = echo "cd $(hold_work) && env TECH=build/tech/tech.tcl LEVEL=$(1) SLICE=$(SLICE) \
  SLICE_VIEWS=build/$(SLICE)/abstract SDC=$(hold_root)/constraints/$(1).sdc DATABASE=build/$(1)/$(2) \
  PARASITICS=$(3) SPEF=$(4) MODE=$(5) OUTPUT=$(hold_out)/$(1)/$(6).tsv \
  openroad -exit -no_init -no_splash -threads $(HOLD_THREADS) -log $(hold_out)/$(1)/$(6).log \
  $(hold_root)/flow/report/hold_slacks.tcl > /dev/null || { echo $(1) $(6) failed; exit 1; }";

hold_level_sessions = \
  $(call hold_session,$(1),5_route.odb,placement,,flow,cts_flow) \
  $(call hold_session,$(1),5_1_groute.odb,global_routing,,flow,grt_flow) \
  $(foreach mode,flow func scan_shift,$(call hold_session,$(1),5_route.odb,spef,build/$(1)/5_3_eco_before.spef,$(mode),routed_$(mode))) \
  $(foreach mode,func scan_shift,$(call hold_session,$(1),6_final.odb,spef,build/$(1)/6_final.spef,$(mode),final_$(mode)))

# both levels' netlists linked flat, in OpenSTA, since OpenROAD reads no netlist without its LEF
hold_flat_session = echo "cd $(hold_work) && env TECH=build/tech/tech.tcl LEVEL=$(TOP) SLICE=$(SLICE) \
  SDC=$(hold_root)/constraints/$(TOP).sdc PARASITICS=flat SLICE_NETLIST=build/$(SLICE)/6_final.v \
  TOP_NETLIST=build/$(TOP)/6_final.v SPEF=build/$(TOP)/6_final.spef SLICE_SPEF=build/$(SLICE)/6_final.spef \
  MODE=$(1) OUTPUT=$(hold_out)/flat/$(1).tsv \
  sta -no_init -no_splash -threads $(HOLD_THREADS) -exit $(hold_root)/flow/report/hold_slacks.tcl \
  > $(hold_out)/flat/$(1).log 2>&1 || { echo flat $(1) failed; exit 1; }";

hold_fit = python3 scripts/fit_hold_margins.py

.PHONY: fit-hold-margins hold-slacks fit-hold-margins-self-test

# HOLD_JOBS sessions at once, HOLD_THREADS threads each
hold-slacks:
	@mkdir -p $(hold_work) $(hold_out)/flat $(foreach level,$(HOLD_LEVELS),$(hold_out)/$(level))
	ln -sfn $(abspath $(HOLD_BUILD)) $(hold_work)/build
	@{ $(foreach level,$(HOLD_LEVELS),$(call hold_level_sessions,$(level))) \
	  $(foreach mode,func scan_shift,$(call hold_flat_session,$(mode))) } > $(hold_out)/sessions.sh
	xargs -P $(HOLD_JOBS) -d '\n' -I {} sh -c {} < $(hold_out)/sessions.sh

fit-hold-margins: hold-slacks
	$(hold_fit) --dir $(hold_out) --levels $(HOLD_LEVELS) > $(hold_out)/fit.txt; \
	  status=$$?; cat $(hold_out)/fit.txt; exit $$status

# the fit on the slacks of fit-hold-margins with one file missing, one line cut short, and one file of another mode
hold_self_test = $(hold_out)/self-test
hold_first_level = $(firstword $(HOLD_LEVELS))

fit-hold-margins-self-test:
	rm -rf $(hold_self_test)
	@mkdir -p $(hold_self_test)
	for case in missing cut mode; do \
	  mkdir -p $(hold_self_test)/$$case && \
	  cp -r $(hold_out)/flat $(foreach level,$(HOLD_LEVELS),$(hold_out)/$(level)) $(hold_self_test)/$$case/ || exit 1; \
	done
	rm $(hold_self_test)/missing/$(hold_first_level)/grt_flow.tsv
	awk -F '\t' 'index($$0, "#") != 1 && ++rows == 100 { print $$1 "\t" $$2; next } { print }' \
	  $(hold_out)/$(hold_first_level)/routed_func.tsv > $(hold_self_test)/cut/$(hold_first_level)/routed_func.tsv
	cp $(hold_out)/$(hold_first_level)/routed_flow.tsv $(hold_self_test)/mode/$(hold_first_level)/routed_func.tsv
	! $(hold_fit) --dir $(hold_self_test)/missing --levels $(HOLD_LEVELS) > $(hold_self_test)/missing.log 2>&1
	grep "FAIL: .*grt_flow.tsv is missing" $(hold_self_test)/missing.log
	! $(hold_fit) --dir $(hold_self_test)/cut --levels $(HOLD_LEVELS) > $(hold_self_test)/cut.log 2>&1
	grep "FAIL: .*routed_func.tsv line .* cannot be read" $(hold_self_test)/cut.log
	! $(hold_fit) --dir $(hold_self_test)/mode --levels $(HOLD_LEVELS) > $(hold_self_test)/mode.log 2>&1
	grep "FAIL: .*routed_func.tsv is of mode flow, not func" $(hold_self_test)/mode.log
	@echo "fit-hold-margins-self-test: the fit fails on a missing file, a line cut short and a file of another mode"
