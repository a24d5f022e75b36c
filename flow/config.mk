export PLATFORM = ihp-sg13g2
export DESIGN_NAME = usrx
export DESIGN_NICKNAME = usrx

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
export FLOW_DIR

# macros
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# constraints
export SDC_FILE = $(FLOW_DIR)/constraints/usrx_flow.sdc
export USRX_CONSTRAINTS = $(FLOW_DIR)/constraints
export USRX_FLOW_SDC = $(SDC_FILE)

# synthesis
RTL_FILES ?= $(REPO_DIR)/rtl/usrx_gf_pkg.sv \
             $(filter-out %/usrx_gf_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# The default ABC script gives 71,500 logic cells against 92,800 with ABC_AREA = 1,
# which stands at the ceiling of the locked cell count, for 0.6 ns of placed slack.
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# floorplan
-include $(FLOORPLAN_DIR)/usrx.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(FLOORPLAN_DIR)/halos.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/hooks/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# the supply taps, from the [power] sources of the limits
export POST_PDN_TCL = $(FLOORPLAN_DIR)/taps.tcl
export MAKE_TRACKS = $(FLOW_DIR)/hooks/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/hooks/fastroute.tcl

# parasitics
# Layer and wire RC fitted net by net to sign-off's extraction at slow, in place of
# the platform's values (runs/2026-12-20-rc-and-ties.rst). ORFS reads it as
# LAYER_PARASITICS_FILE.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# placement
export PLACE_DENSITY = 0.60
# Pins tied to one constant share a tie cell, 8 at most within 60 um, since
# repair_tie_fanout gives each pin its own and ignores its -max_fanout.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/share_ties.tcl
# Flops become scan flops in the floorplan hook. Chains are stitched by location
# after global placement, in the hook below, once their order is settled.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/scan_chains.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/hooks/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/connect_supplies.tcl
# Long nets over the macros and the antenna diodes added after repair came out up to
# 43% above the flow's estimate of capacitance, so repair aims that far below the limits.
export SLEW_MARGIN = 35
export CAP_MARGIN = 35

# clock tree
# The cluster size is held to the fanout limit of 8. A buffer every 200 um takes
# 0.5 ns off the insertion delay against 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -delay_buffer_derate 0
export USRX_MACRO_CLOCK_ADVANCE = 0.7
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS ?= 0
