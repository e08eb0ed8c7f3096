# Lautoka-BDM build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVELS := bdm_channel bdm_bank
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
THREADS := 4
SIGNOFF := signoff
# SIGNOFF_FLAGS=--record makes a whole run write its figures to runs/signoff.csv
SIGNOFF_FLAGS :=
CI_CHECKS := lock,design,bench,coverage,mutants

include tools/tools.mk

# Inputs held at 0 to compare a netlist in mission mode: the top's reset bypass select
mission_ports = $(if $(filter bdm_bank,$(1)),test_mode,)

.PHONY: all synth place equivalence early test ci signoff clean

all: synth

# Targets of one level
define level_rules
.PHONY: synth-$(1) place-$(1) final-$(1) equivalence-$(1) equivalence-synth-$(1) early-$(1) bench-$(1) sim-$(1) signoff-$(1)

synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: designs/$(1).json $$(call rtl_files,$(1)) constraints/$(1).sdc tools/synth.tcl
	$$(call synthesize,$(1))

place-$(1): build/$(1)/place/$(1).def

build/$(1)/place/$(1).def: build/$(1)/synth/$(1).v constraints/$(1).sdc $$(wildcard flow/$(1)/*.mk flow/scripts/*.tcl)
	$$(call global_place,$(1))
	$$(call export_placed,$(1))

equivalence-synth-$(1): build/$(1)/synth/$(1).v
	$$(call equivalence,$(1),build/$(1)/synth/$(1).v,build/$(1)/equivalence/synth,$$(call mission_ports,$(1)))

equivalence-$(1): build/$(1)/place/$(1).def
	$$(call equivalence,$(1),build/$(1)/place/$(1).v,build/$(1)/equivalence/place,scan_en $$(call mission_ports,$(1)))

final-$(1): build/$(1)/final/$(1).def

build/$(1)/final/$(1).def: build/$(1)/synth/$(1).v constraints/$(1).sdc $$(wildcard flow/$(1)/*.mk flow/scripts/*.tcl)
	$$(call finish,$(1))

bench-$(1):
	mkdir -p build
	$$(SIGNOFF) run signoff/$(1).toml --only $$(CI_CHECKS)

sim-$(1):
	$$(call simulate,$(1))

signoff-$(1): final-$(1)
	$$(SIGNOFF) run signoff/$(1).toml $$(SIGNOFF_FLAGS)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Early sign-off: the placed partition and the synthesized top
early-bdm_channel: build/bdm_channel/place/bdm_channel.def
	$(SIGNOFF) run signoff/bdm_channel.toml --early build/bdm_channel/place/bdm_channel.def

early-bdm_bank: build/bdm_bank/synth/bdm_bank.v
	$(SIGNOFF) run signoff/bdm_bank.toml --early build/bdm_bank/synth/bdm_bank.v

# Floorplan and scan targets of the placed levels
.PHONY: floorplan-check-bdm_channel floorplan-check-bdm_bank
floorplan-check-bdm_channel: build/bdm_channel/place/bdm_channel.def
	@if [ ! -f scripts/check_floorplan.py ]; then echo "floorplan check: FAIL scripts/check_floorplan.py is missing"; exit 1; fi
	python3 scripts/check_floorplan.py bdm_channel build/bdm_channel/place/bdm_channel.def flow/bdm_channel/config.mk

floorplan-check-bdm_bank: build/bdm_bank/place/bdm_bank.def
	@if [ ! -f scripts/check_floorplan.py ]; then echo "floorplan check: FAIL scripts/check_floorplan.py is missing"; exit 1; fi
	python3 scripts/check_floorplan.py bdm_bank build/bdm_bank/place/bdm_bank.def flow/bdm_bank/config.mk

# Layout pictures in doc/images, drawn offscreen from the final DEFs
.PHONY: pictures
pictures: doc/images/bdm_channel_routed.png doc/images/bdm_bank_routed.png

picture_lefs = $(TECH_LEF) $(CELL_LEF) $(call sram_lefs,$(1)) \
	$(if $(filter bdm_bank,$(1)),build/bdm_channel/views/bdm_channel.lef,)

# Draw LEVEL's final DEF about 1,000 pixels wide, in 16 colours: LEVEL, PNG, UM_PER_PIXEL
define draw_layout
	PICTURE_LEFS="$(call picture_lefs,$(1))" PICTURE_DEF=build/$(1)/final/$(1).def PICTURE_PNG=$(2) \
	  PICTURE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/layout_picture.tcl
	convert $(2) -colors 16 $(2)
endef

doc/images/bdm_channel_routed.png: build/bdm_channel/final/bdm_channel.def
	$(call draw_layout,bdm_channel,$@,2.64)

doc/images/bdm_bank_routed.png: build/bdm_bank/final/bdm_bank.def build/bdm_channel/views/work/6_final.odb
	$(call draw_layout,bdm_bank,$@,3.52)

# Floorplan and scan targets of the routed levels: utilization without fill, channels, keep-out wires
.PHONY: floorplan-final-bdm_channel floorplan-final-bdm_bank
floorplan-final-bdm_channel: build/bdm_channel/final/bdm_channel.def
	python3 scripts/check_floorplan.py --routed bdm_channel $< flow/bdm_channel/config.mk

floorplan-final-bdm_bank: build/bdm_bank/final/bdm_bank.def
	python3 scripts/check_floorplan.py --routed bdm_bank $< flow/bdm_bank/config.mk

# Spare clusters of the routed levels: each cluster's cells and ties, the largest distance from a
# cell to its nearest cluster, the top's clusters beside their units, and the unread input buffers
.PHONY: spares-bdm_channel spares-bdm_bank
spares-bdm_channel: build/bdm_channel/final/bdm_channel.def
	python3 scripts/check_spares.py bdm_channel $< flow/bdm_channel/config.mk

spares-bdm_bank: build/bdm_bank/final/bdm_bank.def
	python3 scripts/check_spares.py bdm_bank $< flow/bdm_bank/config.mk

# Double width and spacing on the first clock nets of the routed levels
# The partition's first tree net is named by the tree builder, the top's trunk nets by
# flow/scripts/clock_trunk.tcl.
.PHONY: clock-rule-bdm_channel clock-rule-bdm_bank
clock-rule-bdm_channel: build/bdm_channel/final/bdm_channel.def
	python3 scripts/check_clock_ndr.py $< $(TECH_LEF) clk_core clknet_0_clk_core

clock-rule-bdm_bank: build/bdm_bank/final/bdm_bank.def
	python3 scripts/check_clock_ndr.py $< $(TECH_LEF) clk_core clock_trunk_input_net clock_trunk_root_net clock_trunk_south_net clock_trunk_north_net

# Clock latency of the routed partition's registers by clock branch, at slow
# An analysis, not a check: it prints each clock gate's registers and the free ones.
.PHONY: clock-branches-bdm_channel
clock-branches-bdm_channel: build/bdm_channel/final/bdm_channel.def
	BRANCH_DB=build/bdm_channel/final/6_final.odb BRANCH_SPEF=build/bdm_channel/final/6_final.spef \
	  BRANCH_SDC=constraints/bdm_channel.sdc BRANCH_CLOCK=clk_core BRANCH_LIBS="$(call slow_libs,bdm_channel)" \
	  $(PNR_TOOL) -threads $(THREADS) -exit scripts/clock_branches.tcl > build/bdm_channel/clock_branches.log 2>&1 \
	  || { grep '^clock branches' build/bdm_channel/clock_branches.log; exit 1; }
	grep -E '^clock branches: (gated|free|all)' build/bdm_channel/clock_branches.log

# Worst setup path through one of the top's pins at each stage of its layout, at slow
# An analysis, not a check: the layout's repairs size cells on the wire estimates of their stage,
# and this shows how one path's slack moves from the clock tree to the routed layout, on the
# layout's own extraction. STAGE_PIN names the pin.
STAGE_PIN := u_ch1/desc_data[7]
stage_paths := 4_cts:placement 5_1_grt:global_routing 6_final:$(call flow_results,bdm_bank)/6_final.spef
.PHONY: stage-path-bdm_bank
stage-path-bdm_bank: build/bdm_bank/final/bdm_bank.def
	for stage in $(stage_paths); do \
	  $(call flow_make,bdm_bank) RUN_SCRIPT=$(CURDIR)/scripts/stage_path.tcl \
	    RUN_LOG_NAME_STEM=stage_path_$${stage%%:*} STAGE_DB=$${stage%%:*} \
	    STAGE_PARASITICS=$${stage#*:} STAGE_PIN='$(STAGE_PIN)' run > /dev/null 2>&1 \
	    || { echo "stage path: FAIL the run at $${stage%%:*} stopped"; exit 1; }; \
	  grep '^stage path:' build/bdm_bank/flow/logs/stage_path_$${stage%%:*}.log \
	    || { echo "stage path: FAIL no result at $${stage%%:*}"; exit 1; }; \
	  if grep -q '^stage path: FAIL' build/bdm_bank/flow/logs/stage_path_$${stage%%:*}.log; then exit 1; fi; \
	done

# The top's LEF view against another release's: REFERENCE_LEF names that release's view
# Size, pins and obstructions must be equal; antenna figures are left out.
.PHONY: lef-compare-bdm_bank
lef-compare-bdm_bank:
	@if [ -z "$(REFERENCE_LEF)" ]; then echo "lef compare: FAIL REFERENCE_LEF is not set"; exit 1; fi
	python3 scripts/compare_lef.py bdm_bank $(REFERENCE_LEF) $(call level_views,bdm_bank)/bdm_bank.lef

# Unknown control outputs after reset, in the four-state simulator
.PHONY: xcheck-bdm_bank
xcheck-bdm_bank:
	$(call xcheck,bdm_bank)

# Scan shift and memory BIST on the final netlists
.PHONY: scan-bdm_channel scan-bdm_bank bist-netlist-bdm_channel bist-netlist-bdm_bank
scan-bdm_channel: build/bdm_channel/final/bdm_channel.def
	$(call scan_shift,bdm_channel)

scan-bdm_bank: build/bdm_bank/final/bdm_bank.def
	$(call scan_shift,bdm_bank)

bist-netlist-bdm_channel: build/bdm_channel/final/bdm_channel.def
	$(call bist_netlist,bdm_channel)

bist-netlist-bdm_bank: build/bdm_bank/final/bdm_bank.def
	$(call bist_netlist,bdm_bank)

bist-stuck-%:
	$(call bist_netlist,$*,stuck,+stuck_sram=u_ch1.u_sample0 +stuck_bit=5 +stuck_value=1)

# Supply electromigration and the IR-drop split, from the sign-off runs' IR results
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
sram_lefs = $(foreach sram,$(call srams,$(1)),$(SRAM_DIR)/lef/$(sram).lef)

.PHONY: em-bdm_channel em-bdm_bank ir-split own-checks
em-bdm_channel:
	python3 scripts/check_em.py bdm_channel build/signoff/bdm_channel/ir build/bdm_channel/final/bdm_channel.def \
	  $(TECH_LEF) $(CELL_LEF) $(call sram_lefs,bdm_channel) --pin-layer TopMetal1

em-bdm_bank:
	python3 scripts/check_em.py bdm_bank build/signoff/bdm_bank/ir build/bdm_bank/final/bdm_bank.def \
	  $(TECH_LEF) $(CELL_LEF) $(call sram_lefs,bdm_bank) build/bdm_channel/views/bdm_channel.lef --pin-layer TopMetal2

ir-split:
	python3 scripts/check_ir_split.py build/signoff/bdm_channel/report.json build/signoff/bdm_bank/report.json

# Checks that the sign-off command does not make
own-checks: floorplan-final-bdm_channel floorplan-final-bdm_bank spares-bdm_channel spares-bdm_bank em-bdm_channel em-bdm_bank ir-split scan-bdm_channel scan-bdm_bank bist-netlist-bdm_channel bist-netlist-bdm_bank flat-timing flat-ir-em xcheck-bdm_bank

# Flat supply drop and EM of the bank with its partitions' grids, fed only at the ten taps
.PHONY: flat-ir-em
flat-ir-em: build/bdm_channel/final/bdm_channel.def build/bdm_bank/final/bdm_bank.def
	$(call flat_ir)
	python3 scripts/check_em.py bdm_bank-flat $(flat_ir_dir) $(flat_ir_dir)/bdm_bank_flat.def \
	  $(TECH_LEF) $(CELL_LEF) $(call sram_lefs,bdm_channel) $(call sram_lefs,bdm_bank) --pin-layer TopMetal2

# Flat timing of the bank with its routed channels
.PHONY: flat-timing
flat-timing: build/bdm_channel/final/bdm_channel.def build/bdm_bank/final/bdm_bank.def
	$(call flat_netlist,bdm_channel)
	$(call flat_netlist,bdm_bank)
	$(call flat_timing)

# Stages over all levels
synth: $(LEVELS:%=synth-%)
place: place-bdm_channel
equivalence: equivalence-bdm_channel
early: early-bdm_channel early-bdm_bank

# Checks of every landing
test: xcheck-bdm_bank bench-bdm_channel bench-bdm_bank place-bdm_channel equivalence-bdm_channel early-bdm_channel early-bdm_bank floorplan-check-bdm_channel
ci: test

# Partition views for the top
# Both kinds of views are written to build/bdm_channel/views, and the database copied into its
# work folder tells which kind is there: 6_final.odb from the routed partition, 3_place.odb from
# the placed one. The top is placed on the placed partition and routed on the routed one.
.PHONY: views-bdm_channel views-placed-bdm_channel
views-bdm_channel: build/bdm_channel/views/work/6_final.odb

build/bdm_channel/views/work/6_final.odb: build/bdm_channel/final/bdm_channel.def
	$(call write_views,bdm_channel,build/bdm_channel/final,6_final)
	$(call partition_latency)

# The top's synthesis reads the routed channel's timing view
build/bdm_bank/synth/bdm_bank.v: build/bdm_channel/views/work/6_final.odb

# The top's own LEF and Liberty, handed to the chip's integration with its GDS and netlist
.PHONY: views-bdm_bank
views-bdm_bank: $(call level_views,bdm_bank)/work/6_final.odb

$(call level_views,bdm_bank)/work/6_final.odb: $(call level_final,bdm_bank)/bdm_bank.def
	$(call write_views,bdm_bank,$(call level_final,bdm_bank),6_final)

views-placed-bdm_channel: build/bdm_channel/views/work/3_place.odb

build/bdm_channel/views/work/3_place.odb: build/bdm_channel/place/bdm_channel.def
	$(call detail_place,bdm_channel)
	$(call write_views,bdm_channel,$(call flow_results,bdm_channel),3_place)

build/bdm_bank/place/bdm_bank.def: build/bdm_channel/views/work/3_place.odb

# Sign-off of every level, partition first, then the reports and the hand-off views
# The top's run reads the partition's sign-off report, so the partition runs first. Every level
# and every own check goes ahead after a failing one, and the target fails at the end if any
# failed, so that one run lists every miss.
build/bdm_bank/final/bdm_bank.def: build/bdm_channel/views/work/6_final.odb
signoff:
	status=0; \
	for target in signoff-bdm_channel signoff-bdm_bank views-bdm_bank clock-rule-bdm_channel clock-rule-bdm_bank; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || { echo "signoff: own checks failed"; status=1; }; \
	$(MAKE) --no-print-directory -k own-benches || { echo "signoff: own benches failed"; status=1; }; \
	for target in power-reports handoff handoff-check; do \
	  $(MAKE) --no-print-directory -k $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/bdm_channel build/bdm_bank build/own_bench build/signoff build/handoff build/power_reports

# IR and EM reports at peak power
# Each report reads a finished supply run: a level's sign-off run, or the flat run of make
# flat-ir-em. Nothing here starts a run, and a missing or stale input stops the target.
power_report_dir := build/power_reports
power_volts := 1.2
flat_layout := $(flat_ir_dir)/bdm_bank_flat.def
final_layouts := build/bdm_channel/final/bdm_channel.def build/bdm_bank/final/bdm_bank.def

# Run the EM check with its JSON: NAME, IR_DIR, DEF, LEFS, PIN_LAYER
# A run over the limit still gives its JSON, so the report shows the failing layer.
define power_em
	rm -f $(power_report_dir)/$(1).em.json
	python3 scripts/check_em.py $(1) $(2) $(3) $(TECH_LEF) $(CELL_LEF) $(4) --pin-layer $(5) \
	  --json $(power_report_dir)/$(1).em.json > $(power_report_dir)/$(1).em.log \
	  && tail -n 1 $(power_report_dir)/$(1).em.log \
	  || { tail -n 3 $(power_report_dir)/$(1).em.log; [ -s $(power_report_dir)/$(1).em.json ]; }
endef

power_run = --power-run $(1) build/signoff/$(1) signoff/$(1).toml build/$(1)/final/$(1).def

.PHONY: power-reports
power-reports:
	mkdir -p $(power_report_dir)
	$(call power_em,bdm_channel,build/signoff/bdm_channel/ir,build/bdm_channel/final/bdm_channel.def,$(call sram_lefs,bdm_channel),TopMetal1)
	python3 scripts/power_report.py bdm_channel --run "sign-off run of bdm_channel (build/signoff/bdm_channel), fed over its TopMetal1 pins" \
	  --ir-dir build/signoff/bdm_channel/ir --em-json $(power_report_dir)/bdm_channel.em.json \
	  --layout build/bdm_channel/final/bdm_channel.def --tech-lef $(TECH_LEF) $(call power_run,bdm_channel) \
	  --limits signoff/bdm_channel.limits.toml --volts $(power_volts) --out $(power_report_dir)/bdm_channel.txt \
	  --summary runs/power/bdm_channel.txt
	$(call power_em,bdm_bank,build/signoff/bdm_bank/ir,build/bdm_bank/final/bdm_bank.def,$(call sram_lefs,bdm_bank) build/bdm_channel/views/bdm_channel.lef,TopMetal2)
	python3 scripts/power_report.py bdm_bank --run "sign-off run of bdm_bank (build/signoff/bdm_bank), partitions drawn at their pins, fed at the ten taps" \
	  --ir-dir build/signoff/bdm_bank/ir --em-json $(power_report_dir)/bdm_bank.em.json \
	  --layout build/bdm_bank/final/bdm_bank.def --newer-than build/bdm_channel/final/bdm_channel.def \
	  --tech-lef $(TECH_LEF) $(call power_run,bdm_bank) $(call power_run,bdm_channel) \
	  --partition-ir build/signoff/bdm_channel/ir --limits signoff/bdm_bank.limits.toml --taps 10 \
	  --volts $(power_volts) --out $(power_report_dir)/bdm_bank.txt \
	  --summary runs/power/bdm_bank.txt
	$(call power_em,bdm_bank_flat,$(flat_ir_dir),$(flat_layout),$(call sram_lefs,bdm_channel) $(call sram_lefs,bdm_bank),TopMetal2)
	python3 scripts/power_report.py bdm_bank_flat --run "flat run of bdm_bank with the grids of its four partitions ($(flat_ir_dir), make flat-ir-em), fed at the ten taps" \
	  --ir-dir $(flat_ir_dir) --em-json $(power_report_dir)/bdm_bank_flat.em.json \
	  --layout $(flat_layout) --newer-than $(final_layouts) --tech-lef $(TECH_LEF) \
	  $(call power_run,bdm_bank) $(call power_run,bdm_channel) --flat-log $(flat_ir_dir)/flat_ir.log --taps 10 \
	  --volts $(power_volts) --out $(power_report_dir)/bdm_bank_flat.txt \
	  --summary runs/power/bdm_bank_flat.txt
	for net in VDD VSS; do \
	  nominal=$$([ $$net = VDD ] && echo $(power_volts) || echo 0); \
	  python3 scripts/voltage_map.py $(flat_ir_dir)/$$net.voltage.csv $(flat_layout) doc/images/bdm_bank_flat_$${net}_drop.png \
	    --net $$net --nominal $$nominal --supply $(power_volts) --title "$$net drop in the flat run of bdm_bank"; \
	done

# Unit power and register activity in the peak window
# The table reads both levels' sign-off power runs, routed netlists and synthesis register
# records, which POWER_RUNS holds, and a waveform of the workload run that it makes itself.
# A bank run made apart from the others is named by TOP_POWER_RUN.
POWER_RUNS := build
PARTITION_POWER_RUN := $(POWER_RUNS)/signoff/bdm_channel
TOP_POWER_RUN := $(POWER_RUNS)/signoff/bdm_bank
power_table_dir := build/power_table
power_table_level = $(1) $(2) $(POWER_RUNS)/$(1)/final/$(1).v $(POWER_RUNS)/$(1)/synth/reports/registers.tsv
power_table_libs = $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(call srams,bdm_channel) $(call srams,bdm_bank),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
	$(POWER_RUNS)/bdm_channel/views/bdm_channel_typ.lib
power_table_command = make power-table$(if $(filter-out build,$(POWER_RUNS)), POWER_RUNS=$(POWER_RUNS),)$(if \
	$(filter-out $(POWER_RUNS)/signoff/bdm_bank,$(TOP_POWER_RUN)), TOP_POWER_RUN=$(TOP_POWER_RUN),)

.PHONY: power-table
power-table:
	$(call trace_workload,$(power_table_dir))
	python3 scripts/power_table.py \
	  --level $(call power_table_level,bdm_bank,$(TOP_POWER_RUN)) \
	  --level $(call power_table_level,bdm_channel,$(PARTITION_POWER_RUN)) \
	  --config signoff/bdm_bank.toml --config signoff/bdm_channel.toml --designs designs \
	  --liberty $(power_table_libs) --vcd $(power_table_dir)/workload.vcd --sim-log $(power_table_dir)/workload.log \
	  --run "$$(cat $(power_table_dir)/workload.run)" --out $(power_table_dir)/power_table.txt --summary runs/power/power_table.txt \
	  --command "$(power_table_command)"

# Hand-off views for the chip
# Each level's views are collected in build/handoff/LEVEL with a manifest of their own. The GDS
# comes from the final layout, the LEF and Liberty from the level's views, which are written one
# corner a session from constraints without drivers, the netlists and each mode's constraints from
# the final database, and the parasitics from the level's sign-off run. The parasitics are refused
# when that run judged another layout or other views than those in place.
HANDOFF_DIR := build/handoff
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
# The SRAMs' bit-cell kit ships these cells without shapes.
HANDOFF_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_.*
handoff_view_corner = $(firstword $(subst _, ,$(1)))
handoff_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
handoff_kit_libs = $(STDCELL_DIR)/lib/sg13g2_stdcell_$(2).lib \
	$(foreach sram,$(1),$(SRAM_DIR)/lib/$(sram)_$(call handoff_sram_corner,$(2)).lib)
handoff_supply_layer = $(if $(filter bdm_bank,$(1)),TopMetal2,TopMetal1)
handoff_partition_lib = $(if $(filter bdm_bank,$(1)),$(HANDOFF_DIR)/bdm_channel/bdm_channel_$(2).lib,)
handoff_partition_netlist = $(if $(filter bdm_bank,$(1)),$(HANDOFF_DIR)/bdm_channel/bdm_channel_pg.v,)
handoff_all_srams = $(call srams,$(1)) $(if $(filter bdm_bank,$(1)),$(call srams,bdm_channel),)

.PHONY: handoff handoff-check handoff-ports $(LEVELS:%=handoff-%) $(LEVELS:%=handoff-check-%)
handoff: $(LEVELS:%=handoff-%)

build/signoff/%/report.json:
	@echo "handoff: FAIL $@ is missing, run make signoff-$* first"; exit 1

define handoff_rules
handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.txt

$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(call level_final,$(1))/$(1).def $(call level_views,$(1))/work/6_final.odb $(call level_signoff,$(1))/report.json \
    constraints/$(1).sdc scripts/handoff.py scripts/handoff_write.tcl
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	cp $(call level_final,$(1))/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).gds
	$(HANDOFF_PYTHON) scripts/handoff.py lef $(1) $(call level_views,$(1))/$(1).lef flow/$(1)/config.mk $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call level_views,$(1))/$(1)_$(call handoff_view_corner,$(corner)).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib;)
	$(HANDOFF_PYTHON) scripts/handoff.py spef $(1) $(call level_signoff,$(1)) $(call level_final,$(1))/$(1).gds $(HANDOFF_DIR)/$(1)
	@$$(call handoff_write,$(1),$(HANDOFF_DIR)/$(1))
	$(HANDOFF_PYTHON) scripts/handoff.py manifest $(1) $(HANDOFF_DIR)/$(1) $(call level_signoff,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Read-back of every view by a tool other than the one that wrote it
# KLayout reads the LEF and the GDS. The timing tool reads the Liberty, then each netlist with its
# libraries, the parasitics of each corner and the constraints of each mode. The targets read what
# stands in build/handoff and build nothing, so a damaged or missing view fails them. Run them with
# make -k to see every failure.
handoff-check: $(LEVELS:%=handoff-check-%)

# Run one read-back session in the timing tool: LEVEL, STEP, CORNER, MODE, NETLIST, LIBRARIES, MODULES
handoff_check_log = $(HANDOFF_DIR)/check/$(1)_$(2)_$(3)_$(4).log
handoff_sta = CHECK_LEVEL=$(1) CHECK_DIR=$(HANDOFF_DIR)/$(1) CHECK_STEP=$(2) CHECK_CORNER=$(3) CHECK_MODE=$(4) \
	  CHECK_NETLIST=$(5) CHECK_LIBS="$(6)" CHECK_MODULES="$(7)" \
	  CHECK_COUNTS=$(HANDOFF_DIR)/check/$(1)_instances.txt \
	  sta -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_check.tcl > $(call handoff_check_log,$(1),$(2),$(3),$(4)) 2>&1 || true; \
	grep '^handoff-check' $(call handoff_check_log,$(1),$(2),$(3),$(4)) || tail -5 $(call handoff_check_log,$(1),$(2),$(3),$(4)); \
	grep -q '^handoff-check $(1) $(2): PASS' $(call handoff_check_log,$(1),$(2),$(3),$(4));

define handoff_check_rules
.PHONY: handoff-check-layout-$(1) handoff-check-timing-$(1)
handoff-check-$(1): handoff-check-layout-$(1) handoff-check-timing-$(1)

handoff-check-layout-$(1):
	mkdir -p $(HANDOFF_DIR)/check
	$(HANDOFF_PYTHON) scripts/handoff.py check $(1) $(HANDOFF_DIR)/$(1) flow/$(1)/config.mk $(HANDOFF_MAP) \
	  --supply-layer $(call handoff_supply_layer,$(1)) --allow-empty '$(HANDOFF_EMPTY_CELLS)'

handoff-check-timing-$(1):
	mkdir -p $(HANDOFF_DIR)/check
	rm -f $(HANDOFF_DIR)/check/$(1)_*
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sta,$(1),liberty,$(corner),none,,,))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sta,$(1),timing,$(corner),func,$(1).v,$(call handoff_kit_libs,$(call srams,$(1)),$(corner)) $(call handoff_partition_lib,$(1),$(corner)),))
	@$(call handoff_sta,$(1),timing,slow_1p08V_125C,shift,$(1).v,$(call handoff_kit_libs,$(call srams,$(1)),slow_1p08V_125C) $(call handoff_partition_lib,$(1),slow_1p08V_125C),)
	@$(call handoff_sta,$(1),supply,slow_1p08V_125C,none,$(1)_pg.v,$(call handoff_kit_libs,$(call handoff_all_srams,$(1)),slow_1p08V_125C),$(call handoff_partition_netlist,$(1)))
	@echo "handoff-check $(1): PASS timing tool read-back"
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level))))

# The top's partition pin paths on the partition's Liberty against flat timing
# Setup is compared at the slow corner and hold at the fast one, with the hand-off netlists and
# parasitics of both levels, and the same libraries and constraints as make flat-timing.
HANDOFF_PORT_COUNT := 8
handoff-ports:
	mkdir -p $(HANDOFF_DIR)/ports
	$(call port_paths,slow_1p08V_125C,max)
	$(call port_paths,fast_1p32V_m40C,min)

# Supply taps of the top's LEF with their currents in the flat supply run
.PHONY: handoff-taps
handoff-taps:
	$(HANDOFF_PYTHON) scripts/handoff.py taps bdm_bank $(HANDOFF_DIR)/bdm_bank/bdm_bank.lef $(flat_ir_dir) \
	  --layout $(flat_layout) --tech-lef $(TECH_LEF)

# Own benches of the top
# Each bench file runs in place of the main bench, with the bank's file list, and fails unless its
# log ends in BENCH PASS. The BIST bench runs on a copy of rtl/ in which
# tests/cases/bist_planted_fault.patch holds one read data bit of an SRAM, because no port can make
# an SRAM fail.
OWN_BENCH := build/own_bench

.PHONY: narrow-bench reset-race-bench bist-reset-bench narrow-bench-netlist reset-race-bench-netlist own-benches
narrow-bench:
	$(call own_bench,narrow-bench,ahb_narrow_tb,rtl)

reset-race-bench:
	$(call own_bench,reset-race-bench,reset_race_tb,rtl)

bist-reset-bench:
	rm -rf $(OWN_BENCH)/planted
	mkdir -p $(OWN_BENCH)/planted
	cp -r rtl $(OWN_BENCH)/planted/
	patch -d $(OWN_BENCH)/planted -p1 --no-backup-if-mismatch < tests/cases/bist_planted_fault.patch
	$(call own_bench,bist-reset-bench,bist_reset_tb,$(OWN_BENCH)/planted/rtl)

narrow-bench-netlist: build/bdm_bank/final/bdm_bank.def
	$(call own_bench_netlist,narrow-bench-netlist,ahb_narrow_tb)

reset-race-bench-netlist: build/bdm_bank/final/bdm_bank.def
	$(call own_bench_netlist,reset-race-bench-netlist,reset_race_tb)

own-benches: narrow-bench reset-race-bench bist-reset-bench narrow-bench-netlist reset-race-bench-netlist
