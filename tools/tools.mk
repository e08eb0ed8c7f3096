# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
FLOW_HOME ?= /opt/orfs/flow

STDCELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_STDCELL_LIB := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams = $(if $(filter bdm_bank,$(1)),RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist)
slow_libs = $(SLOW_STDCELL_LIB) $(foreach sram,$(call srams,$(1)),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# Synthesis: LEVEL
define synthesize
	mkdir -p build/$(1)/synth
	rm -rf build/$(1)/synth/stages
	THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) build/$(1)/synth $(call rtl_files,$(1)) 2>&1 | tee build/$(1)/synth/synth.log
	grep -h 'FLOW-040' build/$(1)/synth/synth.log
endef

# Layout flow through placement: LEVEL
# CI stops the partition at global placement. The top goes on through detailed placement,
# because global placement can leave cells inside the keep-out and the channel blockages.
# The netlist and constraints are copied in as the flow's synthesis results, and -o keeps the
# flow from building them again with its own synthesis. Because -o also hides a newer netlist
# from the flow, every run starts from an empty results folder.
flow_results = $(CURDIR)/build/$(1)/flow/results
placed_stage = $(if $(filter bdm_bank,$(1)),3_place,3_3_place_gp)
placed_libs = $(call slow_libs,$(1)) $(if $(filter bdm_bank,$(1)),$(CURDIR)/build/bdm_channel/views/bdm_channel_slow.lib,)
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/flow \
	RESULTS_DIR=$(call flow_results,$(1)) \
	LOG_DIR=$(CURDIR)/build/$(1)/flow/logs \
	REPORTS_DIR=$(CURDIR)/build/$(1)/flow/reports \
	OBJECTS_DIR=$(CURDIR)/build/$(1)/flow/objects \
	OPENROAD_EXE=$(PNR_TOOL) \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/$(1).v \
	NUM_CORES=$(THREADS) \
	-o $(call flow_results,$(1))/1_2_yosys.v \
	-o $(call flow_results,$(1))/1_2_yosys.sdc

define global_place
	rm -rf build/$(1)/flow
	mkdir -p $(call flow_results,$(1))
	cp build/$(1)/synth/$(1).v $(call flow_results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc
	$(call flow_make,$(1)) $(call flow_results,$(1))/$(call placed_stage,$(1)).odb
endef

# Detailed placement after global placement, in the same results folder: LEVEL
define detail_place
	$(call flow_make,$(1)) $(call flow_results,$(1))/3_place.odb $(call flow_results,$(1))/3_place.sdc
endef

# Placed design: DEF, netlist and the checks that CI holds it to: LEVEL
define export_placed
	mkdir -p build/$(1)/place
	LEVEL=$(1) ODB=$(call flow_results,$(1))/$(call placed_stage,$(1)).odb OUT_DIR=build/$(1)/place \
	  SLOW_LIBS="$(call placed_libs,$(1))" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(PNR_TOOL) -exit tools/placed.tcl 2>&1 | tee build/$(1)/place/checks.log
	if grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' build/$(1)/place/checks.log build/$(1)/flow/logs/1_synth.log; then \
	  echo "placed $(1): FAIL constraints above match nothing"; exit 1; fi
endef

# Equivalence of a netlist with the RTL: LEVEL, NETLIST, FOLDER, CONSTANTS
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the
# resolved folder with its inputs one level below. Netlists are compared in mission mode
# (test_mode at 0), and one with scan also holds scan_en at 0 and loses scan_out on both sides.
comma := ,
space := $(eval) $(eval)
equiv_options = $(if $(filter bdm_bank,$(1)),--blackbox bdm_channel,)
equiv_clocks = $(if $(filter bdm_bank,$(1)),'clk_core'$(comma) 'hclk','clk_core')
equiv_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(call slow_libs,$(1)),'$(lib)'))
define equivalence
	rm -rf $(3)
	mkdir -p $(3)/ref $(3)/net
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(call slow_libs,$(1)),--lib $(lib)) $(call equiv_options,$(1)) \
	  $(if $(findstring scan_en,$(4)),--remove-port scan_out,) -o $(3)/ref/$(1).v $(call rtl_files,$(1)) 2>&1 | tee $(3)/ref.log
	tools/strip_ports.py $(2) $(3)/net/$(1).v $(if $(findstring scan_en,$(4)),scan_out,)
	cp -r build/$(1)/synth/stages $(3)/stages
	sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBS@|$(call equiv_libs,$(1))|" \
	    -e "s|@CLOCKS@|$(call equiv_clocks,$(1))|" \
	    -e "s|@CONSTANTS@|$(4)|" \
	    -e "s|@CONTROL_RULE@|$(if $(filter bdm_bank,$(1)),control_rule: off,)|" \
	    tools/eqcheck/job.yaml > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee run.log
