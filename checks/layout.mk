# LAYOUT CHECKS
# Targets that the sign-off command does not measure, each judged on the
# final database of every level. No target runs the flow, so a database that
# is missing fails its check.
LAYOUT_THREADS ?= 2
LAYOUT_OUT := $(CHECKS_OUT)
LAYOUT_SCRATCH := $(CHECKS_OUT)/scratch
SIGNOFF_OUT ?= $(CURDIR)/build/signoff
layout_openroad = openroad -exit -no_init -threads $(LAYOUT_THREADS)

# Each script writes its report and ends it with the closing line. A script
# that stopped before that line fails the check, whatever its exit code.
layout_verdict = status=$$?; cat $(LAYOUT_OUT)/$(1)/report.txt 2>/dev/null; \
  if ! tail -n 1 $(LAYOUT_OUT)/$(1)/report.txt 2>/dev/null | grep -qE '^$(1): (PASS|FAIL)'; then \
    echo "$(1): FAIL, the script stopped before its verdict (see $(LAYOUT_OUT)/$(1))"; exit 1; \
  fi; exit $$status

# DATABASES
# The revision of the make picks revision A (base, and eco at the top) or
# revision B (revb) for every check but the pin comparison, which reads both.
LAYOUT_COMPRESSOR_VARIANT ?= $(if $(filter revb,$(FLOW_VARIANT)),revb,base)
LAYOUT_TOP_VARIANT ?= $(if $(filter revb,$(FLOW_VARIANT)),revb,eco)
layout_results = $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/$(2)
LAYOUT_RESULTS_dcmp_compressor ?= $(call layout_results,dcmp_compressor,$(LAYOUT_COMPRESSOR_VARIANT))
LAYOUT_RESULTS_dcmp_stream ?= $(call layout_results,dcmp_stream,base)
LAYOUT_RESULTS_dcmp ?= $(call layout_results,dcmp,$(LAYOUT_TOP_VARIANT))

LAYOUT_PLACED_dcmp_compressor ?= $(LAYOUT_RESULTS_dcmp_compressor)/3_place.odb
LAYOUT_PLACED_dcmp_stream ?= $(LAYOUT_RESULTS_dcmp_stream)/3_place.odb
LAYOUT_FINAL_dcmp_compressor ?= $(LAYOUT_RESULTS_dcmp_compressor)/6_final.odb
LAYOUT_FINAL_dcmp_stream ?= $(LAYOUT_RESULTS_dcmp_stream)/6_final.odb
LAYOUT_FINAL_dcmp ?= $(LAYOUT_RESULTS_dcmp)/6_final.odb
LAYOUT_SPEF_dcmp_compressor ?= $(LAYOUT_RESULTS_dcmp_compressor)/6_final.spef
LAYOUT_SPEF_dcmp_stream ?= $(LAYOUT_RESULTS_dcmp_stream)/6_final.spef
LAYOUT_SPEF_dcmp ?= $(LAYOUT_RESULTS_dcmp)/6_final.spef

.PHONY: check-utilization check-slvt check-channels check-clock-insertion check-ir-split check-pins \
  check-layout

check-layout: check-utilization check-slvt check-channels check-clock-insertion check-ir-split check-pins

PROJECT_CHECKS += check-utilization check-slvt check-channels check-clock-insertion check-ir-split check-pins \
  check-scan-en-bounds

# UTILIZATION
UTILIZATION_TARGET_dcmp_compressor ?= $(if $(filter base,$(LAYOUT_COMPRESSOR_VARIANT)),50.0,56.0)
UTILIZATION_TARGET_dcmp_stream ?= 54.0
UTILIZATION_TOLERANCE ?= 2.0

check-utilization:
	@mkdir -p $(LAYOUT_OUT)/$@ && rm -f $(LAYOUT_OUT)/$@/report.txt
	@UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) CHECK_REPORT=$(LAYOUT_OUT)/$@/report.txt \
	  UTILIZATION_CASES="$(foreach level,dcmp_compressor dcmp_stream,$(level) \
	    $(UTILIZATION_TARGET_$(level)) $(LAYOUT_PLACED_$(level)) $(LAYOUT_FINAL_$(level)))" \
	  $(layout_openroad) checks/layout_utilization.tcl > $(LAYOUT_OUT)/$@/openroad.log 2>&1; \
	  $(call layout_verdict,$@)

# SLVT SHARE
SLVT_LIMIT ?= 35.0
SLVT_DB_dcmp_compressor ?= $(LAYOUT_FINAL_dcmp_compressor)
SLVT_DB_dcmp_stream ?= $(LAYOUT_FINAL_dcmp_stream)
SLVT_DB_dcmp ?= $(LAYOUT_FINAL_dcmp)

