SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
# THREADS
# Each level has a pinned thread count, since the router and the placer repeat
# exactly only at a fixed count. make signoff runs the two partitions side by
# side (5 + 9 threads), then the top beside the stream's sign-off run (11 + 4).
# FLOW_CORES on the command line sets every level at once.
FLOW_CORES ?=
FLOW_CORES_dcmp_compressor ?= 5
FLOW_CORES_dcmp_stream ?= 9
FLOW_CORES_dcmp ?= 11
flow_cores = $(or $(FLOW_CORES),$(FLOW_CORES_$(1)))
FLOW_VARIANT ?= base

PARTITIONS := dcmp_compressor dcmp_stream
LEVELS := $(PARTITIONS) dcmp
synth_levels := $(if $(filter revb,$(FLOW_VARIANT)),$(filter-out dcmp_compressor,$(LEVELS)),$(LEVELS))

DCMP_RTL_DIR ?= $(CURDIR)/rtl
DCMP_SDC_DIR ?= $(CURDIR)/constraints
include flow/rtl_files.mk

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# extend it. DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
# SLVT stays out of synthesis, and timing repair brings it in where a path
# needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# The flow's own targets run one at a time (-j1), whatever make signoff
# runs beside them, since its do- targets name no order among themselves.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK)/$(1) \
  FLOW_VARIANT=$(call variant_of,$(1)) NUM_CORES=$(call flow_cores,$(1)) DONT_USE_CELLS="$(2)" \
  DCMP_RTL_DIR=$(DCMP_RTL_DIR) DCMP_SDC_DIR=$(DCMP_SDC_DIR) $(variant_settings_$(1))

# REVISION B
# The stream partition is not built again, so revision B's make takes
# revision A's. The compressor gives up 18 rows along its south edge. It starts from
# revision A's netlist after scan stitching, so the flops are scan flops
# already, the chains stay as revision A stitched them, and the floorplan's
# scan swap and the placement's stitching are left out. These settings are
# given here so that revision A's flow configuration stays as it was frozen.
variant_of = $(if $(filter dcmp_stream,$(1)),base,$(FLOW_VARIANT))
ifeq ($(FLOW_VARIANT),revb)
revb_outline := DCMP_COMPRESSOR_HEIGHT=93.69 POST_FLOORPLAN_TCL= POST_GLOBAL_PLACE_TCL= \
  DCMP_SRAM_GRID_HALO="1.08 0.54 1.08 1.08"
variant_settings_dcmp_compressor := $(revb_outline) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/revb_grt_pre.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/revb_grt_post.tcl
grt_inputs_dcmp_compressor := flow/scripts/revb_grt_pre.tcl flow/scripts/revb_grt_post.tcl
# Revision B's top stage repairs the hold of its own session, whose scan
# links read up to 11.3 ps better than sign-off on release 1.0 (revision A's
# top: 8.3 ps).
variant_settings_dcmp := DCMP_COMPRESSOR_VARIANT=revb DIE_AREA="0 4.86 515.052 174.96" DCMP_SCAN_HOLD_MARGIN=12
endif
results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(call variant_of,$(1))

# CONTENT HASHES
# A stage runs again when the content of its inputs or its settings change,
# whatever the file dates say. Each hash includes the one of the stage
# before, and the top's includes its partitions' views.
digest = $(firstword $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha256sum))
settings_of = $(foreach name,$(sort $(filter DCMP_%,$(.VARIABLES))),$(name)=$($(name))) $(call variant_of,$(1))

rtl_dcmp_compressor := $(DCMP_COMPRESSOR_RTL)
rtl_dcmp_stream := $(DCMP_STREAM_RTL)
rtl_dcmp := $(DCMP_TOP_RTL)

$(foreach level,$(LEVELS),$(eval synth_inputs_$(level) := \
  $(addprefix $(DCMP_RTL_DIR)/,$(rtl_$(level))) $(DCMP_SDC_DIR)/$(level)_flow.sdc \
  flow/common.mk flow/$(level)/config.mk $(wildcard flow/$(level)/synth.tcl)))
$(foreach level,$(LEVELS),$(eval floorplan_inputs_$(level) := \
  flow/$(level)/floorplan.tcl flow/$(level)/pdn.tcl flow/scripts/floorplan_util.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/grid_clip.tcl flow/scripts/report_area.tcl))
