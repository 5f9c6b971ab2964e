# Continuous integration checks

CI_OUT := $(BUILD)/ci
SIGNOFF := signoff

.PHONY: ci test ci-model ci-sim ci-e8-bench ci-bench ci-settings ci-faults ci-flow ci-floorplan-bad ci-equiv ci-early

ci: ci-model eco-model overrun-model e8-model ci-sim ci-e8-bench ci-bench ci-settings ci-faults ci-flow ci-equiv ci-early
	@echo "ci: every check passed"

# Model unit tests, and the committed cases equal to what the generator writes
ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases

# Model and testbench on the RTL in the project's simulator, with the memory assertions
test: ci-model ci-sim

ci-sim:
	$(BENCH_RUN)

# The derivative's testbench with the memory checks bound, and the capture check on a table
# wrapper that captures early
ci-e8-bench: e8-bench e8-bench-bad

# Testbench, coverage and mutants on the RTL at both levels, the testbench on the patched RTL
# of the element mask change, and the lock and design of every other configuration. The bench
# runs of the later releases, the element mask's coverage and mutants, and the planted faults
# run in make signoff, which keeps CI near 20 minutes at 4 threads.
ci-bench: eco-src grade-src lowpower-src overrun-src e8-src
	$(SIGNOFF) run signoff/txbf_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_bench
	$(SIGNOFF) run signoff/txbf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_bench
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(CI_OUT)/element_mask_bench
	$(SIGNOFF) run $(GRADE_TILE_CONFIG) --only lock,design --out $(CI_OUT)/tile_150_design
	$(SIGNOFF) run $(GRADE_TOP_CONFIG) --only lock,design --out $(CI_OUT)/top_150_design
	$(SIGNOFF) run $(LP_TILE_CONFIG) --only lock,design --out $(CI_OUT)/tile_lp_design
	$(SIGNOFF) run $(LP_TOP_CONFIG) --only lock,design --out $(CI_OUT)/top_lp_design
	$(SIGNOFF) run $(SP_TILE_CONFIG) --only lock,design --out $(CI_OUT)/tile_spare_design
	$(SIGNOFF) run $(SP_TOP_CONFIG) --only lock,design --out $(CI_OUT)/top_spare_design
	$(SIGNOFF) run $(OV_CONFIG) --only lock,design --out $(CI_OUT)/top_overrun_design
	$(SIGNOFF) run $(E8_CONFIG) --only lock,design --out $(CI_OUT)/top_e8_design

# Power goals and period of the low-power build, and the check on its bad inputs
ci-settings: lowpower-check-settings lowpower-check-settings-bad

# The fault step on a change that plants nothing; the planted faults run in make signoff
ci-faults: lowpower-faults-bad

# Tile flow through global placement, with the floorplan and scan targets, at both grades and
# in the low-power build, and through the spare step of release 1.4 with its spare check
ci-flow: global-tile check-tile ci-floorplan-bad global-tile-150 check-tile-150 global-tile-lp check-tile-lp \
  place-tile-spare check-tile-spare spare-check-placed spare-check-bad spare-floorplan-bad

# Floorplan check on the tile's floorplan with a tenth taken off each side of the core
ci-floorplan-bad: $(TILE)/2_floorplan.odb
	FLOW_LEVEL=txbf_tile FLOW_BUILD=$(TILE) FLOW_THREADS=$(THREADS) CHECK_BAD_OUT=$(CI_OUT)/bad_floorplan/2_floorplan.odb \
	  $(PNR_READ) scripts/shrink_outline.tcl
	$(call expect_failure,FLOW_LEVEL=txbf_tile FLOW_BUILD=$(CI_OUT)/bad_floorplan FLOW_THREADS=$(THREADS) CHECK_STAGE=2_floorplan \
	  $(PNR_READ) scripts/check_floorplan.tcl,$(CI_OUT)/bad_floorplan/check,FAIL  utilization of the netlist)

# Placed tile netlist against the RTL, and the grade's placed tile against the released RTL
ci-equiv: global-tile global-tile-150
	THREADS=$(THREADS) $(EQUIV_RUN) txbf_tile $(TILE)/4_1_global.v
	THREADS=$(THREADS) $(EQUIV_RUN) txbf_tile_150 $(TILE150)/4_1_global.v designs/txbf_tile.json

# Constraints of each level before routing: the placed tiles and the synthesized top. The grade's
# top would need the grade's tile routed for its views, and make signoff signs it off whole.
ci-early: global-tile synth-top global-tile-150 place-tile-spare
	$(SIGNOFF) run signoff/txbf_tile.toml --early $(TILE)/4_1_global.def --out $(CI_OUT)/tile_early
	$(SIGNOFF) run signoff/txbf_top.toml --early $(TOP)/synth/txbf_top.v --out $(CI_OUT)/top_early
	$(SIGNOFF) run $(GRADE_TILE_CONFIG) --early $(TILE150)/4_1_global.def --out $(CI_OUT)/tile_150_early
	$(SIGNOFF) run $(SP_TILE_CONFIG) --early $(TILESP)/4_2_place.def --out $(CI_OUT)/tile_spare_early
