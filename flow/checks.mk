# Own checks beside sign-off

THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad

CHECKS_DIR := build/checks
CHECK_STAGE ?= 6_final
LEVEL ?= filter_lane
FLAT_TIMING_FLAGS ?=
CHECK_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# Gate netlist of a level at CHECK_STAGE, and sign-off's folder of one of its runs
check_netlist = $(CHECKS_DIR)/netlists/$(CHECK_STAGE)/$(1).v
signoff_out = build/signoff/$(1)-$(2)

.PHONY: checks scan-sim xcheck mbist-sim flat-timing ir-sum floorplan-check
.PHONY: checks-test checks-test-scan checks-test-xcheck checks-test-mbist checks-test-flat checks-test-ir
.PHONY: checks-test-floorplan
.PHONY: sram-share checks-test-sram
.PHONY: same-layout checks-test-same
.PHONY: reset-check checks-test-reset
.PHONY: strict-antenna checks-test-strict

checks: scan-sim-filter_lane scan-sim-delphinus_mod xcheck reset-check mbist-sim flat-timing sram-share ir-sum \
  strict-antenna

# Netlists without fill and decap, from each level's database
define netlist_rule
$(call check_netlist,$(1)): $(wildcard build/$(1)/$(CHECK_STAGE).odb) scripts/write_netlist.tcl
	@test -f build/$(1)/$(CHECK_STAGE).odb || { \
	  echo "checks: FAIL, there is no build/$(1)/$(CHECK_STAGE).odb (CHECK_STAGE names the flow's stage)"; exit 1; }
	@mkdir -p $$(@D)
	DATABASE=build/$(1)/$(CHECK_STAGE).odb NETLIST=$$@ $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/write_netlist.tcl
endef
$(foreach level,filter_lane delphinus_mod,$(eval $(call netlist_rule,$(level))))

# Scan shift through every chain; the top's chains 5 and up run through the lanes' netlists
scan_blocks_filter_lane :=
scan_blocks_delphinus_mod := $(call check_netlist,filter_lane)

define scan_rule
.PHONY: scan-sim-$(1)
scan-sim-$(1): $(call check_netlist,$(1)) $(scan_blocks_$(1))
	$(PYTHON) scripts/scan_shift.py --level $(1) --netlist $(call check_netlist,$(1)) \
	  $(addprefix --block ,$(scan_blocks_$(1))) --out $(CHECKS_DIR)/scan/$(1) --threads $(THREADS)
endef
$(foreach level,filter_lane delphinus_mod,$(eval $(call scan_rule,$(level))))

scan-sim: scan-sim-$(LEVEL)

# Utilization, keep-outs, pin sides, orientation, channels, chain lengths and
# routing layers of each level's final layout
floorplan-check:
	@status=0; for level in filter_lane delphinus_mod; do \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) -python scripts/check_floorplan.py \
	    --level $$level --stage final build/$$level/$(CHECK_STAGE).odb || status=1; \
	done; exit $$status

# Unknown outputs after reset, RTL of both levels in Icarus
xcheck:
	$(PYTHON) scripts/xcheck.py --out $(CHECKS_DIR)/xcheck

# Reset crossings of both levels' RTL: SRAM pins, reset domains and port inputs
reset-check:
	$(PYTHON) scripts/reset_check.py --out $(CHECKS_DIR)/reset_check

# MBIST from mbist_mode on the top's and the lanes' netlists
mbist-sim: $(call check_netlist,delphinus_mod) $(call check_netlist,filter_lane)
	$(PYTHON) scripts/mbist_sim.py --netlist $(call check_netlist,delphinus_mod) \
	  --lane-netlist $(call check_netlist,filter_lane) --out $(CHECKS_DIR)/mbist --threads $(THREADS)

# Flat timing at the slow and the fast corner, one session each, from sign-off's netlists and parasitics,
# else from the flow's netlists and extraction scaled as sign-off scales it.
# FLAT_TIMING_FLAGS=--no-parasitics lets a development run without them pass.
# The ports are constrained by the top's functional SDC as the top's views resolve it on the top's
# routed layout, with each budget counted from the register that the top's level picks. The top's
# sign-off and its Liberty views count the budgets from the same point. Read flat, the source SDC
# would take the mean clock arrival over the lanes' registers too, which are no port registers of
# the top (record release-3).
FLAT_TIMING_VARIANT ?= workload
FLAT_TIMING_SDC ?= build/views/delphinus_mod/delphinus_mod_func.sdc
flat_timing_inputs = --sdc $(FLAT_TIMING_SDC) \
  --top-signoff $(call signoff_out,delphinus_mod,$(FLAT_TIMING_VARIANT)) \
  --lane-signoff $(call signoff_out,filter_lane,$(FLAT_TIMING_VARIANT)) \
  --top-netlist $(call check_netlist,delphinus_mod) --lane-netlist $(call check_netlist,filter_lane) \
  --top-spef build/delphinus_mod/$(CHECK_STAGE).spef --lane-spef build/filter_lane/$(CHECK_STAGE).spef

flat-timing: $(call check_netlist,delphinus_mod) $(call check_netlist,filter_lane) \
  build/kit/$(CHECK_SRAM)_slow_1p08V_125C.lib build/kit/$(CHECK_SRAM)_fast_1p32V_m55C.lib
	@status=0; for corner in slow fast; do \
	  $(PYTHON) scripts/flat_timing.py --corner $$corner $(flat_timing_inputs) $(FLAT_TIMING_FLAGS) \
	    --out $(CHECKS_DIR)/flat_timing || status=1; \
	done; exit $$status