floorplan_inputs_dcmp_compressor += flow/scripts/tracks.tcl
place_inputs := flow/scripts/scan_stitch.tcl flow/scripts/scan_check.tcl flow/scripts/scan_walk.tcl flow/scripts/place_report.tcl \
  flow/scripts/report_area.tcl

cts_inputs := flow/backend.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/hold_repair.tcl \
  flow/scripts/stage_report.tcl checks/clock_figures.txt
grt_inputs := flow/scripts/grt_pre.tcl flow/scripts/grt_post.tcl
final_inputs := flow/scripts/final_pre.tcl

# Stages from the tree on, for one level, after its placement hash.
define backend_hashes
cts_hash_$(1) := $$(call digest,$(cts_inputs) flow/$(1)/backend.mk $(wildcard flow/$(1)/cts_pre.tcl flow/$(1)/cts_post.tcl),$$(place_hash_$(1)))
grt_hash_$(1) := $$(call digest,$(grt_inputs) $$(grt_inputs_$(1)),$$(cts_hash_$(1)))
route_hash_$(1) := $$(call digest,,$$(grt_hash_$(1)))
final_hash_$(1) := $$(call digest,$(final_inputs),$$(route_hash_$(1)))
endef

$(foreach level,$(PARTITIONS), \
  $(eval synth_hash_$(level) := $(call digest,$(synth_inputs_$(level)),$(rtl_$(level)) $(SYNTH_DONT_USE) $(call settings_of,$(level)))) \
  $(eval floorplan_hash_$(level) := $(call digest,$(floorplan_inputs_$(level)),$(synth_hash_$(level)) $(DONT_USE))) \
  $(eval place_hash_$(level) := $(call digest,$(place_inputs),$(floorplan_hash_$(level)))) \
  $(eval $(call backend_hashes,$(level))) \
  $(eval views_hash_$(level) := $(call digest,flow/scripts/write_views.tcl flow/scripts/abstract_pins.py,$(final_hash_$(level)))))

# REVISION B
# Revision B's compressor is placed from revision A's netlist after scan
# stitching (revb_netlist.tcl), not from synthesis, and its top starts from
# revision A's routed top (revb_top.tcl), so their first stages hash
# revision A's stages, which a make of revision A's own gives.
base_hash = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory FLOW_VARIANT=base print-$(1))
ifeq ($(FLOW_VARIANT),revb)
synth_hash_dcmp_compressor := $(call digest,flow/scripts/revb_netlist.tcl flow/common.mk \
  flow/dcmp_compressor/config.mk,$(call base_hash,place_hash_dcmp_compressor) $(revb_outline))
floorplan_hash_dcmp_compressor := $(call digest,$(floorplan_inputs_dcmp_compressor),$(synth_hash_dcmp_compressor) $(DONT_USE))
place_hash_dcmp_compressor := $(call digest,$(place_inputs),$(floorplan_hash_dcmp_compressor))
$(eval $(call backend_hashes,dcmp_compressor))
views_hash_dcmp_compressor := $(call digest,flow/scripts/write_views.tcl flow/scripts/abstract_pins.py \
  flow/scripts/abstract_outline.py flow/scripts/abstract_windows.py,$(final_hash_dcmp_compressor))

# The compressor's abstract is measured from its die's lower edge, and the
# jogs of each pin's own net beside the pin are obstructions in it.
abstract_dcmp_compressor := $(call results,dcmp_compressor)/dcmp_compressor.lef
views_outline_dcmp_compressor := && mv $(abstract_dcmp_compressor) $(abstract_dcmp_compressor).absolute && \
  python3 flow/scripts/abstract_outline.py --lef $(abstract_dcmp_compressor).absolute \
    --def $(call results,dcmp_compressor)/6_final.def --out $(abstract_dcmp_compressor).outline && \
  python3 flow/scripts/abstract_windows.py --lef $(abstract_dcmp_compressor).outline \
    --def $(call results,dcmp_compressor)/6_final.def \
    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out $(abstract_dcmp_compressor)
endif

synth_hash_dcmp := $(call digest,$(synth_inputs_dcmp),$(rtl_dcmp) $(SYNTH_DONT_USE) $(call settings_of,dcmp) \
  $(foreach level,$(PARTITIONS),$(views_hash_$(level))))
