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

# Sign-off of every level, partition first, then the ECO top, the reports, and the hand-off views
# of release 1.2, which come from the ECO top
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
	$(MAKE) --no-print-directory signoff-eco || { echo "signoff: signoff-eco failed"; status=1; }; \
	$(MAKE) --no-print-directory -k eco-checks || { echo "signoff: ECO checks failed"; status=1; }; \
	for target in power-reports eco-handoff eco-handoff-check; do \
	  $(MAKE) --no-print-directory -k $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/bdm_channel build/bdm_bank build/bdm_bank_eco build/eco build/signoff build/handoff build/power_reports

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

# Release 1.2 ECO: patched sources
# The base's RTL and bench stay as they are. Every patch in eco/ is applied, in name order, to a
# copy of rtl/ and tb/ in build/eco/src, which the ECO's design description and benches name.
ECO_SRC := build/eco/src
eco_patches = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(eco_patches) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(eco_patches); do \
	  echo "eco: apply $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	for patch in $(eco_patches); do echo $$patch; done > $@

# Release 1.2 ECO: narrow-write testbench
# The file list is the bank's, kit models first, with the patched RTL and the new bench in place
# of the base's bench files. The target fails unless the log ends in BENCH PASS.
ECO_BENCH := build/eco/bench

.PHONY: eco-bench
eco-bench: eco-src
	mkdir -p $(ECO_BENCH)
	python3 tools/bench_runs.py designs/bdm_bank_eco.json $(ECO_BENCH) > /dev/null
	grep -v '^tb/' $(ECO_BENCH)/files.f > $(ECO_BENCH)/narrow.f
	echo $(ECO_SRC)/tb/ahb_narrow_tb.sv >> $(ECO_BENCH)/narrow.f
	echo "eco-bench: ahb_narrow_tb on $(ECO_SRC) with $$(wc -l < $(ECO_SRC)/applied.txt) patches"
	$(SIM_TOOL) sim -f $(ECO_BENCH)/narrow.f --top ahb_narrow_tb --seed 1 > $(ECO_BENCH)/narrow.log 2>&1 || true
	grep -E '^([0-9.]+ us: |ERROR [0-9]|BENCH)' $(ECO_BENCH)/narrow.log | tail -n 20 || true
	if [ "$$(tail -n 1 $(ECO_BENCH)/narrow.log)" != "BENCH PASS" ]; then \
	  tail -n 2 $(ECO_BENCH)/narrow.log; echo "eco-bench: FAIL, see $(ECO_BENCH)/narrow.log"; exit 1; fi
	echo "eco-bench: PASS"

# Release 1.2 ECO: layout on the base's spare cells
# The patched RTL is synthesized for the sign-off's equivalence check. The ECO starts from the
# base's routed top: scripts/eco_map.tcl wires the change onto spares and lists the changed nets,
# which are routed on Metal1 to Metal4 in a session where every other net is held as a special
# net. A held net that the router shorts to a changed net is routed again in the next round, if its
# wiring stays below Metal5. The routed nets are spliced into the patched DEF, from which the flow
# writes the database, netlist, parasitics and GDS.
ECO_DIR := build/bdm_bank_eco
ECO_ROUNDS := 3
eco_lefs = $(TECH_LEF) $(CELL_LEF) $(call sram_lefs,bdm_bank) $(CURDIR)/build/bdm_channel/views/bdm_channel.lef
eco_flow = $(call flow_make,bdm_bank) RESULTS_DIR=$(CURDIR)/$(ECO_DIR)/flow/results LOG_DIR=$(CURDIR)/$(ECO_DIR)/flow/logs \
	REPORTS_DIR=$(CURDIR)/$(ECO_DIR)/flow/reports OBJECTS_DIR=$(CURDIR)/$(ECO_DIR)/flow/objects

.PHONY: eco-synth eco-layout
eco-synth: $(ECO_DIR)/synth/bdm_bank.v

$(ECO_DIR)/synth/bdm_bank.v: $(ECO_SRC)/applied.txt constraints/bdm_bank.sdc tools/synth.tcl build/bdm_channel/views/work/6_final.odb
	$(call synthesize_design,bdm_bank,bdm_bank_eco,$(ECO_DIR)/synth)

eco-layout: $(ECO_DIR)/final/bdm_bank.def

