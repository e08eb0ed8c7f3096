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

# Equivalence of a netlist with the RTL: LEVEL, NETLIST, FOLDER, INPUTS HELD AT 0
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the
# resolved folder with its inputs one level below. Netlists are compared in mission mode
# (the top's test_mode at 0), and one with scan also holds scan_en at 0 and loses scan_out on
# both sides.
comma := ,
space := $(eval) $(eval)
equiv_options = $(if $(filter bdm_bank,$(1)),--blackbox bdm_channel,)
equiv_clocks = $(if $(filter bdm_bank,$(1)),'clk_core'$(comma) 'hclk','clk_core')
equiv_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(call slow_libs,$(1)),'$(lib)'))
equiv_constants = constants: {$(subst @,$(space),$(subst $(space),$(comma)$(space),$(foreach port,$(1),$(port):@0)))}
define equivalence
	rm -rf $(3)
	mkdir -p $(3)/ref $(3)/net
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(call slow_libs,$(1)),--lib $(lib)) $(call equiv_options,$(1)) \
	  $(if $(filter scan_en,$(4)),--remove-port scan_out,) -o $(3)/ref/$(1).v $(call rtl_files,$(1)) 2>&1 | tee $(3)/ref.log
	tools/strip_ports.py $(2) $(3)/net/$(1).v $(if $(filter scan_en,$(4)),scan_out,)
	cp -r build/$(1)/synth/stages $(3)/stages
	sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBS@|$(call equiv_libs,$(1))|" \
	    -e "s|@CLOCKS@|$(call equiv_clocks,$(1))|" \
	    -e "s|@CONSTANTS@|$(call equiv_constants,$(4))|" \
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
	cp $(call flow_results,$(1))/6_final.v build/$(1)/final/$(1).v
endef

# Mean clock latency of the routed partition's port registers at slow, for the top's trunk
define partition_latency
	LATENCY_DB=build/bdm_channel/views/work/6_final.odb LATENCY_SPEF=build/bdm_channel/views/work/6_final.spef \
	  LATENCY_SDC=constraints/bdm_channel.sdc CLOCK_PORT=clk_core LATENCY_OUT=build/bdm_channel/views/clock_latency.txt \
	  LATENCY_LIBS="$(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(call srams,bdm_channel),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)" \
	  $(PNR_TOOL) -threads $(THREADS) -exit flow/scripts/partition_latency.tcl > build/bdm_channel/views/clock_latency.log 2>&1
	grep '^partition latency' build/bdm_channel/views/clock_latency.log
endef

# Partition views, one corner a session: LEVEL, FOLDER, STAGE
# Each view is written in a session of its own, because with several corners loaded every view
# takes the slow clock-to-output. The drivers are left out of the constraints, because a
# driver on the clock port would be counted into every arc. STAGE names the database in FOLDER,
# 6_final for the routed partition or 3_place for the placed one.
define write_views
	rm -rf $(call level_views,$(1))
	mkdir -p $(call level_views,$(1))/work
	cp $(2)/$(3).odb $(call level_views,$(1))/work/
	if [ -f $(2)/$(3).spef ]; then cp $(2)/$(3).spef $(call level_views,$(1))/work/; fi
	grep -v '^set_driving_cell' $(2)/$(3).sdc > $(call level_views,$(1))/work/$(3).sdc
	for corner in fast typ slow; do \
	  $(call flow_make,$(1)) RESULTS_DIR=$(CURDIR)/$(call level_views,$(1))/work CORNERS=$$corner ABSTRACT_SOURCE=$(3) \
	    do-generate_abstract; \
	done
	cp $(call level_views,$(1))/work/$(1)_fast.lib $(call level_views,$(1))/work/$(1)_typ.lib $(call level_views,$(1))/work/$(1)_slow.lib $(call level_views,$(1))/
	cp $(call level_views,$(1))/work/$(1).lef $(call level_views,$(1))/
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

# Final netlists in the four-state simulator
# The flow writes each level's netlist, without fill and decap cells, and it is kept beside the
# final DEF. The top's netlist keeps bdm_channel as a module of its own, so the partition's
# netlist goes with it.
# GATE_NETLIST_LEVEL and GATE_DIR_LEVEL take another netlist of the level and a folder for its runs.
gate_netlist = $(or $(GATE_NETLIST_$(1)),build/$(1)/final/$(1).v)
gate_dir = $(or $(GATE_DIR_$(1)),build/$(1))
gate_netlists = $(call gate_netlist,$(1)) $(if $(filter bdm_bank,$(1)),$(call gate_netlist,bdm_channel),)
gate_models = $(STDCELL_DIR)/verilog/sg13g2_udp.v $(STDCELL_DIR)/verilog/sg13g2_stdcell.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,256x16 256x32 256x48,$(SRAM_DIR)/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
scan_chains = $(if $(filter bdm_bank,$(1)),11,2)

