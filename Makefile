# lautoka-vbc implementation flow: make LEVEL=vbc_slice place, then LEVEL=vbc_top

LEVEL ?= vbc_slice
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad

BUILD ?= build/$(LEVEL)
LIBS := build/lib
PLATFORM := $(FLOW_HOME)/platforms/asap7

export LEVEL THREADS RTL_FILES
export BUILD_DIR := $(BUILD)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# settings as the flow scripts see them
level_setting = $(shell echo 'source flow/common.tcl; puts [$(1)]' | LEVEL=$(LEVEL) tclsh)
RTL := $(if $(RTL_FILES),$(RTL_FILES),$(call level_setting,join $$rtl_files))
CONSTRAINT_FILES := $(wildcard constraints/$(LEVEL)_*.sdc constraints/common_*.sdc)
SETTINGS := flow/common.tcl flow/$(LEVEL).tcl

STAGES := 1_synth 2_floorplan 3_place_macros 4_place_pins 5_tapcell 6_pdn 7_global_place 8_repair 9_detail_place \
	10_cts 11_scan 12_cts_repair 13_global_route 14_detail_route 15_eco 16_eco_vt

# the top reads the slice's views, and its GDS goes into the top's
BLOCK_VIEWS := $(if $(filter vbc_top,$(LEVEL)),build/vbc_slice/vbc_slice.lef build/vbc_slice/vbc_slice_slow.lib build/vbc_slice/vbc_slice_fast.lib build/vbc_slice/vbc_slice_typical.lib)
BLOCK_GDS := $(if $(filter vbc_top,$(LEVEL)),build/vbc_slice/final.gds)

.PHONY: all synth floorplan place_macros place_pins tapcell pdn gpl global_place repair detail_place place \
	cts scan cts_repair global_route detail_route route eco final gds views handoff clean_level FORCE
all: final

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place_macros: $(BUILD)/3_place_macros.odb
place_pins: $(BUILD)/4_place_pins.odb
tapcell: $(BUILD)/5_tapcell.odb
pdn: $(BUILD)/6_pdn.odb
gpl global_place: $(BUILD)/7_global_place.odb
repair: $(BUILD)/8_repair.odb
detail_place place: $(BUILD)/9_detail_place.odb
cts: $(BUILD)/10_cts.odb
scan: $(BUILD)/11_scan.odb
cts_repair: $(BUILD)/12_cts_repair.odb
global_route: $(BUILD)/13_global_route.odb
detail_route route: $(BUILD)/14_detail_route.odb
eco: $(BUILD)/16_eco_vt.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds
gds: $(BUILD)/final.gds

# run-time copies of the kit's Liberty, unpacked
$(LIBS)/.unpacked: $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*) $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM)/lib/NLDM/fakeram7_256x34.lib
	@mkdir -p $(LIBS)
	for file in $^; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then gunzip -c $$file > $(LIBS)/$$name; else cp $$file $(LIBS)/$$name; fi; \
	done
	touch $@

# Each stage keeps a digest of its inputs, rewritten only when their content
# changes, so that a touched but unchanged file redoes nothing.
define stage_inputs
$(BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(BUILD)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_inputs,1_synth,$(RTL) $(SETTINGS) flow/synth.tcl flow/clock_gate.v))
$(eval $(call stage_inputs,2_floorplan,$(BUILD)/1_synth.v $(BLOCK_VIEWS) $(SETTINGS) $(CONSTRAINT_FILES) flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call stage_inputs,3_place_macros,$(BUILD)/2_floorplan.odb $(SETTINGS) flow/place_macros.tcl))
$(eval $(call stage_inputs,4_place_pins,$(BUILD)/3_place_macros.odb $(SETTINGS) flow/place_pins.tcl))
$(eval $(call stage_inputs,5_tapcell,$(BUILD)/4_place_pins.odb $(SETTINGS) flow/tapcell.tcl))
$(eval $(call stage_inputs,6_pdn,$(BUILD)/5_tapcell.odb $(SETTINGS) flow/pdn.tcl))
$(eval $(call stage_inputs,7_global_place,$(BUILD)/6_pdn.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/global_place.tcl))
$(eval $(call stage_inputs,8_repair,$(BUILD)/7_global_place.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/repair.tcl))
$(eval $(call stage_inputs,9_detail_place,$(BUILD)/8_repair.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/detail_place.tcl))
$(eval $(call stage_inputs,10_cts,$(BUILD)/9_detail_place.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/cts.tcl flow/blocks.tcl))
$(eval $(call stage_inputs,11_scan,$(BUILD)/10_cts.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/scan_stitch.tcl))
$(eval $(call stage_inputs,12_cts_repair,$(BUILD)/11_scan.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/cts_repair.tcl))
$(eval $(call stage_inputs,13_global_route,$(BUILD)/12_cts_repair.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/global_route.tcl flow/branch_balance.tcl flow/blocks.tcl))
$(eval $(call stage_inputs,14_detail_route,$(BUILD)/13_global_route.odb $(SETTINGS) flow/detail_route.tcl))
$(eval $(call stage_inputs,15_eco,$(BUILD)/14_detail_route.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/branch_balance.tcl flow/blocks.tcl $(if $(BLOCK_VIEWS),flow/eco_top.tcl)))
$(eval $(call stage_inputs,16_eco_vt,$(BUILD)/15_eco.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/eco_vt.tcl flow/eco_common.tcl))
$(eval $(call stage_inputs,final,$(BUILD)/16_eco_vt.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/final.tcl))

