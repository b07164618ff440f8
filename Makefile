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
test:
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants,goals -j $(CORES) \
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
# The crosspoint first, since the region's levels check reads its run.
signoff: crosspoint-views region-final
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(CORES) --out build/signoff/$$level || status=1; \
	done; exit $$status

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
	  -e tests/cases/flat_timing_late_input.tcl $(FLAT_TIMING)/late_input slow \
	  > $(FLAT_TIMING)/late_input.log 2>&1; then \
	  echo "flat timing passed a late partition input"; exit 1; \
	fi
	grep '^FAIL budget u_xp_ne west_rx setup' $(FLAT_TIMING)/late_input/slow.txt
	scripts/flat_timing.sh $(FLAT_TIMING) slow fast typical

.PHONY: four-state
four-state:
	bash scripts/four_state.sh