# Static IR drop of both levels' virus runs, each scaled by the SRAM reads that
# its power report leaves out, as sram-share writes them, and added per rail
ir-sum:
	$(PYTHON) scripts/ir_sum.py --top-report $(call signoff_out,delphinus_mod,virus)/report.json \
	  --lane-report $(call signoff_out,filter_lane,virus)/report.json \
	  --top-sram-share $(CHECKS_DIR)/sram_share/delphinus_mod-virus/summary.json \
	  --lane-sram-share $(CHECKS_DIR)/sram_share/filter_lane-virus/summary.json

# SRAM power of every power run against the Liberty's read energy times the reads in its window
SRAM_SHARE_RUNS := filter_lane-workload filter_lane-virus filter_lane-virus_half \
  delphinus_mod-workload delphinus_mod-virus delphinus_mod-virus_half

sram-share:
	@status=0; for run in $(SRAM_SHARE_RUNS); do \
	  $(PYTHON) scripts/sram_share.py --level $${run%-*} --variant $${run##*-} --signoff build/signoff/$$run \
	    --out $(CHECKS_DIR)/sram_share/$$run --threads $(THREADS) || status=1; \
	done; exit $$status

# Antenna ratios of both levels' final GDS by the kit's deck in the strict form
# that the sign-off command's notes give (scripts/strict_antenna.py); the
# top's GDS holds the lanes' layout
strict-antenna:
	@status=0; for level in filter_lane delphinus_mod; do \
	  $(PYTHON) scripts/strict_antenna.py --gds build/$$level/$(CHECK_STAGE).gds --top $$level \
	    --out $(CHECKS_DIR)/strict_antenna/$$level --threads $(THREADS) || status=1; \
	done; exit $$status

# Each check seen to fail on a bad input
checks-test: checks-test-scan checks-test-xcheck checks-test-reset checks-test-mbist checks-test-flat checks-test-ir \
  checks-test-sram checks-test-handoff checks-test-floorplan checks-test-same checks-test-strict

checks-test-scan: $(call check_netlist,filter_lane)
	tests/scan_shift_broken_chain.sh $(call check_netlist,filter_lane) $(CHECKS_DIR)/tests/scan
	tests/scan_shift_spare_flop.sh $(call check_netlist,filter_lane) $(CHECKS_DIR)/tests/scan

checks-test-xcheck:
	tests/xcheck_unreset_sample.sh $(CHECKS_DIR)/tests/xcheck

checks-test-reset:
	tests/reset_check_async_pin.sh $(CHECKS_DIR)/tests/reset_check
	tests/reset_check_port_input.sh $(CHECKS_DIR)/tests/reset_check_port

checks-test-mbist: $(call check_netlist,delphinus_mod) $(call check_netlist,filter_lane)
	tests/mbist_sim_stuck_bit.sh $(call check_netlist,delphinus_mod) $(call check_netlist,filter_lane) \
	  $(CHECKS_DIR)/tests/mbist

checks-test-flat: $(call check_netlist,delphinus_mod) $(call check_netlist,filter_lane) \
  build/kit/$(CHECK_SRAM)_slow_1p08V_125C.lib
	tests/flat_timing_bad_inputs.sh $(call check_netlist,delphinus_mod) $(call check_netlist,filter_lane) \
	  $(CHECKS_DIR)/tests/flat_timing $(call signoff_out,delphinus_mod,$(FLAT_TIMING_VARIANT)) \
	  $(call signoff_out,filter_lane,$(FLAT_TIMING_VARIANT))

checks-test-ir:
	tests/ir_sum_over_limit.sh

checks-test-strict:
	tests/strict_antenna_gate.sh $(CHECKS_DIR)/tests/strict_antenna

checks-test-same:
	tests/same_layout_changed.sh

checks-test-sram:
	tests/sram_share_datasheet_power.sh $(CHECKS_DIR)/tests/sram_share

checks-test-floorplan:
	$(OPENROAD) -exit -no_splash -threads $(THREADS) -python tests/floorplan_lane_pin_row.py \
	  build/delphinus_mod/$(CHECK_STAGE).odb $(CHECKS_DIR)/tests/floorplan
	$(OPENROAD) -exit -no_splash -threads $(THREADS) -python tests/floorplan_spare_flop.py \
	  build/filter_lane/$(CHECK_STAGE).odb final $(CHECKS_DIR)/tests/floorplan

.PHONY: checks-test-handoff
checks-test-handoff:
	tests/handoff_missing_view.sh $(CHECKS_DIR)/tests/handoff

# Same layout: both levels' final DEF, netlist, parasitics, GDS, LEF and
# Liberty views in build/ against those of another build folder, equal but for
# the writers' dates (scripts/same_layout.py)
SAME_LAYOUT_OTHER ?=
same-layout:
	@test -n "$(SAME_LAYOUT_OTHER)" || { echo "same-layout: FAIL, SAME_LAYOUT_OTHER names no build folder"; exit 1; }
	$(PYTHON) scripts/same_layout.py $(addprefix --level ,$(LEVELS)) --a build --b $(SAME_LAYOUT_OTHER)
