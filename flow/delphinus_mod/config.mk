# Delphinus-MOD top level

export DESIGN_NAME = delphinus_mod
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

include $(PROJECT_DIR)/flow/files.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(delphinus_mod_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/delphinus_mod/flow.sdc

# Lanes as hardened blocks, from their placed database for now
LANE = $(PROJECT_DIR)/build/filter_lane
export SYNTH_BLACKBOXES = filter_lane
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/blackbox_parameters.tcl
export ADDITIONAL_LEFS += $(LANE)/filter_lane.lef
export ADDITIONAL_SLOW_LIBS += $(LANE)/filter_lane_slow.lib
export ADDITIONAL_FAST_LIBS += $(LANE)/filter_lane_fast.lib
export ADDITIONAL_TYP_LIBS += $(LANE)/filter_lane_typ.lib

include $(PROJECT_DIR)/flow/common.mk

# Threads of every stage, fixed here, where the count is an input of every
# stage, so that a build at any THREADS starts from the same settings as the
# released database
override export NUM_CORES = 12

# Synthesis maps the top's own logic, before the lanes' views exist
export LIB_FILES = $(filter-out $(LANE)/%,$(SLOW_LIB_FILES))

# Floorplan
export POST_PDN_TCL = $(PROJECT_DIR)/flow/delphinus_mod/taps.tcl

# Placement: the strip holds its cells at 42% locally. At 0.55 the placer
# packed the mapper and the west through-bus ports so tightly that global
# routing of top-closure-2 ended on 4 overflows after 60 extra iterations
# (27 minutes); the strip has room to spare east and west of the centre.
export PLACE_DENSITY = 0.42
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/delphinus_mod/global_place.tcl

# Spare cells: 1.25% of the top's cell area, with full clusters beside the
# register port, symbol timing, mapper and reader and gate clusters on a grid
# over the strip (implementation guide, spare cells)
export SPARE_BUDGET = 4800
export SPARE_FULL = u_reg_port.* u_symbol_path.u_timing.* u_symbol_path.u_mapper.* u_symbol_path.u_reader.*
export SPARE_CLOCK = clk

# Routing: every layer for signals up to TopMetal1, TopMetal2 for power only
export MAX_ROUTING_LAYER = TopMetal1

include $(PROJECT_DIR)/flow/backend.mk
