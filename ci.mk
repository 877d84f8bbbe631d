# CONTINUOUS INTEGRATION
# The function checks of the three levels run side by side, then the
# compressor's flow through placement, the constraint checks of every level
# of both revisions on the earliest netlist or database each has, and the
# floorplan check. Revision B's compressor is floorplanned for its check from
# revision A's placement.
CI_OUT := $(CURDIR)/build/ci
CI_JOBS ?= 4
compressor_placed := $(call results,dcmp_compressor)/3_place.odb
stream_netlist := $(call results,dcmp_stream)/1_2_yosys.v
top_early_netlist := $(FLOW_WORK)/dcmp/results/asap7/dcmp/early/1_2_yosys.v
compressor_revb_floorplan := $(FLOW_WORK)/dcmp_compressor/results/asap7/dcmp_compressor/revb/2_floorplan.odb

.PHONY: ci ci-model ci-function ci-early ci-top-synth ci-floorplan

ci: ci-model ci-function ci-flow ci-early ci-floorplan
	@echo "ci: 5 passed, 0 failed"

ci-model:
	python3 -m pytest -q model
	python3 model/gen_cases.py --out $(CI_OUT)/cases > /dev/null
	diff -r tests/cases $(CI_OUT)/cases

ci-function:
	@mkdir -p $(CI_OUT)
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out $(CI_OUT)/$$level > $(CI_OUT)/$$level.log 2>&1 & \
	done; \
	status=0; \
	for level in $(LEVELS); do wait -n || status=1; done; \
	for level in $(LEVELS); do grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(CI_OUT)/$$level.log; done; \
	exit $$status

# The top is synthesized with its partitions as black boxes, in a flow
# variant of its own, so that no partition views are needed. The netlist
# gives each compressor its default DICT_ENTRIES, which no timer reads on a
# black box, so the parameter is dropped.
ci-top-synth:
	$(call orfs,dcmp,$(SYNTH_DONT_USE)) FLOW_VARIANT=early DCMP_EARLY=1 clean_synth \
	  $(FLOW_WORK)/dcmp/results/asap7/dcmp/early/1_2_yosys.v
	perl -0pi -e 's/dcmp_compressor #\(\s*\.DICT_ENTRIES\([^)]*\)\s*\)/dcmp_compressor/g' $(top_early_netlist)
	! grep -q 'DICT_ENTRIES' $(top_early_netlist)

ci-early: ci-flow ci-top-synth synth-dcmp_stream
	signoff run signoff/dcmp_compressor.toml --early $(compressor_placed) --out $(CI_OUT)/dcmp_compressor_early
	signoff run signoff/dcmp_stream.toml --early $(stream_netlist) --out $(CI_OUT)/dcmp_stream_early
	signoff run signoff/dcmp.toml --early $(top_early_netlist) --out $(CI_OUT)/dcmp_early
	$(MAKE) --no-print-directory FLOW_VARIANT=revb floorplan-dcmp_compressor
	signoff run signoff/dcmp_compressor_revb.toml --early $(compressor_revb_floorplan) \
	  --out $(CI_OUT)/dcmp_compressor_revb_early
	signoff run signoff/dcmp_revb.toml --early $(top_early_netlist) --out $(CI_OUT)/dcmp_revb_early

ci-floorplan: ci-flow
	DCMP_LEVEL=dcmp_compressor DCMP_ODB=$(compressor_placed) DCMP_CONFIG=flow/dcmp_compressor/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl
