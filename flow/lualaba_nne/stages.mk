# Top stages after the clock tree: routing, the timing ECO, fill and the final database, GDS
ifeq ($(BLOCK),lualaba_nne)
.PHONY: route eco eco_route eco_swap final gds

KLAYOUT ?= klayout
TILE_GDS ?= build/nne_tile/6_final.gds
KIT_CELL_GDS := $(call setup_value,set cell_gds)
STREAM_LEFS := $(call setup_value,concat $$tech_lef $$cell_lefs $$macro_lefs)

route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
eco_route: $(BUILD)/5_eco_route.odb
eco_swap: $(BUILD)/5_eco_swap.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Global route and its repairs, then the detailed route in a session of its own
$(eval $(call stage,route,$(BUILD)/4_cts.odb $(SESSION) $(SDC_FILES) flow/lualaba_nne/global_route.tcl flow/lualaba_nne/route.tcl flow/lualaba_nne/margins.tcl,\
  $(BUILD)/5_route.odb,{ $(OPENROAD) flow/lualaba_nne/global_route.tcl && $(OPENROAD) flow/lualaba_nne/route.tcl; }))

$(eval $(call stage,eco,$(BUILD)/5_route.odb $(SESSION) $(SDC_FILES) flow/lualaba_nne/extract.tcl flow/lualaba_nne/eco.tcl flow/lualaba_nne/margins.tcl flow/common/threshold_swap.tcl flow/common/apply_swaps.tcl,\
  $(BUILD)/5_eco.odb,{ ECO_CHECK=setup $(OPENROAD) flow/lualaba_nne/eco.tcl && $(OPENROAD) flow/common/apply_swaps.tcl && ECO_CHECK=hold $(OPENROAD) flow/lualaba_nne/eco.tcl && $(OPENROAD) flow/common/apply_swaps.tcl; }))

$(BUILD)/5_route.guide: $(BUILD)/5_route.odb ;

# Buffers and stronger drivers for the last slew and hold misses, with an incremental route. It
# passes the database through when there is nothing to repair, and runs a second pass on its own
# result when the first leaves port registers outside their window or hold misses.
$(eval $(call stage,eco_route,$(BUILD)/5_eco.odb $(BUILD)/5_route.guide $(SESSION) $(SDC_FILES) flow/lualaba_nne/extract.tcl flow/lualaba_nne/eco_route.tcl,\
  $(BUILD)/5_eco_route.odb,{ ECO_ROUTE_STEP=extract $(OPENROAD) flow/lualaba_nne/eco_route.tcl && $(OPENROAD) flow/lualaba_nne/eco_route.tcl \
    && { [ ! -e $(BUILD)/5_eco_route.again ] || { ECO_ROUTE_PASS=2 ECO_ROUTE_STEP=extract $(OPENROAD) flow/lualaba_nne/eco_route.tcl \
    && ECO_ROUTE_PASS=2 $(OPENROAD) flow/lualaba_nne/eco_route.tcl; }; }; }))

# Threshold swaps for setup on the rerouted database, which move no wire
$(eval $(call stage,eco_swap,$(BUILD)/5_eco_route.odb $(SESSION) $(SDC_FILES) flow/lualaba_nne/eco_swap.tcl flow/lualaba_nne/margins.tcl flow/common/threshold_swap.tcl,\
  $(BUILD)/5_eco_swap.odb,{ $(OPENROAD) flow/lualaba_nne/eco_swap.tcl && ECO_SWAP_STEP=apply $(OPENROAD) flow/lualaba_nne/eco_swap.tcl; }))

$(eval $(call stage,final,$(BUILD)/5_eco_swap.odb $(SESSION) $(SDC_FILES) flow/lualaba_nne/extract.tcl flow/lualaba_nne/final.tcl,\
  $(BUILD)/6_final.odb,$(OPENROAD) flow/lualaba_nne/final.tcl))

# Cells stay instances of the kit's and the tile's own layouts. The SRAM has no layout in the kit.
$(eval $(call stage,gds,$(BUILD)/6_final.odb $(TILE_GDS) $(KIT_CELL_GDS) $(STREAM_LEFS) flow/lualaba_nne/stream.py,\
  $(BUILD)/6_final.gds,$(KLAYOUT) -zz -rd design=lualaba_nne -rd def_file=$(BUILD)/6_final.def \
    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
    -rd cell_gds="$(KIT_CELL_GDS)" -rd block_gds="$(TILE_GDS)" -rd allow_empty=fakeram_256x64 \
    -rd gds_file=$(BUILD)/6_final.gds -r flow/lualaba_nne/stream.py))
endif
