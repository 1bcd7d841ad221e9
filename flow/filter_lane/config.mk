# Filter lane

export DESIGN_NAME = filter_lane
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

include $(PROJECT_DIR)/flow/files.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter_lane_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/filter_lane/flow.sdc

include $(PROJECT_DIR)/flow/common.mk

# Placement
export PLACE_DENSITY = 0.62

# Routing: signals on every layer up to TopMetal1, which also carries the supply pins
export MAX_ROUTING_LAYER = TopMetal1

include $(PROJECT_DIR)/flow/backend.mk
