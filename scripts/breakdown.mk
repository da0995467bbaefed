# Power, area and hold-buffer breakdown of the final layout, included by the top-level Makefile

BREAKDOWN_DIR    := $(BUILD)/breakdown
BREAKDOWN_TOP    := breakdown_tb
BREAKDOWN_SCOPE  := $(BREAKDOWN_TOP)/bench/dut
BREAKDOWN_CELLS  := $(filter-out $(MACRO_LIBS),$(TYPICAL_LIB_FILES))
BREAKDOWN_MODELS := $(wildcard models/*.sv)
BREAKDOWN_INPUTS := $(FINAL_DIR)/final.odb $(ORDER_DIR)/scan_order.odb $(REPAIR_DIR)/repair_timing.odb \
                    $(GROUTE_DIR)/route_global.odb

# One layout session: step, database, output folder, corner libraries and further settings
define breakdown_session
STAGE_IN=$(ROOT)/$(2) BREAKDOWN_STEP=$(1) BREAKDOWN_OUT=$(ROOT)/$(BREAKDOWN_DIR)/$(3) CORNER_LIB_FILES="$(4)" $(5) \
  $(call run_layout,flow/breakdown.tcl,$(BREAKDOWN_DIR)/$(3).log) > /dev/null || { tail -20 $(BREAKDOWN_DIR)/$(3).log; exit 1; }
endef
final_wires := BREAKDOWN_SPEF=$(ROOT)/$(FINAL_DIR)/egc.spef
power_mode  := MODE_SDC=$(ROOT)/$(FUNC_SDC)
func_mode   := $(power_mode) SCAN_EN_FREE=1
shift_mode  := MODE_SDC=$(ROOT)/$(SHIFT_SDC)

.PHONY: breakdown
breakdown: $(BREAKDOWN_INPUTS)
	mkdir -p $(BREAKDOWN_DIR)/rtl

# Workload on the RTL, then on the routed netlist with a dump of its nets
	printf '%s\n' $(RTL_FILES) $(BREAKDOWN_MODELS) tb/egc_tb.sv > $(BREAKDOWN_DIR)/rtl/files.f
	$(call run_bench_build,egc_tb,$(BREAKDOWN_DIR)/rtl/obj,$(BREAKDOWN_DIR)/rtl/files.f)
	timeout 300 $(BREAKDOWN_DIR)/rtl/obj/bench +test=workload +period_ns=$(CORE_PERIOD_NS) > $(BREAKDOWN_DIR)/rtl/workload.log 2>&1
	python3 scripts/breakdown.py activity --netlist $(FINAL_DIR)/egc.v --liberty "$(BREAKDOWN_CELLS)" \
	  --models "$(BREAKDOWN_MODELS)" --top $(BREAKDOWN_TOP) --reference $(BREAKDOWN_DIR)/rtl/workload.log \
	  --out $(BREAKDOWN_DIR)/activity \
	  --simulate "$(call run_netsim,$(BREAKDOWN_TOP),$(BREAKDOWN_DIR)/activity/files.f) +test=workload +period_ns=$(CORE_PERIOD_NS)"

# Power at TT on that activity in functional mode, hold timing at FF of the final and the
# pre-repair layout in each mode, and the hold buffers that repair and global routing had added
	$(call breakdown_session,power,$(FINAL_DIR)/final.odb,power,$(TYPICAL_LIB_FILES),$(final_wires) $(power_mode) \
	  BREAKDOWN_VCD=$(ROOT)/$(BREAKDOWN_DIR)/activity/workload.vcd BREAKDOWN_SCOPE=$(BREAKDOWN_SCOPE))
	$(call breakdown_session,timing,$(FINAL_DIR)/final.odb,final_func,$(FAST_LIB_FILES),$(final_wires) $(func_mode))
	$(call breakdown_session,timing,$(FINAL_DIR)/final.odb,final_shift,$(FAST_LIB_FILES),$(final_wires) $(shift_mode))
	$(call breakdown_session,timing,$(ORDER_DIR)/scan_order.odb,before_func,$(FAST_LIB_FILES),$(func_mode))
	$(call breakdown_session,timing,$(ORDER_DIR)/scan_order.odb,before_shift,$(FAST_LIB_FILES),$(shift_mode))
	$(call breakdown_session,names,$(REPAIR_DIR)/repair_timing.odb,repair_holds,,)
	$(call breakdown_session,names,$(GROUTE_DIR)/route_global.odb,route_holds,,)

# Tables and the summary
	python3 scripts/breakdown.py tables --activity $(BREAKDOWN_DIR)/activity --power $(BREAKDOWN_DIR)/power \
	  --final-func $(BREAKDOWN_DIR)/final_func --final-shift $(BREAKDOWN_DIR)/final_shift \
	  --before-func $(BREAKDOWN_DIR)/before_func --before-shift $(BREAKDOWN_DIR)/before_shift \
	  --repair-holds $(BREAKDOWN_DIR)/repair_holds/holds.txt --route-holds $(BREAKDOWN_DIR)/route_holds/holds.txt \
	  --record $(ORDER_DIR)/chains.txt --settings "$(SETTING_FILES)" --out $(BREAKDOWN_DIR)

# The hold buffers found unneeded, taken out of the final netlist and timed again
	$(call breakdown_session,trial,$(FINAL_DIR)/final.odb,trial,$(FAST_LIB_FILES),$(func_mode) \
	  BREAKDOWN_HOLDS=$(ROOT)/$(BREAKDOWN_DIR)/unneeded_holds.txt)
	python3 scripts/breakdown.py trial --holds $(BREAKDOWN_DIR)/unneeded_holds.txt --power $(BREAKDOWN_DIR)/power \
	  --result $(BREAKDOWN_DIR)/trial/trial.tsv --summary $(BREAKDOWN_DIR)/breakdown.txt
