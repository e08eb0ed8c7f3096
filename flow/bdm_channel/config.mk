# Channel partition

export DESIGN_NAME = bdm_channel
export DESIGN_NICKNAME = bdm_channel
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Netlist, constraints and libraries
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/bdm_channel/synth/bdm_channel.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bdm_channel.sdc
export CORNERS = slow fast
# Take the standard cells' timing from the kit, as synthesis and sign-off do. The platform's copy
# is an older revision and times the partition's worst path 0.28 ns faster at the slow corner.
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Floorplan
export DIE_AREA = 0 0 2511.36 510.30
export CORE_AREA = 4.8 3.78 2506.56 506.52
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins_channel.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros_channel.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_channel.tcl

# Scan, two chains on clk_core
export SCAN_CHAINS = clk_core:0 clk_core:1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/spares_scan.tcl

# Spare cells, in the chains above
export SPARE_PITCH = 250
export SPARE_ROWS = 3

# Placement, with the carrier loop stages reported after each step
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/channel_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/loop_stages.tcl

# Clock tree and repair
# The repair after the tree runs in the hook, once the constraints are read again with the
# built tree. The SRAM clock pins come off the tree before it is built and are hung back 0.5 ns
# ahead of the registers, which gives their inputs hold and their read paths setup.
export CLOCK_PORT = clk_core
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/bdm_channel.sdc
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_CLOCK_SLEW = 0.18
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_sram_off.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_BUFFER = sg13g2_buf_4
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SIZING_MARGIN = 0.3

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
