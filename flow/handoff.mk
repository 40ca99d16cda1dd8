# hand-off views of both levels for chip integration, written from the final databases

BUILD ?= build
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN ?= $(shell git describe --always --dirty)
HANDOFF_JOBS ?= 4
HANDOFF_TECH ?= $(BUILD)/tech/tech.tcl
HANDOFF_SELF_TEST_DIR ?= $(HANDOFF_DIR)-self-test

handoff_slice := anomaly_slice
handoff_top := anomaly_detector
handoff_levels := $(handoff_slice) $(handoff_top)
handoff_corners := SS TT FF
handoff_modes := func scan_shift
handoff_logs = $(HANDOFF_DIR)/logs
handoff_file = $(HANDOFF_DIR)/$(1)/$(1)$(2)

# supply pins: the slice's grid makes them on its M6 straps, the top's only at the die edge,
# so the hand-off makes the top's M9 straps pins
handoff_supply_layer_$(handoff_slice) := M6
handoff_supply_layer_$(handoff_top) := M9
handoff_strap_pins_$(handoff_top) := M9

# the slice's Liberty comes from its own constraints, which leave the clock's driving cell out
# with sdc_views set; the top's has no such switch, so its flow-mode constraints are written
# out and the clock's driving cell dropped, since write_timing_model counts it into every arc
handoff_model_sdc_$(handoff_slice) := constraints/$(handoff_slice).sdc
handoff_model_sdc_$(handoff_top) = $(handoff_logs)/$(handoff_top)_views.sdc

# the stages' files are read by path and never named as prerequisites, since a stage's rule
# rebuilds it whenever the content of its inputs has changed
handoff_inputs = $(HANDOFF_TECH) $(foreach level,$(handoff_levels),$(addprefix $(BUILD)/$(level)/6_final.,odb gds spef)) \
  $(BUILD)/$(handoff_slice)/abstract/$(handoff_slice).lef \
  $(foreach corner,$(handoff_corners),$(BUILD)/$(handoff_slice)/abstract/$(handoff_slice)_$(corner).lib)

handoff_views = $(foreach level,$(handoff_levels),$(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
  .gds .lef .v .phys.v _scan_chains.json $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef \
  $(foreach mode,$(handoff_modes),_$(mode)_$(corner).sdc))))

handoff_read_backs = $(foreach level,$(handoff_levels),$(handoff_logs)/read_back/$(level)_layout.log \
  $(handoff_logs)/read_back/$(level)_gds.log \
  $(foreach corner,$(handoff_corners),$(foreach mode,$(handoff_modes),$(handoff_logs)/read_back/$(level)_$(mode)_$(corner).log)))

handoff_env = env -u SIGNOFF_MODE TECH=$(HANDOFF_TECH) LEVEL=$(1) SLICE=$(handoff_slice) TOP=$(handoff_top) \
  SLICE_VIEWS=$(HANDOFF_DIR)/$(handoff_slice) INPUT=$(BUILD)/$(1)/6_final.odb
handoff_openroad := openroad -exit -no_init -threads 1

# $(call handoff_run,log name,command): the output goes to the log, whose end is shown on a failure;
# an error in the log fails it too, whatever the exit code
handoff_run = $(2) > $(handoff_logs)/$(1).log 2>&1 && ! grep -E '^(\[ERROR|Error)' $(handoff_logs)/$(1).log || \
  { tail -n 20 $(handoff_logs)/$(1).log; echo "FAIL: $(1), see $(handoff_logs)/$(1).log"; exit 1; }

# $(call handoff_read,log,command,lines that fail it): a read-back fails on its exit code or on such a line
handoff_read = $(2) > $(1) 2>&1 && ! grep -E '$(3)' $(1) && echo "read back: $(notdir $(1))" || \
  { tail -n 20 $(1); echo "FAIL: read-back $(notdir $(1)), see $(1)"; exit 1; }

.PHONY: handoff handoff-views handoff-check handoff-complete handoff-self-test

