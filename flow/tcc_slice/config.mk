# tcc_slice flow settings

export DESIGN_NAME = tcc_slice
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR = $(PROJECT_DIR)/flow/tcc_slice

export VERILOG_FILES = $(PROJECT_DIR)/rtl/tcc_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/tcc_slice*.sv) \
                       $(PROJECT_DIR)/rtl/tcc_bank_ram.sv \
                       $(PROJECT_DIR)/rtl/tcc_clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/flow/scripts/flow.sdc
export MODE_SDC = $(PROJECT_DIR)/constraints/tcc_slice.func.sdc

# Tag banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners for repair
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export SYNTH_HIERARCHICAL = 1

# Floorplan
-include $(WORK_HOME)/outline.mk
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
# Repair data slews to 80% of the Liberty limit of 320 ps, which sign-off
# holds. Repaired to the limit itself, the first routed slice had 245 pins
# over it after detailed routing, up to 394 ps, all in the intake queue.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_post.tcl
export SCAN_CHAINS = clk 2

# Clock tree
include $(PROJECT_DIR)/flow/scripts/backend.mk
# Each RAM gets a leaf buffer of its own beside its clock pins, rather
# than hanging on a register leaf up to 26 um away (see the hook)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/tcc_slice/cts_post.tcl

# Routing
# With a quarter of each layer held back, the first global route overflowed
# 18 gcell edges at the lane pins in the south-east corner while M2 was 58%
# full and M5 and M6 under a third. With 15% held back on every layer it
# routed, but detailed routing then took over six hours on 4 threads, where
# ingest at a quarter took 44 minutes. The lower layers keep more room for
# the detailed router, and M5 and M6 give the global router what it needs.
# With M5 at 10%, the first route met its capacity after 6 extra passes,
# but the incremental route after timing repair stopped (GRT-0232) with 15
# gcells one track over in the vertical direction, at the lane pins in the
# south-east corner (x 76 to 81 um, y 0 to 12 um), where M3 was 61% used
# and M5 38%. M5 now gives the router all its tracks.
# The second routed slice still took 4 h 30 min of detailed routing on 11
# threads. After the fourth pass its markers lay at x = 30 to 40 um,
# y = 70 to 90 um, over the intake's slot read multiplexers (366 OAI22 and
# 104 OR4 cells gathering slot data from 20 um away on average), and the
# passes there ran on one or two threads. Its global route had M2 and M3
# 57% and 59% used and M6 14%. Holding back more of M2 to M4 and none of
# M6 moves the long legs up: on that slice's tree database the global route
# then used M2 at 57% of a smaller capacity (147,016 against 170,161 gcell
# tracks of demand), M3 at 229,000 against 266,000 and M6 at 76,000
# against 48,000, with no overflow after 3 extra passes. Holding back 5%
# more on each of M2 to M4 overflowed.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_layers.tcl
export GRT_ADJUSTMENT = 0.25
export GRT_LAYER_ADJUSTMENTS = M2 0.45 M3 0.40 M4 0.25 M5 0.00 M6 0.00

# Finishing
# Margins of the timing ECO on the routed slice (make tcc_slice-eco)
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
