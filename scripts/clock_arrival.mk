# Mean clock arrival at the registers of the final layout, at SS, TT and FF (run 042), with ECO=NAME on that
# ECO's layout. Included at the end of the top-level Makefile, since it reads the ECO's folders.
# The measure comes from the timer that the constraints' port budgets use, which the layout tool lacks,
# so the sessions run in OpenROAD on the final DEF.

ARRIVAL_FINAL_DIR := $(if $(ECO),$(ECO_FINAL_DIR),$(FINAL_DIR))
ARRIVAL_DIR       := $(if $(ECO),$(ECO_BUILD),$(BUILD))/clock_arrival

define arrival_session
FINAL_DEF=$(ROOT)/$(ARRIVAL_FINAL_DIR)/egc.def FLOW_SDC=$(ROOT)/$(FUNC_SDC) LIB_FILES="$(corner_libs_$(1))" \
  CLOCK_ARRIVAL_OUT=$(ROOT)/$(ARRIVAL_DIR)/$(1) CLOCK_ARRIVAL_CORNER=$(1) \
  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/clock_arrival.tcl > $(ARRIVAL_DIR)/$(1).log 2>&1 \
  || { tail -20 $(ARRIVAL_DIR)/$(1).log; exit 1; }
endef

.PHONY: clock-arrival
clock-arrival: $(ARRIVAL_FINAL_DIR)/final.odb flow/clock_arrival.tcl
	rm -rf $(ARRIVAL_DIR) && mkdir -p $(ARRIVAL_DIR)
	$(call arrival_session,SS)
	$(call arrival_session,TT)
	$(call arrival_session,FF)
	for corner in SS TT FF; do test -s $(ARRIVAL_DIR)/$$corner/arrival.tsv; done
	{ echo "clock	corner	registers	mean_ps"; cat $(ARRIVAL_DIR)/SS/arrival.tsv $(ARRIVAL_DIR)/TT/arrival.tsv \
	  $(ARRIVAL_DIR)/FF/arrival.tsv | grep -v '^clock'; } | tee $(ARRIVAL_DIR)/arrival.tsv
	test $$(grep -c _clk $(ARRIVAL_DIR)/arrival.tsv) -eq 6
