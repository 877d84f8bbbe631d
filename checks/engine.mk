# ENGINE TIMING VIEWS
# The engine's Liberty views at SS and FF against flat timing of the routed
# engine, port by port, on the netlists, parasitics and libraries that
# check-flat-timing chooses. Each corner is timed flat and through its view
# in a session of its own, with ideal input transitions (those of the view's
# own arcs) and the SDC's output load. The check writes no view (make
# views-dcmp does), so a missing view fails it.
ENGINE_OUT ?= $(CHECKS_OUT)/engine_lib
ENGINE_THREADS ?= 4
ENGINE_CORNERS ?= slow fast
ENGINE_GROUPS ?= s_axis clk m_axis clk apb pclk
ENGINE_TRANSITION_PS ?= 0
ENGINE_LOAD_FF ?= 10
ENGINE_VIEW_slow ?= $(call final_results,dcmp)/dcmp_slow.lib
ENGINE_VIEW_fast ?= $(call final_results,dcmp)/dcmp_fast.lib

# BOUND
# Every port figure of the view must be within 10 ps of flat timing, the
# specification's hold uncertainty. An input's setup and hold meet the same
# top netlist and parasitics on both sides and should agree exactly. An
# output arc follows the load only along its driver's table, so the
# resistance of the port wire times the load is missing from it, most on the
# outputs with the longest wires. A driving cell or an output load counted
# into the view moves its outputs by 12 to 45 ps, which the bound catches.
ENGINE_BOUND_PS ?= 10

engine_session = $(call flat_session,func_$(2)) ENGINE_SIDE=$(1) ENGINE_VIEW=$(ENGINE_VIEW_$(2)) \
  ENGINE_GROUPS="$(ENGINE_GROUPS)" ENGINE_TRANSITION_PS=$(ENGINE_TRANSITION_PS) ENGINE_LOAD_FF=$(ENGINE_LOAD_FF) \
  ENGINE_FIGURES=$(ENGINE_OUT)/$(1)_$(2).tcl \
  sta -no_init -no_splash -exit -threads $(ENGINE_THREADS) checks/engine_lib.tcl < /dev/null \
  > $(ENGINE_OUT)/$(1)_$(2).log 2>&1 || echo "engine_lib: the $(1) session at $(2) stopped, see $(ENGINE_OUT)/$(1)_$(2).log";

.PHONY: check-engine-lib check-engine-lib-bad
PROJECT_CHECKS += check-engine-lib

