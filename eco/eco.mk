# ==============================================================================
# eco.mk  Functional ECO of the routed region
# ==============================================================================

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The frozen RTL and testbench stay as they are. The ECO's patches are applied
# to a copy of both, which the ECO's synthesis and sign-off read.
ECO_BUILD   = $(PROJECT_ROOT)/build/eco
ECO_SOURCE  = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))

ECO_SOURCE_HASH := $(call content_hash, \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/tb/*.sv)) $(ECO_PATCHES),)

.PHONY: eco-sources
eco-sources: $(STAMPS)/eco-sources.$(ECO_SOURCE_HASH)

$(STAMPS)/eco-sources.$(ECO_SOURCE_HASH):
	mkdir -p $(STAMPS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	rm -f $(STAMPS)/eco-sources.*
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same settings and partition views as the frozen region's synthesis, so
# that the two netlists differ only where the RTL does.
ECO_SYNTH         = $(ECO_BUILD)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH)/results/asap7/region/base
ECO_SYNTH_NETLIST = $(ECO_SYNTH_RESULTS)/1_2_yosys.v

ECO_REGION_SOURCES = $(ECO_SOURCE)/rtl/router_pkg.sv \
                     $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%, \
                       $(filter-out %/router_pkg.sv %/crosspoint.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

ECO_COMPARE       = $(ECO_SYNTH)/compare.txt

ECO_SYNTH_HASH := $(call content_hash,$(PROJECT_ROOT)/eco/compare_netlists.py,$(ECO_SOURCE_HASH) $(REGION_SYNTH_HASH))

ORFS_ECO_SYNTH = $(ORFS_REGION) WORK_HOME=$(ECO_SYNTH) REGION_SOURCES='$(ECO_REGION_SOURCES)'

.PHONY: eco-synth
eco-synth: $(STAMPS)/eco-synth.$(ECO_SYNTH_HASH)

$(STAMPS)/eco-synth.$(ECO_SYNTH_HASH): $(STAMPS)/eco-sources.$(ECO_SOURCE_HASH) $(STAMPS)/region-synth.$(REGION_SYNTH_HASH)
	rm -f $(ECO_SYNTH_RESULTS)/clock_period.txt
	$(ORFS_ECO_SYNTH) do-yosys-canonicalize do-yosys
	python3 $(PROJECT_ROOT)/eco/compare_netlists.py $(REGION_SYNTH) $(ECO_SYNTH_NETLIST) router_region \
	  > $(ECO_COMPARE)
	head -8 $(ECO_COMPARE)
	rm -f $(STAMPS)/eco-synth.*
	touch $@

# ------------------------------------------------------------------------------
# Change on the routed region
# ------------------------------------------------------------------------------

# The stage starts from a copy of the frozen region's final database and
# writes its result as the fill stage of a build of its own, from which the
# stock final report extracts it and the GDS is streamed with the partitions.
ECO_LAYOUT         = $(ECO_BUILD)/layout
ECO_LAYOUT_RESULTS = $(ECO_LAYOUT)/results/asap7/region/base
ECO_LAYOUT_REPORTS = $(ECO_LAYOUT)/reports/asap7/region/base
ECO_FINAL          = $(ECO_LAYOUT_RESULTS)/6_final.odb
ECO_RECORD         = $(ECO_LAYOUT_REPORTS)/eco_record.txt

ECO_LAYOUT_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/eco/region_eco.tcl $(PROJECT_ROOT)/eco/region_eco_timing.tcl \
  $(PROJECT_ROOT)/eco/eco_record.sh $(wildcard $(PROJECT_ROOT)/tests/cases/eco_record_bad/*), \
  $(REGION_FINAL_HASH) $(ECO_SYNTH_HASH))

ORFS_ECO_LAYOUT = $(ORFS_REGION_BACKEND) WORK_HOME=$(ECO_LAYOUT)

eco_timing = $(ORFS_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/region_eco_timing.tcl \
  REGION_SDC=$(PROJECT_ROOT)/constraints/region.sdc CROSSPOINT_VIEWS=$(CROSSPOINT_VIEWS)

.PHONY: eco-layout
eco-layout: $(STAMPS)/eco-layout.$(ECO_LAYOUT_HASH)

$(STAMPS)/eco-layout.$(ECO_LAYOUT_HASH): $(STAMPS)/region-final.$(REGION_FINAL_HASH) $(STAMPS)/eco-synth.$(ECO_SYNTH_HASH)
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_REPORTS)
	cp $(REGION_FINAL) $(ECO_LAYOUT_RESULTS)/6_0_start.odb
	for stage in 6_0_start 6_1_fill 6_final; do cp $(REGION_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/$$stage.sdc; done
	$(ORFS_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/region_eco.tcl \
	  ECO_CHANGES=$(ECO_LAYOUT_REPORTS)/eco_changes.txt RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_ECO_LAYOUT) GND_NETS_VOLTAGES= do-6_report
	$(ORFS_ECO_LAYOUT) do-gds
	$(ORFS_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/region/final_timing.tcl RUN_LOG_NAME_STEM=6_9_final_timing
	for database in start eco; do \
	  for corner in slow fast typical; do \
	    for mode in func shift; do \
	      $(eco_timing) ECO_CORNER=$$corner ECO_MODE=$$mode \
	        ECO_TIMING_DB=$$([ $$database = start ] && echo $(REGION_FINAL) || echo $(ECO_FINAL)) \
	        ECO_TIMING_SPEF=$$([ $$database = start ] && echo $(REGION_RESULTS)/6_final.spef || echo $(ECO_LAYOUT_RESULTS)/6_final.spef) \
	        ECO_TIMING_REPORT=$(ECO_LAYOUT_REPORTS)/timing_$${database}_$${corner}_$$mode.txt \
	        RUN_LOG_NAME_STEM=6_9_timing_$${database}_$${corner}_$$mode || exit 1; \
	    done; \
	  done; \
	done
	bash $(PROJECT_ROOT)/eco/eco_record.sh $(ECO_LAYOUT_REPORTS) $(ECO_COMPARE) > $(ECO_RECORD) || { cat $(ECO_RECORD); exit 1; }
	cat $(ECO_RECORD)
	if bash $(PROJECT_ROOT)/eco/eco_record.sh $(PROJECT_ROOT)/tests/cases/eco_record_bad \
	  $(PROJECT_ROOT)/tests/cases/eco_record_bad/compare.txt > $(ECO_LAYOUT_REPORTS)/eco_record_bad.txt; then \
	  echo "the ECO record passed more cells than predicted and a hold miss"; exit 1; \
	fi
	grep '^FAIL 3 cells added' $(ECO_LAYOUT_REPORTS)/eco_record_bad.txt
	grep '^FAIL hold slack -1.5 ps' $(ECO_LAYOUT_REPORTS)/eco_record_bad.txt
	rm -f $(STAMPS)/eco-layout.*
	touch $@

# ------------------------------------------------------------------------------
# Views and hand-off
# ------------------------------------------------------------------------------

# The hand-off takes the region from the ECO's database.
ECO_VIEWS      = $(ECO_BUILD)/views
ECO_VIEWS_HASH := $(call content_hash,$(PROJECT_ROOT)/flow/region/views.tcl,$(ECO_LAYOUT_HASH))

REGION_HANDOFF_STAGE   = eco-views
REGION_HANDOFF_RESULTS = $(ECO_LAYOUT_RESULTS)
REGION_HANDOFF_VIEWS   = $(ECO_VIEWS)
ORFS_REGION_HANDOFF    = $(ORFS_ECO_LAYOUT)

.PHONY: eco-views
eco-views: $(STAMPS)/eco-views.$(ECO_VIEWS_HASH)

$(STAMPS)/eco-views.$(ECO_VIEWS_HASH): $(STAMPS)/eco-layout.$(ECO_LAYOUT_HASH)
	for corner in slow fast typical; do \
	  $(ORFS_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/region/views.tcl \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS) CROSSPOINT_VIEWS=$(CROSSPOINT_VIEWS) \
	    RUN_LOG_NAME_STEM=6_9_views_$$corner || exit 1; \
	done
	rm -f $(STAMPS)/eco-views.*
	touch $@