# Scan shift through every chain of the final netlist: LEVEL
# The bench is told how many scan flops the netlist holds, with each partition instance of the
# top counted by the partition's own netlist, and checks that the chains hold exactly that many.
define scan_shift
	mkdir -p $(call gate_dir,$(1))/scan
	for netlist in $(call gate_netlists,$(1)); do \
	  if [ ! -s $$netlist ]; then echo "scan $(1): FAIL $$netlist is missing"; exit 1; fi; \
	done
	{ echo -nospecify; \
	  echo +define+FUNCTIONAL; \
	  echo +define+SCAN_TOP=$(1); \
	  echo +define+SCAN_CHAINS=$(call scan_chains,$(1)); \
	  for model in $(gate_models); do echo "-v $$model"; done; \
	  for netlist in $(call gate_netlists,$(1)) tb/scan_shift_tb.sv; do echo $$netlist; done; \
	} > $(call gate_dir,$(1))/scan/scan.f
	flops=$$(grep -cE '^ +sg13g2_[a-z]*df[a-z0-9_]* ' $(call gate_netlist,$(1))); \
	if [ "$(1)" = bdm_bank ]; then \
	  partitions=$$(grep -cE '^ +bdm_channel ' $(call gate_netlist,$(1))); \
	  partition_flops=$$(grep -cE '^ +sg13g2_[a-z]*df[a-z0-9_]* ' $(call gate_netlist,bdm_channel)); \
	  flops=$$((flops + partitions * partition_flops)); \
	fi; \
	echo "scan $(1): $$flops scan flops"; \
	$(SIM_TOOL) sim -f $(call gate_dir,$(1))/scan/scan.f --top scan_shift_tb --seed 1 +flops=$$flops \
	  > $(call gate_dir,$(1))/scan/scan.log 2>&1 || { grep -v -i warning $(call gate_dir,$(1))/scan/scan.log | tail -20; exit 1; }
	grep -E '^(scan|SCAN)' $(call gate_dir,$(1))/scan/scan.log
	grep -q '^SCAN PASS' $(call gate_dir,$(1))/scan/scan.log
endef

# Memory BIST run of the testbench on the final netlist: LEVEL, RUN NAME, MORE PLUSARGS
# Each module of the netlists replaces its RTL file. For the partition, the rest of the bank
# stays RTL. The SRAM probe is bound into every SRAM model, counts March C- and holds a read
# data bit where the plusargs name one.
define bist_netlist
	mkdir -p $(call gate_dir,$(1))/bist
	for netlist in $(call gate_netlists,$(1)); do \
	  if [ ! -s $$netlist ]; then echo "bist $(1): FAIL $$netlist is missing"; exit 1; fi; \
	done
	python3 tools/bench_runs.py designs/bdm_bank.json $(call gate_dir,$(1))/bist
	sed -n -e 's|^module \([A-Za-z0-9_]*\).*|rtl/\1.sv|p' $(call gate_netlists,$(1)) > $(call gate_dir,$(1))/bist/replaced.txt
	grep -v -x -F -f $(call gate_dir,$(1))/bist/replaced.txt $(call gate_dir,$(1))/bist/files.f | grep -v '^tb/' > $(call gate_dir,$(1))/bist/bist.f
	for line in +define+FUNCTIONAL $(call gate_netlists,$(1)); do echo $$line; done >> $(call gate_dir,$(1))/bist/bist.f
	grep '^tb/' $(call gate_dir,$(1))/bist/files.f >> $(call gate_dir,$(1))/bist/bist.f
	echo tb/sram_probe.sv >> $(call gate_dir,$(1))/bist/bist.f
	plusargs=$$(awk '$$1 ~ /^test-bist/ { $$1 = ""; print }' $(call gate_dir,$(1))/bist/runs.txt); \
	if [ -z "$$plusargs" ]; then echo "bist $(1): FAIL the bench has no bist run"; exit 1; fi; \
	plusargs="$$plusargs $(3)"; \
	echo "bist $(1): run$$plusargs on the final netlist"; \
	$(SIM_TOOL) sim -f $(call gate_dir,$(1))/bist/bist.f --top $$(cat $(call gate_dir,$(1))/bist/top) --seed 1 --threads $(THREADS) $$plusargs \
	  > $(call gate_dir,$(1))/bist/$(or $(2),bist).log 2>&1 || { grep -v -i warning $(call gate_dir,$(1))/bist/$(or $(2),bist).log | tail -20; exit 1; }
	grep -E '(BIST|stuck|held|released)' $(call gate_dir,$(1))/bist/$(or $(2),bist).log | grep -v -i warning
	grep -v -i warning $(call gate_dir,$(1))/bist/$(or $(2),bist).log | tail -3
	grep -q '^BENCH PASS' $(call gate_dir,$(1))/bist/$(or $(2),bist).log
