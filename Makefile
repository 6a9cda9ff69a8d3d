# Lualaba-NNE: model cases, bench, flow and sign-off from the repository's root

THREADS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3
OUT ?= build/signoff

.PHONY: cases cases-check bench bench-top bench-tile bench-tile-hidden mutants coverage fourstate fourstate-closed early-tile early-top \
        tile-place top-place ci-tile-place floorplan-check floorplan-check-fails ci signoff

# test cases from the reference model, for the top's bench and the tile's own
cases:
	$(PYTHON) model/cases.py tests/cases
	$(PYTHON) model/tile_cases.py tests/cases

cases-check:
	rm -rf build/ci/cases
	$(PYTHON) model/cases.py build/ci/cases
	$(PYTHON) model/tile_cases.py build/ci/cases
	diff -rq tests/cases build/ci/cases

# bench on the RTL, at both levels
bench: bench-top bench-tile

bench-top:
	$(SIGNOFF) run signoff/lualaba_nne.toml --only lock,design,bench --out $(OUT)/bench_top

bench-tile:
	$(SIGNOFF) run signoff/nne_tile.toml --only lock,design,bench --out $(OUT)/bench_tile

# The tile's own bench at every HIDDEN that the specification allows. Sign-off elaborates the
# tile at the package's HIDDEN, so Icarus builds the bench here with the parameter set through
# tb/nne_tile_hidden.sv, and runs every tests/cases/tile_*_hN case at HIDDEN = N.
TILE_HIDDEN ?= 2 3 4
TILE_RTL ?= rtl/nne_tile.sv
HIDDEN_OUT ?= build/bench_tile_hidden
bench-tile-hidden: $(addprefix bench-tile-hidden-,$(TILE_HIDDEN))
	@echo "bench-tile-hidden: every run passed at HIDDEN = $(TILE_HIDDEN)"

bench-tile-hidden-%:
	@mkdir -p $(HIDDEN_OUT); h=$*; out=$(HIDDEN_OUT)/h$$h; \
	iverilog -g2012 -o $$out.vvp -s nne_tile_tb -s nne_tile_hidden -Pnne_tile_hidden.HIDDEN=$$h \
	  tb/icg_cells.v rtl/nne_pkg.sv rtl/nne_clock_gate.sv $(TILE_RTL) tb/nne_tile_tb.sv \
	  tb/nne_tile_hidden.sv > $$out.build.log 2>&1 || { tail -20 $$out.build.log; echo "FAIL HIDDEN $$h: build"; exit 1; }; \
	runs=$$(ls tests/cases/tile_*_h$$h.in.hex 2>/dev/null | sed 's|.*/||; s|\.in\.hex$$||'); \
	[ -n "$$runs" ] || { echo "FAIL HIDDEN $$h: no tests/cases/tile_*_h$$h case"; exit 1; }; \
	status=0; for run in $$runs; do \
	  vvp -n $$out.vvp +test=$$run > $$out.$$run.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -qx "nne_tile HIDDEN $$h" $$out.$$run.log \
	     && grep -qx "BENCH PASS" $$out.$$run.log && ! grep -q "BENCH FAIL" $$out.$$run.log; then \
	    echo "PASS HIDDEN $$h $$run: $$(grep 'mismatches$$' $$out.$$run.log)"; \
	  else \
	    grep -E "^(MISMATCH|nne_tile HIDDEN|[0-9]+ cycles|stopped|watchdog)" $$out.$$run.log; \
	    echo "FAIL HIDDEN $$h $$run, see $$out.$$run.log"; status=1; \
	  fi; \
	done; exit $$status

mutants:
	$(SIGNOFF) run signoff/lualaba_nne.toml --only mutants -j 6 --out $(OUT)/mutants_top

coverage:
	$(SIGNOFF) run signoff/lualaba_nne.toml --only coverage -j 4 --out $(OUT)/coverage_top

# four-state run after reset, and its run on a spoiled copy
fourstate:
	$(PYTHON) scripts/fourstate_reset.py --out build/fourstate

fourstate-self-test:
	$(PYTHON) scripts/fourstate_reset.py --self-test --out build/fourstate_self_test

# the same with every gate of unknown enable held closed
fourstate-closed:
	$(PYTHON) scripts/fourstate_reset.py --closed-gates --out build/fourstate_closed

# flow
tile-place:
	$(MAKE) -f flow/Makefile BLOCK=nne_tile THREADS=$(THREADS) place views

top-place: tile-place
	$(MAKE) -f flow/Makefile BLOCK=lualaba_nne THREADS=$(THREADS) place

ci-tile-place:
	$(MAKE) -f flow/Makefile BLOCK=nne_tile THREADS=$(THREADS) global_place check_placed

early-tile:
	$(SIGNOFF) run signoff/nne_tile.toml --early build/nne_tile/3_global.odb --out $(OUT)/early_tile

early-top:
	$(MAKE) -f flow/Makefile BLOCK=lualaba_nne THREADS=$(THREADS) synth
	$(SIGNOFF) run signoff/lualaba_nne.toml --early build/lualaba_nne/1_synth.v --out $(OUT)/early_top

floorplan-check:
	$(PYTHON) scripts/check_floorplan.py

floorplan-check-fails:
	$(PYTHON) scripts/check_floorplan.py --self-test

ci:
	bash .ci/run

# Every level from a clean checkout to GDS, the sign-off command at each level, then our
# own checks. The tile's views are made in a make of their own, which then sees the final
# database. Each level's hand-off views come before its sign-off run, whose rebuilt check
# compares them with views/, and their read-back comes last. The tile's sign-off run goes
# alongside the top's flow, and our own checks alongside each other, each with its log in
# build/logs. Each step runs whatever failed before it, and the last line lists the misses.
# SIGNOFF_FLAGS=--release gives both sign-off runs the release bars.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := flat-timing scan-shift targets power-targets hold-buffers
signoff:
	@mkdir -p build/logs; rm -f build/logs/signoff.failed; \
	run() { echo "=== $$*"; "$$@" || echo "[$$*]" >> build/logs/signoff.failed; }; \
	run $(MAKE) -f flow/Makefile BLOCK=nne_tile THREADS=$(SIGNOFF_THREADS) final; \
	run $(MAKE) -f flow/Makefile BLOCK=nne_tile THREADS=$(SIGNOFF_THREADS) views; \
	run $(MAKE) handoff-tile; \
	run $(SIGNOFF) run signoff/nne_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out build/nne_tile/signoff_full > build/logs/signoff_nne_tile.log 2>&1 & \
	run $(MAKE) -f flow/Makefile BLOCK=lualaba_nne THREADS=$(SIGNOFF_THREADS) final gds; \
	run $(MAKE) handoff-top; \
	wait; tail -3 build/logs/signoff_nne_tile.log; \
	run $(SIGNOFF) run signoff/lualaba_nne.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out build/lualaba_nne/signoff_full; \
	for check in $(OWN_CHECKS); do run $(MAKE) $$check > build/logs/$$check.log 2>&1 & done; \
	wait; for check in $(OWN_CHECKS); do echo "=== $$check"; tail -5 build/logs/$$check.log; done; \
	run $(MAKE) handoff-check; \
	if [ -s build/logs/signoff.failed ]; then echo "signoff: failed:" $$(cat build/logs/signoff.failed); exit 1; fi; \
	echo "signoff: every step passed"

# our own checks of the targets that sign-off does not measure
include scripts/checks.mk

# hand-off views of both levels, and their read-back
include flow/handoff.mk
