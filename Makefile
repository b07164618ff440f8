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
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants,faults -j $(CORES) \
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
# starts. The steps run side by side as soon as what they read is there: the
# crosspoint's sign-off run beside the region's build, the region's run once
# both are done, since its levels check reads the crosspoint's report, and
# flat timing after both runs, since it reads their netlists and parasitics.
# A step whose build failed is not run and counts as failed. Every other step
# goes ahead whatever failed before it, and an own check that runs past its
# time limit fails. Each step writes its log under build/signoff/ and one
# summary line.
SIGNOFF_OUT     = build/signoff
SIGNOFF_RESULTS = $(SIGNOFF_OUT)/results
OWN_CHECKS      = check-final-floorplan check-scan check-region-scan check-clocks four-state flat-timing
OWN_CHECK_LIMIT ?= 7200
SIGNOFF_STEPS   = build-crosspoint build-region run-crosspoint run-region \
                  $(addprefix own-,$(OWN_CHECKS))

# Sign-off checks run side by side within each run: the crosspoint's beside
# the region's build (eight threads), the region's beside the last own checks.
CROSSPOINT_SIGNOFF_JOBS ?= 6
REGION_SIGNOFF_JOBS     ?= $(CORES)

signoff:
	@rm -rf $(SIGNOFF_RESULTS); mkdir -p $(SIGNOFF_RESULTS) $(SIGNOFF_OUT)/own
	@$(MAKE) --no-print-directory -j 4 $(addprefix signoff-,$(SIGNOFF_STEPS))
	@signed=1; echo; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_RESULTS)/$$step.line ]; then cat $(SIGNOFF_RESULTS)/$$step.line; \
	  else printf '%-28s %s\n' "$$step" "FAIL, no result"; signed=0; fi; \
	  [ ! -f $(SIGNOFF_RESULTS)/$$step.fail ] || signed=0; \
	done; \
	if [ $$signed = 1 ]; then echo "make signoff: signed off"; else echo "make signoff: not signed off"; exit 1; fi

# $(1) step, $(2) command, $(3) log. The step's summary line gives its result,
# its minutes and its log; a failed step also leaves STEP.fail.
signoff_step = start=$$SECONDS; echo "$$(date -u +%H:%M) start $(1)"; \
  ( $(2) ) > $(3) 2>&1; code=$$?; \
  case $$code in \
    0)   result=PASS ;; \
    124) result="FAIL, stopped after $(OWN_CHECK_LIMIT) s" ;; \
    *)   result="FAIL, exit $$code" ;; \
  esac; \
  [ $$code = 0 ] || touch $(SIGNOFF_RESULTS)/$(1).fail; \
  printf '%-28s %-32s %4d min  %s\n' "$(1)" "$$result" $$(((SECONDS - start) / 60)) $(3) \
    > $(SIGNOFF_RESULTS)/$(1).line; \
  echo "$$(date -u +%H:%M) $$(cat $(SIGNOFF_RESULTS)/$(1).line)"

# $(1) step, $(2) the build steps that it needs. A step whose build failed
# records so and is not run.
signoff_needs = for need in $(2); do \
  if [ -f $(SIGNOFF_RESULTS)/$$need.fail ]; then \
    printf '%-28s %s\n' "$(1)" "FAIL, not run: $$need failed" > $(SIGNOFF_RESULTS)/$(1).line; \
    touch $(SIGNOFF_RESULTS)/$(1).fail; exit 0; \
  fi; \
done

# A sign-off run passes only with the verdict SIGNOFF PASS, since a run that
# ends in SIGNOFF OPEN exits without error. With RECORD=1 both runs write
# their figures to runs/signoff.csv instead of comparing them with it, as the
# run that makes a release does.
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(2) --out $(SIGNOFF_OUT)/$(1) $(if $(RECORD),--record) \
  && grep -qx 'SIGNOFF PASS.*' $(SIGNOFF_OUT)/$(1).log