endef

# Flat timing of the bank with its four channels
# Each level's netlist is written from its final database. Its SPEF is the sign-off run's
# extraction at the corner where that is newer than the level's final DEF, and otherwise the
# flow's own, which has one set of wire values for both corners. The fast SRAM view is the kit's
# fast_1p32V_m55C, which stands for the fast corner.
flat_dir := build/bdm_bank/flat
# FINAL_DIR_LEVEL, SIGNOFF_DIR_LEVEL and VIEWS_DIR_LEVEL take another layout of a level, its sign-off
# run and its views.
level_final = $(or $(FINAL_DIR_$(1)),build/$(1)/final)
level_signoff = $(or $(SIGNOFF_DIR_$(1)),build/signoff/$(1))
level_views = $(or $(VIEWS_DIR_$(1)),build/$(1)/views)
flat_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
flat_sram_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C)
flat_libs = $(STDCELL_DIR)/lib/sg13g2_stdcell_$(call flat_corner,$(1)).lib \
	$(foreach sram,$(call srams,bdm_channel) $(call srams,bdm_bank),$(SRAM_DIR)/lib/$(sram)_$(call flat_sram_corner,$(1)).lib)
signoff_spef = $(call level_signoff,$(1))/parasitics/$(call flat_corner,$(2)).spef
flat_spef = $(if $(shell [ $(call signoff_spef,$(1),$(2)) -nt $(call level_final,$(1))/$(1).def ] && echo newer),$(call signoff_spef,$(1),$(2)),$(call level_final,$(1))/6_final.spef)
flat_run = FLAT_MODE=$(2) FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(1))" \
	FLAT_TOP_SPEF=$(call flat_spef,bdm_bank,$(1)) FLAT_PARTITION_SPEF=$(call flat_spef,bdm_channel,$(1)) \
	FLAT_REPORTS=$(flat_dir)/$(2)_$(1) $(PNR_TOOL) -threads $(THREADS) -exit scripts/flat_timing.tcl 2>&1 \
	| tee $(flat_dir)/$(2)_$(1).log | grep '^flat' || status=1; \
	if grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(flat_dir)/$(2)_$(1).log; then \
	  echo "flat bdm_bank $(2) $(1): FAIL constraints above match nothing"; status=1; fi;

# Final netlist from the final database: LEVEL
define flat_netlist
	mkdir -p $(flat_dir)
	echo "read_db $(call level_final,$(1))/6_final.odb" > $(flat_dir)/$(1)_netlist.tcl
	echo "write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $(flat_dir)/$(1).v" >> $(flat_dir)/$(1)_netlist.tcl
	$(PNR_TOOL) -threads $(THREADS) -exit $(flat_dir)/$(1)_netlist.tcl 2>&1 | tee $(flat_dir)/$(1)_netlist.log
endef

# Flat timing at both corners in both modes
# Every run goes ahead after a failing one, and the recipe fails at the end if any failed.
define flat_timing
	export FLAT_TOP=bdm_bank FLAT_SDC=constraints/bdm_bank.sdc FLAT_TOP_NETLIST=$(flat_dir)/bdm_bank.v \
	  FLAT_PARTITION=bdm_channel FLAT_PARTITION_NETLIST=$(flat_dir)/bdm_channel.v \
	  FLAT_INSTANCES="u_ch0 u_ch1 u_ch2 u_ch3" FLAT_UNANNOTATED_LIMIT=0; \
	status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call flat_run,$(corner),$(mode)))) \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
	echo "flat timing: PASS"
endef

