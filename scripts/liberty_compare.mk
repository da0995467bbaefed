# Liberty models of the block against its routed netlist, each timed in the wrapper egc_top

LIBERTY_COMPARE_DIR  = $(BUILD)/liberty_compare
LIBERTY_COMPARE_RUNS = func_slow func_fast shift_slow shift_fast
LIBERTY_COMPARE_TOP  = $(LIBERTY_COMPARE_DIR)/egc_top.v
compare_libs_slow    = $(LIB_FILES)
compare_libs_fast    = $(FAST_LIB_FILES)
compare_word         = $(word $(2),$(subst _, ,$(1)))

# The damaged model of the control: the clock-to-output tables of out_index[3] 3% slower, and the
# hold checks of in_valid gone
CONTROL_RUN   = func_slow
CONTROL_DIR   = $(LIBERTY_COMPARE_DIR)/control
CONTROL_MODEL = $(CONTROL_DIR)/egc_$(CONTROL_RUN)_damaged.lib
CONTROL_SCALE = out_index[3] rising_edge 1.03
CONTROL_DROP  = in_valid hold_rising
CONTROL_PATHS = "out_index[3] setup" "out_index[3] hold" "in_valid hold"

# One timing session: top (model or flat), run (mode_corner), Liberty model, output folder, and
# constraints other than the mode's own
define time_top
mkdir -p $(4) && rm -f $(4)/$(2)_$(1).tsv
TOP_BLOCK=$(1) TOP_CORNER=$(call compare_word,$(2),2) TOP_SDC=$(ROOT)/$(or $(5),constraints/egc_top_$(call compare_word,$(2),1)$(TOP_SDC_SUFFIX).sdc) \
  TOP_NETLIST=$(ROOT)/$(LIBERTY_COMPARE_TOP) BLOCK_LEF=$(ROOT)/$(VIEWS_DIR)/egc.lef $(if $(3),BLOCK_MODEL=$(ROOT)/$(3)) \
  BLOCK_NETLIST=$(ROOT)/$(VIEWS_DIR)/egc.v BLOCK_SPEF=$(ROOT)/$(VIEWS_DIR)/egc_$(call compare_word,$(2),2).spef \
  CORNER_LIB_FILES="$(compare_libs_$(call compare_word,$(2),2))" TOP_OUT=$(ROOT)/$(4)/$(2)_$(1).tsv \
  $(call run_layout,flow/liberty_top.tcl,$(4)/$(2)_$(1).log) > /dev/null || { tail -20 $(4)/$(2)_$(1).log; exit 1; }
$(call check_stage_log,$(4)/$(2)_$(1).log)

endef

# The views are read as they stand and never built here, so that a comparison cannot start the
# layout flow. Both targets stop when the current layout has none.
define compare_top
test -e $(VIEWS_DIR)/views.done || { echo "$(VIEWS_DIR): no views of the current layout, make views first"; exit 1; }
mkdir -p $(LIBERTY_COMPARE_DIR)
python3 scripts/liberty_compare.py top $(VIEWS_DIR)/egc.v $(LIBERTY_COMPARE_TOP)
endef

.PHONY: liberty-compare liberty-compare-control liberty-compare-point

liberty-compare:
	$(compare_top)
	$(foreach run,$(LIBERTY_COMPARE_RUNS),$(call time_top,model,$(run),$(VIEWS_DIR)/egc_$(run).lib,$(LIBERTY_COMPARE_DIR)))
	$(foreach run,$(LIBERTY_COMPARE_RUNS),$(call time_top,flat,$(run),,$(LIBERTY_COMPARE_DIR)))
	python3 scripts/liberty_compare.py compare $(VIEWS_DIR)/egc.v $(LIBERTY_COMPARE_DIR) $(LIBERTY_COMPARE_RUNS)

