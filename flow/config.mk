# pwlc layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = pwlc
export DESIGN_NICKNAME = pwlc
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(realpath $(DESIGN_CONFIG))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR ?= $(PROJECT_DIR)/build

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/syn/pwlc.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/pwlc_func.sdc

# libraries
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# die size
# The die is 1.6 times as tall as wide. Its width follows from the cell area
# of the first routed layout (657,203 um2 without fill), so that cells and
# macros fill 52% of the core less the keep-out. This is the outline frozen
# with the RTL.
export PLACED_CELL_AREA ?= 657203
export CORE_MARGIN_UM = 10
export KEEPOUT_UM = 200
export DIE_WIDTH := $(shell awk -v cells=$(PLACED_CELL_AREA) -v m=$(CORE_MARGIN_UM) -v k=$(KEEPOUT_UM) 'BEGIN { \
  macros = 8 * 702.83 * 136.97; \
  core = (cells + macros) / 0.52 + (k - m) * (k - m); \
  w = (5.2 * m + sqrt(27.04 * m * m - 6.4 * (4 * m * m - core))) / 3.2; \
  printf "%.2f", int(w / 4.8 + 0.999) * 4.8 }')
export DIE_HEIGHT := $(shell awk -v w=$(DIE_WIDTH) 'BEGIN { printf "%.2f", w * 1.6 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell awk -v w=$(DIE_WIDTH) -v h=$(DIE_HEIGHT) -v m=$(CORE_MARGIN_UM) 'BEGIN { printf "%.2f %.2f", w - m, h - m }')

# floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY ?= 0.55
export PRE_RESIZE_TCL = $(FLOW_DIR)/release.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# clock tree
# The kit's fanout limit of 8 binds clock nets too. The bound on skew keeps
# the tree builder from spending skew on data paths.
export PRE_CTS_TCL = $(FLOW_DIR)/capture_clock.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# routing
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export OR_SEED = 7

# finishing
# The rows are filled with decap cells first and plain fill cells in what is
# left, then routing mends its Metal1 round them (decap.tcl). The fill
# stage's own fill cells then find no gap left.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