check-engine-lib: views-dcmp
	@mkdir -p $(ENGINE_OUT) && rm -f $(ENGINE_OUT)/*.tcl $(ENGINE_OUT)/report.txt
	@$(foreach corner,$(ENGINE_CORNERS),$(call engine_session,flat,$(corner)) $(call engine_session,view,$(corner)))
	@ENGINE_GROUPS="$(ENGINE_GROUPS)" tclsh checks/engine_lib_compare.tcl $(ENGINE_OUT) $(ENGINE_BOUND_PS) \
	  $(ENGINE_CORNERS) || { tail -n 1 $(ENGINE_OUT)/report.txt 2>/dev/null | grep -q '^engine_lib: FAIL' || \
	    echo "engine_lib: FAIL, the comparison stopped before its verdict"; exit 1; }

# BAD INPUT
# A copy of the slow view with the setup constraint of s_axis_tvalid raised
# by 20 ps, twice the bound, must fail at SS. raise_setup writes a copy of
# view $(1) with the first setup constraint of input $(2) raised by 20 ps
# to $(3), and fails if nothing changed.
engine_bad = $(ENGINE_OUT)/bad
raise_setup = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index("pin(\"%s\")" % sys.argv[2]); arc = text.index("setup_rising", start); \
	  value = re.compile(r"values\(\"(-?[0-9.]+)\"\)").search(text, arc); \
	  doctored = text[:value.start(1)] + "%.5f" % (float(value.group(1)) + 20) + text[value.end(1):]; \
	  open(sys.argv[3], "w").write(doctored)' $(1) $(2) $(3) && ! cmp -s $(1) $(3)

check-engine-lib-bad:
	@mkdir -p $(engine_bad)
	$(call raise_setup,$(ENGINE_VIEW_slow),s_axis_tvalid,$(engine_bad)/dcmp_slow.lib)
	$(MAKE) --no-print-directory check-engine-lib ENGINE_OUT=$(engine_bad) ENGINE_CORNERS=slow \
	  ENGINE_VIEW_slow=$(engine_bad)/dcmp_slow.lib

# PARTITION VIEWS
# Each partition's hand-off views (make handoff-views-<partition>) at SS and
# FF against flat timing of the routed partition alone, from its own netlist
# and parasitics as check-flat-timing chooses them, by the same sessions,
# comparison and bound as the engine's. The views that the tops were built
# with are not compared here.
PROJECT_CHECKS += check-partition-libs
PARTITION_LIB_OUT ?= $(CHECKS_OUT)/partition_libs
PARTITION_LIB_LEVELS ?= $(PARTITIONS)
PARTITION_GROUPS_dcmp_compressor ?= deal clk done clk collect clk
PARTITION_GROUPS_dcmp_stream ?= ctrl clk in_ clk out_ clk deal clk done clk collect clk event clk
$(foreach level,$(PARTITIONS), \
  $(foreach corner,slow fast,$(eval PARTITION_VIEW_$(corner)_$(level) ?= $$(call handoff_views_dir,$(level))/$(level)_$(corner).lib)))

partition_session = $(call flat_session,func_$(3)) FLAT_TOP=$(1) FLAT_NETLISTS="$(1) $(FLAT_NETLIST_$(1))" \
  FLAT_SPEF="$(1) $(FLAT_SPEF_$(3)_$(1))" ENGINE_SIDE=$(2) ENGINE_VIEW=$(PARTITION_VIEW_$(3)_$(1)) \
  ENGINE_GROUPS="$(PARTITION_GROUPS_$(1))" ENGINE_TRANSITION_PS=$(ENGINE_TRANSITION_PS) ENGINE_LOAD_FF=$(ENGINE_LOAD_FF) \
  ENGINE_FIGURES=$(PARTITION_LIB_OUT)/$(1)/$(2)_$(3).tcl \
  sta -no_init -no_splash -exit -threads $(ENGINE_THREADS) checks/engine_lib.tcl < /dev/null \
  > $(PARTITION_LIB_OUT)/$(1)/$(2)_$(3).log 2>&1 || \
  echo "partition_libs: the $(2) session of $(1) at $(3) stopped, see $(PARTITION_LIB_OUT)/$(1)/$(2)_$(3).log";

.PHONY: check-partition-libs check-partition-libs-bad
check-partition-libs: $(addprefix handoff-views-,$(PARTITIONS))
	@rm -rf $(PARTITION_LIB_OUT) && mkdir -p $(addprefix $(PARTITION_LIB_OUT)/,$(PARTITION_LIB_LEVELS))
	@status=0; \
	$(foreach level,$(PARTITION_LIB_LEVELS), \
	  $(foreach corner,$(ENGINE_CORNERS),$(call partition_session,$(level),flat,$(corner)) \
	    $(call partition_session,$(level),view,$(corner))) \
	  echo "== $(level)"; \
	  VIEW_LEVEL=$(level) ENGINE_GROUPS="$(PARTITION_GROUPS_$(level))" tclsh checks/engine_lib_compare.tcl $(PARTITION_LIB_OUT)/$(level) \
	    $(ENGINE_BOUND_PS) $(ENGINE_CORNERS) || status=1; \
	  tail -n 1 $(PARTITION_LIB_OUT)/$(level)/report.txt 2>/dev/null | grep -q '^engine_lib: \(PASS\|FAIL\)' || \
	    { echo "partition_libs: the comparison of $(level) stopped before its verdict"; status=1; };) \
	exit $$status

# BAD INPUT
# A copy of the compressor's slow hand-off view with the setup constraint of
# deal_valid raised by 20 ps, twice the bound, must fail at SS.
partition_bad = $(PARTITION_LIB_OUT)/bad
partition_bad_view = $(PARTITION_LIB_OUT)/bad_view

check-partition-libs-bad:
	@mkdir -p $(partition_bad_view)
	$(call raise_setup,$(PARTITION_VIEW_slow_dcmp_compressor),deal_valid,$(partition_bad_view)/dcmp_compressor_slow.lib)
	$(MAKE) --no-print-directory check-partition-libs PARTITION_LIB_OUT=$(partition_bad) ENGINE_CORNERS=slow \
	  PARTITION_LIB_LEVELS=dcmp_compressor PARTITION_VIEW_slow_dcmp_compressor=$(partition_bad_view)/dcmp_compressor_slow.lib