# Flat supply analysis of the bank with its partitions' cells and grids
# The cells take the powers of the sign-off runs' workload, the top's from its own run and each
# partition's from the partition's run. Fill cells draw no current and are left out.
flat_ir_dir := build/bdm_bank/flat_ir
define flat_ir
	mkdir -p $(flat_ir_dir)
	python3 scripts/flat_supply_def.py $(call level_final,bdm_bank)/bdm_bank.def $(call level_final,bdm_channel)/bdm_channel.def \
	  bdm_channel $(flat_ir_dir)/bdm_bank_flat.def
	FLAT_IR_DEF=$(flat_ir_dir)/bdm_bank_flat.def \
	  FLAT_IR_LEFS="$(TECH_LEF) $(CELL_LEF) $(call sram_lefs,bdm_channel) $(call sram_lefs,bdm_bank)" \
	  FLAT_IR_TOP_POWER=$(call level_signoff,bdm_bank)/power/instances.tsv \
	  FLAT_IR_PARTITION_POWER=$(call level_signoff,bdm_channel)/power/instances.tsv \
	  FLAT_IR_PARTITIONS="u_ch0 u_ch1 u_ch2 u_ch3" FLAT_IR_SKIP_CELLS='sg13g2_fill_.*' \
	  FLAT_IR_VOLTS=1.2 FLAT_IR_LIMIT_PCT=1.6 FLAT_IR_OUT=$(flat_ir_dir) \
	  $(PNR_TOOL) -threads $(THREADS) -exit scripts/flat_ir.tcl > $(flat_ir_dir)/flat_ir.log 2>&1; \
	  grep '^flat ir' $(flat_ir_dir)/flat_ir.log; grep -q '^flat ir: PASS' $(flat_ir_dir)/flat_ir.log
endef

# Hand-off netlists and each mode's constraints from the final database: LEVEL, FOLDER
# The top's session reads the routed channel's slow view, so that its partitions are timed.
handoff_libs = $(call slow_libs,$(1)) $(if $(filter bdm_bank,$(1)),build/bdm_channel/views/bdm_channel_slow.lib,)
define handoff_write
	for mode in func shift; do \
	  log=$(HANDOFF_DIR)/logs/$(1)_$$mode.log; \
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_OUT=$(2) HANDOFF_ODB=$(call level_final,$(1))/6_final.odb \
	    HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_SPEF=$(2)/$(1)_slow_1p08V_125C.spef \
	    HANDOFF_SDC=constraints/$(1).sdc \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/handoff_write.tcl > $$log 2>&1 || true; \
	  grep '^handoff' $$log || tail -20 $$log; \
	  if grep -q '^handoff.*FAIL' $$log || [ ! -s $(2)/$(1)_$$mode.sdc ]; then exit 1; fi; \
	done
endef

# Partition pin paths of the top on the partition's timing view, then flat: CORNER, SIDE
# Both sessions read the hand-off netlists and parasitics; the first writes the table of pins
# that the second times flat.
port_paths_common = PORT_CORNER=$(1) PORT_SIDE=$(2) PORT_INSTANCES="u_ch0 u_ch1 u_ch2 u_ch3" \
	PORT_SDC=constraints/bdm_bank.sdc PORT_COUNT=$(HANDOFF_PORT_COUNT) \
	PORT_TABLE=$(HANDOFF_DIR)/ports/view_$(1)_$(2).tsv PORT_REPORT=$(HANDOFF_DIR)/ports/compare_$(1)_$(2).txt
define port_paths
	$(port_paths_common) PORT_STEP=hier \
	  PORT_LIBS="$(call handoff_kit_libs,$(call srams,bdm_bank),$(1)) $(HANDOFF_DIR)/bdm_channel/bdm_channel_$(1).lib" \
	  PORT_NETLISTS="$(HANDOFF_DIR)/bdm_bank/bdm_bank.v" \
	  PORT_SPEFS="{{} $(HANDOFF_DIR)/bdm_bank/bdm_bank_$(1).spef}" \
	  $(PNR_TOOL) -threads $(THREADS) -exit scripts/port_paths.tcl 2>&1 | tee $(HANDOFF_DIR)/ports/view_$(1)_$(2).log | grep '^port paths'
	grep -q 'partition pins timed' $(HANDOFF_DIR)/ports/view_$(1)_$(2).log
	$(port_paths_common) PORT_STEP=flat \
	  PORT_LIBS="$(call handoff_kit_libs,$(call srams,bdm_bank) $(call srams,bdm_channel),$(1))" \
	  PORT_NETLISTS="$(HANDOFF_DIR)/bdm_bank/bdm_bank.v $(HANDOFF_DIR)/bdm_channel/bdm_channel.v" \
	  PORT_SPEFS="{{} $(HANDOFF_DIR)/bdm_bank/bdm_bank_$(1).spef} $(foreach instance,u_ch0 u_ch1 u_ch2 u_ch3,{$(instance) $(HANDOFF_DIR)/bdm_channel/bdm_channel_$(1).spef})" \
	  $(PNR_TOOL) -threads $(THREADS) -exit scripts/port_paths.tcl 2>&1 | tee $(HANDOFF_DIR)/ports/flat_$(1)_$(2).log | grep '^port paths'
	grep -q 'pins compared' $(HANDOFF_DIR)/ports/flat_$(1)_$(2).log