check-slvt:
	@mkdir -p $(LAYOUT_OUT)/$@ && rm -f $(LAYOUT_OUT)/$@/report.txt
	@SLVT_LIMIT=$(SLVT_LIMIT) CHECK_REPORT=$(LAYOUT_OUT)/$@/report.txt \
	  SLVT_CASES="$(foreach level,dcmp_compressor dcmp_stream dcmp,$(level) $(SLVT_DB_$(level)))" \
	  $(layout_openroad) checks/layout_slvt.tcl > $(LAYOUT_OUT)/$@/openroad.log 2>&1; \
	  $(call layout_verdict,$@)

# CHANNELS
CHANNEL_LIMIT ?= 10.0
CHANNEL_DB ?= $(LAYOUT_FINAL_dcmp)

check-channels:
	@mkdir -p $(LAYOUT_OUT)/$@ && rm -f $(LAYOUT_OUT)/$@/report.txt
	@CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHANNEL_DB=$(CHANNEL_DB) CHECK_REPORT=$(LAYOUT_OUT)/$@/report.txt \
	  $(layout_openroad) checks/layout_channels.tcl > $(LAYOUT_OUT)/$@/openroad.log 2>&1; \
	  $(call layout_verdict,$@)

# CLOCK INSERTION DELAY
# Each level and corner is timed in a session of its own, with that corner's
# libraries alone. The top reads the partitions' views of the same corner.
FLOW_HOME ?= /opt/orfs/flow
INSERTION_CLOCK ?= clk
INSERTION_CORNERS ?= slow fast
INSERTION_FIGURES ?= checks/clock_figures.txt
INSERTION_TOLERANCE ?= 10
INSERTION_SKEW_BOUND ?= 30
INSERTION_PARTITIONS ?= dcmp_compressor dcmp_stream
INSERTION_SDC_dcmp_compressor ?= constraints/dcmp_compressor_func.sdc
INSERTION_SDC_dcmp_stream ?= constraints/dcmp_stream_func.sdc
INSERTION_SDC_dcmp ?= constraints/dcmp_func.sdc

layout_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
layout_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(layout_lib_dir)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) $(layout_lib_dir)/fakeram_256x128.lib
INSERTION_LIBS_slow ?= $(call layout_libs,SS)
INSERTION_LIBS_fast ?= $(call layout_libs,FF)
INSERTION_VIEWS_slow ?= $(foreach level,$(INSERTION_PARTITIONS),$(LAYOUT_RESULTS_$(level))/$(level)_slow.lib)
INSERTION_VIEWS_fast ?= $(foreach level,$(INSERTION_PARTITIONS),$(LAYOUT_RESULTS_$(level))/$(level)_fast.lib)

layout_clock_out = $(LAYOUT_OUT)/check-clock-insertion
layout_clock_session = INSERTION_LEVEL=$(1) INSERTION_CORNER=$(2) INSERTION_CLOCK=$(INSERTION_CLOCK) \
  INSERTION_DB=$(LAYOUT_FINAL_$(1)) INSERTION_SPEF=$(LAYOUT_SPEF_$(1)) INSERTION_SDC=$(INSERTION_SDC_$(1)) \
  INSERTION_LIBS="$(INSERTION_LIBS_$(2)) $(if $(filter dcmp,$(1)),$(INSERTION_VIEWS_$(2)))" \
  INSERTION_PARTITIONS="$(INSERTION_PARTITIONS)" INSERTION_OUT=$(layout_clock_out)/$(1)_$(2).tsv \
  $(layout_openroad) checks/layout_clock_insertion.tcl > $(layout_clock_out)/$(1)_$(2).log 2>&1 || \
  echo "$(1) $(2): the session stopped, see $(layout_clock_out)/$(1)_$(2).log";

