# Equivalence proofs of the surviving mutants, and control runs in which a visible mutation must fail
#   make proofs            every proof and control (up to about 6 minutes each on one core, and 14 minutes
#                          for mutant 25; run with -j)
#   make proof25-bounded   every assertion of the job for mutant 25, 15 cycles from reset (about 2 minutes)
#   make proof-controls    the controls alone (under a minute)
# The same jobs run on the two-lane derivative's copy with make lanes2-proofs, lanes2-proof-controls and
# lanes2-proof25-bounded, and on release 1.5's stacked copy with make ports-proofs (below).

PROOF_DIR     ?= build/proofs
PROOF_BUDGET  ?= 7200
PROOF_RTL     ?= rtl
PROOF_HARNESS ?=
PROOF_LANES   ?=
PROOFS        := 1 3 22 25 95
CONTROLS      := ingress gather sort
PROOF_INPUTS  := $(wildcard $(PROOF_RTL)/*.sv) models/ICGx1_ASAP7_75t_L.sv $(wildcard formal/*.sv) formal/state_pairs.py \
                 formal/proofs.mk $(if $(PROOF_HARNESS),$(wildcard $(PROOF_HARNESS)/*))

# Mutants 1, 22 and 95 are proved by induction over the state pairs, 3 by PDR on the miter alone
proof_sby_1   := proof1.sby
proof_sby_3   := mutant3.sby
proof_sby_22  := proof22.sby
proof_sby_95  := proof95.sby
proof_task_1  := proof
proof_task_22 := proof
proof_task_95 := proof

# Mutant 25 changes only the sort's busy, so its proof is an invariant of the frozen design (k-induction
# with the clock turning over in every step)
proof_sby_25    := proof25.sby
proof_task_25   := proof
proof_budget_25 ?= 3600

# Each control runs a harness with a mutation that the testbench catches (the induction control of the
# gather is mutant 97 of the sign-off draw, which keeps every register). The invariant job of mutant 25 runs
# the frozen units themselves, so its control replaces the parking unit in place: claims of pair 0 then leave
# the busy map unchanged.
control_sby_ingress := mutant3.sby
control_sby_gather  := gather_miter.sby
control_sby_sort    := sort_miter.sby
control_sby_beat_data    := gather_miter.sby
control_patch_beat_data  := formal/lanes2/control_beat_data.patch
control_breaks_beat_data := outputs_equal
control_breaks = $(or $(control_breaks_$*),outputs_equal\|macros_equal)
INDUCTION_CONTROLS       := gather sort batches busy
induction_sby_gather     := proof22.sby
induction_sby_sort       := proof95.sby
induction_sby_batches    := proof1.sby
induction_patch_gather   := induction_control_gather.patch
induction_patch_sort     := control_sort.patch
induction_patch_batches  := control_sort.patch
induction_sby_busy       := proof25.sby
induction_patch_busy     := control_park.patch
induction_in_place_busy  := yes

# Stage a run: the RTL of PROOF_RTL, the mutated unit renamed to <unit>_mutant, the harnesses and the job. The
# harnesses and jobs in PROOF_HARNESS replace those of the same name, and PROOF_LANES, if set, must be the
# staged package's LANES.
define stage_proof
rm -rf $(1) && mkdir -p $(1)/src $(1)/patched
cp -r $(PROOF_RTL) $(1)/patched/ && patch -s -p1 -d $(1)/patched < $(2)
unit=$$(sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' $(2)) && test -n "$$unit" && \
  sed -E "s/^module $$unit\b/module $${unit}_mutant/" $(1)/patched/rtl/$$unit.sv > $(1)/src/$${unit}_mutant.sv && \
  grep -q "^module $${unit}_mutant\b" $(1)/src/$${unit}_mutant.sv
cp $(PROOF_RTL)/*.sv models/ICGx1_ASAP7_75t_L.sv formal/*.sv formal/state_pairs.py formal/$(3) $(1)/src/
$(if $(PROOF_HARNESS),cp $(PROOF_HARNESS)/*.sv $(PROOF_HARNESS)/*.sby $(1)/src/)
$(if $(PROOF_LANES),grep -q '^ *localparam int LANES = $(PROOF_LANES);' $(1)/src/egc_config_pkg.sv || \
  { echo "$(1): the staged package does not set LANES = $(PROOF_LANES)"; exit 1; })
endef

run_sby = status=0 && { (cd $(1)/src && timeout $(or $(4),$(PROOF_BUDGET)) sby -f $(2) $(3) -d ../run > ../sby.log 2>&1) || \
            status=$$?; }

.PHONY: proofs proof-controls

proofs: $(foreach n,$(PROOFS),$(PROOF_DIR)/mutant$(n).passed) proof-controls
	@for n in $(PROOFS); do echo "mutant $$n: $$(tail -n 1 $(PROOF_DIR)/mutant$$n.passed)"; done

proof-controls: $(foreach c,$(CONTROLS),$(PROOF_DIR)/control_$(c).failed) \
                $(foreach c,$(INDUCTION_CONTROLS),$(PROOF_DIR)/induction_control_$(c).failed)
	@for c in $(CONTROLS); do echo "control $$c: $$(tail -n 1 $(PROOF_DIR)/control_$$c.failed)"; done
	@for c in $(INDUCTION_CONTROLS); do echo "induction control $$c: $$(tail -n 1 $(PROOF_DIR)/induction_control_$$c.failed)"; done

# A proof passes only on PASS from the solver. A time-out, an error or a trace is a failure.
.SECONDEXPANSION:
$(PROOF_DIR)/mutant%.passed: formal/patches/%.patch formal/$$(proof_sby_$$*) $(PROOF_INPUTS)
	$(call stage_proof,$(PROOF_DIR)/mutant$*,$<,$(proof_sby_$*))
	$(call run_sby,$(PROOF_DIR)/mutant$*,$(proof_sby_$*),$(proof_task_$*),$(proof_budget_$*)); \
	  tail -n 4 $(PROOF_DIR)/mutant$*/sby.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/mutant$*/sby.log
	grep -h 'summary: Elapsed clock time\|DONE' $(PROOF_DIR)/mutant$*/sby.log > $@

# A control passes only when the solver returns a trace that breaks one of the harness's assertions
$(PROOF_DIR)/control_%.failed: $$(or $$(control_patch_$$*),formal/patches/control_$$*.patch) $(PROOF_INPUTS)
	$(call stage_proof,$(PROOF_DIR)/control_$*,$<,$(control_sby_$*))
	$(call run_sby,$(PROOF_DIR)/control_$*,$(control_sby_$*)); tail -n 4 $(PROOF_DIR)/control_$*/sby.log; \
	  test $$status -eq 2 && grep -q 'failed assertion .*\.\($(control_breaks)\)' $(PROOF_DIR)/control_$*/sby.log
	grep -h 'failed assertion\|DONE' $(PROOF_DIR)/control_$*/sby.log > $@

# An induction control runs the proof's harness, state pairs included, as a bounded check from reset of 15
# cycles, and passes only on a trace that breaks an assertion
$(PROOF_DIR)/induction_control_%.failed: formal/patches/$$(induction_patch_$$*) $(PROOF_INPUTS)
	$(call stage_proof,$(PROOF_DIR)/induction_control_$*,$<,$(induction_sby_$*))
	$(if $(induction_in_place_$*),cp $(PROOF_DIR)/induction_control_$*/patched/rtl/*.sv $(PROOF_DIR)/induction_control_$*/src/)
	$(call run_sby,$(PROOF_DIR)/induction_control_$*,$(induction_sby_$*),control); \
	  tail -n 4 $(PROOF_DIR)/induction_control_$*/sby.log; \
	  test $$status -eq 2 && grep -q 'returned FAIL' $(PROOF_DIR)/induction_control_$*/sby.log && \
	  grep -q 'failed assertion' $(PROOF_DIR)/induction_control_$*/sby.log
	grep -h 'failed assertion\|DONE' $(PROOF_DIR)/induction_control_$*/sby.log > $@

# Bounded check of every assertion of the mutant 25 job, 15 cycles from reset
.PHONY: proof25-bounded
proof25-bounded: formal/patches/25.patch $(PROOF_INPUTS)
	$(call stage_proof,$(PROOF_DIR)/bounded25,$<,proof25.sby)
	$(call run_sby,$(PROOF_DIR)/bounded25,proof25.sby,control); tail -n 4 $(PROOF_DIR)/bounded25/sby.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/bounded25/sby.log

# Release 1.6, the two-lane derivative, on its own copy of the RTL at LANES = 2. Its draw numbers the five
# survivors 1, 4, 24, 28 and 95, which are mutants 1, 3, 22, 25 and 95 here. The gather is built at the package's
# LANES in formal/lanes2, which holds the miter and job of mutant 22, the harness and job of mutant 25, and a
# control that flips beat_data. Job 25 takes close to an hour at two lanes, so it gets the default budget and
# starts first.
LANES2_PROOF_ARGS := PROOF_DIR=build/proofs_lanes2 PROOF_RTL=build/eco_lanes2/src/rtl PROOF_HARNESS=formal/lanes2 \
                     PROOF_LANES=2 PROOFS="25 1 3 22 95" CONTROLS="ingress gather sort beat_data" \
                     proof_budget_25=$(PROOF_BUDGET)

.PHONY: lanes2-proofs lanes2-proof-controls lanes2-proof25-bounded
lanes2-proofs lanes2-proof-controls lanes2-proof25-bounded: lanes2-%:
	$(MAKE) eco-source VARIANT=lanes2 ECO=lanes2
	$(MAKE) $(LANES2_PROOF_ARGS) $*

# Release 1.5's stacked copy, which release 1.7 synthesizes at 833 ps. Its draw numbers the survivors 1, 4, 22, 25
# and 95, which are mutants 1, 3, 22, 25 and 95 here.
PORTS_PROOF_ARGS := PROOF_DIR=build/proofs_ports PROOF_RTL=build/eco_ports/src/rtl PROOFS="25 1 3 22 95" \
                    proof_budget_25=$(PROOF_BUDGET)

.PHONY: ports-proofs ports-proof-controls
ports-proofs ports-proof-controls: ports-%:
	$(MAKE) eco-source VARIANT=derivative ECO=ports
	$(MAKE) $(PORTS_PROOF_ARGS) $*

# Release 1.8's copies, which differ from those of releases 1.5 and 1.6 in the register block alone. Their
# draws keep the same survivors, under the same numbers.
STATUS_PROOF_ARGS := PROOF_DIR=build/proofs_status PROOF_RTL=build/eco_status/src/rtl PROOFS="25 1 3 22 95" \
                     proof_budget_25=$(PROOF_BUDGET)
STATUS_LANES2_PROOF_ARGS := $(subst build/proofs_lanes2,build/proofs_status_lanes2,$(subst build/eco_lanes2/,build/eco_status_lanes2/,$(LANES2_PROOF_ARGS)))

.PHONY: status-proofs status-proof-controls status-lanes2-proofs status-lanes2-proof-controls
status-proofs status-proof-controls: status-%:
	$(MAKE) eco-source VARIANT=spare ECO=status
	$(MAKE) $(STATUS_PROOF_ARGS) $*

status-lanes2-proofs status-lanes2-proof-controls: status-lanes2-%:
	$(MAKE) eco-source VARIANT=lanes2 ECO=status
	$(MAKE) $(STATUS_LANES2_PROOF_ARGS) $*

# Register block counters, and STATUS bit 2 of release 1.4, on the release copies from any start state
#   make regs-proof ECO=nonfinite   release 1.3, the frozen RTL with the NONFINITE change
#   make regs-proof ECO=flag        release 1.4, the same with STATUS bit 2
#   make regs-controls              a mutant of each copy that must break its assertion
REGS_PROOF_DIR         ?= build/proofs_regs
REGS_BUDGET            ?= 600
regs_patches_nonfinite := eco/nonfinite/rtl.patch
regs_patches_flag      := eco/nonfinite/rtl.patch eco/flag/rtl.patch
REGS_INPUTS            := $(wildcard rtl/*.sv) models/ICGx1_ASAP7_75t_L.sv formal/regs_proof.sv formal/flag_proof.sv \
                          formal/regs_proof.sby formal/proofs.mk

# A control is named after its copy and breaks the assertion given here
REGS_CONTROLS               := nonfinite_twice nonfinite_wrap flag_clear_wins
regs_breaks_nonfinite_twice := u_nonfinite\.counted
regs_breaks_nonfinite_wrap  := u_nonfinite\.wrapped
regs_breaks_flag_clear_wins := flag_set
regs_eco = $(firstword $(subst _, ,$(1)))

# Stage a run: the patches applied in order to a copy of the frozen RTL, then the harnesses and the job
define stage_regs
rm -rf $(1) && mkdir -p $(1)/patched $(1)/src && cp -r rtl $(1)/patched/
for file in $(2); do patch -s -p1 -F0 --no-backup-if-mismatch -d $(1)/patched < $$file || exit 1; done
cp $(addprefix $(1)/patched/rtl/,egc_regs.sv egc_sync.sv egc_clock_gate.sv) models/ICGx1_ASAP7_75t_L.sv \
  formal/regs_proof.sv formal/flag_proof.sv formal/regs_proof.sby $(1)/src/
endef

.PHONY: regs-proof regs-controls

regs-proof: $(REGS_PROOF_DIR)/$(ECO)_prove.passed $(REGS_PROOF_DIR)/$(ECO)_cover.passed
	@for task in prove cover; do echo "registers $(ECO) $$task: $$(tail -n 1 $(REGS_PROOF_DIR)/$(ECO)_$$task.passed)"; done

regs-controls: $(foreach c,$(REGS_CONTROLS),$(REGS_PROOF_DIR)/control_$(c).failed)
	@for c in $(REGS_CONTROLS); do echo "registers control $$c: $$(tail -n 1 $(REGS_PROOF_DIR)/control_$$c.failed)"; done

# The proof and the cover of every wrap and flag case pass only on PASS from the solver
$(REGS_PROOF_DIR)/%.passed: $$(regs_patches_$$(call regs_eco,$$*)) $(REGS_INPUTS)
	$(if $(regs_patches_$(call regs_eco,$*)),,$(error ECO must be nonfinite or flag))
	$(call stage_regs,$(REGS_PROOF_DIR)/$*,$(regs_patches_$(call regs_eco,$*)))
	$(call run_sby,$(REGS_PROOF_DIR)/$*,regs_proof.sby,$*,$(REGS_BUDGET)); tail -n 4 $(REGS_PROOF_DIR)/$*/sby.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(REGS_PROOF_DIR)/$*/sby.log
	grep -h 'summary: Elapsed clock time\|DONE' $(REGS_PROOF_DIR)/$*/sby.log > $@

# A control passes only on a trace from the solver that breaks its assertion
$(REGS_PROOF_DIR)/control_%.failed: formal/patches/regs_%.patch $$(regs_patches_$$(call regs_eco,$$*)) $(REGS_INPUTS)
	$(call stage_regs,$(REGS_PROOF_DIR)/control_$*,$(regs_patches_$(call regs_eco,$*)) $<)
	$(call run_sby,$(REGS_PROOF_DIR)/control_$*,regs_proof.sby,$(call regs_eco,$*)_control,$(REGS_BUDGET)); \
	  tail -n 4 $(REGS_PROOF_DIR)/control_$*/sby.log; \
	  test $$status -eq 2 && grep -q 'failed assertion .*$(regs_breaks_$*) ' $(REGS_PROOF_DIR)/control_$*/sby.log
	grep -h 'failed assertion\|DONE' $(REGS_PROOF_DIR)/control_$*/sby.log > $@
