# Continuous integration

CI_OUT := build/signoff-ci
CI_CORES := 4
OPENROAD_PYTHON := openroad -exit -no_splash -threads $(CI_CORES) -python

# Run every step, count them, and fail if any failed
.PHONY: ci
ci:
	@passed=0; failed=0; begin=$$(date +%s); \
	step() { \
	  echo "== $$1"; shift; start=$$(date +%s); \
	  if "$$@"; then passed=$$((passed + 1)); echo "== passed in $$(($$(date +%s) - start)) s"; \
	  else failed=$$((failed + 1)); echo "== FAILED in $$(($$(date +%s) - start)) s: $$*"; fi; \
	}; \
	step "lane design, bench, coverage and mutants" \
	  signoff run signoff/filter_lane.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/filter_lane; \
	step "top design, bench, coverage and mutants" \
	  signoff run signoff/delphinus_mod.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/delphinus_mod; \
	step "lane flow through global placement" \
	  $(MAKE) --no-print-directory THREADS=$(CI_CORES) ci-flow; \
	step "lane constraints and taps on its placement" \
	  signoff run signoff/filter_lane.toml -j $(CI_CORES) --early build/filter_lane/3_3_place_gp.odb --out $(CI_OUT)/filter_lane.early; \
	step "lane floorplan and scan targets" \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py --level filter_lane --stage global build/filter_lane/3_3_place_gp.odb; \
	step "floorplan check on a turned bank" \
	  $(OPENROAD_PYTHON) tests/floorplan_turned_macro.py build/filter_lane/3_3_place_gp.odb global; \
	step "floorplan check on a loose flop and a spare" \
	  $(OPENROAD_PYTHON) tests/floorplan_spare_flop.py build/filter_lane/3_3_place_gp.odb global; \
	step "same-layout check on changed and missing results" \
	  tests/same_layout_changed.sh; \
	step "reset crossings of the RTL and the check on an added reset and a port input" \
	  $(MAKE) --no-print-directory reset-check checks-test-reset; \
	step "strict antenna check on a gate with short and long wires and bad inputs" \
	  $(MAKE) --no-print-directory checks-test-strict; \
	step "top synthesis" \
	  $(MAKE) --no-print-directory THREADS=$(CI_CORES) delphinus_mod-synth; \
	step "top constraints on its synthesized netlist" \
	  signoff run signoff/delphinus_mod.toml -j $(CI_CORES) --early build/delphinus_mod/1_2_yosys.v --out $(CI_OUT)/delphinus_mod.early; \
	echo "CI took $$(($$(date +%s) - begin)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
