# Gate-level runs of a netlist: scan shift through every chain, and reset from X

include tools/netsim.mk

NETSIM_DIR    ?= build/netsim
NETSIM_LIBS   ?= $(filter-out $(MACRO_LIBS),$(LIB_FILES))
NETSIM_MODELS ?= $(wildcard models/*.sv)

# NETLIST given on the command line is simulated as it is. Without it we take the placed
# netlist and build it first. NETLIST alone names the synthesized netlist in this Makefile.
netsim_given    = $(filter command line,$(origin NETLIST))
netsim_netlist  = $(if $(netsim_given),$(NETLIST),$(DETAIL_DIR)/egc_placed.v)
netsim_needs    = $(if $(netsim_given),,$(PLACED))

SCAN_RECORD    ?= $(STITCH_DIR)/chains.txt
XSTATE_OPTIONS ?=

.PHONY: scan-sim xstate-sim

scan-sim: $(netsim_needs)
	@python3 scripts/scan_shift_sim.py --netlist $(netsim_netlist) --liberty "$(NETSIM_LIBS)" \
	  --models "$(NETSIM_MODELS)" --record "$(SCAN_RECORD)" --out $(NETSIM_DIR)/scan \
	  --simulate "$(call run_netsim,scan_shift_tb,$(NETSIM_DIR)/scan/files.f)"

xstate-sim: $(netsim_needs)
	@python3 scripts/xstate_sim.py --netlist $(netsim_netlist) --liberty "$(NETSIM_LIBS)" \
	  --models "$(NETSIM_MODELS)" --out $(NETSIM_DIR)/xstate $(XSTATE_OPTIONS) \
	  --simulate "$(call run_netsim,xstate_tb,$(NETSIM_DIR)/xstate/files.f)"