# GDS, abstract and netlists of a level
define handoff_level
$(call handoff_file,$(1),.gds):
	cp $(BUILD)/$(1)/6_final.gds $$@

$(call handoff_file,$(1),.lef) $(call handoff_file,$(1),.v) $(call handoff_file,$(1),.phys.v) &:
	@$(call handoff_run,$(1)_views,$(call handoff_env,$(1)) LEF=$(call handoff_file,$(1),.lef) \
	  NETLIST=$(call handoff_file,$(1),.v) PHYSICAL_NETLIST=$(call handoff_file,$(1),.phys.v) \
	  STRAP_PINS=$(handoff_strap_pins_$(1)) $(handoff_openroad) flow/handoff/views.tcl)

$(foreach corner,$(handoff_corners),$(call handoff_file,$(1),_$(corner).spef)) &:
	@$(call handoff_run,$(1)_extract,$(call handoff_env,$(1)) CORNERS="$(handoff_corners)" \
	  OUTPUT=$(call handoff_file,$(1),) $(handoff_openroad) flow/handoff/extract.tcl)

$(handoff_logs)/$(1)_chains.json: $(if $(filter $(handoff_top),$(1)),$(handoff_logs)/$(handoff_slice)_chains.json)
	@$(call handoff_run,$(1)_trace,$(handoff_openroad) -python tests/scan_flush/trace_chains.py \
	  $(BUILD)/$(1)/6_final.odb $$@ $(handoff_logs)/$(1)_trace.v \
	  $(if $(filter $(handoff_top),$(1)),--block-chains $(handoff_slice)=$(handoff_logs)/$(handoff_slice)_chains.json))
	rm $(handoff_logs)/$(1)_trace.v

$(call handoff_file,$(1),_scan_chains.json): $(handoff_logs)/$(1)_chains.json $(call handoff_file,$(1),_scan_shift_SS.sdc)
	@$(call handoff_run,$(1)_scan,$(handoff_openroad) -python flow/handoff/scan_view.py $(BUILD)/$(1)/6_final.odb \
	  $(handoff_logs)/$(1)_chains.json $(call handoff_file,$(1),_scan_shift_SS.sdc) $$@)
endef

# timing view of a level at one corner, from the routed database and its extraction
define handoff_liberty
$(call handoff_file,$(1),_$(2).lib): $(if $(filter $(handoff_top),$(1)),$(call handoff_file,$(handoff_slice),_$(2).lib) $(handoff_model_sdc_$(1)))
	@$(call handoff_run,$(1)_$(2)_lib,$(call handoff_env,$(1)) CORNER=$(2) SDC=$(handoff_model_sdc_$(1)) \
	  OUTPUT=$$@ $(handoff_openroad) flow/abstract/timing_model.tcl)
endef

# constraints of a level in one mode, as read at one corner
define handoff_constraints
$(call handoff_file,$(1),_$(2)_$(3).sdc): $(call handoff_file,$(1),_$(3).spef) $(if $(filter $(handoff_top),$(1)),$(call handoff_file,$(handoff_slice),_$(3).lib))
	@$(call handoff_run,$(1)_$(2)_$(3)_sdc,$(call handoff_env,$(1)) SIGNOFF_MODE=$(2) CORNER=$(3) \
	  SPEF=$(call handoff_file,$(1),_$(3).spef) SDC=constraints/$(1).sdc OUTPUT=$$@ \
	  $(handoff_openroad) flow/handoff/write_sdc.tcl)
endef

