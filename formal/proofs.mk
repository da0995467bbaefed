# Equivalence proofs of the surviving mutants, and control runs in which a visible mutation must fail
#   make proofs            every proof and control (about 40 minutes on one core each, run with -j)
#   make proof-controls    the controls alone (seconds)

PROOF_DIR    ?= build/proofs
PROOF_BUDGET ?= 7200
PROOFS       := 1 3 22 95
CONTROLS     := ingress gather sort
PROOF_INPUTS := $(wildcard rtl/*.sv) models/ICGx1_ASAP7_75t_L.sv $(wildcard formal/*.sv) formal/proofs.mk

# Each control runs the harness of one proof with a mutation that the testbench catches
control_sby_ingress := mutant3.sby
control_sby_gather  := mutant22.sby
control_sby_sort    := mutant1.sby

# Stage a run: the frozen RTL, the mutated unit renamed to <unit>_mutant, the harnesses and the job
define stage_proof
rm -rf $(1) && mkdir -p $(1)/src $(1)/patched
cp -r rtl $(1)/patched/ && patch -s -p1 -d $(1)/patched < $(2)
unit=$$(sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' $(2)) && test -n "$$unit" && \
  sed -E "s/^module $$unit\b/module $${unit}_mutant/" $(1)/patched/rtl/$$unit.sv > $(1)/src/$${unit}_mutant.sv && \
  grep -q "^module $${unit}_mutant\b" $(1)/src/$${unit}_mutant.sv
cp rtl/*.sv models/ICGx1_ASAP7_75t_L.sv formal/*.sv formal/$(3) $(1)/src/
endef

run_sby = status=0 && { (cd $(1)/src && timeout $(PROOF_BUDGET) sby -f $(2) -d ../run > ../sby.log 2>&1) || status=$$?; }

.PHONY: proofs proof-controls

proofs: $(foreach n,$(PROOFS),$(PROOF_DIR)/mutant$(n).passed) proof-controls
	@for n in $(PROOFS); do echo "mutant $$n: $$(tail -n 1 $(PROOF_DIR)/mutant$$n.passed)"; done

proof-controls: $(foreach c,$(CONTROLS),$(PROOF_DIR)/control_$(c).failed)
	@for c in $(CONTROLS); do echo "control $$c: $$(tail -n 1 $(PROOF_DIR)/control_$$c.failed)"; done

# A proof passes only on PASS from the solver. A time-out, an error or a trace is a failure.
$(PROOF_DIR)/mutant%.passed: formal/patches/%.patch formal/mutant%.sby $(PROOF_INPUTS)
	$(call stage_proof,$(PROOF_DIR)/mutant$*,$<,mutant$*.sby)
	$(call run_sby,$(PROOF_DIR)/mutant$*,mutant$*.sby); tail -n 4 $(PROOF_DIR)/mutant$*/sby.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/mutant$*/sby.log
	grep -h 'summary: Elapsed clock time\|DONE' $(PROOF_DIR)/mutant$*/sby.log > $@

# A control passes only when the solver returns a trace that breaks one of the harness's assertions
$(PROOF_DIR)/control_%.failed: formal/patches/control_%.patch $(PROOF_INPUTS)
	$(call stage_proof,$(PROOF_DIR)/control_$*,$<,$(control_sby_$*))
	$(call run_sby,$(PROOF_DIR)/control_$*,$(control_sby_$*)); tail -n 4 $(PROOF_DIR)/control_$*/sby.log; \
	  test $$status -eq 2 && grep -q 'failed assertion .*\.\(outputs_equal\|macros_equal\)' $(PROOF_DIR)/control_$*/sby.log
	grep -h 'failed assertion\|DONE' $(PROOF_DIR)/control_$*/sby.log > $@
