# ============================================================================
# Makefile  FREEBOARD-RTR build, test and sign-off targets
# ============================================================================

SHELL     := /bin/bash
SIGNOFF   ?= signoff
CORES     ?= 8
LEVELS    := crosspoint region

.PHONY: all test mutants model early ci clean signoff

all: crosspoint-place region-place

# ============================================================================
# Function
# ============================================================================
# The goals include the outline's area, which only a layout gives, so they
# are judged by the whole sign-off runs.
test:
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CORES) \
	    --out build/signoff/$$level.test || status=1; \
	done; exit $$status

mutants:
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(CORES) \
	    --out build/signoff/$$level.mutants || status=1; \
	done; exit $$status

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/run.sh

# ============================================================================
# Constraints before routing
# ============================================================================
early: crosspoint-place region-synth
	$(SIGNOFF) run signoff/crosspoint.toml --early $(CROSSPOINT_PLACED) -j $(CORES) \
	  --out build/signoff/crosspoint.early
	$(SIGNOFF) run signoff/region.toml --early $(REGION_SYNTH) -j $(CORES) \
	  --out build/signoff/region.early

# ============================================================================
# Sign-off
# ============================================================================
# Each level is built by a make of its own, because the crosspoint views that
# the region reads, and the crosspoint GDS that it merges, are chosen when make
# starts. The crosspoint is signed off first, since the region's levels check
# reads its run. Every run and own check goes ahead whatever failed before it,
# and an own check that runs past its time limit fails.
SIGNOFF_OUT     = build/signoff
OWN_CHECKS      = check-final-floorplan check-scan check-region-scan check-clocks four-state flat-timing
OWN_CHECK_LIMIT ?= 7200

signoff:
	@mkdir -p $(SIGNOFF_OUT)/own; status=0; signed=1; summary=(); \
	for build in crosspoint-views region-final; do \
	  if ! $(MAKE) --no-print-directory $$build; then \
	    summary+=("$$(printf '%-28s %s' "build $$build" FAIL)"); status=1; signed=0; \
	  fi; \
	done; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(CORES) --out $(SIGNOFF_OUT)/$$level 2>&1 \
	    | tee $(SIGNOFF_OUT)/$$level.log; \
	  [ $${PIPESTATUS[0]} = 0 ] || status=1; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_OUT)/$$level.log | tail -n 1); \
	  [ -n "$$verdict" ] || status=1; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || signed=0; \
	  summary+=("$$(printf '%-28s %s' "signoff $$level" "$${verdict:-no verdict}")"); \
	done; \
	for check in $(OWN_CHECKS); do \
	  start=$$SECONDS; \
	  timeout $(OWN_CHECK_LIMIT) $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/own/$$check.log 2>&1; \
	  code=$$?; \
	  case $$code in \
	    0)   result=PASS ;; \
	    124) result="FAIL, stopped after $(OWN_CHECK_LIMIT) s" ;; \
	    *)   result="FAIL, exit $$code" ;; \
	  esac; \
	  [ $$code = 0 ] || { status=1; signed=0; }; \
	  summary+=("$$(printf '%-28s %-32s %4d min  %s' "own $$check" "$$result" $$(((SECONDS - start) / 60)) \
	    $(SIGNOFF_OUT)/own/$$check.log)"); \
	done; \
	echo; printf '%s\n' "$${summary[@]}"; \
	if [ $$signed = 1 ]; then echo "make signoff: signed off"; else echo "make signoff: not signed off"; fi; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
ci: test crosspoint-place early check-floorplan

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk

# ============================================================================
# Own checks
# ============================================================================
# Flat timing reads both levels' routed netlists and SPEF from the full
# sign-off runs, one corner a session. The late-input case must fail, or the
# check has gone blind.
FLAT_TIMING = $(FLOW_BUILD)/flat_timing

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_TIMING)
	if scripts/flat_timing.sh \
	  -c $(SIGNOFF_OUT)/crosspoint -r $(SIGNOFF_OUT)/region \
	  -e tests/cases/flat_timing_late_input.tcl $(FLAT_TIMING)/late_input slow \
	  > $(FLAT_TIMING)/late_input.log 2>&1; then \
	  echo "flat timing passed a late partition input"; exit 1; \
	fi
	grep '^FAIL budget u_xp_ne west_rx setup' $(FLAT_TIMING)/late_input/slow.txt
	scripts/flat_timing.sh -c $(SIGNOFF_OUT)/crosspoint -r $(SIGNOFF_OUT)/region $(FLAT_TIMING) slow fast typical

.PHONY: four-state
four-state:
	bash scripts/four_state.sh
