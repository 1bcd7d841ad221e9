# Delphinus-MOD implementation

THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
LEVELS := filter_lane delphinus_mod

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

PROJECT_DIR := $(CURDIR)
include flow/files.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
STAMP := $(PYTHON) flow/scripts/stamp.py

# OpenROAD-flow-scripts on one level, with every result under build/LEVEL.
# Each level's configuration fixes the flow's thread count; THREADS sets only
# the sign-off runs, the own checks and the pictures.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1) \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects

# An own script in a session of the flow, with the corners named
orfs_script = $(call orfs,$(1)) run CORNERS="$(3)" RUN_SCRIPT=$(CURDIR)/$(2) \
  RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))_$(subst $(space),_,$(strip $(3)))$(4)
space := $(subst ,, )

# The SRAM's Liberty gives its output limit in farads (6.4e-14) where its unit is
# the picofarad, which stops the resizer (RSZ-0169): the flow reads copies with
# 0.064 pF, the last load of the SRAM's own tables
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
  build/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_$(corner).lib)

build/kit/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q "max_capacitance : 0.064" $@.tmp
	mv $@.tmp $@

# Sign-off counts fanout with antenna diodes aside. The flow reads copies of
# the cell Liberty whose diode input has a fanout load of 0, or its repair
# splits every net that drives eight SRAM inputs, which the diodes beside them
# make sixteen loads
CELL_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,\
  build/kit/sg13g2_stdcell_$(corner).lib)