endef

# Testbench in the simulator: LEVEL
define simulate
	mkdir -p build/$(1)/sim
	python3 tools/bench_runs.py designs/$(1).json build/$(1)/sim
	set -e; while read -r name plusargs; do \
	  echo "simulate $(1): run $$name"; \
	  $(SIM_TOOL) sim -f build/$(1)/sim/files.f --top $$(cat build/$(1)/sim/top) --seed 1 $$plusargs \
	    > build/$(1)/sim/$$name.log 2>&1 || { tail -20 build/$(1)/sim/$$name.log; exit 1; }; \
	  tail -1 build/$(1)/sim/$$name.log; \
	done < build/$(1)/sim/runs.txt
endef

# Layout flow to the final database: LEVEL
define finish
	rm -rf build/$(1)/flow
	mkdir -p $(call flow_results,$(1)) build/$(1)/final
	cp build/$(1)/synth/$(1).v $(call flow_results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc
	$(call flow_make,$(1)) finish
	cp $(call flow_results,$(1))/6_final.odb $(call flow_results,$(1))/6_final.sdc build/$(1)/final/
	if [ -f $(call flow_results,$(1))/6_final.spef ]; then cp $(call flow_results,$(1))/6_final.spef build/$(1)/final/; fi
	cp $(call flow_results,$(1))/6_final.gds build/$(1)/final/$(1).gds
	cp $(call flow_results,$(1))/6_final.def build/$(1)/final/$(1).def
endef

# Partition views, one corner a session: LEVEL, FOLDER, STAGE
# Each view is written in a session of its own, because with several corners loaded every view
# takes the slow clock-to-output. The drivers are left out of the constraints, because a
# driver on the clock port would be counted into every arc. STAGE names the database in FOLDER,
# 6_final for the routed partition or 3_place for the placed one.
define write_views
	rm -rf build/$(1)/views
	mkdir -p build/$(1)/views/work
	cp $(2)/$(3).odb build/$(1)/views/work/
	if [ -f $(2)/$(3).spef ]; then cp $(2)/$(3).spef build/$(1)/views/work/; fi
	grep -v '^set_driving_cell' $(2)/$(3).sdc > build/$(1)/views/work/$(3).sdc
	for corner in fast typ slow; do \
	  $(call flow_make,$(1)) RESULTS_DIR=$(CURDIR)/build/$(1)/views/work CORNERS=$$corner ABSTRACT_SOURCE=$(3) \
	    do-generate_abstract; \
	done
	cp build/$(1)/views/work/$(1)_fast.lib build/$(1)/views/work/$(1)_typ.lib build/$(1)/views/work/$(1)_slow.lib build/$(1)/views/
	cp build/$(1)/views/work/$(1).lef build/$(1)/views/
endef

# Unknown-output check after reset in the four-state simulator: LEVEL
define xcheck
	mkdir -p build/$(1)/xcheck
	python3 tools/bench_runs.py designs/$(1).json build/$(1)/xcheck
	grep -v '^tb/' build/$(1)/xcheck/files.f > build/$(1)/xcheck/xcheck.f
	echo tb/xcheck_tb.sv >> build/$(1)/xcheck/xcheck.f
	$(SIM_TOOL) sim -f build/$(1)/xcheck/xcheck.f --top xcheck_tb --seed 1 > build/$(1)/xcheck/xcheck.log 2>&1 || { grep -v warning build/$(1)/xcheck/xcheck.log | tail -20; exit 1; }
	grep -v warning build/$(1)/xcheck/xcheck.log | tail -3
	grep -q '^XCHECK PASS' build/$(1)/xcheck/xcheck.log
endef
