# Gate-level simulation of a netlist in four states from X, included by scripts/netlist_sims.mk

NETSIM_TOOL := poppy
run_netsim   = $(NETSIM_TOOL) sim --threads $(THREADS) --top $(1) -f $(2)
