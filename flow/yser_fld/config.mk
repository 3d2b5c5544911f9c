export DESIGN_NAME     = yser_fld
export DESIGN_NICKNAME = yser_fld
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT
export YSER_FLD_DIR = $(PROJECT_ROOT)/flow/yser_fld
export FLOW_LIB_DIR = $(PROJECT_ROOT)/flow/lib

# SOURCES
# The rake enters as its abstract: synthesis reads its Liberty view in place of rake.sv.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/fld_pkg.sv \
  $(filter-out %/fld_pkg.sv %/rake.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/yser_fld_func.sdc
export SCAN_ENABLE_FREE = 1
export YSER_FLD_SDC  := $(SDC_FILE)
export YSER_FLD_SHIFT_SDC = $(PROJECT_ROOT)/constraints/yser_fld_shift.sdc

# MACROS
SRAM_VIEWS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist

RAKE_LEF      ?= $(PROJECT_ROOT)/build/rake/abstract/rake.lef
RAKE_SLOW_LIB ?= $(PROJECT_ROOT)/build/rake/abstract/rake_slow.lib
RAKE_TYP_LIB  ?= $(PROJECT_ROOT)/build/rake/abstract/rake_typ.lib
RAKE_FAST_LIB ?= $(PROJECT_ROOT)/build/rake/abstract/rake_fast.lib
export RAKE_LATENCY_FILE ?= $(PROJECT_ROOT)/build/rake/abstract/rake_slow_latency.txt

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lef/$(m).lef) $(RAKE_LEF)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/gds/$(m).gds) \
  $(PROJECT_ROOT)/build/rake/results/ihp-sg13g2/rake/base/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) $(RAKE_SLOW_LIB)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib) $(RAKE_TYP_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) $(RAKE_FAST_LIB)

# Synthesis maps at the slow corner, and the back end repairs at slow and fast.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) \
                   $(RAKE_SLOW_LIB)
export CORNERS   = slow fast

# SYNTHESIS
export SYNTH_CANONICALIZE_TCL = $(YSER_FLD_DIR)/synth.tcl
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC would take input pads for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# An output pad's pin reaches its port through the wrapper's inout, which Yosys keeps as
# an assignment. A buffer there would drive the board, so the assignment stays and
# OpenROAD joins the two nets when it reads the netlist.
export SYNTH_INSBUF = 0

# FLOORPLAN
# The square core holds 53% on the final layout. Synthesis gave 0.391 mm2 of cells; scan
# flops, the tree, its delay cells and the repairs brought them to 0.627 mm2 on the routed
# top of yser_fld-route-17, which then held 54.29% of a core sized for 0.541 mm2. The core is
# now sized for 0.670 mm2, which leaves 7% for the longer wires of the larger core. With
# 1.301 mm2 of SRAM and the rake's block as its abstract gives it, the core side follows. The die adds
# 340 um a side: 70 bond pad, 70 seal-ring offset, 180 pad and 20 core ring. The core
# origin sits on the cell grid (0.48 x 3.78 um).
YSER_FLD_CELL_AREA = 670000
YSER_FLD_SRAM_AREA = 1300803
YSER_FLD_RAKE_AREA := $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;.*/\1 * \2/p' $(RAKE_LEF) 2>/dev/null)
YSER_FLD_CORE_SIDE ?= $(shell awk 'BEGIN { printf "%.0f", \
  sqrt(($(YSER_FLD_CELL_AREA) + $(YSER_FLD_SRAM_AREA) + $(or $(YSER_FLD_RAKE_AREA),1693000)) / 0.53) }')
export DIE_AREA  := $(shell awk 'BEGIN { c = $(YSER_FLD_CORE_SIDE); x = int(c / 0.48) * 0.48; y = int(c / 3.78) * 3.78; \
                     printf "0 0 %.2f %.2f", x + 680.64, y + 680.4 }')
export CORE_AREA := $(shell awk 'BEGIN { c = $(YSER_FLD_CORE_SIDE); x = int(c / 0.48) * 0.48; y = int(c / 3.78) * 3.78; \
                     printf "340.32 340.20 %.2f %.2f", x + 340.32, y + 340.2 }')

export FOOTPRINT_TCL = $(YSER_FLD_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(YSER_FLD_DIR)/scan_swap.tcl
export MAKE_TRACKS   = $(FLOW_LIB_DIR)/tracks.tcl
export FASTROUTE_TCL = $(YSER_FLD_DIR)/setup.tcl
export PDN_TCL       = $(YSER_FLD_DIR)/pdn.tcl
export DONT_BUFFER_PORTS = 1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Halo for anything not placed by the floorplan script.
export MACRO_PLACE_HALO = 20 20

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(YSER_FLD_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(YSER_FLD_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(YSER_FLD_DIR)/report.tcl
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# CLOCK TREE
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL       = $(YSER_FLD_DIR)/clock_pre.tcl
export POST_CTS_TCL      = $(YSER_FLD_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(YSER_FLD_DIR)/route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(YSER_FLD_DIR)/route_post.tcl

export SKIP_REPORT_METRICS = 1