# stage runner: log, elapsed time, and the log's tail on failure
run_stage = start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt

openroad_stage = $(call run_stage,$(1),$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/$(2).tcl)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs $(LIBS)/.unpacked
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(call openroad_stage,2_floorplan,floorplan)

$(BUILD)/3_place_macros.odb: $(BUILD)/3_place_macros.inputs
	$(call openroad_stage,3_place_macros,place_macros)

$(BUILD)/4_place_pins.odb: $(BUILD)/4_place_pins.inputs
	$(call openroad_stage,4_place_pins,place_pins)

$(BUILD)/5_tapcell.odb: $(BUILD)/5_tapcell.inputs
	$(call openroad_stage,5_tapcell,tapcell)

$(BUILD)/6_pdn.odb: $(BUILD)/6_pdn.inputs
	$(call openroad_stage,6_pdn,pdn)

$(BUILD)/7_global_place.odb: $(BUILD)/7_global_place.inputs
	$(call openroad_stage,7_global_place,global_place)

$(BUILD)/8_repair.odb: $(BUILD)/8_repair.inputs
	$(call openroad_stage,8_repair,repair)

$(BUILD)/9_detail_place.odb: $(BUILD)/9_detail_place.inputs
	$(call openroad_stage,9_detail_place,detail_place)

$(BUILD)/10_cts.odb: $(BUILD)/10_cts.inputs
	$(call openroad_stage,10_cts,cts)

$(BUILD)/11_scan.odb $(BUILD)/scan_chains.txt &: $(BUILD)/11_scan.inputs
	$(call openroad_stage,11_scan,scan_stitch)

$(BUILD)/12_cts_repair.odb: $(BUILD)/12_cts_repair.inputs
	$(call openroad_stage,12_cts_repair,cts_repair)

# At a level with hardened blocks a first session measures the clock
# branches on the router's parasitics, and the stage proper adds the delays.
$(BUILD)/13_global_route.odb: $(BUILD)/13_global_route.inputs
	$(if $(BLOCK_VIEWS),$(call run_stage,13_branch_measure,BRANCH_MEASURE=1 $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/global_route.tcl))
	$(call openroad_stage,13_global_route,global_route)

$(BUILD)/14_detail_route.odb: $(BUILD)/14_detail_route.inputs
	$(call openroad_stage,14_detail_route,detail_route)

# The ECO extracts, repairs and legalizes (15_eco_placed.odb), then routes.
$(BUILD)/15_eco.odb: $(BUILD)/15_eco.inputs
	$(call openroad_stage,15_eco_extract,eco_extract)
	$(call openroad_stage,15_eco,eco)
	$(call openroad_stage,15_eco_route,eco_route)

# The last setup misses by threshold swaps alone, on the ECO's routed wires:
# one session chooses them, a second applies them to the untouched database.
$(BUILD)/16_eco_vt.odb: $(BUILD)/16_eco_vt.inputs
	$(call openroad_stage,16_eco_vt_choose,eco_vt)
	$(call run_stage,16_eco_vt,ECO_VT_APPLY=1 $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/eco_vt.tcl)