endef

# Workload run of the testbench with a waveform of the whole design: FOLDER
# The simulator writes every variable and, with +vcd_arrays, every element of an unpacked array,
# so that register groups held in arrays are counted too. The run's line goes to workload.run.
define trace_workload
	mkdir -p $(1)
	python3 tools/bench_runs.py designs/bdm_bank.json $(1)
	awk '$$1 ~ /workload/ { print; exit }' $(1)/runs.txt > $(1)/workload.run
	if [ ! -s $(1)/workload.run ]; then echo "trace: FAIL the bench has no workload run"; exit 1; fi
	read -r name plusargs < $(1)/workload.run; \
	echo "trace: run $$name with a waveform"; \
	$(SIM_TOOL) sim -f $(1)/files.f --top $$(cat $(1)/top) --seed 1 --threads $(THREADS) -vcd $(1)/workload.vcd +vcd_arrays \
	  $$plusargs > $(1)/workload.log 2>&1 || { grep -v -i warning $(1)/workload.log | tail -20; exit 1; }
	grep -v -i warning $(1)/workload.log | tail -2
	grep -q '^BENCH PASS' $(1)/workload.log
endef

# Own benches of the top
# A bench file runs in place of the main bench, on the RTL or on the final netlists, and the
# target fails unless its log ends in BENCH PASS.
# Run one bench on the RTL: NAME, TOP, RTL FOLDER
define own_bench
	mkdir -p $(OWN_BENCH)/$(1)
	python3 tools/bench_runs.py designs/bdm_bank.json $(OWN_BENCH)/$(1) > /dev/null
	grep -v '^tb/' $(OWN_BENCH)/$(1)/files.f | sed 's|^rtl/|$(3)/|' > $(OWN_BENCH)/$(1)/bench.f
	echo tb/$(2).sv >> $(OWN_BENCH)/$(1)/bench.f
	echo "$(1): $(2) on $(3)"
	$(SIM_TOOL) sim -f $(OWN_BENCH)/$(1)/bench.f --top $(2) --seed 1 > $(OWN_BENCH)/$(1)/bench.log 2>&1 || true
	grep -E '^ERROR' $(OWN_BENCH)/$(1)/bench.log | head -n 10 || true
	tail -n 4 $(OWN_BENCH)/$(1)/bench.log
	if [ "$$(tail -n 1 $(OWN_BENCH)/$(1)/bench.log)" != "BENCH PASS" ]; then \
	  echo "$(1): FAIL, see $(OWN_BENCH)/$(1)/bench.log"; exit 1; fi
	echo "$(1): PASS"
endef

# Run one bench on the final netlists of both levels: NAME, TOP
define own_bench_netlist
	mkdir -p $(call gate_dir,bdm_bank)/$(1)
	for netlist in $(call gate_netlists,bdm_bank); do \
	  if [ ! -s $$netlist ]; then echo "$(1): FAIL $$netlist is missing"; exit 1; fi; \
	done
	{ echo -nospecify; \
	  echo +define+FUNCTIONAL; \
	  for model in $(gate_models); do echo "-v $$model"; done; \
	  for file in $(call gate_netlists,bdm_bank) tb/$(2).sv; do echo $$file; done; \
	} > $(call gate_dir,bdm_bank)/$(1)/bench.f
	echo "$(1): $(2) on $(call gate_netlist,bdm_bank)"
	$(SIM_TOOL) sim -f $(call gate_dir,bdm_bank)/$(1)/bench.f --top $(2) --seed 1 --threads $(THREADS) \
	  > $(call gate_dir,bdm_bank)/$(1)/bench.log 2>&1 || true
	grep -E '^ERROR' $(call gate_dir,bdm_bank)/$(1)/bench.log | head -n 10 || true
	grep -v -i warning $(call gate_dir,bdm_bank)/$(1)/bench.log | tail -n 4
	if [ "$$(tail -n 1 $(call gate_dir,bdm_bank)/$(1)/bench.log)" != "BENCH PASS" ]; then \
	  echo "$(1): FAIL, see $(call gate_dir,bdm_bank)/$(1)/bench.log"; exit 1; fi
	echo "$(1): PASS"
endef
