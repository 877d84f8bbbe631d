# MUTANT PROOFS
# Each task of formal/*.sby proves that a mutant which every bench run still
# passes changes no output of its unit. The check fails on a failed proof, an
# undecided one, a time-out or a missing tool. Each .sby stops its own
# solvers after 900 s, and the outer limit only catches a hang of sby itself.
# The proofs run one at a time, so no more than two solver processes run at
# once.
MUTANT_PROOFS_OUT ?= $(CHECKS_OUT)/mutant_proofs
MUTANT_PROOF_SECONDS ?= 1000
MUTANT_PROOF_TOOLS := sby yosys yosys-smtbmc yosys-abc yices-smt2
MUTANT_PROOFS ?= compressor_4:reader compressor_4:dictionary compressor_103:proof \
  stream_90:crc stream_90:queue stream_90:dealer stream_109:proof

# One proof: $(1) file name in formal/, $(2) task. The verdict line is
# appended to the report whatever happens.
define mutant_proof
start=$$(date +%s); \
timeout --kill-after=60 $(MUTANT_PROOF_SECONDS) sby -f -d $(MUTANT_PROOFS_OUT)/$(1)_$(2) formal/$(1).sby $(2) \
  > $(MUTANT_PROOFS_OUT)/$(1)_$(2).log 2>&1; \
code=$$?; seconds=$$(( $$(date +%s) - start )); \
if [ $$code -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOFS_OUT)/$(1)_$(2).log; then \
  echo "mutant_proofs: $(1) $(2) PASS in $$seconds s" | tee -a $(MUTANT_PROOFS_OUT)/report.txt; \
else \
  echo "mutant_proofs: $(1) $(2) FAIL (exit $$code) in $$seconds s, see $(MUTANT_PROOFS_OUT)/$(1)_$(2).log" \
    | tee -a $(MUTANT_PROOFS_OUT)/report.txt; \
  status=1; \
fi
endef

.PHONY: check-mutant-proofs check-mutant-proofs-bad check-mutant-proof-tools
PROJECT_CHECKS += check-mutant-proofs

check-mutant-proof-tools:
	@for tool in $(MUTANT_PROOF_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "mutant_proofs: FAIL, $$tool is not installed"; exit 1; }; \
	done

check-mutant-proofs: check-mutant-proof-tools
	@mkdir -p $(MUTANT_PROOFS_OUT) && rm -f $(MUTANT_PROOFS_OUT)/report.txt
	@status=0; \
	$(foreach proof,$(MUTANT_PROOFS),$(call mutant_proof,$(word 1,$(subst :, ,$(proof))),$(word 2,$(subst :, ,$(proof)))); ) \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "mutant_proofs: $$verdict" | tee -a $(MUTANT_PROOFS_OUT)/report.txt; \
	exit $$status

# BAD INPUT
# The word address of compressor_103 is changed in the branch that starts a
# block instead of the reset branch, so the reader reads from word 32. That
# is seen at the block buffer's address pins, and the miter must fail there.
check-mutant-proofs-bad: check-mutant-proof-tools
	@mkdir -p $(MUTANT_PROOFS_OUT)
	@timeout --kill-after=60 $(MUTANT_PROOF_SECONDS) sby -f -d $(MUTANT_PROOFS_OUT)/compressor_103_visible \
	  formal/compressor_103.sby visible > $(MUTANT_PROOFS_OUT)/compressor_103_visible.log 2>&1; \
	code=$$?; \
	line=$$(grep -m 1 'failed assertion compressor_103.outputs' $(MUTANT_PROOFS_OUT)/compressor_103_visible.log); \
	if [ $$code -eq 2 ] && [ -n "$$line" ]; then \
	  echo "mutant_proofs_bad: PASS, the miter failed as it must:"; echo "$$line"; \
	else \
	  echo "mutant_proofs_bad: FAIL, the miter did not fail at the outputs (exit $$code)"; exit 1; \
	fi
