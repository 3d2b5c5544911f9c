export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rake
export DESIGN_NICKNAME = rake

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/rake
export FLOW_LIB_DIR = $(PROJECT_DIR)/flow/lib

# CORNERS
# Yosys maps against the slow library, where the period binds.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# Units above 2000 gate equivalents keep their module, so the fingers stay apart.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export DONT_USE_CELLS = sg13g2_IOPad*
export SDC_FILE = $(PROJECT_DIR)/constraints/rake_func.sdc
export BLOCK_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# FLOORPLAN
# 0.877 mm2 of cells after the scan swap, 18% more for the tree and repair, 62% of the core.
export DIE_AREA = 0 0 1301.76 1300.32
export CORE_AREA = 4.80 3.78 1296.96 1296.54
export MAKE_TRACKS = $(FLOW_LIB_DIR)/tracks.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/report.tcl

# CLOCK TREE
# The library's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SETUP_SLACK_MARGIN = 0.20
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB_DIR)/rc.tcl
