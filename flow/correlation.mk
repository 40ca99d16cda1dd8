# layer RC fit and the two correlation checks, on routed and extracted databases

BUILD ?= build

RC_DIR ?= $(BUILD)/rc
RC_TECH ?= $(BUILD)/tech/tech.tcl
RC_THREADS ?= 3

# levels whose routed databases the fit reads, and the level that the checks read
RC_LEVEL ?= anomaly_slice
RC_FIT_LEVELS ?= $(RC_LEVEL)
RC_LAYER_RC ?= flow/rc/layer_rc_$(RC_LEVEL).tcl
RC_RUN ?= $(shell git describe --always --dirty)
rc_database = $(or $(RC_DATABASE_$(1)),$(BUILD)/$(1)/6_final.odb)
rc_spef = $(or $(RC_SPEF_$(1)),$(BUILD)/$(1)/6_final.spef)
RC_REPORTS ?= $(BUILD)/$(RC_LEVEL)/reports
RC_SLICE_VIEWS ?= $(BUILD)/anomaly_slice/abstract

.PHONY: extract-rc fit-rc correlate-rc correlate-margins
.PHONY: fit-rc-self-test correlate-rc-self-test correlate-rc-est-self-test correlate-margins-self-test correlation-self-test

# extraction of a routed database that the final stage has not extracted, such as an unfilled one
extract-rc:
	@mkdir -p $(RC_DIR)/$(RC_LEVEL)
	TECH=$(RC_TECH) INPUT=$(call rc_database,$(RC_LEVEL)) OUTPUT=$(RC_DIR)/$(RC_LEVEL)/extracted.spef \
	  openroad -exit -no_init -threads $(RC_THREADS) -log $(RC_DIR)/$(RC_LEVEL)/extract.log flow/rc/extract.tcl

# per-layer lengths of every routed net, then least squares against their extraction
fit-rc:
	@mkdir -p $(foreach level,$(RC_FIT_LEVELS),$(RC_DIR)/$(level))
	$(foreach level,$(RC_FIT_LEVELS),openroad -python -exit -no_init -threads 1 flow/rc/routed_wires.py \
	  $(call rc_database,$(level)) --lengths $(RC_DIR)/$(level)/lengths.tsv > $(RC_DIR)/$(level)/lengths.log 2>&1 &&) true
	python3 flow/rc/fit_layer_rc.py --run $(RC_RUN) --out $(RC_LAYER_RC) \
	  --database $(foreach level,$(RC_FIT_LEVELS),$(call rc_database,$(level))) \
	  --lengths $(foreach level,$(RC_FIT_LEVELS),$(RC_DIR)/$(level)/lengths.tsv) \
	  --spef $(foreach level,$(RC_FIT_LEVELS),$(call rc_spef,$(level))) > $(RC_DIR)/fit.txt; \
	  status=$$?; cat $(RC_DIR)/fit.txt; exit $$status

correlate-rc:
	python3 scripts/correlate_rc.py --level $(RC_LEVEL) --database $(call rc_database,$(RC_LEVEL)) \
	  --spef $(call rc_spef,$(RC_LEVEL)) --layer-rc $(RC_LAYER_RC) --tech $(RC_TECH) \
	  --slice-views $(RC_SLICE_VIEWS) --work $(RC_DIR)/$(RC_LEVEL)/correlate --threads $(RC_THREADS)

correlate-margins:
	python3 scripts/correlate_margins.py --reports $(RC_REPORTS)

# setup WNS of each stage database of a level, read with a layer RC and margins under trial (the set-up's
# margins when STAGE_WNS_MARGINS is empty); the reports folder can be given to correlate-margins as RC_REPORTS
STAGE_WNS_LEVEL ?= $(RC_LEVEL)
STAGE_WNS_STAGES ?= 3_place 4_cts 5_1_groute 6_final
STAGE_WNS_LAYER_RC ?= flow/rc/layer_rc_$(STAGE_WNS_LEVEL).tcl
STAGE_WNS_MARGINS ?=
STAGE_WNS_REPORTS ?= $(BUILD)/stage_wns/$(STAGE_WNS_LEVEL)