$(ECO_DIR)/final/bdm_bank.def: build/bdm_bank/final/bdm_bank.def scripts/eco_map.tcl scripts/eco_route.tcl scripts/eco_nets.py \
    scripts/eco_finish.tcl
	rm -rf $(ECO_DIR)/eco $(ECO_DIR)/flow $(ECO_DIR)/final
	mkdir -p $(ECO_DIR)/eco $(ECO_DIR)/flow/results $(ECO_DIR)/final
	ECO_BASE_ODB=build/bdm_bank/final/6_final.odb ECO_OUT=$(ECO_DIR)/eco \
	  $(PNR_TOOL) -threads $(THREADS) -exit scripts/eco_map.tcl > $(ECO_DIR)/eco/map.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/eco/map.log; exit 1; }
	grep '^eco map' $(ECO_DIR)/eco/map.log
	: > $(ECO_DIR)/eco/released.txt
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "eco route: round $$round"; \
	  python3 scripts/eco_nets.py hold $(ECO_DIR)/eco/patched.def $(ECO_DIR)/eco/changed_nets.txt $(TECH_LEF) \
	    $(ECO_DIR)/eco/held.def --release $(ECO_DIR)/eco/released.txt; \
	  ECO_LEFS="$(eco_lefs)" ECO_HELD_DEF=$(ECO_DIR)/eco/held.def ECO_OUT=$(ECO_DIR)/eco \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/eco_route.tcl > $(ECO_DIR)/eco/route_$$round.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/eco/route_$$round.log; exit 1; }; \
	  grep 'Number of violations' $(ECO_DIR)/eco/route_$$round.log | tail -1; \
	  python3 scripts/eco_nets.py shorts $(ECO_DIR)/eco/route_drc.rpt $(ECO_DIR)/eco/patched.def \
	    $(ECO_DIR)/eco/changed_nets.txt $(ECO_DIR)/eco/released_next.txt --release $(ECO_DIR)/eco/released.txt; \
	  if cmp -s $(ECO_DIR)/eco/released.txt $(ECO_DIR)/eco/released_next.txt; then break; fi; \
	  mv $(ECO_DIR)/eco/released_next.txt $(ECO_DIR)/eco/released.txt; \
	done
	python3 scripts/eco_nets.py splice $(ECO_DIR)/eco/patched.def $(ECO_DIR)/eco/routed.def build/bdm_bank/final/bdm_bank.def \
	  $(ECO_DIR)/eco/changed_nets.txt $(ECO_DIR)/eco/eco.def --release $(ECO_DIR)/eco/released.txt \
	  --report $(ECO_DIR)/eco/route_drc.rpt
	ECO_LEFS="$(eco_lefs)" ECO_DEF=$(ECO_DIR)/eco/eco.def ECO_ODB=$(CURDIR)/$(ECO_DIR)/flow/results/6_1_fill.odb \
	  $(PNR_TOOL) -threads $(THREADS) -exit scripts/eco_finish.tcl > $(ECO_DIR)/eco/finish.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/eco/finish.log; exit 1; }
	cp build/bdm_bank/final/6_final.sdc $(ECO_DIR)/flow/results/6_1_fill.sdc
	cp build/bdm_bank/final/6_final.sdc $(ECO_DIR)/flow/results/6_final.sdc
	$(eco_flow) do-6_report do-gds
	cp $(ECO_DIR)/flow/results/6_final.odb $(ECO_DIR)/flow/results/6_final.sdc $(ECO_DIR)/final/
	if [ -f $(ECO_DIR)/flow/results/6_final.spef ]; then cp $(ECO_DIR)/flow/results/6_final.spef $(ECO_DIR)/final/; fi
	cp $(ECO_DIR)/flow/results/6_final.gds $(ECO_DIR)/final/bdm_bank.gds
	cp $(ECO_DIR)/flow/results/6_final.v $(ECO_DIR)/final/bdm_bank.v
	cp $(ECO_DIR)/flow/results/6_final.def $(ECO_DIR)/final/bdm_bank.def

# Scan shift, memory BIST and the narrow-write bench on the ECO netlist
# Each runs as the top's own target, with the ECO netlist in place of the base's, into the ECO's
# folder. The narrow-write bench runs on the ECO netlist with the routed channel's.
eco_gate = GATE_NETLIST_bdm_bank=$(ECO_DIR)/final/bdm_bank.v GATE_DIR_bdm_bank=$(ECO_DIR)

.PHONY: eco-scan eco-bist eco-bench-netlist
eco-scan: $(ECO_DIR)/final/bdm_bank.def
	$(MAKE) --no-print-directory scan-bdm_bank $(eco_gate)

eco-bist: $(ECO_DIR)/final/bdm_bank.def
	$(MAKE) --no-print-directory bist-netlist-bdm_bank $(eco_gate)

