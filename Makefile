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
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(call flow_cores,$(1)) DONT_USE_CELLS="$(2)" \
  DCMP_RTL_DIR=$(DCMP_RTL_DIR) DCMP_SDC_DIR=$(DCMP_SDC_DIR)
results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)

# CONTENT HASHES
# A stage runs again when the content of its inputs or its settings change,
# whatever the file dates say. Each hash includes the one of the stage
# before, and the top's includes its partitions' views.
digest = $(firstword $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha256sum))
settings := $(foreach name,$(sort $(filter DCMP_%,$(.VARIABLES))),$(name)=$($(name))) $(FLOW_VARIANT)

rtl_dcmp_compressor := $(DCMP_COMPRESSOR_RTL)
rtl_dcmp_stream := $(DCMP_STREAM_RTL)
rtl_dcmp := $(DCMP_TOP_RTL)

$(foreach level,$(LEVELS),$(eval synth_inputs_$(level) := \
  $(addprefix $(DCMP_RTL_DIR)/,$(rtl_$(level))) $(DCMP_SDC_DIR)/$(level)_flow.sdc \
  flow/common.mk flow/$(level)/config.mk $(wildcard flow/$(level)/synth.tcl)))
$(foreach level,$(LEVELS),$(eval floorplan_inputs_$(level) := \
  flow/$(level)/floorplan.tcl flow/$(level)/pdn.tcl flow/scripts/floorplan_util.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/report_area.tcl))
place_inputs := flow/scripts/scan_stitch.tcl flow/scripts/scan_check.tcl flow/scripts/place_report.tcl \
  flow/scripts/report_area.tcl

cts_inputs := flow/backend.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/stage_report.tcl
grt_inputs := flow/scripts/grt_pre.tcl flow/scripts/grt_post.tcl
final_inputs := flow/scripts/final_pre.tcl

# Stages from the tree on, for one level, after its placement hash.
define backend_hashes
cts_hash_$(1) := $$(call digest,$(cts_inputs),$$(place_hash_$(1)))
grt_hash_$(1) := $$(call digest,$(grt_inputs),$$(cts_hash_$(1)))
route_hash_$(1) := $$(call digest,,$$(grt_hash_$(1)))
final_hash_$(1) := $$(call digest,$(final_inputs),$$(route_hash_$(1)))
endef

$(foreach level,$(PARTITIONS), \
  $(eval synth_hash_$(level) := $(call digest,$(synth_inputs_$(level)),$(rtl_$(level)) $(SYNTH_DONT_USE) $(settings))) \
  $(eval floorplan_hash_$(level) := $(call digest,$(floorplan_inputs_$(level)),$(synth_hash_$(level)) $(DONT_USE))) \
  $(eval place_hash_$(level) := $(call digest,$(place_inputs),$(floorplan_hash_$(level)))) \
  $(eval $(call backend_hashes,$(level))) \
  $(eval views_hash_$(level) := $(call digest,flow/scripts/write_views.tcl flow/scripts/abstract_pins.py,$(final_hash_$(level)))))
synth_hash_dcmp := $(call digest,$(synth_inputs_dcmp),$(rtl_dcmp) $(SYNTH_DONT_USE) $(settings) \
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

$(addprefix synth-,$(LEVELS)): synth-%:
	$(call stage,$*,synth,$(synth_hash_$*),1_synth.odb,$(call orfs,$*,$(SYNTH_DONT_USE)) clean_synth && $(call orfs,$*,$(SYNTH_DONT_USE)) synth)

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
	  $(call views_run,$*,fast) && $(call views_run,$*,typical))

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
final_results = $(if $(filter dcmp,$(1)),$(eco_results),$(call results,$(1)))
final_variant = $(if $(filter dcmp,$(1)),$(ECO_VARIANT),$(FLOW_VARIANT))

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


synth-dcmp: views-dcmp_compressor views-dcmp_stream

# LAYOUT PICTURES
$(addprefix image-,$(LEVELS)): image-%: place-%
	$(call orfs,$*,$(DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl \
	  RUN_LOG_NAME_STEM=image DCMP_IMAGE_STAGE=3_place DCMP_IMAGE=$(FLOW_WORK)/$*/$*_place.png

$(addprefix image-final-,$(PARTITIONS)): image-final-%: final-%
image-final-dcmp: eco-dcmp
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
# top's run asks that its blocks have passed) and then the project's own
# checks. SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv.
SIGNOFF_JOBS ?=
SIGNOFF_JOBS_dcmp_compressor ?= 3
SIGNOFF_JOBS_dcmp_stream ?= 4
SIGNOFF_JOBS_dcmp ?= 14
signoff_jobs = $(or $(SIGNOFF_JOBS),$(SIGNOFF_JOBS_$(1)))
SIGNOFF_RECORD ?=
SIGNOFF_OUT := $(CURDIR)/build/signoff
PROJECT_CHECKS :=
-include checks/layout.mk
-include checks/flat.mk
-include checks/sim.mk

.PHONY: signoff gds $(addprefix signoff-,$(LEVELS)) project-checks

gds: $(addprefix final-,$(PARTITIONS)) eco-dcmp

$(addprefix signoff-,$(PARTITIONS)): signoff-%: final-% views-%
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(call signoff_jobs,$*) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$* \
	  2>&1 | tee $(SIGNOFF_OUT)/$*.log

signoff-dcmp: eco-dcmp
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/dcmp.toml -j $(call signoff_jobs,dcmp) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dcmp \
	  2>&1 | tee $(SIGNOFF_OUT)/dcmp.log

project-checks: $(PROJECT_CHECKS)

# Every run and check goes ahead after a failure, so that one pass gives the
# whole state, and the target fails at the end if any of them failed. The
# partitions are built and signed off side by side, and the top is built
# beside their sign-off runs. The project's checks run in a make of their own
# after the top's sign-off run, so that they find its extraction (the flat
# timing check chooses its sources as make reads the file).
signoff:
	@status=0; \
	$(MAKE) -k -j3 signoff-dcmp_compressor signoff-dcmp_stream eco-dcmp || status=1; \
	$(MAKE) -k signoff-dcmp || status=1; \
	$(MAKE) -k project-checks || status=1; \
	grep -h '^SIGNOFF' $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .log,$(LEVELS))); \
	exit $$status

# HAND-OFF
# Each level's deliverables in one folder: GDS, netlist, parasitics, the
# constraints of each mode and the scan chain list, and for a partition its
# abstract and timing views.
HANDOFF_OUT := $(CURDIR)/build/handoff

.PHONY: handoff $(addprefix handoff-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))

$(addprefix handoff-,$(PARTITIONS)): handoff-%: final-% views-%
handoff-dcmp: eco-dcmp
$(addprefix handoff-,$(LEVELS)): handoff-%:
	rm -rf $(HANDOFF_OUT)/$* && mkdir -p $(HANDOFF_OUT)/$*
	cd $(call final_results,$*) && cp 6_final.gds 6_final.v 6_final.spef scan_chains.txt $(HANDOFF_OUT)/$*/
	cp $(DCMP_SDC_DIR)/$*_func.sdc $(DCMP_SDC_DIR)/$*_shift.sdc $(HANDOFF_OUT)/$*/
	if [ $* != dcmp ]; then cd $(call results,$*) && cp $*.lef $*_slow.lib $*_fast.lib $*_typical.lib \
	  $(HANDOFF_OUT)/$*/; fi