.PHONY: stage-wns
stage-wns:
	@for stage in $(STAGE_WNS_STAGES); do \
	  test -f $(BUILD)/$(STAGE_WNS_LEVEL)/$$stage.odb || { echo "stage-wns: $(BUILD)/$(STAGE_WNS_LEVEL)/$$stage.odb is missing"; exit 1; }; \
	done
	@mkdir -p $(STAGE_WNS_REPORTS)
	@for stage in $(STAGE_WNS_STAGES); do \
	  rm -f $(STAGE_WNS_REPORTS)/$${stage}_metrics.json; \
	  TECH=$(RC_TECH) INPUT=$(BUILD)/$(STAGE_WNS_LEVEL)/$$stage.odb SPEF=$(call rc_spef,$(STAGE_WNS_LEVEL)) STAGE=$$stage \
	    LEVEL=$(STAGE_WNS_LEVEL) SLICE=anomaly_slice SLICE_VIEWS=$(RC_SLICE_VIEWS) SDC=constraints/$(STAGE_WNS_LEVEL).sdc \
	    LAYER_RC=$(STAGE_WNS_LAYER_RC) $(if $(STAGE_WNS_MARGINS),MARGINS=$(STAGE_WNS_MARGINS)) REPORTS=$(STAGE_WNS_REPORTS) \
	    openroad -exit -no_init -threads $(RC_THREADS) flow/rc/stage_wns.tcl > $(STAGE_WNS_REPORTS)/$$stage.log 2>&1 \
	    && test -f $(STAGE_WNS_REPORTS)/$${stage}_metrics.json && grep "^$$stage: setup WNS" $(STAGE_WNS_REPORTS)/$$stage.log \
	    || { echo "stage-wns: $$stage failed, see $(STAGE_WNS_REPORTS)/$$stage.log"; exit 1; }; \
	done

# each check on a bad input, where it must fail for the stated reason
RC_SELF_TEST := $(RC_DIR)/self-test

fit-rc-self-test:
	@mkdir -p $(RC_SELF_TEST)
	head -n $$(( $$(wc -l < $(call rc_spef,$(RC_LEVEL))) / 2 )) $(call rc_spef,$(RC_LEVEL)) > $(RC_SELF_TEST)/half.spef
	openroad -python -exit -no_init -threads 1 flow/rc/routed_wires.py $(call rc_database,$(RC_LEVEL)) \
	  --lengths $(RC_SELF_TEST)/lengths.tsv > $(RC_SELF_TEST)/lengths.log 2>&1
	! python3 flow/rc/fit_layer_rc.py --run self-test --out $(RC_SELF_TEST)/layer_rc.tcl \
	  --database $(call rc_database,$(RC_LEVEL)) --lengths $(RC_SELF_TEST)/lengths.tsv \
	  --spef $(RC_SELF_TEST)/half.spef > $(RC_SELF_TEST)/fit.log 2>&1
	grep -E "ends inside a section|are not in" $(RC_SELF_TEST)/fit.log
	@echo "fit-rc-self-test: the fit stops on an extraction cut in half"

correlate-rc-self-test:
	@mkdir -p $(RC_SELF_TEST)
	awk '/^set_(layer|wire)_rc/ { for (i = 1; i < NF; i++) if ($$i == "-resistance" || $$i == "-capacitance") \
	  $$(i + 1) = sprintf("%.5e", $$(i + 1) * 2.0) } { print }' $(RC_LAYER_RC) > $(RC_SELF_TEST)/layer_rc_x2.tcl
	! python3 scripts/correlate_rc.py --level $(RC_LEVEL) --database $(call rc_database,$(RC_LEVEL)) \
	  --spef $(call rc_spef,$(RC_LEVEL)) --layer-rc $(RC_SELF_TEST)/layer_rc_x2.tcl --tech $(RC_TECH) \
	  --slice-views $(RC_SLICE_VIEWS) --work $(RC_SELF_TEST)/correlate --threads $(RC_THREADS) > $(RC_SELF_TEST)/correlate_rc.log 2>&1
	grep "FAIL: .*under 95%" $(RC_SELF_TEST)/correlate_rc.log
	@echo "correlate-rc-self-test: the check fails on the layer RC scaled by 2"

