# Filter lane

export DESIGN_NAME = filter_lane
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

include $(PROJECT_DIR)/flow/files.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter_lane_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/filter_lane/flow.sdc

include $(PROJECT_DIR)/flow/common.mk

# Threads of every stage, fixed here, where the count is an input of every
# stage, so that a build at any THREADS starts from the same settings as the
# released database
override export NUM_CORES = 6

# Placement
# 0.62 in run closure-7, scaled by the cells' area: shared tie cells and smaller
# clock buffers take 9% of it out, and at higher densities the logic drew
# together and global routing overflowed (runs lane-area-2 and lane-area-4)
export PLACE_DENSITY = 0.56

# Tie cells: one for up to eight tied pins of cells within a 200 um bin, and
# for up to four SRAM pins, where eight reached 0.665 ns of transition against
# the SRAM's 0.5952 (run lane-area-5); the flow gives each pin its own, 2,165
# tie cells (15,713 um2) in run closure-7
export TIE_SHARE = 8 200 4

# Spare cells: 1.25% of the lane's cell area at its 305,700 um2 limit, with
# full clusters beside the symbol select and each output stage and gate
# clusters on a grid (implementation guide, spare cells)
export SPARE_BUDGET = 3800
export SPARE_FULL = u_select.* u_output_i.* u_output_q.*
export SPARE_CLOCK = clk

# Routing: signals on every layer up to TopMetal1, which also carries the supply pins
export MAX_ROUTING_LAYER = TopMetal1

# Clock tree buffers: left to itself the tree builder takes sg13g2_buf_16 for
# every buffer, 540 of them (24,500 um2) in run closure-7, where a leaf drives
# at most eight registers within 60 um
export CTS_BUF_LIST = sg13g2_buf_4

include $(PROJECT_DIR)/flow/backend.mk

# At 100 um between buffers the tree builder doubled every inner level of the
# lane's tree (run lane-area-3)
export CTS_BUF_DISTANCE = 200