check-clock-insertion:
	@mkdir -p $(layout_clock_out) && rm -f $(layout_clock_out)/*.tsv $(layout_clock_out)/report.txt
	@$(foreach level,$(INSERTION_PARTITIONS) dcmp,$(foreach corner,$(INSERTION_CORNERS),$(call layout_clock_session,$(level),$(corner))))
	@python3 checks/layout_clock_judge.py --figures $(INSERTION_FIGURES) --partitions $(INSERTION_PARTITIONS) --top dcmp \
	  --corners $(INSERTION_CORNERS) --tolerance $(INSERTION_TOLERANCE) --bound $(INSERTION_SKEW_BOUND) \
	  --report $(layout_clock_out)/report.txt \
	  --measured $(foreach level,$(INSERTION_PARTITIONS) dcmp,$(foreach corner,$(INSERTION_CORNERS),$(layout_clock_out)/$(level)_$(corner).tsv)) \
	  > $(layout_clock_out)/judge.log 2>&1; \
	  $(call layout_verdict,$@)

# SCAN ENABLE BOUNDS
# The shift SDC bounds scan_en counted from the other clock to the 10 ns
# shift period. This check shows at SS on the final top that each of those
# two exceptions sets the required time of real paths.
BOUNDS_SDC ?= constraints/dcmp_shift.sdc

check-scan-en-bounds:
	@mkdir -p $(LAYOUT_OUT)/$@ && rm -f $(LAYOUT_OUT)/$@/report.txt
	@CHECK_REPORT=$(LAYOUT_OUT)/$@/report.txt BOUNDS_DB=$(LAYOUT_FINAL_dcmp) BOUNDS_SPEF=$(LAYOUT_SPEF_dcmp) \
	  BOUNDS_SDC=$(BOUNDS_SDC) BOUNDS_LIBS="$(INSERTION_LIBS_slow) $(INSERTION_VIEWS_slow)" \
	  $(layout_openroad) checks/scan_en_bounds.tcl > $(LAYOUT_OUT)/$@/openroad.log 2>&1; \
	  $(call layout_verdict,$@)

# IR DROP SPLIT
# The drops of a partition and of the top add, so each rail's worst
# partition drop plus the top's drop must stay within the total.
IR_TOP_SHARE ?= 2.0
IR_PARTITION_SHARE ?= 1.0
IR_TOTAL ?= 3.0
IR_REPORT_dcmp_compressor ?= $(SIGNOFF_OUT)/$(call signoff_name,dcmp_compressor)/report.json
IR_REPORT_dcmp_stream ?= $(SIGNOFF_OUT)/dcmp_stream/report.json
IR_REPORT_dcmp ?= $(SIGNOFF_OUT)/$(call signoff_name,dcmp)/report.json

check-ir-split:
	@mkdir -p $(LAYOUT_OUT)/$@ && rm -f $(LAYOUT_OUT)/$@/report.txt
	@python3 checks/layout_ir_split.py --top dcmp $(IR_REPORT_dcmp) \
	  $(foreach level,dcmp_compressor dcmp_stream,--partition $(level) $(IR_REPORT_$(level))) \
	  --top-share $(IR_TOP_SHARE) --partition-share $(IR_PARTITION_SHARE) --total $(IR_TOTAL) \
	  --report $(LAYOUT_OUT)/$@/report.txt > $(LAYOUT_OUT)/$@/judge.log 2>&1; \
	  $(call layout_verdict,$@)

# PIN POSITIONS
# Every level's pin list is written from the final databases of both
# revisions, and each pair of lists is compared on the kept edges. Revision B
# gives up the south edge of the compressor and of the engine, where neither
# has a pin. The stream partition has one database for both revisions, so its
# pins are also listed where each revision's top places it, as are the
# compressors' (a list named TOP.INSTANCE), and all four edges are kept.
PINS_KEPT ?= north east west south
PINS_INSTANCES ?= u_stream u_compressor_0 u_compressor_1 u_compressor_2 u_compressor_3
PINS_LISTS ?= dcmp_compressor dcmp_compressor_revb dcmp_stream dcmp dcmp_revb \
  $(foreach top,dcmp dcmp_revb,$(addprefix $(top).,$(PINS_INSTANCES)))
PINS_PAIRS ?= dcmp_compressor:dcmp_compressor_revb dcmp:dcmp_revb \
  $(foreach instance,$(PINS_INSTANCES),dcmp.$(instance):dcmp_revb.$(instance))
PINS_DB_dcmp_compressor ?= $(call layout_results,dcmp_compressor,base)/6_final.odb
PINS_DB_dcmp_compressor_revb ?= $(call layout_results,dcmp_compressor,revb)/6_final.odb
PINS_DB_dcmp_stream ?= $(LAYOUT_FINAL_dcmp_stream)
PINS_DB_dcmp ?= $(call layout_results,dcmp,eco)/6_final.odb
PINS_DB_dcmp_revb ?= $(call layout_results,dcmp,revb)/6_final.odb
pins_db = $(PINS_DB_$(firstword $(subst ., ,$(1))))
pins_instance = $(or $(word 2,$(subst ., ,$(1))),-)

layout_pins_out = $(LAYOUT_OUT)/check-pins

check-pins:
	@mkdir -p $(layout_pins_out) && rm -f $(layout_pins_out)/*.pins $(layout_pins_out)/report.txt
	@PINS_CASES="$(foreach name,$(PINS_LISTS),$(name) $(call pins_db,$(name)) $(layout_pins_out)/$(name).pins \
	  $(call pins_instance,$(name)))" \
	  $(layout_openroad) checks/layout_pins.tcl > $(layout_pins_out)/openroad.log 2>&1 || \
	  echo "check-pins: the pin lists stopped, see $(layout_pins_out)/openroad.log"
	@python3 checks/layout_pins_compare.py --kept $(PINS_KEPT) --report $(layout_pins_out)/report.txt \
	  --table $(layout_pins_out)/pin_positions.csv \
	  --lists $(foreach name,$(PINS_LISTS),$(layout_pins_out)/$(name).pins) \
	  $(foreach pair,$(PINS_PAIRS),--pair $(foreach name,$(subst :, ,$(pair)),$(layout_pins_out)/$(name).pins)) \
	  > $(layout_pins_out)/judge.log 2>&1; \
	  $(call layout_verdict,$@)

# The table for chip integration is committed from the last comparison.
.PHONY: pin-table
pin-table: check-pins
	cp $(layout_pins_out)/pin_positions.csv doc/pin_positions.csv

# BAD INPUTS
# Each target runs its check on a doctored copy under the scratch folder,
# where the check must fail. BAD_PIN_KIND=outline gives a copy that only
# shortens the compressor at the south, which check-pins must pass.
BAD_PIN_KIND ?= pin
layout_bad_out = $(LAYOUT_SCRATCH)/bad
layout_bad_copy = mkdir -p $(layout_bad_out) && BAD_KIND=$(1) BAD_SOURCE=$(2) BAD_OUTPUT=$(layout_bad_out)/$(3) \
  $(layout_openroad) checks/layout_bad_inputs.tcl > $(layout_bad_out)/$(3).log 2>&1 || \
  { tail -n 2 $(layout_bad_out)/$(3).log; exit 1; }
layout_bad_check = $(MAKE) --no-print-directory $(1) LAYOUT_OUT=$(layout_bad_out)

.PHONY: check-scan-en-bounds check-scan-en-bounds-bad check-utilization-bad check-slvt-bad check-channels-bad check-clock-insertion-bad \
  check-ir-split-bad check-pins-bad

check-utilization-bad:
	@$(call layout_bad_copy,rows,$(LAYOUT_PLACED_dcmp_stream),dcmp_stream_rows.odb)
	@$(call layout_bad_check,check-utilization) LAYOUT_PLACED_dcmp_stream=$(layout_bad_out)/dcmp_stream_rows.odb

# The shift SDC without its two scan_en bounds.
check-scan-en-bounds-bad:
	@mkdir -p $(layout_bad_out) && grep -v 'ignore_clock_latency 10000' constraints/dcmp_shift.sdc > $(layout_bad_out)/dcmp_shift.sdc
	@$(call layout_bad_check,check-scan-en-bounds) BOUNDS_SDC=$(layout_bad_out)/dcmp_shift.sdc

check-slvt-bad:
	@$(call layout_bad_copy,slvt,$(SLVT_DB_dcmp_compressor),dcmp_compressor_slvt.odb)
	@$(call layout_bad_check,check-slvt) SLVT_DB_dcmp_compressor=$(layout_bad_out)/dcmp_compressor_slvt.odb

check-channels-bad:
	@$(call layout_bad_copy,channel,$(CHANNEL_DB),dcmp_channel.odb)
	@$(call layout_bad_check,check-channels) CHANNEL_DB=$(layout_bad_out)/dcmp_channel.odb

check-clock-insertion-bad:
	@mkdir -p $(layout_bad_out)
	@for level in $(INSERTION_PARTITIONS); do for corner in $(INSERTION_CORNERS); do \
	  echo "$$level $$corner 0"; done; done > $(layout_bad_out)/clock_figures.txt
	@$(call layout_bad_check,check-clock-insertion) INSERTION_FIGURES=$(layout_bad_out)/clock_figures.txt

check-ir-split-bad:
	@mkdir -p $(layout_bad_out)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  [item.update(text="1.5 % (doctored)") for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")]; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(IR_REPORT_dcmp_compressor) $(layout_bad_out)/dcmp_compressor_report.json
	@$(call layout_bad_check,check-ir-split) IR_REPORT_dcmp_compressor=$(layout_bad_out)/dcmp_compressor_report.json

check-pins-bad:
	@$(call layout_bad_copy,$(BAD_PIN_KIND),$(PINS_DB_dcmp_compressor),dcmp_compressor_$(BAD_PIN_KIND).odb)
	@$(call layout_bad_check,check-pins) PINS_DB_dcmp_compressor_revb=$(layout_bad_out)/dcmp_compressor_$(BAD_PIN_KIND).odb