FINAL_FILES := $(addprefix $(BUILD)/,final.odb final.def final.v final_slow.spef final_fast.spef final_typical.spef)
$(FINAL_FILES) &: $(BUILD)/final.inputs
	$(call openroad_stage,final,final)

# GDS: the routed DEF streamed with the kit's cell layouts (and, at the top,
# the slice's GDS) through a run-time copy of the kit's KLayout technology.
# The platform ships no layout for the fakeram macros, so they stay empty
# cells, as in the stock flow.
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,L R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call stage_inputs,gds,$(BUILD)/final.def $(BLOCK_GDS) $(SETTINGS)))

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	  --lef-files $(call level_setting,join [concat [list $$tech_lef] $$cell_lefs $$macro_lefs])
	$(call run_stage,gds,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)

# Views of the routed level for the level above: LEF abstract and Liberty
# per corner, each corner in a session of its own.
views: $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_fast.lib $(BUILD)/$(LEVEL)_typical.lib

$(eval $(call stage_inputs,views,$(FINAL_FILES) $(SETTINGS) $(CONSTRAINT_FILES) flow/views.tcl))

$(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib &: $(BUILD)/views.inputs
	$(call run_stage,views_slow,VIEW_CORNER=slow $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

$(BUILD)/$(LEVEL)_fast.lib: $(BUILD)/views.inputs $(BUILD)/$(LEVEL)_slow.lib
	$(call run_stage,views_fast,VIEW_CORNER=fast $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

$(BUILD)/$(LEVEL)_typical.lib: $(BUILD)/views.inputs $(BUILD)/$(LEVEL)_fast.lib
	$(call run_stage,views_typical,VIEW_CORNER=typical $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

# The slice is built in its own folder, whatever BUILD this run was given,
# and at its own thread count, with which it repeats byte for byte.
SLICE_THREADS ?= 6
ifneq ($(BLOCK_VIEWS),)
$(BLOCK_VIEWS) $(BLOCK_GDS) &: FORCE
	$(MAKE) LEVEL=vbc_slice BUILD=build/vbc_slice THREADS=$(SLICE_THREADS) views gds
endif

# hand-off of a level: GDS, LEF, Liberty, netlist, SPEF and SDC
HANDOFF := build/handoff/$(LEVEL)
handoff: $(BUILD)/final.gds $(FINAL_FILES) $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL)_fast.lib $(BUILD)/$(LEVEL)_typical.lib
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc
	cp $(BUILD)/final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(LEVEL).v
	cp $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL)_fast.lib $(BUILD)/$(LEVEL)_typical.lib $(HANDOFF)/
	for corner in slow fast typical; do cp $(BUILD)/final_$$corner.spef $(HANDOFF)/$(LEVEL)_$$corner.spef; done
	cp $(CONSTRAINT_FILES) $(HANDOFF)/sdc/
	$(if $(wildcard $(BUILD)/scan_chains.txt),cp $(BUILD)/scan_chains.txt $(HANDOFF)/)

clean_level:
	rm -rf $(BUILD)

# checks of every landing (CI)
.PHONY: check
check:
	THREADS=$(THREADS) scripts/ci_checks.sh

include mk/signoff.mk

# Early views of the placed level, for checks of the level above that cannot
# wait for routing (CI reads them).
PLACED_VIEWS := $(BUILD)/placed_views
$(eval $(call stage_inputs,placed_views,$(BUILD)/9_detail_place.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/views.tcl))

.PHONY: placed_views
placed_views: $(PLACED_VIEWS)/$(LEVEL)_typical.lib

$(PLACED_VIEWS)/$(LEVEL).lef $(PLACED_VIEWS)/$(LEVEL)_slow.lib &: $(BUILD)/placed_views.inputs
	$(call run_stage,placed_views_slow,VIEW_SOURCE=placed VIEW_CORNER=slow $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

$(PLACED_VIEWS)/$(LEVEL)_fast.lib: $(BUILD)/placed_views.inputs $(PLACED_VIEWS)/$(LEVEL)_slow.lib
	$(call run_stage,placed_views_fast,VIEW_SOURCE=placed VIEW_CORNER=fast $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

$(PLACED_VIEWS)/$(LEVEL)_typical.lib: $(BUILD)/placed_views.inputs $(PLACED_VIEWS)/$(LEVEL)_fast.lib
	$(call run_stage,placed_views_typical,VIEW_SOURCE=placed VIEW_CORNER=typical $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)
