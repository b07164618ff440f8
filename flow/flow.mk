# ==============================================================================
# flow.mk  Physical flow targets for both levels
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
NUM_CORES    ?= 8

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The crosspoint reads only the files of its own design, so that a change to
# the top's RTL leaves its stages alone.
CROSSPOINT_SOURCES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
                        'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                        $(PROJECT_ROOT)/designs/crosspoint.json))

# The region reads the crosspoint as its abstract's Liberty cell. Its RTL is
# left out, because slang gives the black box parameters that its view lacks.
REGION_SOURCES     ?= $(PROJECT_ROOT)/rtl/router_pkg.sv \
                      $(filter-out %/router_pkg.sv %/crosspoint.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))

# ------------------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------------------

# The crosspoint's core stands two rows inside the top and bottom edges, so
# that the edge rails reach their straps clear of the M5 link pins.
CROSSPOINT_DIE_AREA  ?= 0 0 140.292 118.8
CROSSPOINT_CORE_AREA ?= 0 0.54 140.292 118.26

# The region's core stands two rows inside the bottom edge, so that the edge
# rail reaches its straps clear of the M5 pins there.
REGION_DIE_AREA  ?= 0 0 310.608 282.42
REGION_CORE_AREA ?= 0 0.54 310.608 281.88

# ------------------------------------------------------------------------------
# Tool settings
# ------------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, and SDF cells stay usable so that repair can size scan flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
OPENROAD       ?= openroad

ORFS_SETTINGS = PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS='$(DONT_USE_CELLS)'

ORFS_CROSSPOINT = $(MAKE) -C $(FLOW_HOME) --no-print-directory $(ORFS_SETTINGS) \
                  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/crosspoint/config.mk \
                  WORK_HOME=$(FLOW_BUILD)/crosspoint \
                  CROSSPOINT_SOURCES='$(CROSSPOINT_SOURCES)' \
                  CROSSPOINT_DIE_AREA='$(CROSSPOINT_DIE_AREA)' \
                  CROSSPOINT_CORE_AREA='$(CROSSPOINT_CORE_AREA)'

# From the clock tree on, the stage settings are read on top of config.mk, so
# that a change to them reruns only the stages that they affect.
ORFS_CROSSPOINT_BACKEND = $(ORFS_CROSSPOINT) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/crosspoint/backend.mk

ORFS_REGION = $(MAKE) -C $(FLOW_HOME) --no-print-directory $(ORFS_SETTINGS) \
              DESIGN_CONFIG=$(PROJECT_ROOT)/flow/region/config.mk \
              WORK_HOME=$(FLOW_BUILD)/region \
              REGION_SOURCES='$(REGION_SOURCES)' \
              CROSSPOINT_ABSTRACT=$(REGION_PARTITION) \
              REGION_PARTITION_VIEWS=$(REGION_PARTITION_VIEWS) \
              REGION_DIE_AREA='$(REGION_DIE_AREA)' \
              REGION_CORE_AREA='$(REGION_CORE_AREA)'

ORFS_REGION_BACKEND = $(ORFS_REGION) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/region/backend.mk \
                      CROSSPOINT_GDS='$(wildcard $(CROSSPOINT_RESULTS)/6_final.gds)'

CROSSPOINT_RESULTS  = $(FLOW_BUILD)/crosspoint/results/asap7/crosspoint/base
CROSSPOINT_ABSTRACT = $(FLOW_BUILD)/crosspoint/abstract
CROSSPOINT_PLACED   = $(CROSSPOINT_RESULTS)/3_place.odb
CROSSPOINT_FINAL    = $(CROSSPOINT_RESULTS)/6_final.odb
CROSSPOINT_VIEWS    = $(FLOW_BUILD)/crosspoint/views
CROSSPOINT_TREE_VIEWS = $(FLOW_BUILD)/crosspoint/tree_views
REGION_RESULTS      = $(FLOW_BUILD)/region/results/asap7/region/base
REGION_SYNTH        = $(REGION_RESULTS)/1_2_yosys.v
REGION_PLACED       = $(REGION_RESULTS)/3_place.odb
REGION_CTS          = $(REGION_RESULTS)/4_cts.odb
REGION_ROUTED       = $(REGION_RESULTS)/5_route.odb
REGION_FINAL        = $(REGION_RESULTS)/6_final.odb
REGION_PARTITION_VIEWS = $(FLOW_BUILD)/region/partition

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs or of the stage before it
# changes. File dates are ignored, so a touched or checked-out file with the
# same content reruns nothing.
content_hash = $(firstword $(shell (echo '$(2)'; cat /dev/null $(1)) | sha1sum))

STAMPS = $(FLOW_BUILD)/stamps

