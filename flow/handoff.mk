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