# The run's verdict line goes under its step's summary line.
signoff_verdict = { grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_OUT)/$(1).log | tail -n 1 \
  || echo "no verdict"; } | sed 's/^/    /' >> $(SIGNOFF_RESULTS)/$(2).line

# Each step's make runs its own stages one at a time.
SUBMAKE = $(MAKE) -j 1 --no-print-directory

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff-build-crosspoint:
	@$(call signoff_step,build-crosspoint,$(SUBMAKE) crosspoint-views,$(SIGNOFF_OUT)/build-crosspoint.log)

signoff-build-region: signoff-build-crosspoint
	@$(call signoff_needs,build-region,build-crosspoint); \
	$(call signoff_step,build-region,$(SUBMAKE) region-final,$(SIGNOFF_OUT)/build-region.log)

signoff-run-crosspoint: signoff-build-crosspoint
	@$(call signoff_needs,run-crosspoint,build-crosspoint); \
	$(call signoff_step,run-crosspoint,$(call signoff_run,crosspoint,$(CROSSPOINT_SIGNOFF_JOBS)),$(SIGNOFF_OUT)/crosspoint.log); \
	$(call signoff_verdict,crosspoint,run-crosspoint)

signoff-run-region: signoff-build-region signoff-run-crosspoint
	@$(call signoff_needs,run-region,build-region); \
	$(call signoff_step,run-region,$(call signoff_run,region,$(REGION_SIGNOFF_JOBS)),$(SIGNOFF_OUT)/region.log); \
	$(call signoff_verdict,region,run-region)

signoff-own-four-state:
	@$(call signoff_step,own-four-state,timeout $(OWN_CHECK_LIMIT) $(SUBMAKE) four-state,$(SIGNOFF_OUT)/own/four-state.log)

signoff-own-check-scan: signoff-build-crosspoint
	@$(call signoff_needs,own-check-scan,build-crosspoint); \
	$(call signoff_step,own-check-scan,timeout $(OWN_CHECK_LIMIT) $(SUBMAKE) check-scan,$(SIGNOFF_OUT)/own/check-scan.log)

signoff-own-check-final-floorplan signoff-own-check-region-scan signoff-own-check-clocks: signoff-own-%: signoff-build-region
	@$(call signoff_needs,own-$*,build-crosspoint build-region); \
	$(call signoff_step,own-$*,timeout $(OWN_CHECK_LIMIT) $(SUBMAKE) $*,$(SIGNOFF_OUT)/own/$*.log)

signoff-own-flat-timing: signoff-run-crosspoint signoff-run-region
	@$(call signoff_needs,own-flat-timing,build-crosspoint build-region); \
	$(call signoff_step,own-flat-timing,timeout $(OWN_CHECK_LIMIT) $(SUBMAKE) flat-timing,$(SIGNOFF_OUT)/own/flat-timing.log)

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
# check has gone blind. FLAT_REGION names the region's run.
FLAT_REGION ?= region
FLAT_TIMING  = $(FLOW_BUILD)/flat_timing_$(FLAT_REGION)

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_TIMING)
	if scripts/flat_timing.sh \
	  -c $(SIGNOFF_OUT)/crosspoint -r $(SIGNOFF_OUT)/$(FLAT_REGION) \
	  -e tests/cases/flat_timing_late_input.tcl $(FLAT_TIMING)/late_input slow \
	  > $(FLAT_TIMING)/late_input.log 2>&1; then \
	  echo "flat timing passed a late partition input"; exit 1; \
	fi
	grep '^FAIL budget u_xp_ne west_rx setup' $(FLAT_TIMING)/late_input/slow.txt
	scripts/flat_timing.sh -c $(SIGNOFF_OUT)/crosspoint -r $(SIGNOFF_OUT)/$(FLAT_REGION) $(FLAT_TIMING) slow fast typical

# FOUR_STATE_DESIGN names the design description whose RTL is simulated.
FOUR_STATE_DESIGN ?= designs/region.json

.PHONY: four-state
four-state:
	FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) bash scripts/four_state.sh
