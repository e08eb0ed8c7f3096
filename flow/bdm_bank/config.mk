# Bank top level

export DESIGN_NAME = bdm_bank
export DESIGN_NICKNAME = bdm_bank
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist
CHANNEL_DIR ?= $(PROJECT_DIR)/build/bdm_channel/views

# Netlist, constraints and libraries, with the placed channel's abstract
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/bdm_bank/synth/bdm_bank.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bdm_bank.sdc
export CORNERS = slow fast
# Take the standard cells' timing from the kit, as synthesis and sign-off do. The platform's copy
# is an older revision and times the partition's worst path 0.28 ns faster at the slow corner.
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(CHANNEL_DIR)/bdm_channel_slow.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(CHANNEL_DIR)/bdm_channel_fast.lib
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(CHANNEL_DIR)/bdm_channel_typ.lib
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(CHANNEL_DIR)/bdm_channel.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
  $(PROJECT_DIR)/build/bdm_channel/final/bdm_channel.gds

# Floorplan
export DIE_AREA = 0 0 3373.44 2249.10
export CORE_AREA = 4.8 3.78 3368.64 2245.32
export KEEPOUT_AREA = 2760.48 1011.36 3373.44 2249.10
# The partitions' east edges stay at 2,720.64 um, so a narrower partition widens the west column
export STACK_ORIGIN = 209.28 44.10
export STACK_CHANNEL = 39.9
export WEST_COLUMN_EDGE = 160.32
export AHB_UNITS = u_descriptor_queue u_ahb_regs
export AHB_UNITS_AREA = 2760.48 3.78 3368.64 600.0
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins_bank.tcl
export BANK_PINS = $(FLOW_DIR)/bdm_bank/pins_release_1_0.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros_bank.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_bank.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/supply_taps.tcl
export SUPPLY_TAPS = VDD north 37.42 VSS north 62.5 VDD north 87.58 VSS north 112.66 VDD north 1460 VSS north 1500 \
  VDD south 37.42 VSS south 12.34 VDD south 3150 VSS south 3170

# Scan, two chains on clk_core and one on hclk of the bank's own flops
export SCAN_CHAINS = clk_core:8 clk_core:9 hclk:10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/spares_scan.tcl

# Spare cells, in the chains above
# The AHB side gets two clusters, one beside the registers and one beside the descriptor queue.
export SPARE_UNITS = u_ahb_regs ahb hclk u_descriptor_queue descriptor hclk u_burst_steering steering clk_core \
  u_llr_merge merge clk_core u_mbist_ctrl bist clk_core

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/legalize.tcl

# Clock tree and repair
# The partitions' clock pins and the LLR queue SRAMs come off clk_core before the tree is built.
# After it, a balanced trunk feeds the partitions, the top's own tree is delayed to match their
# latency and the SRAMs are hung back 0.5 ns ahead of the top's registers.
export CLOCK_PORT = clk_core
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/bdm_bank.sdc
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_CLOCK_SLEW = 0.18
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_sram_off.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export TRUNK_MASTER = bdm_channel
export TRUNK_LATENCY = $(CHANNEL_DIR)/clock_latency.txt
export TRUNK_X = 140
export TRUNK_BUFFER = sg13g2_buf_8
export TRUNK_DELAY_CELL = sg13g2_dlygate4sd3_1
export TRUNK_BALANCE = 0.1
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_BUFFER = sg13g2_buf_4
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/partition_antennas.tcl
export ANTENNA_DIODE = sg13g2_antennanp
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