# The comparison must fail on the damaged copy, and on the damaged paths, which the comparison of
# the undamaged model keeps inside the tolerance. The undamaged comparison fails on the build's
# own findings, so only its list of paths outside the tolerance is used.
liberty-compare-control:
	$(compare_top)
	mkdir -p $(CONTROL_DIR)
	python3 scripts/liberty_compare.py damage $(VIEWS_DIR)/egc_$(CONTROL_RUN).lib $(CONTROL_MODEL) \
	  --scale $(CONTROL_SCALE) --drop $(CONTROL_DROP)
	$(call time_top,model,$(CONTROL_RUN),$(VIEWS_DIR)/egc_$(CONTROL_RUN).lib,$(CONTROL_DIR)/clean)
	$(call time_top,flat,$(CONTROL_RUN),,$(CONTROL_DIR)/clean)
	$(call time_top,model,$(CONTROL_RUN),$(CONTROL_MODEL),$(CONTROL_DIR))
	cp $(CONTROL_DIR)/clean/$(CONTROL_RUN)_flat.tsv $(CONTROL_DIR)/
	python3 scripts/liberty_compare.py compare $(VIEWS_DIR)/egc.v $(CONTROL_DIR)/clean $(CONTROL_RUN) > /dev/null || true
	if python3 scripts/liberty_compare.py compare $(VIEWS_DIR)/egc.v $(CONTROL_DIR) $(CONTROL_RUN); then \
	  echo "CONTROL FAILED: the comparison passed the damaged model"; exit 1; fi
	python3 scripts/liberty_compare.py control $(CONTROL_DIR) $(CONTROL_DIR)/clean $(CONTROL_RUN) $(CONTROL_PATHS)

# One point of the models' tables at LOAD_PORTS: LOAD fF on those ports, CLOCK_SLEW ps on the
# clock ports in place of the BUFx2, and EDGE (rise or fall) alone at those ports if given. The
# global derates are set to 1, so that the model top reads the table itself. The model's load
# index counts the pin's own capacitance, which LOAD leaves out.
POINT_RUN  ?= func_slow
LOAD_PORTS ?= out_beat[1] out_batch_end
EDGE       ?=
POINT_DIR   = $(LIBERTY_COMPARE_DIR)/point
POINT_SDC   = $(POINT_DIR)/egc_top_$(call compare_word,$(POINT_RUN),1).sdc
point_ports = [get_ports {$(LOAD_PORTS)}]

liberty-compare-point:
	test -n "$(LOAD)" -a -n "$(CLOCK_SLEW)" || { echo "liberty-compare-point: give LOAD (fF) and CLOCK_SLEW (ps)"; exit 1; }
	test -z "$(EDGE)" -o "$(EDGE)" = rise -o "$(EDGE)" = fall || { echo "liberty-compare-point: EDGE is rise or fall, not $(EDGE)"; exit 1; }
	$(compare_top)
	mkdir -p $(POINT_DIR)
	sed '/^set_driving_cell/ s/\[all_inputs\]$$/[all_inputs -no_clocks]/' \
	  constraints/egc_top_$(call compare_word,$(POINT_RUN),1)$(TOP_SDC_SUFFIX).sdc > $(POINT_SDC)
	grep -q '^set_driving_cell.*all_inputs -no_clocks' $(POINT_SDC) || { echo "$(POINT_SDC): no input drivers to take off the clocks"; exit 1; }
	{ echo; echo "# Table point"; \
	  echo 'foreach clock [all_clocks] { set_input_transition $(CLOCK_SLEW) [get_property $$clock sources] }'; \
	  echo 'set_load $(LOAD) $(point_ports)'; \
	  $(if $(EDGE),echo 'set_false_path -$(if $(filter fall,$(EDGE)),rise,fall)_to $(point_ports)';) \
	  for side in early late; do for delay in cell net; do echo "set_timing_derate -$$side 1.0 -$${delay}_delay"; done; done; \
	} >> $(POINT_SDC)
	$(call time_top,model,$(POINT_RUN),$(VIEWS_DIR)/egc_$(POINT_RUN).lib,$(POINT_DIR),$(POINT_SDC))
	$(call time_top,flat,$(POINT_RUN),,$(POINT_DIR),$(POINT_SDC))
	for port in $(foreach port,$(LOAD_PORTS),'$(port)'); do for edge in $(or $(EDGE),rise fall); do \
	  python3 scripts/liberty_compare.py point $(VIEWS_DIR)/egc_$(POINT_RUN).lib "$$port" $$edge $(CLOCK_SLEW) $(LOAD); \
	done; done
	python3 scripts/liberty_compare.py compare $(VIEWS_DIR)/egc.v $(POINT_DIR) $(POINT_RUN) --ports $(foreach port,$(LOAD_PORTS),'$(port)')