CROSSPOINT_SYNTH_HASH := $(call content_hash, \
  $(CROSSPOINT_SOURCES) $(PROJECT_ROOT)/constraints/crosspoint.sdc \
  $(PROJECT_ROOT)/flow/crosspoint/config.mk $(PROJECT_ROOT)/flow/scan_swap.tcl,$(DONT_USE_CELLS))
CROSSPOINT_FLOORPLAN_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/floorplan.mk $(PROJECT_ROOT)/flow/crosspoint/pins.tcl \
  $(PROJECT_ROOT)/flow/crosspoint/macros.tcl $(PROJECT_ROOT)/flow/crosspoint/geometry.tcl \
  $(PROJECT_ROOT)/flow/crosspoint/pdn.tcl $(PROJECT_ROOT)/flow/crosspoint/pdn_vias.tcl, \
  $(CROSSPOINT_SYNTH_HASH) $(CROSSPOINT_DIE_AREA) $(CROSSPOINT_CORE_AREA))
CROSSPOINT_PLACE_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/place.mk $(PROJECT_ROOT)/flow/report_timing.tcl \
  $(PROJECT_ROOT)/flow/connect_supplies.tcl, \
  $(CROSSPOINT_FLOORPLAN_HASH))
CROSSPOINT_ABSTRACT_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/abstract.tcl,$(CROSSPOINT_PLACE_HASH))
CROSSPOINT_SCAN_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/scan_stitch.tcl,$(CROSSPOINT_PLACE_HASH))
CROSSPOINT_CTS_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/cts.mk \
  $(PROJECT_ROOT)/flow/crosspoint/cts_pre.tcl $(PROJECT_ROOT)/flow/crosspoint/cts_post.tcl \
  $(PROJECT_ROOT)/flow/crosspoint/clock_leaves.tcl $(PROJECT_ROOT)/flow/crosspoint/pair_hold.tcl, \
  $(CROSSPOINT_SCAN_HASH))
CROSSPOINT_ROUTE_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/backend.mk $(wildcard $(PROJECT_ROOT)/flow/crosspoint/route*), \
  $(CROSSPOINT_CTS_HASH))
CROSSPOINT_ECO_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/eco.tcl,$(CROSSPOINT_ROUTE_HASH))
CROSSPOINT_FINAL_HASH := $(call content_hash, \
  $(wildcard $(PROJECT_ROOT)/flow/crosspoint/final*) $(PROJECT_ROOT)/flow/crosspoint/clock_leaves.tcl, \
  $(CROSSPOINT_ROUTE_HASH))
CROSSPOINT_VIEWS_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/views.tcl,$(CROSSPOINT_FINAL_HASH))
CROSSPOINT_TREE_VIEWS_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/crosspoint/views.tcl,$(CROSSPOINT_CTS_HASH))

# The region reads the routed crosspoint's views once they are current, and
# the placed abstract before. The abstract has ideal clocks inside, so the
# top assumes the insertion delay (slow, fast, in ps) of the crosspoint's
# first clock tree, 300 ps at the slow corner. The fast figure scales it by
# the fast-to-slow ratio of the top's own tree (0.6).
REGION_ASSUMED_INSERTION ?= 300 180

ifneq ($(wildcard $(STAMPS)/crosspoint-views.$(CROSSPOINT_VIEWS_HASH)),)
REGION_PARTITION       = $(CROSSPOINT_VIEWS)
REGION_PARTITION_STAMP = $(STAMPS)/crosspoint-views.$(CROSSPOINT_VIEWS_HASH)
else ifneq ($(wildcard $(STAMPS)/crosspoint-tree-views.$(CROSSPOINT_TREE_VIEWS_HASH)),)
REGION_PARTITION       = $(CROSSPOINT_TREE_VIEWS)
REGION_PARTITION_STAMP = $(STAMPS)/crosspoint-tree-views.$(CROSSPOINT_TREE_VIEWS_HASH)
else
REGION_PARTITION       = $(CROSSPOINT_ABSTRACT)
REGION_PARTITION_STAMP = $(STAMPS)/crosspoint-abstract.$(CROSSPOINT_ABSTRACT_HASH)
endif

