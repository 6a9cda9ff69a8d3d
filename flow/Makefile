# Stage rules for both levels, from the repository's root:
#   make -f flow/Makefile BLOCK=nne_tile place

BLOCK ?= nne_tile
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/$(BLOCK)
SETUP ?= flow/$(BLOCK)/setup.tcl
export BLOCK THREADS FLOW_HOME SETUP
export BUILD_DIR := $(BUILD)
# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: synth floorplan scan global_place place cts route eco final views check_placed clean_stages FORCE

setup_value = $(shell echo 'source $(SETUP); puts [$(1)]' | tclsh)
platform_value = $(shell echo 'source flow/common/platform.tcl; puts [$(1)]' | tclsh)
RTL_FILES := $(call setup_value,set rtl_files)
MACRO_VIEWS := $(call setup_value,concat $$macro_lefs [join [lmap view $$macro_libs {dict values $$view}]])
# The stages read only the flow's own mode, so only its constraints rerun them.
SDC_FILES := $(call setup_value,dict get $$sdc_files $$flow_mode)

COMMON := flow/common/platform.tcl $(SETUP)
SESSION := $(COMMON) flow/common/session.tcl $(MACRO_VIEWS)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_scan.odb
global_place: $(BUILD)/3_global.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
ifeq ($(wildcard flow/$(BLOCK)/stages.mk),)
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.gds
endif
views: $(BUILD)/views/$(BLOCK).lef

# Views come from the latest stage that has a database.
VIEW_STAGE = $(notdir $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/4_cts.odb) $(BUILD)/3_place.odb))
export VIEW_STAGE

# A stage reruns when the content of its inputs changes. Each stage's stamp holds their
# hashes and is rewritten only when one of them differs.
define stage
$(BUILD)/stamps/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D) $(BUILD)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3): $(BUILD)/stamps/$(1).inputs
	@echo "$(BLOCK): $(1)"
	@$(4) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,synth,$(RTL_FILES) $(COMMON) $(MACRO_VIEWS) flow/common/synth.tcl,\
  $(BUILD)/1_synth.v,$(YOSYS) -c flow/common/synth.tcl))

$(eval $(call stage,floorplan,$(BUILD)/1_synth.v $(SESSION) flow/common/floorplan.tcl flow/common/pdn.tcl flow/$(BLOCK)/floorplan.tcl,\
  $(BUILD)/2_floorplan.odb,$(OPENROAD) flow/$(BLOCK)/floorplan.tcl))

$(eval $(call stage,scan,$(BUILD)/2_floorplan.odb $(SESSION) flow/common/dft.tcl flow/common/scan.tcl,\
  $(BUILD)/2_scan.odb,$(OPENROAD) flow/common/scan.tcl))

$(eval $(call stage,global_place,$(BUILD)/2_scan.odb $(SESSION) $(SDC_FILES) flow/common/dft.tcl flow/common/global_place.tcl,\
  $(BUILD)/3_global.odb,$(OPENROAD) flow/common/global_place.tcl))

$(eval $(call stage,place,$(BUILD)/3_global.odb $(SESSION) $(SDC_FILES) flow/common/place.tcl,\
  $(BUILD)/3_place.odb,$(OPENROAD) flow/common/place.tcl))

$(eval $(call stage,cts,$(BUILD)/3_place.odb $(SESSION) $(SDC_FILES) flow/common/clock.tcl flow/$(BLOCK)/clock.tcl $(wildcard flow/$(BLOCK)/margins.tcl),\
  $(BUILD)/4_cts.odb,$(OPENROAD) flow/$(BLOCK)/clock.tcl))

# A level with stages of its own after the clock tree defines them in its stages.mk.
ifeq ($(wildcard flow/$(BLOCK)/stages.mk),)
$(eval $(call stage,route,$(BUILD)/4_cts.odb $(SESSION) $(SDC_FILES) flow/common/route.tcl,\
  $(BUILD)/5_route.odb,$(OPENROAD) flow/common/route.tcl))

# The ECO passes the routed database through unchanged when timing is met.
$(eval $(call stage,eco,$(BUILD)/5_route.odb $(SESSION) $(SDC_FILES) flow/common/extract.tcl flow/$(BLOCK)/eco.tcl flow/common/threshold_swap.tcl flow/common/apply_swaps.tcl flow/common/clock.tcl,\
  $(BUILD)/5_eco.odb,{ $(OPENROAD) flow/$(BLOCK)/eco.tcl && $(OPENROAD) flow/common/apply_swaps.tcl; }))

STREAM = klayout -zz -rd design=$(call setup_value,set design) -rd def_file=$(BUILD)/6_final.def \
  -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd out=$(BUILD)/6_final.gds \
  -rd lefs="$(call platform_value,concat $$tech_lef $$cell_lefs) $(call setup_value,set macro_lefs)" \
  -rd gds="$(call platform_value,set cell_gds)" -rd empty="$(call platform_value,set sram_master)" -r flow/common/stream.py
$(eval $(call stage,final,$(BUILD)/5_eco.odb $(SESSION) $(SDC_FILES) flow/common/extract.tcl flow/common/final.tcl flow/common/stream.py,\
  $(BUILD)/6_final.gds,{ $(OPENROAD) flow/common/final.tcl && $(STREAM); }))
$(BUILD)/6_final.odb $(BUILD)/6_final.def: $(BUILD)/6_final.gds ;
endif

$(eval $(call stage,views,$(BUILD)/$(VIEW_STAGE) $(SESSION) $(SDC_FILES) flow/common/extract.tcl flow/common/views.tcl,\
  $(BUILD)/views/$(BLOCK).lef,{ VIEW_CORNER=SS $(OPENROAD) flow/common/views.tcl && VIEW_CORNER=TT $(OPENROAD) flow/common/views.tcl && VIEW_CORNER=FF $(OPENROAD) flow/common/views.tcl; }))

# The tile's views, which the top reads, come from the tile's own flow.
ifneq ($(BLOCK),nne_tile)
build/nne_tile/views/%:
	$(MAKE) -f flow/Makefile BLOCK=nne_tile BUILD=build/nne_tile SETUP=flow/nne_tile/setup.tcl views
endif

# The checks that CI runs on the globally placed block, always afresh, in each sign-off mode
CHECK_MODES ?= func shift
check_placed: $(BUILD)/3_global.odb
	@status=0; for mode in $(CHECK_MODES); do \
	  log=$(BUILD)/logs/check_placed.$$mode.log; \
	  CHECK_MODE=$$mode $(OPENROAD) flow/common/check_placed.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(CHECK|FAIL|PASS|NOTE|  )' $$log || tail -20 $$log; \
	done; exit $$status

clean_stages:
	rm -rf $(BUILD)/stamps $(BUILD)/1_synth.v $(BUILD)/2_floorplan.odb $(BUILD)/2_scan.odb $(BUILD)/3_global.odb \
	  $(BUILD)/3_place.odb $(BUILD)/4_cts.odb $(BUILD)/5_route.odb $(BUILD)/5_eco.odb $(BUILD)/6_final.*

# Stages of a level of its own, after the shared ones
include $(wildcard flow/$(BLOCK)/stages.mk)