floorplan_hash_dcmp := $(call digest,$(floorplan_inputs_dcmp),$(synth_hash_dcmp) $(DONT_USE))
place_hash_dcmp := $(call digest,$(place_inputs),$(floorplan_hash_dcmp))
$(eval $(call backend_hashes,dcmp))

# STAGES
# $(1) level, $(2) stage, $(3) hash, $(4) result that must exist, $(5) command
define stage
@stamp=$(call results,$(1))/$(2).stamp; \
if [ -f $(call results,$(1))/$(4) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$(3)" ]; then \
  echo "$(2)-$(1): up to date"; \
else \
  rm -f $$stamp && \
  $(5) && \
  test -f $(call results,$(1))/$(4) && \
  echo "$(3)" > $$stamp; \
fi
endef

views_run = $(call orfs,$(1),$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
  RUN_LOG_NAME_STEM=views_$(2) CORNERS=$(2)

.PHONY: synth place $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) \
  $(addprefix place-,$(LEVELS)) $(addprefix cts-,$(LEVELS)) $(addprefix grt-,$(LEVELS)) \
  $(addprefix route-,$(LEVELS)) $(addprefix final-,$(LEVELS)) $(addprefix views-,$(PARTITIONS)) \
  $(addprefix image-,$(LEVELS)) $(addprefix image-final-,$(LEVELS)) $(addprefix clean-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

$(addprefix synth-,$(synth_levels)): synth-%:
	$(call stage,$*,synth,$(synth_hash_$*),1_synth.odb,$(call orfs,$*,$(SYNTH_DONT_USE)) clean_synth && $(call orfs,$*,$(SYNTH_DONT_USE)) synth)

# The size breakdown by unit comes from the same synthesis with every module
# kept, in a work folder of its own. The top reads the partitions' views.
.PHONY: sizes
sizes: $(addprefix views-,$(PARTITIONS))
	@for level in $(LEVELS); do \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk WORK_HOME=$(CURDIR)/build/sizes/$$level FLOW_VARIANT=sizes \
	    NUM_CORES=1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" DCMP_RTL_DIR=$(DCMP_RTL_DIR) DCMP_SDC_DIR=$(DCMP_SDC_DIR) \
	    SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth synth > build/sizes/$$level.log 2>&1 || \
	    { tail -n 5 build/sizes/$$level.log; exit 1; }; \
	  cp build/sizes/$$level/reports/asap7/$$level/sizes/synth_stat.txt build/sizes/$$level/synth_stat.txt; \
	  echo "$$level: $$(awk '/=== design hierarchy ===/ {found = 1} found && / cells$$/ {print $$1; exit}' \
	    build/sizes/$$level/synth_stat.txt) cells, by unit in build/sizes/$$level/synth_stat.txt"; \
	done

# Revision A's placement is built first, in a make of its own.
base_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base
revb_netlist = mkdir -p $(call results,dcmp_compressor) && \
  cp $(call base_results,dcmp_compressor)/1_synth.sdc $(call base_results,dcmp_compressor)/scan_chains.txt \
    $(call results,dcmp_compressor)/ && \
  $(call orfs,dcmp_compressor,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/revb_netlist.tcl \
    RUN_LOG_NAME_STEM=1_synth DCMP_REVB_START=$(call base_results,dcmp_compressor)/3_3_place_gp.odb

ifeq ($(FLOW_VARIANT),revb)
synth-dcmp_compressor:
	@$(MAKE) --no-print-directory FLOW_VARIANT=base place-dcmp_compressor
	$(call stage,dcmp_compressor,synth,$(synth_hash_dcmp_compressor),1_synth.odb,$(revb_netlist))
endif

$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(call stage,$*,floorplan,$(floorplan_hash_$*),2_floorplan.odb,$(call orfs,$*,$(DONT_USE)) do-floorplan)

$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call stage,$*,place,$(place_hash_$*),3_place.odb,$(call orfs,$*,$(DONT_USE)) do-place)

$(addprefix cts-,$(LEVELS)): cts-%: place-%
	$(call stage,$*,cts,$(cts_hash_$*),4_cts.odb,$(call orfs,$*,$(DONT_USE)) do-cts)

$(addprefix grt-,$(LEVELS)): grt-%: cts-%
	$(call stage,$*,grt,$(grt_hash_$*),5_1_grt.odb,$(call orfs,$*,$(DONT_USE)) do-grt)

$(addprefix route-,$(LEVELS)): route-%: grt-%
	$(call stage,$*,route,$(route_hash_$*),5_route.odb,$(call orfs,$*,$(DONT_USE)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(addprefix final-,$(LEVELS)): final-%: route-%
	$(call stage,$*,final,$(final_hash_$*),6_final.gds,$(call orfs,$*,$(DONT_USE)) do-finish do-gds)

# PARTITION VIEWS
# Each corner's Liberty view is written in a session of its own, from the
# routed partition.
$(addprefix views-,$(PARTITIONS)): views-%: final-%
	$(call stage,$*,views,$(views_hash_$*),$*_typical.lib,$(call views_run,$*,slow) && \
	  $(call views_run,$*,fast) && $(call views_run,$*,typical) $(views_outline_$*))

# FEED POINTS
# The feed points of each revision are written from the M9 straps of its
# top and committed (signoff/dcmp_bumps.toml, signoff/dcmp_revb_bumps.toml).
bumps_file = signoff/$(if $(filter revb,$(FLOW_VARIANT)),dcmp_revb,dcmp)_bumps.toml
bumps_db = $(if $(filter revb,$(FLOW_VARIANT)),$(call results,dcmp)/6_1_fill.odb,$(call results,dcmp)/2_floorplan.odb)

.PHONY: bumps
bumps:
	DCMP_ODB=$(bumps_db) DCMP_BUMPS=$(bumps_file) openroad -exit -no_init scripts/bump_sources.tcl

print-%:
	@echo '$($*)'

# TOP ECO
# The top's last repairs run on its routed database (eco_top.tcl) in a flow
# variant of their own, from which the final report and the GDS follow. The
# nets listed here are rerouted whatever else changes.
ECO_VARIANT := eco
ECO_REROUTE := stream_collect_data[4] stream_collect_data[7] stream_collect_data[13]
eco_results := $(FLOW_WORK)/dcmp/results/asap7/dcmp/$(ECO_VARIANT)
eco_hash_dcmp := $(call digest,flow/scripts/eco_top.tcl $(final_inputs),$(final_hash_dcmp) $(ECO_REROUTE))
final_results = $(if $(filter dcmp,$(1)),$(top_results),$(call results,$(1)))
final_variant = $(if $(filter dcmp,$(1)),$(top_variant),$(call variant_of,$(1)))
top_results = $(if $(filter revb,$(FLOW_VARIANT)),$(call results,dcmp),$(eco_results))
top_variant = $(if $(filter revb,$(FLOW_VARIANT)),revb,$(ECO_VARIANT))
top_final := $(if $(filter revb,$(FLOW_VARIANT)),revb-dcmp,eco-dcmp)

.PHONY: eco-dcmp
eco-dcmp: final-dcmp
	@stamp=$(eco_results)/eco.stamp; \
	if [ -f $(eco_results)/6_final.gds ] && [ "$$(cat $$stamp 2>/dev/null)" = "$(eco_hash_dcmp)" ]; then \
	  echo "eco-dcmp: up to date"; \
	else \
	  rm -f $$stamp && mkdir -p $(eco_results) && \
	  for file in 5_route.sdc 6_1_fill.sdc; do cp $(call results,dcmp)/6_final.sdc $(eco_results)/$$file || exit 1; done && \
	  cp $(call results,dcmp)/scan_chains.txt $(eco_results)/ && \
	  $(call orfs,dcmp,$(DONT_USE)) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_top.tcl \
	    RUN_LOG_NAME_STEM=6_eco DCMP_ECO_START=$(call results,dcmp) DCMP_ECO_REROUTE="$(ECO_REROUTE)" && \
	  test -f $(eco_results)/6_1_fill.odb && \
	  $(call orfs,dcmp,$(DONT_USE)) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds && \
	  test -f $(eco_results)/6_final.gds && echo "$(eco_hash_dcmp)" > $$stamp; \
	fi

# REVISION B TOP
# Revision B's top is revision A's routed top with revision B's compressors
# on the shorter die (revb_top.tcl, which writes 6_1_revb.odb here), then
# extracted (revb_extract.tcl) and repaired for transition on that
# extraction (revb_eco.tcl, which writes 6_1_fill.odb), from which the flow's final report and GDS follow.
# Revision A's top is built first, in a make of its own.
.PHONY: revb-dcmp
revb_hash_dcmp = $(call digest,flow/scripts/revb_top.tcl flow/dcmp/pdn.tcl flow/scripts/grid_clip.tcl \
  flow/scripts/report_area.tcl $(final_inputs),$(call \
  base_hash,eco_hash_dcmp) $(views_hash_dcmp_compressor) $(variant_settings_dcmp))
revb_eco_hash_dcmp = $(call digest,flow/scripts/revb_extract.tcl flow/scripts/revb_eco.tcl,$(revb_hash_dcmp))
revb-dcmp: views-dcmp_compressor
	@$(MAKE) --no-print-directory FLOW_VARIANT=base eco-dcmp
	@stamp=$(call results,dcmp)/revb.stamp; hash=$(revb_hash_dcmp); \
	if [ -f $(call results,dcmp)/6_1_revb.odb ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "revb-dcmp: revision B's top is up to date"; \
	else \
	  rm -f $$stamp $(call results,dcmp)/revb_eco.stamp && mkdir -p $(call results,dcmp) && \
	  for file in 5_route.sdc 6_1_fill.sdc 6_final.sdc; do cp $(eco_results)/6_final.sdc $(call results,dcmp)/$$file || exit 1; done && \
	  cp $(eco_results)/scan_chains.txt $(call results,dcmp)/ && \
	  $(call orfs,dcmp,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/revb_top.tcl \
	    RUN_LOG_NAME_STEM=6_revb DCMP_REVB_START=$(eco_results) && \
	  mv $(call results,dcmp)/6_1_fill.odb $(call results,dcmp)/6_1_revb.odb && echo "$$hash" > $$stamp; \
	fi
	@stamp=$(call results,dcmp)/revb_eco.stamp; hash=$(revb_eco_hash_dcmp); \
	if [ -f $(call results,dcmp)/6_final.gds ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "revb-dcmp: its transition repair is up to date"; \
	else \
	  rm -f $$stamp $(call results,dcmp)/6_1_fill.odb $(call results,dcmp)/6_final.gds && \
	  $(call orfs,dcmp,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/revb_extract.tcl RUN_LOG_NAME_STEM=6_revb_extract && \
	  $(call orfs,dcmp,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/revb_eco.tcl RUN_LOG_NAME_STEM=6_revb_eco && \
	  test -f $(call results,dcmp)/6_1_fill.odb && \
	  $(call orfs,dcmp,$(DONT_USE)) do-6_final.sdc do-6_report do-gds && \
	  test -f $(call results,dcmp)/6_final.gds && echo "$$hash" > $$stamp; \
	fi

synth-dcmp: views-dcmp_compressor views-dcmp_stream

# LAYOUT PICTURES
$(addprefix image-,$(LEVELS)): image-%: place-%
	$(call orfs,$*,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl \
	  RUN_LOG_NAME_STEM=image DCMP_IMAGE_STAGE=3_place DCMP_IMAGE=$(FLOW_WORK)/$*/$*_place.png

$(addprefix image-final-,$(PARTITIONS)): image-final-%: final-%
image-final-dcmp: $(top_final)
$(addprefix image-final-,$(LEVELS)): image-final-%:
	$(call orfs,$*,$(DONT_USE)) FLOW_VARIANT=$(call final_variant,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl \
	  RUN_LOG_NAME_STEM=image_final DCMP_IMAGE_STAGE=6_final DCMP_IMAGE=$(FLOW_WORK)/$*/$*_final.png

# PLACEMENT CHECKS
# ci-flow runs the compressor through detailed placement and fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply. CI_CHECK_DB and CI_CHECK_SDC put another database
# or SDC of the level under the same checks.
.PHONY: ci-flow $(addprefix ci-check-,$(LEVELS))

ci-flow: ci-check-dcmp_compressor

$(addprefix ci-check-,$(LEVELS)): ci-check-%: place-%
	$(call orfs,$*,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_check.tcl \
	  RUN_LOG_NAME_STEM=ci_check CI_CHECK_DB=$(CI_CHECK_DB) CI_CHECK_SDC=$(CI_CHECK_SDC)

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(FLOW_WORK)/$*
include ci.mk

# SIGN-OFF
# make signoff builds every level to GDS, writes the partitions' views, runs
# the sign-off command on each level in full (partitions first, since the
# top's run asks that its blocks have passed), then the project's own checks,
# and writes the hand-off folders of both revisions. SIGNOFF_RECORD=--record
# writes the figures to runs/signoff.csv, and SIGNOFF_RECORD=--release runs
# every level at the release bars instead.
SIGNOFF_JOBS ?=
SIGNOFF_JOBS_dcmp_compressor ?= 3
SIGNOFF_JOBS_dcmp_stream ?= 4
SIGNOFF_JOBS_dcmp ?= 14
signoff_jobs = $(or $(SIGNOFF_JOBS),$(SIGNOFF_JOBS_$(1)))
SIGNOFF_RECORD ?=
SIGNOFF_OUT := $(CURDIR)/build/signoff
PROJECT_CHECKS :=

# A make of revision B writes its checks under build/checks/revb and reads
# revision B's sign-off runs, which carry the suffix _revb but for the stream
# partition's, which serves both revisions.
CHECKS_OUT := $(CURDIR)/build/checks$(if $(filter revb,$(FLOW_VARIANT)),/revb)
signoff_name = $(1)$(if $(and $(filter revb,$(FLOW_VARIANT)),$(filter-out dcmp_stream,$(1))),_revb)
-include checks/layout.mk
-include checks/flat.mk
-include checks/sim.mk
-include checks/formal.mk
-include checks/engine.mk
-include checks/recovery.mk
-include checks/outline.mk

.PHONY: signoff gds $(addprefix signoff-,$(LEVELS)) project-checks

gds: $(addprefix final-,$(PARTITIONS)) $(top_final)

signoff_run = @mkdir -p $(SIGNOFF_OUT) && $(SIGNOFF_PRIORITY) signoff run signoff/$(1).toml -j $(call signoff_jobs,$(2)) \
  $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(1) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log

$(addprefix signoff-,$(PARTITIONS)): signoff-%: final-% views-%
	$(call signoff_run,$*,$*)

signoff-dcmp: eco-dcmp
	$(call signoff_run,dcmp,dcmp)

# Revision B's levels are built by a make of revision B.
.PHONY: signoff-dcmp_compressor_revb signoff-dcmp_revb
signoff-dcmp_compressor_revb:
	@$(SIGNOFF_PRIORITY) $(MAKE) --no-print-directory FLOW_VARIANT=revb views-dcmp_compressor
	$(call signoff_run,dcmp_compressor_revb,dcmp_compressor)

signoff-dcmp_revb:
	@$(MAKE) --no-print-directory FLOW_VARIANT=revb revb-dcmp
	$(call signoff_run,dcmp_revb,dcmp)

project-checks: $(PROJECT_CHECKS)

# The flat timing check, the Liberty checks and the IR split read
# the sign-off runs' extraction and drop figures, and check-pins reads the
# final databases of both revisions. The other checks need only their own
# revision's final databases, so that make signoff runs them, and writes the
# engine's views, beside the top's sign-off runs.
LATE_CHECKS := check-flat-timing check-engine-lib check-partition-libs check-ir-split check-pins \
  check-recovery-goals
.PHONY: project-checks-db project-checks-late
project-checks-db: $(filter-out $(LATE_CHECKS),$(PROJECT_CHECKS)) views-dcmp
project-checks-late: $(filter $(LATE_CHECKS),$(PROJECT_CHECKS))

# Every run and check goes ahead after a failure, so that one pass gives the
# whole state, and the target fails at the end if any of them failed.
# Revision A's compressor is placed first, since revision B's starts from
# that placement. The partitions of both revisions are then built and signed
# off side by side, and revision A's top is built beside their sign-off
# runs; revision B's compressor and the partitions' sign-off runs, which the
# top's build does not wait for, run at a lower priority (SIGNOFF_NICE).
# Then three lines go side by side: revision A's top-level sign-off run,
# revision A's database checks, and revision B's top, its sign-off run and
# its database checks (these after revision A's, whose cell models they
# share). The checks that read a sign-off run's extraction, and the pin
# comparison, follow in a make of their own after that run and revision B's
# top, so that they find both (the flat timing check chooses its sources as
# make reads the file). Only the line of revision B's top runs at normal
# priority, since it is the longest. The hand-off folders of both revisions
# are written last.
SIGNOFF_NICE ?= 10
signoff:
	@status=0; nice="nice -n $(SIGNOFF_NICE)"; \
	$(MAKE) place-dcmp_compressor || status=1; \
	$(MAKE) -k -j4 SIGNOFF_PRIORITY="$$nice" signoff-dcmp_compressor signoff-dcmp_stream eco-dcmp \
	  signoff-dcmp_compressor_revb || status=1; \
	$$nice $(MAKE) signoff-dcmp & top_a=$$!; \
	$$nice $(MAKE) --no-print-directory -k FLOW_VARIANT=base project-checks-db & checks_a=$$!; \
	$(MAKE) revb-dcmp-build || status=1; \
	wait $$checks_a || status=1; \
	$$nice $(MAKE) --no-print-directory -k FLOW_VARIANT=revb project-checks-db & checks_b=$$!; \
	$(MAKE) signoff-dcmp_revb || status=1; \
	wait $$top_a || status=1; \
	$(MAKE) --no-print-directory -k FLOW_VARIANT=base project-checks-late || status=1; \
	wait $$checks_b || status=1; \
	$(MAKE) --no-print-directory -k FLOW_VARIANT=revb project-checks-late || status=1; \
	$(MAKE) --no-print-directory -k handoff || status=1; \
	$(MAKE) --no-print-directory -k FLOW_VARIANT=revb handoff || status=1; \
	grep -h '^SIGNOFF' $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .log,$(LEVELS) dcmp_compressor_revb dcmp_revb)); \
	exit $$status

.PHONY: revb-dcmp-build project-checks-base
revb-dcmp-build:
	@$(MAKE) --no-print-directory FLOW_VARIANT=revb revb-dcmp
project-checks-base:
	@$(MAKE) --no-print-directory -k FLOW_VARIANT=base project-checks

# HAND-OFF
# Each level's deliverables in one folder: GDS, netlist, parasitics, the
# constraints of each mode, the scan chain list, an abstract and timing views.
# A make of revision B writes its own under build/handoff/revb.
HANDOFF_OUT := $(CURDIR)/build/handoff$(if $(filter revb,$(FLOW_VARIANT)),/revb)

# HAND-OFF VIEWS
# The Liberty views that chip integration receives, each corner written in a
# session of its own from the level's final database and parasitics and its
# functional constraints without a driving cell (write_handoff_views.tcl).
# The engine's views and abstract go beside the top's final database. A
# partition's go to a folder of their own, since the top was built and
# signed off with the partition's flow views (make views-<partition>),
# which are kept as they were.
handoff_views_run = $(call orfs,$(1),$(DONT_USE)) $(3) run \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_$(2) CORNERS=$(2) \
  DCMP_VIEW_SDC=$(DCMP_SDC_DIR)/$(1)_func.sdc $(4)
handoff_views_inputs = flow/scripts/write_handoff_views.tcl flow/scripts/clock_latency.tcl

# ENGINE VIEWS
# The engine's Liberty views and abstract for chip integration, from the
# routed top with the partitions as their own views and the top's routed
# parasitics. The abstract is written once, in the typical session.
engine_views := dcmp.lef dcmp_slow.lib dcmp_fast.lib dcmp_typical.lib
engine_views_run = $(call handoff_views_run,dcmp,$(1),FLOW_VARIANT=$(top_variant),DCMP_VIEW_DIR=$(top_results) \
  DCMP_ENGINE_ABSTRACT=$(2))
top_hash = $(if $(filter revb,$(FLOW_VARIANT)),$(revb_eco_hash_dcmp),$(eco_hash_dcmp))
engine_views_hash = $(call digest,$(handoff_views_inputs) flow/scripts/abstract_pins.py \
  flow/scripts/abstract_outline.py flow/scripts/abstract_windows.py $(DCMP_SDC_DIR)/dcmp_func.sdc,$(top_hash))

.PHONY: views-dcmp
views-dcmp: $(top_final)
	@stamp=$(top_results)/engine_views.stamp; hash=$(engine_views_hash); \
	if (cd $(top_results) && ls $(engine_views) > /dev/null 2>&1) && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "views-dcmp: up to date"; \
	else \
	  rm -f $$stamp && (cd $(top_results) && rm -f $(engine_views)) && \
	  $(call engine_views_run,slow,) && $(call engine_views_run,fast,) && \
	  $(call engine_views_run,typical,$(top_results)/dcmp.lef) && \
	  (cd $(top_results) && ls $(engine_views) > /dev/null) && echo "$$hash" > $$stamp; \
	fi

# PARTITION HAND-OFF VIEWS
handoff_views_dir = $(call results,$(1))/handoff
handoff_views_hash = $(call digest,$(handoff_views_inputs) $(DCMP_SDC_DIR)/$(1)_func.sdc,$(final_hash_$(1)))
.PHONY: $(addprefix handoff-views-,$(PARTITIONS))
$(addprefix handoff-views-,$(PARTITIONS)): handoff-views-%: final-%
	$(call stage,$*,handoff_views,$(call handoff_views_hash,$*),handoff/$*_typical.lib, \
	  rm -rf $(call handoff_views_dir,$*) && \
	  $(foreach corner,slow fast typical,$(call handoff_views_run,$*,$(corner),,DCMP_VIEW_DIR=$(call handoff_views_dir,$*)) &&) \
	  ls $(foreach corner,slow fast typical,$(call handoff_views_dir,$*)/$*_$(corner).lib) > /dev/null)

.PHONY: handoff $(addprefix handoff-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))

# The scan chain list must give each chain's ports and exactly as many flops
# as its header states. Sign-off extracts every level again, one file a
# corner (<level>_SS.spef and so on), and its files are handed off only when
# they come from this database: the netlist written beside them must match
# the flow's and be newer than the final database.
# A partition's abstract is the one the top was built with, and its Liberty
# views are the hand-off views above.
handoff_libs = $(if $(filter dcmp,$(1)),$(top_results),$(call handoff_views_dir,$(1)))

# The constraints of each mode are handed off as plain SDC, written from a
# session that reads the level's final database with sign-off's extraction
# at SS and FF and the mode's SDC with the tree built (write_handoff_sdc.tcl),
# so that every port budget names the register clock pin that it counts
# from, as sign-off timed it, and no helper script or Tcl global is needed.
handoff_sdc_run = $(call orfs,$(1),$(DONT_USE)) $(if $(filter dcmp,$(1)),FLOW_VARIANT=$(top_variant)) run \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(2) CORNERS="slow fast" \
  DCMP_HANDOFF_SPEF_DIR=$(3) DCMP_HANDOFF_SDC=$(DCMP_SDC_DIR)/$(1)_$(2).sdc \
  DCMP_HANDOFF_SDC_OUT=$(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc
$(addprefix handoff-,$(PARTITIONS)): handoff-%: final-% views-% handoff-views-%
handoff-dcmp: views-dcmp
$(addprefix handoff-,$(LEVELS)): handoff-%:
	rm -rf $(HANDOFF_OUT)/$* && mkdir -p $(HANDOFF_OUT)/$*
	cd $(call final_results,$*) && cp 6_final.gds 6_final.v 6_final.spef scan_chains.txt $*.lef $(HANDOFF_OUT)/$*/
	cd $(call handoff_libs,$*) && cp $*_slow.lib $*_fast.lib $*_typical.lib $(HANDOFF_OUT)/$*/
	awk '/^chain / { bad = bad || (name != "" && count != size) || NF != 6 || $$3 !~ /^scan_in/ || $$4 !~ /^scan_out/; \
	    name = $$2; size = $$6; count = 0; next } \
	  /^  / { count++ } END { exit (bad || name == "" || count != size) }' $(HANDOFF_OUT)/$*/scan_chains.txt || \
	  { echo "handoff-$*: scan_chains.txt does not list every chain's ports and flops"; exit 1; }
	@signoff=$(SIGNOFF_OUT)/$(call signoff_name,$*); \
	if ! cmp -s $$signoff/layout/final.v $(call final_results,$*)/6_final.v || \
	  [ ! $$signoff/layout/final.v -nt $(call final_results,$*)/6_final.odb ]; then \
	  echo "handoff-$*: $$signoff holds no extraction of this database, run make signoff-$(call signoff_name,$*)"; \
	  exit 1; \
	fi; \
	spefs=$$(ls $$signoff/parasitics/*.spef 2>/dev/null); \
	if [ -z "$$spefs" ]; then echo "handoff-$*: no extraction in $$signoff/parasitics"; exit 1; fi; \
	for spef in $$spefs; do cp $$spef $(HANDOFF_OUT)/$*/$*_$$(basename $$spef) || exit 1; done; \
	$(call handoff_sdc_run,$*,func,$$signoff/parasitics) && $(call handoff_sdc_run,$*,shift,$$signoff/parasitics)