# The region's stages follow the content of the partition's views, so that
# a change to the crosspoint's flow that leaves its views alone rebuilds no
# region stage. Views that are not yet written hash to the stamp's name, and
# the region is built in a make of its own once they are.
REGION_PARTITION_HASH := $(call content_hash, \
  $(sort $(wildcard $(REGION_PARTITION)/*.lef $(REGION_PARTITION)/*.lib $(REGION_PARTITION)/*.insertion)), \
  $(if $(wildcard $(REGION_PARTITION_STAMP)),,$(REGION_PARTITION_STAMP)))

REGION_SYNTH_HASH := $(call content_hash, \
  $(REGION_SOURCES) $(PROJECT_ROOT)/constraints/region.sdc \
  $(PROJECT_ROOT)/flow/region/config.mk $(PROJECT_ROOT)/flow/scan_swap.tcl \
  $(PROJECT_ROOT)/flow/region/partition_views.tcl, \
  $(DONT_USE_CELLS) $(REGION_PARTITION_HASH))
REGION_FLOORPLAN_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/region/floorplan.mk $(PROJECT_ROOT)/flow/region/floorplan.tcl \
  $(PROJECT_ROOT)/flow/region/pdn.tcl, \
  $(REGION_SYNTH_HASH) $(REGION_DIE_AREA) $(REGION_CORE_AREA))
REGION_PLACE_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/region/place.mk $(PROJECT_ROOT)/flow/report_timing.tcl \
  $(PROJECT_ROOT)/flow/connect_supplies.tcl, \
  $(REGION_FLOORPLAN_HASH))
REGION_SCAN_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/region/scan_stitch.tcl,$(REGION_PLACE_HASH))
REGION_CTS_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/region/backend.mk $(PROJECT_ROOT)/flow/region/cts.mk \
  $(PROJECT_ROOT)/flow/region/cts_pre.tcl $(PROJECT_ROOT)/flow/region/cts_post.tcl, \
  $(REGION_SCAN_HASH) $(REGION_ASSUMED_INSERTION))
REGION_ROUTE_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/region/route.mk $(wildcard $(PROJECT_ROOT)/flow/region/route_*.tcl), \
  $(REGION_CTS_HASH))
REGION_FINAL_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/region/final.mk $(wildcard $(PROJECT_ROOT)/flow/region/final_*.tcl) \
  $(wildcard $(CROSSPOINT_RESULTS)/6_final.gds), \
  $(REGION_ROUTE_HASH))
REGION_VIEWS_HASH := $(call content_hash, \
  $(PROJECT_ROOT)/flow/region/views.tcl,$(REGION_FINAL_HASH))

# ------------------------------------------------------------------------------
# Crosspoint
# ------------------------------------------------------------------------------

.PHONY: crosspoint-synth crosspoint-floorplan crosspoint-place

crosspoint-synth: $(STAMPS)/crosspoint-synth.$(CROSSPOINT_SYNTH_HASH)
crosspoint-floorplan: $(STAMPS)/crosspoint-floorplan.$(CROSSPOINT_FLOORPLAN_HASH)
crosspoint-place: $(STAMPS)/crosspoint-place.$(CROSSPOINT_PLACE_HASH)

$(STAMPS)/crosspoint-synth.$(CROSSPOINT_SYNTH_HASH):
	mkdir -p $(STAMPS)
	rm -f $(CROSSPOINT_RESULTS)/clock_period.txt
	$(ORFS_CROSSPOINT) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS_CROSSPOINT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	rm -f $(STAMPS)/crosspoint-synth.*
	touch $@

$(STAMPS)/crosspoint-floorplan.$(CROSSPOINT_FLOORPLAN_HASH): $(STAMPS)/crosspoint-synth.$(CROSSPOINT_SYNTH_HASH)
	$(ORFS_CROSSPOINT) do-floorplan
	rm -f $(STAMPS)/crosspoint-floorplan.*
	touch $@

$(STAMPS)/crosspoint-place.$(CROSSPOINT_PLACE_HASH): $(STAMPS)/crosspoint-floorplan.$(CROSSPOINT_FLOORPLAN_HASH)
	$(ORFS_CROSSPOINT) do-place
	$(ORFS_CROSSPOINT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_timing.tcl \
	  REPORT_DATABASE=$(CROSSPOINT_PLACED) REPORT_NAME=crosspoint_place RUN_LOG_NAME_STEM=3_6_report
	rm -f $(STAMPS)/crosspoint-place.*
	touch $@

# Scan chains, stitched by clock and location on the placed database

.PHONY: crosspoint-scan crosspoint-cts crosspoint-route crosspoint-final crosspoint-views

crosspoint-scan: $(STAMPS)/crosspoint-scan.$(CROSSPOINT_SCAN_HASH)
crosspoint-cts: $(STAMPS)/crosspoint-cts.$(CROSSPOINT_CTS_HASH)
crosspoint-route: $(STAMPS)/crosspoint-route.$(CROSSPOINT_ROUTE_HASH)
crosspoint-final: $(STAMPS)/crosspoint-final.$(CROSSPOINT_FINAL_HASH)
crosspoint-views: $(STAMPS)/crosspoint-views.$(CROSSPOINT_VIEWS_HASH)

$(STAMPS)/crosspoint-scan.$(CROSSPOINT_SCAN_HASH): $(STAMPS)/crosspoint-place.$(CROSSPOINT_PLACE_HASH)
	$(ORFS_CROSSPOINT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/crosspoint/scan_stitch.tcl RUN_LOG_NAME_STEM=3_7_scan_stitch
	rm -f $(STAMPS)/crosspoint-scan.*
	touch $@

$(STAMPS)/crosspoint-cts.$(CROSSPOINT_CTS_HASH): $(STAMPS)/crosspoint-scan.$(CROSSPOINT_SCAN_HASH)
	$(ORFS_CROSSPOINT_BACKEND) do-cts
	rm -f $(STAMPS)/crosspoint-cts.*
	touch $@

$(STAMPS)/crosspoint-route.$(CROSSPOINT_ROUTE_HASH): $(STAMPS)/crosspoint-cts.$(CROSSPOINT_CTS_HASH)
	$(ORFS_CROSSPOINT_BACKEND) do-route
	rm -f $(STAMPS)/crosspoint-route.*
	touch $@

# Reroute around the detailed router's last violations. The stage is not in
# the chain to the final database yet: its first run, on xp-16's five
# violations, rerouted the whole design in its first iteration and was
# stopped after eight minutes with 608 violations open.
.PHONY: crosspoint-eco
crosspoint-eco: $(STAMPS)/crosspoint-eco.$(CROSSPOINT_ECO_HASH)

$(STAMPS)/crosspoint-eco.$(CROSSPOINT_ECO_HASH): $(STAMPS)/crosspoint-route.$(CROSSPOINT_ROUTE_HASH)
	$(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/crosspoint/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	rm -f $(STAMPS)/crosspoint-eco.*
	touch $@

# The clock ECO moves far leaf buffers and routes their nets again, where
# the tree stage left any. The setup and hold ECO then swaps threshold
# voltages and leaves the wires alone. The final
# report's drop analysis of VSS stops at the bottom row's rail, which the
# grid leaves unconnected on both sides of the inner pair (xp-16). Only VDD
# is analysed there, and sign-off's grid and drop checks judge both.
$(STAMPS)/crosspoint-final.$(CROSSPOINT_FINAL_HASH): $(STAMPS)/crosspoint-route.$(CROSSPOINT_ROUTE_HASH)
	$(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/crosspoint/final_clock.tcl RUN_LOG_NAME_STEM=5_3_clock
	$(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/crosspoint/final_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/crosspoint/final_hold.tcl RUN_LOG_NAME_STEM=5_4_hold
	$(ORFS_CROSSPOINT_BACKEND) GND_NETS_VOLTAGES= do-finish
	$(ORFS_CROSSPOINT_BACKEND) do-gds
	rm -f $(STAMPS)/crosspoint-final.*
	touch $@

# Hand-off views from the routed database, one corner an OpenROAD run
$(STAMPS)/crosspoint-views.$(CROSSPOINT_VIEWS_HASH): $(STAMPS)/crosspoint-final.$(CROSSPOINT_FINAL_HASH)
	for corner in slow fast typical; do \
	  $(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/crosspoint/views.tcl VIEW_SOURCE=final \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(CROSSPOINT_VIEWS) RUN_LOG_NAME_STEM=6_9_views_$$corner || exit 1; \
	done
	rm -f $(STAMPS)/crosspoint-views.*
	touch $@

# Early views from the clock tree database, one corner an OpenROAD run

.PHONY: crosspoint-tree-views
crosspoint-tree-views: $(STAMPS)/crosspoint-tree-views.$(CROSSPOINT_TREE_VIEWS_HASH)

$(STAMPS)/crosspoint-tree-views.$(CROSSPOINT_TREE_VIEWS_HASH): $(STAMPS)/crosspoint-cts.$(CROSSPOINT_CTS_HASH)
	for corner in slow fast typical; do \
	  $(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/crosspoint/views.tcl VIEW_SOURCE=tree \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(CROSSPOINT_TREE_VIEWS) RUN_LOG_NAME_STEM=4_9_views_$$corner || exit 1; \
	done
	rm -f $(STAMPS)/crosspoint-tree-views.*
	touch $@

# Placed abstract, one corner an OpenROAD run

.PHONY: crosspoint-abstract
crosspoint-abstract: $(STAMPS)/crosspoint-abstract.$(CROSSPOINT_ABSTRACT_HASH)

$(STAMPS)/crosspoint-abstract.$(CROSSPOINT_ABSTRACT_HASH): $(STAMPS)/crosspoint-place.$(CROSSPOINT_PLACE_HASH)
	for corner in slow fast typical; do \
	  $(ORFS_CROSSPOINT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/crosspoint/abstract.tcl \
	    VIEW_CORNER=$$corner ABSTRACT_DIR=$(CROSSPOINT_ABSTRACT) RUN_LOG_NAME_STEM=3_7_abstract_$$corner || exit 1; \
	done
	rm -f $(STAMPS)/crosspoint-abstract.*
	touch $@

# ------------------------------------------------------------------------------
# Region
# ------------------------------------------------------------------------------

.PHONY: region-synth region-floorplan region-place

region-synth: $(STAMPS)/region-synth.$(REGION_SYNTH_HASH)
region-floorplan: $(STAMPS)/region-floorplan.$(REGION_FLOORPLAN_HASH)
region-place: $(STAMPS)/region-place.$(REGION_PLACE_HASH)

$(STAMPS)/region-synth.$(REGION_SYNTH_HASH): $(REGION_PARTITION_STAMP)
	mkdir -p $(STAMPS)
	tclsh $(PROJECT_ROOT)/flow/region/partition_views.tcl $(REGION_PARTITION) \
	  $(REGION_PARTITION_VIEWS) $(REGION_ASSUMED_INSERTION)
	rm -f $(REGION_RESULTS)/clock_period.txt
	$(ORFS_REGION) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS_REGION) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	rm -f $(STAMPS)/region-synth.*
	touch $@

$(STAMPS)/region-floorplan.$(REGION_FLOORPLAN_HASH): $(STAMPS)/region-synth.$(REGION_SYNTH_HASH)
	$(ORFS_REGION) do-floorplan
	rm -f $(STAMPS)/region-floorplan.*
	touch $@

$(STAMPS)/region-place.$(REGION_PLACE_HASH): $(STAMPS)/region-floorplan.$(REGION_FLOORPLAN_HASH)
	$(ORFS_REGION) do-place
	$(ORFS_REGION) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_timing.tcl \
	  REPORT_DATABASE=$(REGION_PLACED) REPORT_NAME=region_place RUN_LOG_NAME_STEM=3_6_report
	rm -f $(STAMPS)/region-place.*
	touch $@

# Scan chains of the top's own flops, stitched by clock and location

.PHONY: region-scan
region-scan: $(STAMPS)/region-scan.$(REGION_SCAN_HASH)

$(STAMPS)/region-scan.$(REGION_SCAN_HASH): $(STAMPS)/region-place.$(REGION_PLACE_HASH)
	$(ORFS_REGION) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/region/scan_stitch.tcl RUN_LOG_NAME_STEM=3_7_scan_stitch
	rm -f $(STAMPS)/region-scan.*
	touch $@

# Clock tree, routing, fill and GDS

.PHONY: region-cts region-route region-final

region-cts: $(STAMPS)/region-cts.$(REGION_CTS_HASH)
region-route: $(STAMPS)/region-route.$(REGION_ROUTE_HASH)
region-final: $(STAMPS)/region-final.$(REGION_FINAL_HASH)

$(STAMPS)/region-cts.$(REGION_CTS_HASH): $(STAMPS)/region-scan.$(REGION_SCAN_HASH)
	tclsh $(PROJECT_ROOT)/flow/region/partition_views.tcl $(REGION_PARTITION) \
	  $(REGION_PARTITION_VIEWS) $(REGION_ASSUMED_INSERTION)
	$(ORFS_REGION_BACKEND) do-cts
	$(ORFS_REGION_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_timing.tcl \
	  REPORT_DATABASE=$(REGION_CTS) REPORT_NAME=region_cts RUN_LOG_NAME_STEM=4_2_report
	rm -f $(STAMPS)/region-cts.*
	touch $@

$(STAMPS)/region-route.$(REGION_ROUTE_HASH): $(STAMPS)/region-cts.$(REGION_CTS_HASH)
	$(ORFS_REGION_BACKEND) do-route
	rm -f $(STAMPS)/region-route.*
	touch $@

# As at the crosspoint, the bottom row's VSS rail has no via to the grid, and
# the final report analyses VDD alone.
$(STAMPS)/region-final.$(REGION_FINAL_HASH): $(STAMPS)/region-route.$(REGION_ROUTE_HASH)
	$(ORFS_REGION_BACKEND) GND_NETS_VOLTAGES= do-finish
	$(ORFS_REGION_BACKEND) do-gds
	$(ORFS_REGION_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/region/final_timing.tcl \
	  RUN_LOG_NAME_STEM=6_9_final_timing
	rm -f $(STAMPS)/region-final.*
	touch $@

# Hand-off views from the routed database, one corner an OpenROAD run
REGION_VIEWS = $(FLOW_BUILD)/region/views

.PHONY: region-views
region-views: $(STAMPS)/region-views.$(REGION_VIEWS_HASH)

$(STAMPS)/region-views.$(REGION_VIEWS_HASH): $(STAMPS)/region-final.$(REGION_FINAL_HASH)
	for corner in slow fast typical; do \
	  $(ORFS_REGION_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/region/views.tcl \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(REGION_VIEWS) CROSSPOINT_VIEWS=$(CROSSPOINT_VIEWS) \
	    RUN_LOG_NAME_STEM=6_9_views_$$corner || exit 1; \
	done
	rm -f $(STAMPS)/region-views.*
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Every view is taken from the final databases of both levels. The region's
# views are made by a second make, because the crosspoint views that the
# region reads are chosen when make starts. The REGION_HANDOFF settings name
# the region's final database and views.
HANDOFF          ?= $(PROJECT_ROOT)/build/handoff
REGION_HANDOFF_STAGE   ?= region-views
REGION_HANDOFF_RESULTS ?= $(REGION_RESULTS)
REGION_HANDOFF_VIEWS   ?= $(REGION_VIEWS)
ORFS_REGION_HANDOFF    ?= $(ORFS_REGION_BACKEND)
CROSSPOINT_MODES  = func func_pair shift
REGION_MODES      = func shift
VIEW_CORNERS      = slow fast typical

HANDOFF_VIEWS = router_region.gds crosspoint.lef router_region.lef crosspoint.v router_region.v \
                $(foreach corner,$(VIEW_CORNERS),crosspoint_$(corner).lib router_region_$(corner).lib) \
                $(foreach corner,$(VIEW_CORNERS),crosspoint_$(corner).insertion) \
                $(foreach corner,$(VIEW_CORNERS),crosspoint_$(corner).spef router_region_$(corner).spef) \
                $(foreach mode,$(CROSSPOINT_MODES),crosspoint_$(mode).sdc) \
                $(foreach mode,$(REGION_MODES),router_region_$(mode).sdc)

.PHONY: handoff handoff-views
handoff:
	$(MAKE) --no-print-directory crosspoint-views
	$(MAKE) --no-print-directory $(REGION_HANDOFF_STAGE)
	$(MAKE) --no-print-directory handoff-views

# The crosspoint's LEF is the region's copy, with which the region was routed
# and streamed.
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(REGION_HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/router_region.gds
	cp $(REGION_PARTITION_VIEWS)/crosspoint.lef $(REGION_HANDOFF_VIEWS)/router_region.lef $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(CROSSPOINT_VIEWS)/crosspoint_$(corner).lib) $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(CROSSPOINT_VIEWS)/crosspoint_$(corner).insertion) $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(REGION_HANDOFF_VIEWS)/router_region_$(corner).lib) $(HANDOFF)/
	cp $(CROSSPOINT_RESULTS)/6_final.v $(HANDOFF)/crosspoint.v
	cp $(REGION_HANDOFF_RESULTS)/6_final.v $(HANDOFF)/router_region.v

	$(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff_spef.tcl \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=crosspoint RUN_LOG_NAME_STEM=7_1_handoff_spef
	for mode in $(CROSSPOINT_MODES); do \
	  $(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff_sdc.tcl CROSSPOINT_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=crosspoint HANDOFF_MODE=$$mode \
	    RUN_LOG_NAME_STEM=7_2_handoff_sdc_$$mode || exit 1; \
	done
	$(ORFS_REGION_HANDOFF) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff_spef.tcl \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=router_region RUN_LOG_NAME_STEM=7_1_handoff_spef
	for mode in $(REGION_MODES); do \
	  $(ORFS_REGION_HANDOFF) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/handoff_sdc.tcl REGION_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=router_region HANDOFF_MODE=$$mode \
	    RUN_LOG_NAME_STEM=7_2_handoff_sdc_$$mode || exit 1; \
	done

	@status=0; for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $(HANDOFF)/$$view ]; then echo "handoff: $$view is missing or empty"; status=1; fi; \
	done; exit $$status
	klayout -b -rd gds=$(HANDOFF)/router_region.gds -rd partition=crosspoint -rd copies=4 \
	  -r $(PROJECT_ROOT)/flow/handoff_gds.py
	ls -l $(HANDOFF)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

KIT_LEF    = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS  = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
IMAGES     = $(PROJECT_ROOT)/doc/images

.PHONY: crosspoint-image crosspoint-route-image region-image

crosspoint-image: crosspoint-place
	mkdir -p $(IMAGES) $(FLOW_BUILD)/images
	DEF_DATABASE=$(CROSSPOINT_PLACED) DEF_FILE=$(FLOW_BUILD)/images/crosspoint.def \
	  $(OPENROAD) -no_splash -exit $(PROJECT_ROOT)/flow/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/images/crosspoint.def \
	  -rd lef_files="$(CELL_LEFS) $(KIT_LEF)/fakeregfile_64x64.lef" \
	  -rd macros=fakeregfile_64x64:8.36x28 -rd image=$(IMAGES)/crosspoint_place.png \
	  -r $(PROJECT_ROOT)/flow/render_layout.py

crosspoint-route-image: crosspoint-final
	mkdir -p $(IMAGES) $(FLOW_BUILD)/images
	DEF_DATABASE=$(CROSSPOINT_FINAL) DEF_FILE=$(FLOW_BUILD)/images/crosspoint_route.def \
	  $(OPENROAD) -no_splash -exit $(PROJECT_ROOT)/flow/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/images/crosspoint_route.def \
	  -rd lef_files="$(CELL_LEFS) $(KIT_LEF)/fakeregfile_64x64.lef" \
	  -rd image=$(IMAGES)/crosspoint_route.png -r $(PROJECT_ROOT)/flow/crosspoint/render_route.py

region-image: region-place
	mkdir -p $(IMAGES) $(FLOW_BUILD)/images
	DEF_DATABASE=$(REGION_PLACED) DEF_FILE=$(FLOW_BUILD)/images/region.def \
	  $(OPENROAD) -no_splash -exit $(PROJECT_ROOT)/flow/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/images/region.def \
	  -rd lef_files="$(CELL_LEFS) $(CROSSPOINT_ABSTRACT)/crosspoint.lef" \
	  -rd macros=crosspoint:$(word 3,$(CROSSPOINT_DIE_AREA))x$(word 4,$(CROSSPOINT_DIE_AREA)) \
	  -rd image=$(IMAGES)/region_place.png -r $(PROJECT_ROOT)/flow/render_layout.py

.PHONY: region-route-image
region-route-image: region-final
	mkdir -p $(IMAGES) $(FLOW_BUILD)/images
	DEF_DATABASE=$(REGION_FINAL) DEF_FILE=$(FLOW_BUILD)/images/region_route.def \
	  $(OPENROAD) -no_splash -exit $(PROJECT_ROOT)/flow/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/images/region_route.def \
	  -rd lef_files="$(CELL_LEFS) $(REGION_PARTITION_VIEWS)/crosspoint.lef" \
	  -rd partition=crosspoint:$(word 3,$(CROSSPOINT_DIE_AREA))x$(word 4,$(CROSSPOINT_DIE_AREA)) \
	  -rd image=$(IMAGES)/region_route.png -r $(PROJECT_ROOT)/flow/region/render_route.py

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

# The check reads every wire of a routed database in well under a minute. The
# time limit makes a check that hangs fail instead of holding up the others.
CHECK_FLOORPLAN_LIMIT ?= 900

check_floorplan = cd $(PROJECT_ROOT) && CHECK_DATABASE=$(1) CHECK_TARGETS=$(2) $(if $(3),CHECK_EDIT=$(3)) \
                  timeout $(CHECK_FLOORPLAN_LIMIT) $(OPENROAD) -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# The broken case must fail, or the check has gone blind.
.PHONY: check-floorplan check-region-floorplan
check-floorplan: crosspoint-place
	$(call check_floorplan,$(CROSSPOINT_PLACED),flow/crosspoint/targets.tcl)
	if $(call check_floorplan,$(CROSSPOINT_PLACED),flow/crosspoint/targets.tcl,tests/cases/floorplan_broken.tcl) \
	  > $(FLOW_BUILD)/check_floorplan_broken.log; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	grep '^FAIL' $(FLOW_BUILD)/check_floorplan_broken.log

check-region-floorplan: region-place
	$(call check_floorplan,$(REGION_PLACED),flow/region/targets.tcl)

# The same targets on the finished databases of both levels. Both levels are
# checked before the result is given, and a crosspoint with one signal and one
# supply wire on M7 must fail. The checks of the finished region read the
# database that REGION_CHECKED_RESULTS names.
REGION_CHECKED_RESULTS ?= $(REGION_RESULTS)
REGION_CHECKED_FINAL    = $(REGION_CHECKED_RESULTS)/6_final.odb

.PHONY: check-final-floorplan
check-final-floorplan: crosspoint-final region-final
	@status=0; \
	$(call check_floorplan,$(CROSSPOINT_FINAL),flow/crosspoint/targets.tcl) || status=1; \
	$(call check_floorplan,$(REGION_CHECKED_FINAL),flow/region/targets.tcl) || status=1; \
	if $(call check_floorplan,$(CROSSPOINT_FINAL),flow/crosspoint/targets.tcl,tests/cases/route_layers_broken.tcl) \
	  > $(FLOW_BUILD)/check_final_floorplan_broken.log; then \
	  echo "check_floorplan passed wires above the top layers"; status=1; \
	elif ! grep '^FAIL .* is routed on M7' $(FLOW_BUILD)/check_final_floorplan_broken.log || \
	     ! grep '^FAIL .* supply wire on M7' $(FLOW_BUILD)/check_final_floorplan_broken.log; then \
	  echo "check_floorplan failed the broken layers without naming them"; status=1; \
	fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan shift and clock trees
# ------------------------------------------------------------------------------

# The shift simulation runs on the routed netlist, and again with one flop
# left out of its chain, which must fail.
.PHONY: check-scan check-clocks
check-scan: crosspoint-final
	scripts/scan_shift.sh $(CROSSPOINT_FINAL) $(CROSSPOINT_RESULTS)/scan_chains.txt $(FLOW_BUILD)/scan_shift
	if scripts/scan_shift.sh $(CROSSPOINT_FINAL) $(CROSSPOINT_RESULTS)/scan_chains.txt \
	  $(FLOW_BUILD)/scan_shift_broken tests/cases/scan_broken.tcl > $(FLOW_BUILD)/scan_shift_broken.log; then \
	  echo "scan shift passed a broken chain"; exit 1; \
	fi
	grep '^FAIL' $(FLOW_BUILD)/scan_shift_broken.log

# The region's shift runs through the crosspoints' chains too, and again with
# two chains crossed, which must fail.
.PHONY: check-region-scan
check-region-scan: region-final crosspoint-final
	scripts/scan_shift_region.sh $(REGION_CHECKED_FINAL) $(REGION_RESULTS)/scan_chains.txt \
	  $(CROSSPOINT_FINAL) $(CROSSPOINT_RESULTS)/scan_chains.txt $(FLOW_BUILD)/scan_shift_region
	if scripts/scan_shift_region.sh $(REGION_CHECKED_FINAL) $(REGION_RESULTS)/scan_chains.txt \
	  $(CROSSPOINT_FINAL) $(CROSSPOINT_RESULTS)/scan_chains.txt $(FLOW_BUILD)/scan_shift_region_broken \
	  tests/cases/scan_broken_region.tcl > $(FLOW_BUILD)/scan_shift_region_broken.log; then \
	  echo "region scan shift passed crossed chains"; exit 1; \
	fi
	grep '^FAIL' $(FLOW_BUILD)/scan_shift_region_broken.log

# Insertion delay and skew of each tree on the routed databases, one corner a
# run. The crosspoint's trees are held to their targets (Physical Design
# Plan), and the top's registers to the partitions' registers, within 10 ps
# at both corners. A clock made 40 ps late must fail.
CLOCK_CHECK = CLOCK_TARGET_SLOW='clk 252 clk_outer 280 clk_west 275 clk_east 275' \
              CLOCK_TARGET_FAST='clk 154 clk_outer 163 clk_west 161 clk_east 161' CLOCK_TOLERANCE=10

# The crosspoint is timed with TIMING_VIEW set, so that its clock ports have
# no driving cell, as in the views and insertion files that the top balances
# to. The constraints' BUFx4 would add 32.6 ps to clk at the slow corner (xp-22).
crosspoint_clocks = $(ORFS_CROSSPOINT_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_report.tcl $(CLOCK_CHECK) \
  CLOCK_SDC=$(PROJECT_ROOT)/constraints/crosspoint.sdc CLOCK_JUDGED='clk clk_outer clk_west clk_east' TIMING_VIEW=1 \
  CLOCK_DATABASE=$(CROSSPOINT_FINAL) CLOCK_SPEF=$(CROSSPOINT_RESULTS)/6_final.spef
region_clocks = $(ORFS_REGION_BACKEND) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_report.tcl $(CLOCK_CHECK) \
  CLOCK_SDC=$(PROJECT_ROOT)/constraints/region.sdc CLOCK_JUDGED='clk clk_north clk_south clk_east clk_west' \
  CLOCK_PARTITION_LIB=$(REGION_PARTITION_VIEWS)/crosspoint_$$corner.lib \
  CLOCK_DATABASE=$(REGION_CHECKED_FINAL) CLOCK_SPEF=$(REGION_CHECKED_RESULTS)/6_final.spef

check-clocks: crosspoint-final region-final
	status=0; \
	for corner in slow fast; do \
	  $(crosspoint_clocks) CLOCK_CORNER=$$corner CLOCK_REPORT=$(FLOW_BUILD)/clocks_crosspoint_$$corner.txt \
	    RUN_LOG_NAME_STEM=6_8_clocks_$$corner || status=1; \
	  $(region_clocks) CLOCK_CORNER=$$corner CLOCK_REPORT=$(FLOW_BUILD)/clocks_region_$$corner.txt \
	    RUN_LOG_NAME_STEM=6_8_clocks_$$corner || status=1; \
	done; \
	if $(crosspoint_clocks) CLOCK_CORNER=slow CLOCK_EDIT=$(PROJECT_ROOT)/tests/cases/clock_late.tcl \
	  CLOCK_REPORT=$(FLOW_BUILD)/clocks_crosspoint_late.txt RUN_LOG_NAME_STEM=6_8_clocks_late; then \
	  echo "the clock check passed a late clock"; status=1; \
	fi; \
	grep '^FAIL clk_west' $(FLOW_BUILD)/clocks_crosspoint_late.txt || status=1; \
	exit $$status