# a pin without a route in a net whose driver the estimate annotates in full, printed by a copy of the layer RC,
# which only the global routes' run sources
correlate-rc-est-self-test:
	@mkdir -p $(RC_SELF_TEST)
	cp $(RC_LAYER_RC) $(RC_SELF_TEST)/layer_rc_est.tcl
	echo 'puts {[WARNING EST-0026] Missing route to pin window_tick in net window_tick.}' >> $(RC_SELF_TEST)/layer_rc_est.tcl
	! python3 scripts/correlate_rc.py --level $(RC_LEVEL) --database $(call rc_database,$(RC_LEVEL)) \
	  --spef $(call rc_spef,$(RC_LEVEL)) --layer-rc $(RC_SELF_TEST)/layer_rc_est.tcl --tech $(RC_TECH) \
	  --slice-views $(RC_SLICE_VIEWS) --work $(RC_SELF_TEST)/correlate_est --threads $(RC_THREADS) > $(RC_SELF_TEST)/correlate_rc_est.log 2>&1
	grep "FAIL: EST-0026 names window_tick in window_tick, but its driver window_tick is not partly annotated" \
	  $(RC_SELF_TEST)/correlate_rc_est.log
	@echo "correlate-rc-est-self-test: the check fails on a pin without a route whose driver is annotated in full"

# the global route stage's WNS moved well past the routed WNS in each direction
rc_shift = python3 -c 'import json, sys; metrics = json.load(open(sys.argv[1])); \
  metrics["setup_wns_ps"] += float(sys.argv[2]); json.dump(metrics, open(sys.argv[3], "w"))'

correlate-margins-self-test:
	@mkdir -p $(RC_SELF_TEST)/optimistic $(RC_SELF_TEST)/pessimistic
	for stage in 3_place 4_cts 5_1_groute 6_final; do \
	  cp $(RC_REPORTS)/$${stage}_metrics.json $(RC_SELF_TEST)/optimistic/ && \
	  cp $(RC_REPORTS)/$${stage}_metrics.json $(RC_SELF_TEST)/pessimistic/ || exit 1; \
	done
	$(rc_shift) $(RC_REPORTS)/5_1_groute_metrics.json 1000 $(RC_SELF_TEST)/optimistic/5_1_groute_metrics.json
	$(rc_shift) $(RC_REPORTS)/5_1_groute_metrics.json -1000 $(RC_SELF_TEST)/pessimistic/5_1_groute_metrics.json
	! python3 scripts/correlate_margins.py --reports $(RC_SELF_TEST)/optimistic > $(RC_SELF_TEST)/optimistic.log 2>&1
	grep "FAIL: .*5_1_groute is .* more optimistic than routed" $(RC_SELF_TEST)/optimistic.log
	! python3 scripts/correlate_margins.py --reports $(RC_SELF_TEST)/pessimistic > $(RC_SELF_TEST)/pessimistic.log 2>&1
	grep "FAIL: .*5_1_groute is .* more pessimistic than routed, over 50 ps" $(RC_SELF_TEST)/pessimistic.log
	rm $(RC_SELF_TEST)/pessimistic/6_final_metrics.json
	! python3 scripts/correlate_margins.py --reports $(RC_SELF_TEST)/pessimistic > $(RC_SELF_TEST)/missing.log 2>&1
	grep "FAIL: .*6_final_metrics.json is missing" $(RC_SELF_TEST)/missing.log
	@echo "correlate-margins-self-test: the check fails on a shifted WNS either way and on a missing file"

correlation-self-test: fit-rc-self-test correlate-rc-self-test correlate-rc-est-self-test correlate-margins-self-test

# both levels, each with its own fit; the slice's miss does not stop the top's check
.PHONY: correlate-rc-levels correlate-margins-levels
correlate-rc-levels:
	$(MAKE) --no-print-directory correlate-rc RC_LEVEL=anomaly_slice; slice=$$?; \
	$(MAKE) --no-print-directory correlate-rc RC_LEVEL=anomaly_detector && [ $$slice -eq 0 ]

correlate-margins-levels:
	$(MAKE) --no-print-directory correlate-margins RC_LEVEL=anomaly_slice; slice=$$?; \
	$(MAKE) --no-print-directory correlate-margins RC_LEVEL=anomaly_detector && [ $$slice -eq 0 ]
