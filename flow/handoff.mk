# Hand-off to chip integration

PYTHON ?= python3
HANDOFF_DIR ?= build/handoff

# Name the run of each level on the command line, for example
#   make handoff RUN_filter_lane=route-3 RUN_delphinus_mod=top-route-1
RUN_filter_lane ?=
RUN_delphinus_mod ?=

# Gather the views that make views wrote, without building anything, so that a
# missing or stale view fails here instead of starting hours of layout
.PHONY: handoff
handoff:
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) \
	  $(foreach level,$(LEVELS),--level $(level) --run "$(RUN_$(level))" \
	    --database build/$(level)/6_final.odb --stamp $(call stamp,$(level),views) \
	    --views $(call view_outputs,$(level)))

# Current of every supply tap of the top, at each run's power and 1.25 times it
TAP_CURRENT_RUNS ?= delphinus_mod-workload delphinus_mod-virus delphinus_mod-virus_half

.PHONY: tap-currents
tap-currents:
	@status=0; for run in $(TAP_CURRENT_RUNS); do \
	  $(PYTHON) scripts/tap_currents.py --signoff build/signoff/$$run || status=1; \
	done; exit $$status

.PHONY: checks-test-taps
checks-test: checks-test-taps
checks-test-taps:
	tests/tap_currents_bad_run.sh $(CHECKS_DIR)/tests/tap_currents
