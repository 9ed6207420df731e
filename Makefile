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

STAGES := 1_synth 2_floorplan 3_place_macros 4_place_pins 5_tapcell 6_pdn 7_global_place 8_repair 9_detail_place

# the top reads the slice's views
BLOCK_VIEWS := $(if $(filter vbc_top,$(LEVEL)),build/vbc_slice/vbc_slice.lef build/vbc_slice/vbc_slice_slow.lib build/vbc_slice/vbc_slice_fast.lib build/vbc_slice/vbc_slice_typical.lib)

.PHONY: all synth floorplan place_macros place_pins tapcell pdn gpl global_place repair detail_place place views clean_level FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place_macros: $(BUILD)/3_place_macros.odb
place_pins: $(BUILD)/4_place_pins.odb
tapcell: $(BUILD)/5_tapcell.odb
pdn: $(BUILD)/6_pdn.odb
gpl global_place: $(BUILD)/7_global_place.odb
repair: $(BUILD)/8_repair.odb
detail_place place: $(BUILD)/9_detail_place.odb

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

# Views of the placed slice for the top: LEF abstract and Liberty per corner.
views: $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_fast.lib $(BUILD)/$(LEVEL)_typical.lib

$(eval $(call stage_inputs,views,$(BUILD)/9_detail_place.odb $(SETTINGS) $(CONSTRAINT_FILES) flow/views.tcl))

$(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib &: $(BUILD)/views.inputs
	$(call run_stage,views_slow,VIEW_CORNER=slow $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

$(BUILD)/$(LEVEL)_fast.lib: $(BUILD)/views.inputs $(BUILD)/$(LEVEL)_slow.lib
	$(call run_stage,views_fast,VIEW_CORNER=fast $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

$(BUILD)/$(LEVEL)_typical.lib: $(BUILD)/views.inputs $(BUILD)/$(LEVEL)_fast.lib
	$(call run_stage,views_typical,VIEW_CORNER=typical $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

ifneq ($(BLOCK_VIEWS),)
$(BLOCK_VIEWS) &: FORCE
	$(MAKE) LEVEL=vbc_slice views
endif

clean_level:
	rm -rf $(BUILD)

# checks of every landing (CI)
.PHONY: check
check:
	THREADS=$(THREADS) scripts/ci_checks.sh

include mk/signoff.mk