eco-bench-netlist: $(ECO_DIR)/final/bdm_bank.def eco-src
	mkdir -p $(ECO_DIR)/narrow
	{ echo -nospecify; \
	  echo +define+FUNCTIONAL; \
	  for model in $(gate_models); do echo "-v $$model"; done; \
	  for file in $(ECO_DIR)/final/bdm_bank.v build/bdm_channel/final/bdm_channel.v $(ECO_SRC)/tb/ahb_narrow_tb.sv; do echo $$file; done; \
	} > $(ECO_DIR)/narrow/narrow.f
	echo "eco-bench-netlist: ahb_narrow_tb on $(ECO_DIR)/final/bdm_bank.v"
	$(SIM_TOOL) sim -f $(ECO_DIR)/narrow/narrow.f --top ahb_narrow_tb --seed 1 --threads $(THREADS) \
	  > $(ECO_DIR)/narrow/narrow.log 2>&1 || true
	grep -v -i warning $(ECO_DIR)/narrow/narrow.log | tail -n 3
	if [ "$$(tail -n 1 $(ECO_DIR)/narrow/narrow.log)" != "BENCH PASS" ]; then \
	  echo "eco-bench-netlist: FAIL, see $(ECO_DIR)/narrow/narrow.log"; exit 1; fi
	echo "eco-bench-netlist: PASS"

# Sign-off of the ECO top and the checks that the sign-off command does not make on it
# Flat timing and the flat supply run take the ECO layout with the base's partitions, from the
# ECO's sign-off run, into folders of their own.
eco_flat = FINAL_DIR_bdm_bank=$(ECO_DIR)/final SIGNOFF_DIR_bdm_bank=build/signoff/bdm_bank_eco

.PHONY: signoff-eco eco-flat-timing eco-flat-ir-em eco-spares eco-checks
signoff-eco: $(ECO_DIR)/final/bdm_bank.def $(ECO_DIR)/synth/bdm_bank.v
	$(SIGNOFF) run signoff/bdm_bank_eco.toml $(SIGNOFF_FLAGS)

eco-flat-timing: $(ECO_DIR)/final/bdm_bank.def
	$(MAKE) --no-print-directory flat-timing $(eco_flat) flat_dir=$(ECO_DIR)/flat

eco-flat-ir-em: $(ECO_DIR)/final/bdm_bank.def
	$(MAKE) --no-print-directory flat-ir-em $(eco_flat) flat_ir_dir=$(ECO_DIR)/flat_ir

eco-spares: $(ECO_DIR)/final/bdm_bank.def
	python3 scripts/check_spares.py bdm_bank $< flow/bdm_bank/config.mk --eco

eco-checks: eco-bench eco-bench-netlist eco-scan eco-bist eco-spares eco-flat-timing eco-flat-ir-em eco-paths

# Timing of the ECO's new input paths: setup at slow, hold at fast
# An analysis of the ECO's own report: each port's worst path on the sign-off run's parasitics,
# or on the flow's extraction where that run is older than the ECO layout.
eco_ports := ahb_hsize[0] ahb_hsize[1] ahb_hsize[2] ahb_haddr[0] ahb_haddr[1]
eco_spef = $(call flat_spef,bdm_bank,$(1))
.PHONY: eco-paths
eco-paths: FINAL_DIR_bdm_bank = $(ECO_DIR)/final
eco-paths: SIGNOFF_DIR_bdm_bank = build/signoff/bdm_bank_eco
eco-paths: $(ECO_DIR)/final/bdm_bank.def
	$(eco_flow) CORNERS='slow fast' RUN_SCRIPT=$(CURDIR)/scripts/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths \
	  ECO_SLOW_SPEF=$(CURDIR)/$(call eco_spef,slow) ECO_FAST_SPEF=$(CURDIR)/$(call eco_spef,fast) \
	  ECO_PORTS='$(eco_ports)' run > /dev/null 2>&1 || true
	grep '^eco paths:' $(ECO_DIR)/flow/logs/eco_paths.log || { echo "eco paths: FAIL no result"; exit 1; }
	if grep -q '^eco paths: FAIL' $(ECO_DIR)/flow/logs/eco_paths.log; then exit 1; fi

# Hand-off views of release 1.2 from the ECO top
# The top's views, netlists, constraints and parasitics come from the ECO layout and its sign-off
# run, the partition's from the base. The targets are the usual ones with the ECO's folders.
eco_views = FINAL_DIR_bdm_bank=$(ECO_DIR)/final VIEWS_DIR_bdm_bank=$(ECO_DIR)/views SIGNOFF_DIR_bdm_bank=build/signoff/bdm_bank_eco

.PHONY: eco-views eco-handoff eco-handoff-check eco-lef-compare
eco-views: $(ECO_DIR)/final/bdm_bank.def
	$(MAKE) --no-print-directory views-bdm_bank $(eco_views)

eco-handoff: eco-views
	$(MAKE) --no-print-directory handoff $(eco_views)

eco-handoff-check:
	$(MAKE) --no-print-directory -k handoff-check $(eco_views)

eco-lef-compare: eco-views
	$(MAKE) --no-print-directory lef-compare-bdm_bank $(eco_views)