$(CELL_LIBS): build/kit/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/^ *cell (sg13g2_antennanp)/,/^ *pin (A)/ s/^\( *\)pin (A) {/&\n\1  fanout_load : 0;/' $< > $@.tmp
	grep -A1 "pin (A) {" $@.tmp | grep -c "fanout_load : 0;" | grep -qx 1
	mv $@.tmp $@

# Corners of a hardened level's timing views, one session each, fast first
VIEW_CORNERS := fast typ slow

# Stage inputs, whose content decides whether a stage is redone
stamp = build/$(1)/stamps/$(2)
setup_inputs = flow/common.mk flow/files.mk flow/$(1)/config.mk flow/$(1)/setup.tcl \
  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/tracks.tcl flow/lib/parasitics.tcl
synth_inputs = $($(1)_RTL) constraints/$(1)/flow.sdc $(SRAM_LIBS) $(CELL_LIBS) \
  flow/common.mk flow/files.mk flow/$(1)/config.mk $(SYNTH_INPUTS_$(1))
floorplan_inputs = $(call stamp,$(1),synth) $(call setup_inputs,$(1)) \
  flow/$(1)/floorplan.tcl flow/$(1)/keepouts.tcl flow/$(1)/pdn.tcl $(FLOORPLAN_INPUTS_$(1)) \
  flow/lib/post_floorplan.tcl flow/lib/rows.tcl flow/scripts/outline.py flow/scripts/netlist_stats.py
globalplace_inputs = $(call stamp,$(1),floorplan) $(call setup_inputs,$(1)) \
  flow/lib/post_global_place.tcl flow/lib/ties.tcl flow/lib/spares.tcl $(wildcard flow/$(1)/global_place.tcl) $(PLACE_INPUTS_$(1))
place_inputs = $(call stamp,$(1),globalplace) $(call setup_inputs,$(1)) flow/lib/post_resize.tcl $(PLACE_INPUTS_$(1))
timing_inputs = $(call stamp,$(1),place) flow/lib/timing.tcl
picture_inputs = $(call stamp,$(1),place) flow/lib/picture.tcl
backend_inputs = flow/backend.mk flow/$(1)/backend.mk flow/lib/timing.tcl flow/lib/routed.tcl \
  flow/scripts/scale_spef.py
cts_inputs = $(call stamp,$(1),place) $(call backend_inputs,$(1)) constraints/$(1)/flow.sdc \
  flow/lib/pre_cts.tcl flow/lib/clock.tcl flow/$(1)/clock.tcl flow/lib/post_cts.tcl flow/lib/spares.tcl \
  flow/lib/ports.tcl
grt_inputs = $(call stamp,$(1),cts) $(call backend_inputs,$(1)) \
  flow/lib/pre_global_route.tcl flow/lib/post_global_route.tcl $(GRT_INPUTS_$(1))
route_inputs = $(call stamp,$(1),grt) $(call backend_inputs,$(1)) flow/lib/post_detail_route.tcl \
  flow/lib/routed.tcl flow/lib/eco.tcl $(ROUTE_INPUTS_$(1))
final_inputs = $(call stamp,$(1),route) $(call backend_inputs,$(1)) $(FINAL_INPUTS_$(1)) $(FINAL_SCRIPTS_$(1)) \
  flow/lib/pre_global_route.tcl constraints/$(1)/flow.sdc
routed_picture_inputs = $(call stamp,$(1),final) flow/lib/picture.tcl
grid_picture_inputs = $(call stamp,$(1),final) flow/lib/picture.tcl
spares_picture_inputs = $(call stamp,$(1),final) flow/lib/picture.tcl
abstract_inputs = $(call stamp,$(1),final) flow/lib/abstract.tcl flow/lib/parasitics.tcl \
  flow/lib/routed.tcl flow/scripts/scale_spef.py

# Setup timing at the slow corner after global placement and after placement
timing_reports = build/$(1)/reports/timing_3_3_place_gp.rpt build/$(1)/reports/timing_3_place.rpt

# Timing of a stage from the clock tree on: setup at the slow corner, hold at both
stage_timing = TIMING_STAGE=$(2) $(call orfs_script,$(1),flow/lib/timing.tcl,slow fast,_$(2))
stage_report = build/$(1)/reports/timing_$(2).rpt
final_outputs = build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.v \
  build/$(1)/6_final.spef build/$(1)/6_final.sdc $(call stage_report,$(1),6_final)

# Skip a stage whose inputs hash as recorded: $(1) level, $(2) stage, $(3) outputs
fresh = $(STAMP) fresh $(call stamp,$(1),$(2)) --inputs $(call $(2)_inputs,$(1)) --outputs $(3)
record = $(STAMP) record $(call stamp,$(1),$(2)) --inputs $(call $(2)_inputs,$(1)) --outputs $(3)

.PHONY: all synth floorplan globalplace place timing pictures cts grt route final ci-flow cells clean
all: final views

cts: $(addsuffix -cts,$(LEVELS))
grt: $(addsuffix -grt,$(LEVELS))
route: $(addsuffix -route,$(LEVELS))
final: $(addsuffix -final,$(LEVELS)) $(addsuffix -routed-picture,$(LEVELS)) \
  $(addsuffix -grid-picture,$(LEVELS)) $(addsuffix -spares-picture,$(LEVELS))

synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
globalplace: $(addsuffix -globalplace,$(LEVELS))
place: $(addsuffix -timing,$(LEVELS)) $(addsuffix -picture,$(LEVELS))
timing: $(addsuffix -timing,$(LEVELS))
pictures: $(addsuffix -picture,$(LEVELS))

cells: synth
	@for level in $(LEVELS); do echo "== $$level"; cat build/$$level/reports/cells.txt; done

SYNTH_INPUTS_delphinus_mod := flow/lib/blackbox_parameters.tcl
FLOORPLAN_LEFS_delphinus_mod := build/filter_lane/filter_lane.lef
# The top's floorplan reads the lane's LEF, and its timing-driven placement the lane's timing views
FLOORPLAN_INPUTS_delphinus_mod := flow/delphinus_mod/taps.tcl build/filter_lane/filter_lane.lef
PLACE_INPUTS_delphinus_mod := $(foreach corner,$(VIEW_CORNERS),build/filter_lane/filter_lane_$(corner).lib)
FINAL_INPUTS_delphinus_mod := build/filter_lane/6_final.gds

# Scripts that the final stage runs on a routed level before its final report,
# with both corners loaded, each log numbered by its place in the list: the
# port nets' names, then hold at the budgets that sign-off reads and a delay
# cell in front of each endpoint under margin, in rounds, so that a later
# round finds an endpoint that an earlier round's cell did not cover. The
# lane takes three: in attempt K13 of record lane-area-10, the second round's
# smallest delay cell gave an SRAM data input 0.053 ns where it gives a
# register about 0.09, and sign-off read hold +0.0549 ns, under release 1.1's
# +0.0585.
# Ahead of the hold rounds, a setup round sizes the cells on paths under the
# route stage's margin on the extracted routes: in run release-7 the lane left
# the route stage at -0.039 ns, and sign-off read -0.067 ns.
SETUP_ROUND := flow/lib/setup_check.tcl flow/lib/setup_eco.tcl
HOLD_ROUND := flow/lib/hold_check.tcl flow/lib/hold_eco.tcl
FINAL_SCRIPTS_delphinus_mod := flow/lib/port_nets.tcl $(SETUP_ROUND) $(HOLD_ROUND) $(HOLD_ROUND)
FINAL_SCRIPTS_filter_lane := flow/lib/port_nets.tcl $(SETUP_ROUND) $(HOLD_ROUND) $(HOLD_ROUND) $(HOLD_ROUND)
# 1 2 ... N for a list of N words
indices = $(if $(1),$(call indices,$(wordlist 2,$(words $(1)),$(1))) $(words $(1)))
GRT_INPUTS_delphinus_mod := flow/delphinus_mod/global_route.tcl flow/delphinus_mod/post_global_route.tcl \
  flow/lib/grt_allow.tcl flow/lib/diodes.tcl
ROUTE_INPUTS_delphinus_mod := flow/delphinus_mod/detail_route.tcl flow/lib/grt_allow.tcl
GRT_INPUTS_filter_lane := flow/filter_lane/global_route.tcl flow/lib/diodes.tcl

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-globalplace $(1)-place $(1)-timing $(1)-picture
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-routed-picture $(1)-grid-picture $(1)-spares-picture

$(1)-synth: $(SRAM_LIBS) $(CELL_LIBS)
	@$(call fresh,$(1),synth,build/$(1)/1_2_yosys.v) || { \
	  $(call orfs,$(1)) do-yosys-canonicalize do-yosys && \
	  $(PYTHON) flow/scripts/netlist_stats.py build/$(1)/reports/synth_stat.txt \
	    $(KIT_LEFS) | tee build/$(1)/reports/cells.txt && \
	  $(call record,$(1),synth,build/$(1)/1_2_yosys.v); }

$(1)-floorplan: $(1)-synth
	@$(call fresh,$(1),floorplan,build/$(1)/2_floorplan.odb) || { \
	  $(PYTHON) flow/scripts/outline.py $(1) --stat build/$(1)/reports/synth_stat.txt \
	    --lefs $(KIT_LEFS) $(FLOORPLAN_LEFS_$(1)) --output build/$(1)/outline.mk && \
	  $(call orfs,$(1)) do-1_synth do-floorplan && \
	  $(call record,$(1),floorplan,build/$(1)/2_floorplan.odb); }

$(1)-globalplace: $(1)-floorplan
	@$(call fresh,$(1),globalplace,build/$(1)/3_3_place_gp.odb) || { \
	  $(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(call record,$(1),globalplace,build/$(1)/3_3_place_gp.odb); }

$(1)-place: $(1)-globalplace
	@$(call fresh,$(1),place,build/$(1)/3_place.odb) || { \
	  $(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(call record,$(1),place,build/$(1)/3_place.odb); }

$(1)-timing: $(1)-place
	@$(call fresh,$(1),timing,$(call timing_reports,$(1))) || { \
	  TIMING_STAGE=3_3_place_gp $(call orfs_script,$(1),flow/lib/timing.tcl,slow) && \
	  TIMING_STAGE=3_place $(call orfs_script,$(1),flow/lib/timing.tcl,slow) && \
	  $(call record,$(1),timing,$(call timing_reports,$(1))); }

$(1)-picture: $(1)-place
	@$(call fresh,$(1),picture,runs/$(1)_place.png) || { \
	  DATABASE=$(CURDIR)/build/$(1)/3_place.odb IMAGE=$(CURDIR)/runs/$(1)_place.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_settings -exit \
	    -threads $(THREADS) flow/lib/picture.tcl && \
	  $(call record,$(1),picture,runs/$(1)_place.png); }

$(1)-cts: $(1)-place
	@$(call fresh,$(1),cts,build/$(1)/4_cts.odb build/$(1)/4_cts.sdc $(call stage_report,$(1),4_cts)) || { \
	  $(call orfs,$(1)) do-4_1_cts do-4_cts && \
	  $(call stage_timing,$(1),4_cts) && \
	  $(call record,$(1),cts,build/$(1)/4_cts.odb build/$(1)/4_cts.sdc $(call stage_report,$(1),4_cts)); }

$(1)-grt: $(1)-cts
	@$(call fresh,$(1),grt,build/$(1)/5_1_grt.odb $(call stage_report,$(1),5_1_grt)) || { \
	  $(call orfs,$(1)) do-5_1_grt && \
	  $(call stage_timing,$(1),5_1_grt) && \
	  $(call record,$(1),grt,build/$(1)/5_1_grt.odb $(call stage_report,$(1),5_1_grt)); }

$(1)-route: $(1)-grt
	@$(call fresh,$(1),route,build/$(1)/5_route.odb) || { \
	  $(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(call record,$(1),route,build/$(1)/5_route.odb); }

$(1)-final: $(1)-route
	@$(call fresh,$(1),final,$(call final_outputs,$(1))) || { \
	  $(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc && \
	  $(foreach i,$(call indices,$(FINAL_SCRIPTS_$(1))),\
	    $(call orfs_script,$(1),$(word $(i),$(FINAL_SCRIPTS_$(1))),slow fast,_$(i)) &&) \
	  $(call orfs,$(1)) do-6_final.sdc do-6_report do-gds && \
	  $(call stage_timing,$(1),6_final) && \
	  $(call record,$(1),final,$(call final_outputs,$(1))); }

$(1)-grid-picture: $(1)-final
	@$(call fresh,$(1),grid_picture,runs/$(1)_grid.png) || { \
	  DATABASE=$(CURDIR)/build/$(1)/6_final.odb IMAGE=$(CURDIR)/runs/$(1)_grid.png GRID=1 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_settings -exit \
	    -threads $(THREADS) flow/lib/picture.tcl && \
	  $(call record,$(1),grid_picture,runs/$(1)_grid.png); }

$(1)-spares-picture: $(1)-final
	@$(call fresh,$(1),spares_picture,runs/$(1)_spares.png) || { \
	  DATABASE=$(CURDIR)/build/$(1)/6_final.odb IMAGE=$(CURDIR)/runs/$(1)_spares.png SPARES=1 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_settings -exit \
	    -threads $(THREADS) flow/lib/picture.tcl && \
	  $(call record,$(1),spares_picture,runs/$(1)_spares.png); }

$(1)-routed-picture: $(1)-final
	@$(call fresh,$(1),routed_picture,runs/$(1)_routed.png) || { \
	  DATABASE=$(CURDIR)/build/$(1)/6_final.odb IMAGE=$(CURDIR)/runs/$(1)_routed.png WIRES=1 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_settings -exit \
	    -threads $(THREADS) flow/lib/picture.tcl && \
	  $(call record,$(1),routed_picture,runs/$(1)_routed.png); }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Views of a routed level: LEF and Liberty, one session a corner, fast first
abstract_outputs = build/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1)_$(corner).lib)
MODES := func shift mbist

# Hand-off views: GDS, LEF, Liberty, netlist, parasitics and the constraints of
# each mode, resolved on the routed level
views_dir = build/views/$(1)
view_outputs = $(addprefix $(call views_dir,$(1))/,$(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(foreach mode,$(MODES),$(1)_$(mode).sdc))
views_inputs = $(call stamp,$(1),abstract) flow/lib/mode_sdc.tcl \
  $(foreach mode,$(MODES),constraints/$(1)/$(mode).sdc) constraints/$(1)/budgets.sdc constraints/common.sdc

define view_rules
.PHONY: $(1)-abstract $(1)-views
$(1)-abstract: $(1)-final
	@$$(call fresh,$(1),abstract,$$(call abstract_outputs,$(1))) || { \
	  $$(foreach corner,$$(VIEW_CORNERS),$$(call orfs_script,$(1),flow/lib/abstract.tcl,$$(corner)) &&) \
	  $$(call record,$(1),abstract,$$(call abstract_outputs,$(1))); }

$(1)-views: $(1)-abstract
	@$$(call fresh,$(1),views,$$(call view_outputs,$(1))) || { \
	  mkdir -p $$(call views_dir,$(1)) && \
	  cp build/$(1)/6_final.gds $$(call views_dir,$(1))/$(1).gds && \
	  cp build/$(1)/6_final.v $$(call views_dir,$(1))/$(1).v && \
	  cp build/$(1)/6_final.spef $$(call views_dir,$(1))/$(1).spef && \
	  cp $$(call abstract_outputs,$(1)) $$(call views_dir,$(1))/ && \
	  $$(foreach mode,$$(MODES),MODE_SDC=$$(CURDIR)/constraints/$(1)/$$(mode).sdc \
	    VIEW_SDC=$$(CURDIR)/$$(call views_dir,$(1))/$(1)_$$(mode).sdc \
	    $$(call orfs_script,$(1),flow/lib/mode_sdc.tcl,slow,_$$(mode)) &&) \
	  $$(call record,$(1),views,$$(call view_outputs,$(1))); }
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

.PHONY: views signoff-build
views: $(addsuffix -views,$(LEVELS))

# The top reads the lane's views of its routed layout
delphinus_mod-floorplan: filter_lane-abstract

# Every level from a clean checkout to GDS and its views, lane first
signoff-build:
	$(MAKE) --no-print-directory filter_lane-final filter_lane-routed-picture filter_lane-spares-picture filter_lane-views
	$(MAKE) --no-print-directory delphinus_mod-final delphinus_mod-routed-picture delphinus_mod-spares-picture delphinus_mod-views

# Sign-off of the whole block: every level from a clean checkout to GDS and its
# views, the sign-off command at both levels for the three power variants,
# then the own checks. The lane's runs go on in the background while the top
# is built, since the top reads only the lane's views; the top's runs follow
# both, since their levels check reads the lane's. Every run goes on after a
# failure, and the target fails if any did. SIGNOFF_FLAGS passes options to
# every run, such as --record. A release run (--release) compares its figures
# with the record, and so follows as a run of its own once the record holds
# the build's figures: signoff refuses --release with --record.
SIGNOFF_VARIANTS := workload virus virus_half
SIGNOFF_JOBS := $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
SIGNOFF_LEVELS ?= $(LEVELS)
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-runs
signoff:
	$(MAKE) --no-print-directory filter_lane-final filter_lane-routed-picture filter_lane-spares-picture filter_lane-views
	@status=0; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory signoff-runs SIGNOFF_LEVELS=filter_lane \
	  > build/signoff-filter_lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory delphinus_mod-final delphinus_mod-routed-picture \
	  delphinus_mod-spares-picture delphinus_mod-views || status=1; \
	wait $$lane || status=1; cat build/signoff-filter_lane.log; \
	$(MAKE) --no-print-directory -k signoff-runs SIGNOFF_LEVELS=delphinus_mod checks \
	  floorplan-check || status=1; \
	exit $$status

signoff-runs:
	@status=0; mkdir -p build/signoff; for level in $(SIGNOFF_LEVELS); do \
	  pids=; for variant in $(SIGNOFF_VARIANTS); do \
	    signoff run signoff/$$level.toml -D variant=$$variant -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	      --out build/signoff/$$level-$$variant > build/signoff-$$level-$$variant.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for variant in $(SIGNOFF_VARIANTS); do \
	    echo "== $$level $$variant: $$(tail -1 build/signoff-$$level-$$variant.log)"; \
	  done; \
	done; exit $$status

# Spare trial: a spare buffer put into a long net of a copy of the routed lane,
# in metal only (flow/lib/spare_trial.tcl), then the stock final report and GDS,
# and sign-off of the result with its own configuration, whose [frozen] table
# compares it with the lane's final database. Not released.
SPARE_TRIAL := build/filter_lane_spare_trial
spare_trial_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/filter_lane/config.mk WORK_HOME=$(CURDIR)/$(SPARE_TRIAL) \
  RESULTS_DIR=$(CURDIR)/$(SPARE_TRIAL) LOG_DIR=$(CURDIR)/$(SPARE_TRIAL)/logs \
  REPORTS_DIR=$(CURDIR)/$(SPARE_TRIAL)/reports OBJECTS_DIR=$(CURDIR)/$(SPARE_TRIAL)/objects
.PHONY: spare-trial spare-trial-signoff
spare-trial: filter_lane-final
	rm -rf $(SPARE_TRIAL) && mkdir -p $(SPARE_TRIAL)
	cp build/filter_lane/6_final.odb $(SPARE_TRIAL)/6_start.odb
	cp build/filter_lane/6_final.sdc $(SPARE_TRIAL)/6_start.sdc
	cp build/filter_lane/6_final.spef $(SPARE_TRIAL)/6_start.spef
	cp build/filter_lane/6_final.sdc $(SPARE_TRIAL)/6_1_fill.sdc
	cp build/filter_lane/6_final.sdc $(SPARE_TRIAL)/5_route.sdc
	cp build/filter_lane/outline.mk build/filter_lane/clock_period.txt $(SPARE_TRIAL)/
	$(spare_trial_orfs) run CORNERS="slow fast" RUN_SCRIPT=$(CURDIR)/flow/lib/spare_trial.tcl \
	  RUN_LOG_NAME_STEM=spare_trial
	$(spare_trial_orfs) do-6_final.sdc do-6_report do-gds

SPARE_TRIAL_CHECKS := frozen,placement,routing,antenna,drc,lvs,equiv,slack,electrical
spare-trial-signoff: spare-trial
	signoff run signoff/filter_lane_spare_trial.toml --only $(SPARE_TRIAL_CHECKS) \
	  -j $(SIGNOFF_JOBS) --out build/signoff/filter_lane-spare-trial

# Outlines at RTL freeze: the lane at 53% from its final cell area, and the
# top's 2:1 outline that follows
.PHONY: outline-freeze
outline-freeze: filter_lane-final
	$(PYTHON) flow/scripts/freeze_outline.py --stat build/filter_lane/reports/synth_stat.txt \
	  --report $(call stage_report,filter_lane,6_final) --lefs $(KIT_LEFS)

# Lane through global placement, with the checks that CI holds it to
ci-flow: filter_lane-globalplace
	$(call orfs_script,filter_lane,flow/lib/ci_check.tcl,slow)

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# Own checks beside sign-off, hand-off views, and continuous integration
include flow/handoff.mk
include flow/checks.mk
include .ci/ci.mk
