# Hand-off views of both levels from their final databases, as sign-off read them

HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
# The sign-off runs whose port budgets the constraints carry, and their commit
SIGNOFF_RUN_nne_tile ?= build/nne_tile/signoff_full
SIGNOFF_RUN_lualaba_nne ?= build/lualaba_nne/signoff_full
SIGNOFF_COMMIT ?=

HANDOFF_VIEWS := $(foreach level,nne_tile lualaba_nne,\
  $(addprefix $(HANDOFF)/$(level),.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef .func.sdc .shift.sdc))

.PHONY: handoff handoff-check handoff-self-test
handoff: $(HANDOFF_VIEWS)

# One openroad session a step, each with its log. The top reads the tile's views from the hand-off.
HANDOFF_OPENROAD = FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF) TILE_VIEWS=$(HANDOFF) \
  openroad -exit -no_init -threads $(HANDOFF_THREADS)
define handoff_session
@mkdir -p $(HANDOFF)/logs
@echo "handoff: $(1) $(2)"
@BLOCK=$(1) $(3) $(HANDOFF_OPENROAD) $(4) > $(HANDOFF)/logs/$(1).$(2).log 2>&1 || { tail -40 $(HANDOFF)/logs/$(1).$(2).log; exit 1; }
endef
HANDOFF_COMMON := flow/common/platform.tcl flow/common/session.tcl

# Layouts as sign-off reads them: the top's gds stage has merged the tiles' own GDS.
$(HANDOFF)/%.gds: build/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nne_tile.lef: build/nne_tile/views/nne_tile.lef
	@mkdir -p $(@D)
	cp $< $@

# Parasitics and netlists, and the top's abstract
$(HANDOFF)/nne_tile.v $(HANDOFF)/nne_tile_SS.spef $(HANDOFF)/nne_tile_FF.spef &: \
  build/nne_tile/6_final.odb $(HANDOFF_COMMON) flow/nne_tile/setup.tcl flow/common/handoff_extract.tcl
	$(call handoff_session,nne_tile,extract,,flow/common/handoff_extract.tcl)

$(HANDOFF)/lualaba_nne.v $(HANDOFF)/lualaba_nne_SS.spef $(HANDOFF)/lualaba_nne_FF.spef $(HANDOFF)/lualaba_nne.lef &: \
  build/lualaba_nne/6_final.odb $(HANDOFF_COMMON) flow/lualaba_nne/setup.tcl flow/common/handoff_extract.tcl
	$(call handoff_session,lualaba_nne,extract,HANDOFF_ABSTRACT=1,flow/common/handoff_extract.tcl)

# Liberty, one corner a session
$(HANDOFF)/nne_tile_%.lib: $(HANDOFF)/nne_tile_%.spef constraints/nne_tile.func.sdc flow/common/handoff_liberty.tcl
	$(call handoff_session,nne_tile,liberty_$*,VIEW_CORNER=$*,flow/common/handoff_liberty.tcl)

$(HANDOFF)/lualaba_nne_%.lib: $(HANDOFF)/lualaba_nne_%.spef $(HANDOFF)/nne_tile_%.lib constraints/lualaba_nne.func.sdc \
  flow/common/handoff_liberty.tcl
	$(call handoff_session,lualaba_nne,liberty_$*,VIEW_CORNER=$*,flow/common/handoff_liberty.tcl)

# Constraints of each mode, with the port budgets as evaluated for sign-off
handoff_run = $(SIGNOFF_RUN_$(1)) at commit $(SIGNOFF_COMMIT)
handoff_commit = @test -n "$(SIGNOFF_COMMIT)" || { echo "handoff: set SIGNOFF_COMMIT to the commit of the sign-off runs"; exit 1; }

$(HANDOFF)/nne_tile.%.sdc: $(HANDOFF)/nne_tile_SS.spef constraints/nne_tile.%.sdc flow/common/handoff_constraints.tcl
	$(handoff_commit)
	$(call handoff_session,nne_tile,constraints_$*,HANDOFF_MODE=$* HANDOFF_RUN="$(call handoff_run,nne_tile)",flow/common/handoff_constraints.tcl)

$(HANDOFF)/lualaba_nne.%.sdc: $(HANDOFF)/lualaba_nne_SS.spef $(HANDOFF)/nne_tile_SS.lib constraints/lualaba_nne.%.sdc \
  flow/common/handoff_constraints.tcl
	$(handoff_commit)
	$(call handoff_session,lualaba_nne,constraints_$*,HANDOFF_MODE=$* HANDOFF_RUN="$(call handoff_run,lualaba_nne)",flow/common/handoff_constraints.tcl)

# Every view read back as an integrator reads it, and the read-back's own run on damaged views
handoff-check:
	$(PYTHON) scripts/readback.py --dir $(HANDOFF) --signoff-run nne_tile=$(SIGNOFF_RUN_nne_tile) lualaba_nne=$(SIGNOFF_RUN_lualaba_nne)

handoff-self-test:
	$(PYTHON) scripts/readback.py --self-test --dir $(HANDOFF)
