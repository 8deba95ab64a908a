# tcc_top flow settings

export DESIGN_NAME = tcc_top
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR = $(PROJECT_DIR)/flow/tcc_top
# Views of the placed partitions; the ECO passes those of the routed ones
export VIEWS_DIR ?= $(WORK_HOME)/views_placed

# The partitions come in as their views only, so their RTL stays out.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tcc_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/tcc_top*.sv) \
                       $(PROJECT_DIR)/rtl/tcc_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/tcc_reset_sync_async.sv \
                       $(PROJECT_DIR)/rtl/tcc_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/tcc_event_ram.sv
export SDC_FILE = $(PROJECT_DIR)/flow/scripts/flow.sdc
export MODE_SDC = $(PROJECT_DIR)/constraints/tcc_top.func.sdc

# Event buffer macros and partition views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(VIEWS_DIR)/tcc_ingest.lef \
                         $(VIEWS_DIR)/tcc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(VIEWS_DIR)/tcc_ingest_slow.lib \
                         $(VIEWS_DIR)/tcc_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners for repair
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                      $(VIEWS_DIR)/tcc_ingest_slow.lib $(VIEWS_DIR)/tcc_slice_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                      $(VIEWS_DIR)/tcc_ingest_fast.lib $(VIEWS_DIR)/tcc_slice_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8
# Flattened, the four slice configuration stages were merged into one. The
# front end names each instance's module after its path.
export SYNTH_KEEP_MODULES = $(foreach slice,0 1 2 3,tcc_top_config_stage$$tcc_top.g_slice_config[$(slice)].u_stage)

# Floorplan
-include $(WORK_HOME)/outline.mk
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
# M5 supply straps of the top: width, spacing, pitch and offset in um.
# The pin script keeps the north M5 pins off their tracks.
export TOP_M5_STRAPS = 0.12 0.072 2.16 1.5
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_post.tcl
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
export PLACE_DENSITY = 0.55
# Every port gets a buffer beside its pin. The capture ports' buffers stand
# in the rows under ingest (see the tap cell hook).
export DONT_BUFFER_PORTS = 0
# Repair data slews to 80% of the Liberty limit of 320 ps, as in the slice.
# Repaired to the limit itself, the fifth routed top had 132 pins over it
# at sign-off (SS), up to 438 ps, most of them on the lanes that the spine
# registers send up channels A and C to all four slices (x 82 to 276 um).
export SLEW_MARGIN = 20

# Scan: the top's own flops take chains 12 to 15, after those of the
# partitions. The hook after global placement stitches them and fences the
# capture buffers into the rows under ingest, again before legalizing.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/capture_fence.tcl
export SCAN_CHAINS = clk 3 aclk 1
export SCAN_FIRST_CHAIN = 12
export SCAN_ASYNC_PORTS = rst_n aresetn

# Clock tree
include $(PROJECT_DIR)/flow/scripts/backend.mk
# The partitions' clock pins get branches of their own after the tree
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
# Timing repair after the tree reads the top's flow constraints, which also
# time hold on the scan ports (see the file)
export TCC_FLOW_SDC = $(LEVEL_DIR)/flow.sdc
# The tree builder puts the clock gates on a macro tree of their own. Left
# to its defaults, it clustered them four at a time over up to 472 um with
# unbuffered wires, and the top's registers spread over 235 ps.
export CTS_ARGS += -macro_clustering_size 8 -macro_clustering_max_diameter 60
# Leaf clusters of at most 16 sinks within 40 um. With the defaults the
# top's registers behind the tree spread from 440 to 681 ps in a trial top;
# with these, 460 to 635 ps.
export CTS_ARGS += -sink_clustering_size 16 -sink_clustering_max_diameter 40
# Tree levels may fall on the slices and are legalized after the tree.
# Built obstruction-aware, every level of the register tree stood in the
# spine under the slices, and the registers of the north channel hung on
# chains of repeaters from its fourth level, 250 ps after the mean at SS
# and at FF alike. Hold repair after the tree stopped at -165.0 ps, with
# setup at -26.4 ps. Without it, levels over the north half of the die go
# to the north channel, and the same repair met setup and hold.
export CTS_ARGS += -no_obstruction_aware
# Timing repair leaves the clock gates uncloned. In the first routed top
# and in a trial top at global route, the worst setup path ended on the
# enable of a copy of the ledger's held-event gate (-86.2 and -132.0 ps),
# whose enable net ran to it with up to 553 ps of slew. That copy comes
# from the tree builder, which has no switch against it; without repair's
# own clones the same trial read -116.2 ps, TNS -1.06 ns against -1.59.
export SKIP_GATE_CLONING = 1
# Double spacing stays on the trunk only. On every level of the tree it
# left the leaf nets in the crowded spine no room, and they detoured.
export CTS_ARGS := $(subst -apply_ndr full,-apply_ndr root_only,$(CTS_ARGS))

# Finishing
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl
# Margins of the timing ECO on the routed top (make tcc_top-eco)
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# Stream the routed partitions into the top's GDS
PARTITION_ROOT ?= $(PROJECT_DIR)/build/flow
export ADDITIONAL_GDS = $(PARTITION_ROOT)/tcc_slice/results/asap7/tcc_slice/base/6_final.gds \
                        $(PARTITION_ROOT)/tcc_ingest/results/asap7/tcc_ingest/eco/6_final.gds