# read-backs; they name no prerequisites, so that they read whatever the folder holds
define handoff_read_back
$(handoff_logs)/read_back/$(1)_layout.log:
	@$$(call handoff_read,$$@,env TECH=$(HANDOFF_TECH) LEVEL=$(1) SLICE=$(handoff_slice) HANDOFF=$(HANDOFF_DIR) \
	  SUPPLY_LAYER=$(handoff_supply_layer_$(1)) $(handoff_openroad) flow/handoff/read_back_layout.tcl,^\[(WARNING|ERROR))

$(handoff_logs)/read_back/$(1)_gds.log:
	@$$(call handoff_read,$$@,klayout -zz -r flow/handoff/check_gds.py -rd gds=$(call handoff_file,$(1),.gds) -rd top=$(1) \
	  $(if $(filter $(handoff_top),$(1)),-rd block_gds=$(call handoff_file,$(handoff_slice),.gds) -rd block=$(handoff_slice) -rd copies=$$$$(grep -c '^ *$(handoff_slice) ' $(call handoff_file,$(1),.v)),-rd block_gds= -rd block= -rd copies=),^(FAIL|ERROR))
endef

define handoff_read_back_timing
$(handoff_logs)/read_back/$(1)_$(2)_$(3).log:
	@$$(call handoff_read,$$@,env TECH=$(HANDOFF_TECH) LEVEL=$(1) SLICE=$(handoff_slice) HANDOFF=$(HANDOFF_DIR) \
	  MODE=$(2) CORNER=$(3) sta -no_init -exit flow/handoff/read_back_timing.tcl,^(Warning|Error))
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))))
$(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),$(eval $(call handoff_liberty,$(level),$(corner)))))
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))
$(foreach level,$(handoff_levels),$(eval $(call handoff_read_back,$(level))))
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_read_back_timing,$(level),$(mode),$(corner))))))

# the top's flow-mode constraints without the clock's driving cell, for its timing views; the
# count of driving cells must drop, or the written form has changed and the filter missed it
$(handoff_logs)/$(handoff_top)_views.sdc: $(call handoff_file,$(handoff_slice),_SS.lib)
	@$(call handoff_run,$(handoff_top)_flow_SS_sdc,$(call handoff_env,$(handoff_top)) SIGNOFF_MODE=flow CORNER=SS \
	  SPEF=$(BUILD)/$(handoff_top)/6_final.spef SDC=constraints/$(handoff_top).sdc \
	  OUTPUT=$(handoff_logs)/$(handoff_top)_flow_SS.sdc $(handoff_openroad) flow/handoff/write_sdc.tcl)
	awk '/^create_clock / { clock[$$NF] = 1 } !(/^set_driving_cell / && clock[$$NF]) { print }' \
	  $(handoff_logs)/$(handoff_top)_flow_SS.sdc > $@
	test $$(grep -c '^set_driving_cell ' $@) -lt $$(grep -c '^set_driving_cell ' $(handoff_logs)/$(handoff_top)_flow_SS.sdc)

handoff-views: $(handoff_views)

handoff-complete:
	@for view in $(handoff_views); do \
	  test -s $$view || { echo "FAIL: view $$view is missing or empty"; exit 1; }; \
	done
	@echo "all $(words $(handoff_views)) views present in $(HANDOFF_DIR)"

# every view read back, and the slice's views the same as those the top was built and signed off with
handoff-check: handoff-complete
	rm -rf $(handoff_logs)/read_back
	mkdir -p $(handoff_logs)/read_back
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(handoff_read_backs)
	@for view in .lef $(foreach corner,$(handoff_corners),_$(corner).lib); do \
	  cmp $(call handoff_file,$(handoff_slice),$$view) $(BUILD)/$(handoff_slice)/abstract/$(handoff_slice)$$view || \
	    { echo "FAIL: $(handoff_slice)$$view differs from the abstract in $(BUILD)/$(handoff_slice)/abstract"; exit 1; }; \
	done
	@echo "$(handoff_slice)'s abstract and timing views are those in $(BUILD)/$(handoff_slice)/abstract"

