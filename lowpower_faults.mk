# Planted faults of the low-power build's held registers

# Each fault breaks the hold of one register in a copy of the low-power build's patched sources,
# and the run named beside it must then fail on a message of the low-power checks. The design
# descriptions of the low-power build list the checks among the RTL files, from where they bind
# into the modules that they check; synthesis leaves them out.
LP_FAULTS := $(BUILD)/checks/lowpower_faults
LP_FAULT_PATCHES := lowpower/faults
LP_FAULT_RUNS := sample_value_own_window:back_to_back segment_phase_early:workload \
  tile_bus_stream_stop:back_to_back feeder_bus_config:workload pair_sum_late:back_to_back sum_late:workload \
  quantizer_error_no_clear:back_to_back quantizer_error_late:workload meta_strobes_only:sequencer \
  schedule_round_stage:workload schedule_entry_late:workload tile_bus_start_slot:workload
LP_FAULT_NAMES := $(foreach entry,$(LP_FAULT_RUNS),$(firstword $(subst :, ,$(entry))))
LP_FAULT_TESTS := $(sort $(foreach entry,$(LP_FAULT_RUNS),$(lastword $(subst :, ,$(entry)))))
LP_FAULT_DESIGN := designs/txbf_top_lp.json
LP_FAULT_CHECKER := lowpower/txbf_lp_tile_checker.sv lowpower/txbf_lp_top_checker.sv
LP_FAULT_MESSAGE := low-power check
lp_fault_test = $(lastword $(subst :, ,$(filter $(1):%,$(LP_FAULT_RUNS))))

.PHONY: lowpower-faults lowpower-faults-bad

lowpower-faults: $(foreach test,$(LP_FAULT_TESTS),$(LP_FAULTS)/clean/$(test)/passed) \
  $(foreach name,$(LP_FAULT_NAMES),$(LP_FAULTS)/$(name)/caught)
	@echo "lowpower-faults: PASS  $(words $(LP_FAULT_NAMES)) faults, each failing its run on the low-power checker"

# Sources of the top's bench and its core clock period, from its design description, with the
# patched copy's paths moved to another copy
lp_fault_sources = $$(python3 -B -c 'import json; d = json.load(open("$(LP_FAULT_DESIGN)")); \
  print(" ".join(f.replace("$(LP_SRC)/", "$(1)/", 1) for f in d["files"] + d["bench"]["files"]))')
lp_fault_period = $$(python3 -B -c 'import json; print(json.load(open("$(LP_FAULT_DESIGN)"))["clocks"][0]["period_ns"])')

# Run one test of the bench on a copy of the sources (the copy, the test, the work folder), and
# succeed only when the run passes: its last line is BENCH PASS, with no failure or error
lp_fault_bench = mkdir -p $(3) && SIM_DEFINES=FUNCTIONAL SIM_THREADS=$(CHECK_THREADS) tools/simulate.sh txbf_tb $(3) \
  scripts/sg13g2_slgcp_1.v $(SRAM_MODELS) $(call lp_fault_sources,$(1)) +test=$(2) \
  +cases=$(abspath $(1))/tests/cases +period_ns=$(lp_fault_period) > $(3)/run.log 2>&1 && \
  [ "$$(grep -v '^- ' $(3)/run.log | tail -n 1)" = "BENCH PASS" ] && \
  ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|^ERROR' $(3)/run.log

# Plant a fault in its own copy of the patched sources and expect its test to fail on the
# checker (the patch, the test, the work folder). An empty patch plants nothing. The step runs
# in a subshell, so that its exit leaves the recipe to judge it.
lp_fault_step = (rm -rf $(3) && mkdir -p $(3) && cp -r $(LP_SRC) $(3)/src && \
  { [ ! -s $(1) ] || patch -d $(3)/src -p1 --no-backup-if-mismatch < $(1); } && \
  echo "lowpower-faults: running $(2) with $(notdir $(1))" && \
  if $(call lp_fault_bench,$(3)/src,$(2),$(3)); then \
    echo "lowpower-faults: FAIL  $(notdir $(1)) passes $(2) ($(3)/run.log)"; exit 1; fi && \
  { grep -m 3 -F '$(LP_FAULT_MESSAGE)' $(3)/run.log || \
    { echo "lowpower-faults: FAIL  $(notdir $(1)) fails $(2) without a message of the checker ($(3)/run.log)"; exit 1; }; })

# Check that each test passes on the patched sources with the checker
$(LP_FAULTS)/clean/%/passed: $(LP_SRC)/applied $(LP_FAULT_CHECKER) $(LP_FAULT_DESIGN)
	@echo "lowpower-faults: running $* on the patched sources"
	@if $(call lp_fault_bench,$(LP_SRC),$*,$(@D)); then touch $@; \
	  else echo "lowpower-faults: FAIL  $* fails with no fault planted ($(@D)/run.log)"; exit 1; fi

# Plant each fault
$(LP_FAULTS)/%/caught: $(LP_FAULT_PATCHES)/%.patch $(LP_SRC)/applied $(LP_FAULT_CHECKER) $(LP_FAULT_DESIGN)
	@$(call lp_fault_step,$<,$(call lp_fault_test,$*),$(@D))
	@echo "lowpower-faults: $* caught"
	@touch $@

# A change that plants nothing must fail the fault step
lowpower-faults-bad: $(LP_SRC)/applied
	@mkdir -p $(LP_FAULTS)/bad
	@: > $(LP_FAULTS)/bad/no_change.patch
	@$(call expect_failure,$(call lp_fault_step,$(LP_FAULTS)/bad/no_change.patch,back_to_back,$(LP_FAULTS)/bad/no_change),$(LP_FAULTS)/bad/check,no_change.patch passes back_to_back)
