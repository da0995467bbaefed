# Equivalence checker on a surviving mutant against the frozen RTL (run 015), read after the top-level Makefile:
#   make -f Makefile -f tools/eqcheck/mutants.mk mutant-equiv-22 THREADS=4

MUTANT_BUILD  := build/mutants_equiv
MUTANT_JOB    := tools/eqcheck/mutant.yaml
MUTANT_BUDGET ?= 1500
CORE_UNITS    := egc_cfg egc_regs egc_ingress egc_park egc_sort egc_gather egc_pipe egc_acc egc_egress

# Units kept in each proof. The others become boxes whose pins are compared, so the proof holds
# for any behaviour of theirs, which is more than the top needs.
mutant_units_1  := egc_ingress egc_sort
mutant_units_3  := egc_ingress egc_sort
mutant_units_22 := egc_gather egc_park
mutant_units_25 := $(CORE_UNITS)
mutant_units_95 := egc_sort

# Mutants 22 and 95 move an SRAM address or enable in cycles where the macro ignores it, so
# these proofs read the macro models instead of comparing the macro pins.
mutant_models_22 := models/fakeram_256x128.sv models/fakeram7_64x256.sv
mutant_models_95 := models/fakeram_256x128.sv models/fakeram7_64x256.sv

mutant_libs = $(if $(mutant_models_$(1)),$(filter-out $(MACRO_LIBS),$(LIB_FILES)),$(LIB_FILES))
mutant_ref  = $(SYNTH_TOOL) ref --top egc --threads $(THREADS) $(foreach lib,$(call mutant_libs,$(1)),--lib $(lib)) \
              $(foreach unit,$(filter-out $(mutant_units_$(1)),$(CORE_UNITS)),--blackbox $(unit)) --remove-port scan_out
mutant_rtl  = $(2)/rtl/egc_config_pkg.sv $(addprefix $(2)/,$(filter-out rtl/egc_config_pkg.sv,$(sort $(wildcard rtl/*.sv)))) \
              $(mutant_models_$(1))

# The checker reads word-level cells on the golden side only, so the mutant's reference is
# mapped to Yosys gate cells. Its x constants (case defaults and shifts past the end) become 0,
# while the golden's stay free.
mutant-equiv-%:
	rm -rf $(MUTANT_BUILD)/$* && mkdir -p $(MUTANT_BUILD)/$*/in
	cp -r rtl $(MUTANT_BUILD)/$*/rtl && patch -s -p1 -d $(MUTANT_BUILD)/$* < formal/patches/$*.patch
	$(call mutant_ref,$*) -o $(MUTANT_BUILD)/$*/in/frozen.v $(call mutant_rtl,$*,.) > $(MUTANT_BUILD)/$*/frozen.log 2>&1
	$(call mutant_ref,$*) -o $(MUTANT_BUILD)/$*/mutant_words.v $(call mutant_rtl,$*,$(MUTANT_BUILD)/$*) > $(MUTANT_BUILD)/$*/mutant.log 2>&1
	printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE);\nendmodule\n' > $(MUTANT_BUILD)/$*/icg.v
	yosys -q -l $(MUTANT_BUILD)/$*/gates.log -p "read_verilog -lib $(MUTANT_BUILD)/$*/icg.v $(MUTANT_BUILD)/$*/in/frozen.v.boxes; \
	  read_verilog -icells $(MUTANT_BUILD)/$*/mutant_words.v; hierarchy -top egc; techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(MUTANT_BUILD)/$*/in/mutant.v"
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(call mutant_libs,$*),"$(lib)"))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|$(MUTANT_BUDGET)|' $(MUTANT_JOB) > $(MUTANT_BUILD)/$*/job.yaml
	cd $$(realpath $(MUTANT_BUILD)/$*) && status=0 && { $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; }; \
	  tail -1 eqcheck.log; exit $$status