# a level's build folder holds 6_final.odb, and the hand-off never writes into one
handoff:
	@for folder in $(HANDOFF_DIR) $(foreach level,$(handoff_levels),$(HANDOFF_DIR)/$(level)); do \
	  test ! -e $$folder/6_final.odb || { echo "FAIL: $$folder is a build folder"; exit 1; }; \
	done
	@for input in $(handoff_inputs); do \
	  test -s $$input || { echo "FAIL: $$input is missing"; exit 1; }; \
	done
	rm -rf $(handoff_logs) $(foreach level,$(handoff_levels),$(HANDOFF_DIR)/$(level)) $(HANDOFF_DIR)/README.md \
	  $(HANDOFF_DIR)/manifest.sha256
	mkdir -p $(handoff_logs) $(foreach level,$(handoff_levels),$(HANDOFF_DIR)/$(level))
	@date +%s > $(HANDOFF_DIR)/.started
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory handoff-check
	cp flow/handoff/README.md $(HANDOFF_DIR)/README.md
	@{ echo "# hand-off of $(handoff_slice) and $(handoff_top), written by flow/handoff.mk"; \
	  echo "# run: $(HANDOFF_RUN)"; \
	  echo "# commit: $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no)" || \
	    echo ', with local changes')"; \
	  sha256sum $(foreach level,$(handoff_levels),$(addprefix $(BUILD)/$(level)/6_final.,odb gds spef)) | \
	    sed 's/^/# from: /'; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name 'manifest.sha256*' ! -name .started | sed 's|^\./||' | sort | \
	    xargs sha256sum; \
	} > $(HANDOFF_DIR)/manifest.sha256.new
	mv $(HANDOFF_DIR)/manifest.sha256.new $(HANDOFF_DIR)/manifest.sha256
	cd $(HANDOFF_DIR) && sha256sum --quiet --strict -c manifest.sha256
	@echo "hand-off $(HANDOFF_RUN): $$(grep -c '^[0-9a-f]' $(HANDOFF_DIR)/manifest.sha256) files in $(HANDOFF_DIR)," \
	  "written and read back in $$(( $$(date +%s) - $$(cat $(HANDOFF_DIR)/.started) )) s"
	@rm $(HANDOFF_DIR)/.started

# the read-back on a copy of the hand-off with a SPEF cut in half at a net's start, and again with
# a timing view missing; both must fail, for those reasons
handoff_test_spef = $(HANDOFF_SELF_TEST_DIR)/$(handoff_slice)/$(handoff_slice)_SS.spef
handoff_test_logs = $(HANDOFF_SELF_TEST_DIR)/logs/read_back

handoff-self-test:
	@test -s $(HANDOFF_DIR)/manifest.sha256 || { echo "FAIL: no hand-off in $(HANDOFF_DIR); make handoff first"; exit 1; }
	rm -rf $(HANDOFF_SELF_TEST_DIR)
	mkdir -p $(handoff_test_logs) $(foreach level,$(handoff_levels),$(HANDOFF_SELF_TEST_DIR)/$(level))
	for level in $(handoff_levels); do \
	  for view in $(abspath $(HANDOFF_DIR))/$$level/*; do ln -s $$view $(HANDOFF_SELF_TEST_DIR)/$$level/ || exit 1; done; \
	done
	rm $(handoff_test_spef)
	awk -v half=$$(( $$(wc -l < $(call handoff_file,$(handoff_slice),_SS.spef)) / 2 )) \
	  'NR > half && /^\*D_NET/ { exit } { print }' $(call handoff_file,$(handoff_slice),_SS.spef) > $(handoff_test_spef)
	! $(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_SELF_TEST_DIR) $(handoff_test_logs)/$(handoff_slice)_func_SS.log
	grep "loaded nets unannotated" $(handoff_test_logs)/$(handoff_slice)_func_SS.log
	rm $(HANDOFF_SELF_TEST_DIR)/$(handoff_slice)/$(handoff_slice)_FF.lib
	! $(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_SELF_TEST_DIR) handoff-complete > $(handoff_test_logs)/complete.log 2>&1
	grep "FAIL: view .*$(handoff_slice)_FF.lib is missing" $(handoff_test_logs)/complete.log
	! $(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_SELF_TEST_DIR) $(handoff_test_logs)/$(handoff_top)_func_FF.log
	grep "$(handoff_slice)_FF.lib" $(handoff_test_logs)/$(handoff_top)_func_FF.log
	@echo "handoff-self-test: the read-back fails on a SPEF cut in half and on a missing timing view"
