# Tool commands of the flow, included by the top-level Makefile

THREADS ?= 4
comma := ,
space := $(subst ,, )

# Synthesis
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
run_synth      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
run_reference  = $(SYNTH_TOOL) ref --top egc --threads $(THREADS) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out -o $(1) $(2)

# Layout
LAYOUT_TOOL   := laypnr
run_layout     = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# Stage log messages that stop the flow: a constraint that matches nothing or does nothing,
# an unconstrained endpoint, an unclocked register, a loop
stage_log_errors := 'STA-036[0-9]\]|STA-0471\]|does nothing|unconstrained endpoint|unclocked|combinational loop'
check_stage_log   = if grep -E $(stage_log_errors) $(1); then echo "$(1): stopped on the lines above"; exit 1; fi

# Tree builder options, sourced by flow/cts.tcl, and timer settings, sourced with the constraints
CTS_HOOK      := $(ROOT)/tools/hooks/cts.tcl
TIMER_HOOK    := $(ROOT)/tools/hooks/timer.tcl
export CTS_HOOK TIMER_HOOK

# Equivalence of a placed netlist ($(2)) with the RTL, in folder $(1). The checker refuses
# links and inputs in its own folder, and compares in functional mode without the scan outputs,
# which become wires, since a routed netlist may drive them from cells of its own.
EQUIV_TOOL    := eqcheck
EQUIV_JOB     := tools/eqcheck/placed.yaml
define run_equiv
rm -rf $(1) && mkdir -p $(1)/in
$(call run_reference,$(1)/in/reference.v,$(RTL_FILES)) > $(1)/reference.log 2>&1
sed -z -e 's/,\n *scan_out);/);/' -e 's/\n *output \[7:0\] scan_out;/\n  wire [7:0] scan_out;/' -e 's/\n *assign scan_out\[[0-9]*\] = [^;]*;//g' \
  $(2) > $(1)/in/placed.v
cp -r $(3) $(1)/in/stages
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),"$(lib)"))|' -e 's|@THREADS@|$(THREADS)|' \
  $(EQUIV_JOB) > $(1)/job.yaml
cd $$(realpath $(1)) && status=0 && { $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; }; tail -1 equiv.log; exit $$status
endef

# Simulation
SIM_TOOL      := poppy
run_sim        = $(SIM_TOOL) sim --top $(1) --seed $(2) -f $(3)
run_bench_build = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(1) \
                  --Mdir $(2) -o bench -j $(THREADS) -f $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# Versions recorded beside each stage
tool_versions  = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version; } 2>&1

# SAT solver of the equivalence checker alone, for the ECO comparison's proofs of the nets that
# the copy joins (a CNF file and a proof file; exit 20 unsatisfiable, 10 satisfiable)
SAT_SOLVER    := $(EQUIV_TOOL) sat

# Mapping of a metal-only ECO's patch module ($(1)) onto the spare cell types alone, every other
# cell named in the file $(2) barred, into netlist $(3)
run_spare_map  = $(SYNTH_TOOL) --top spare_patch $(foreach lib,$(SPARE_MAP_LIBS),--lib $(lib)) \
                 $$(sed 's/^/--dont-use /' $(2)) -o $(3) $(1)
