# Poplar-EGC build: synthesis, layout, hand-off views and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

ROOT  := $(CURDIR)

# Layout variant. derivative is the smaller outline of release 1.1, with its own settings on top
# of the shared ones. freeze is the outline fixed at RTL freeze, signed off as release 1.0. Each
# has its own build tree, hand-off folder, committed views and sign-off configuration.
VARIANT ?= derivative
ifeq ($(VARIANT),freeze)
  BUILD          := build/flow
  PICTURE        := runs/egc_layout_1.0.png
  SETTING_FILES  := flow/settings.tcl
  SIGNOFF_CONFIG := signoff/egc.toml
  SIGNOFF_DIR    := build/signoff
  HANDOFF_DIR    := build/handoff
  LAYOUT_VTS     := L SL
else ifeq ($(VARIANT),derivative)
  BUILD          := build/derivative/flow
  PICTURE        := runs/egc_layout.png
  SETTING_FILES  := flow/settings.tcl flow/settings_derivative.tcl
  SIGNOFF_CONFIG := signoff/egc_derivative.toml
  SIGNOFF_DIR    := build/derivative/signoff
  HANDOFF_DIR    := build/derivative/handoff
  LAYOUT_VTS     := L SL R
else ifeq ($(VARIANT),grade1200)
  BUILD          := build/grade1200/flow
  PICTURE        := runs/egc_layout_grade1200.png
  SETTING_FILES  := flow/settings.tcl flow/settings_derivative.tcl flow/settings_grade1200.tcl
  SIGNOFF_CONFIG := signoff/egc_grade1200.toml
  SIGNOFF_DIR    := build/grade1200/signoff
  HANDOFF_DIR    := build/grade1200/handoff
  LAYOUT_VTS     := L SL R
  FUNC_SDC       := constraints/egc_func_grade1200.sdc
  SHIFT_SDC      := constraints/egc_shift_grade1200.sdc
  DESIGN_FILE    := design_grade1200.json
  PIN_REFERENCE  := views/derivative/egc.lef
  OWN_PORT_DRIVERS := yes
  TOP_SDC_SUFFIX := _grade1200
else ifeq ($(VARIANT),spare)
  BUILD          := build/spare/flow
  PICTURE        := runs/egc_layout_spare.png
  SETTING_FILES  := flow/settings.tcl flow/settings_derivative.tcl flow/settings_spare.tcl
  SIGNOFF_CONFIG := signoff/egc_spare.toml
  SIGNOFF_DIR    := build/spare/signoff
  HANDOFF_DIR    := build/spare/handoff
  LAYOUT_VTS     := L SL R
  PIN_REFERENCE  := views/derivative/egc.lef
  BASE_ECO       := nonfinite
else ifeq ($(VARIANT),lanes2)
  BUILD          := build/lanes2/flow
  PICTURE        := runs/egc_layout_lanes2.png
  SETTING_FILES  := flow/settings.tcl flow/settings_derivative.tcl flow/settings_spare.tcl flow/settings_lanes2.tcl
  SIGNOFF_CONFIG := signoff/egc_lanes2.toml
  SIGNOFF_DIR    := build/lanes2/signoff
  HANDOFF_DIR    := build/lanes2/handoff
  LAYOUT_VTS     := L SL R
  BASE_ECO       := lanes2
  OWN_PORT_DRIVERS := yes
  PIN_SCALE_FROM := views/spare_ports/egc.lef
else ifeq ($(VARIANT),grade1200_spare)
  BUILD          := build/grade1200_spare/flow
  PICTURE        := runs/egc_layout_grade1200_spare.png
  SETTING_FILES  := flow/settings.tcl flow/settings_derivative.tcl flow/settings_spare.tcl flow/settings_grade1200.tcl flow/settings_grade1200_spare.tcl
  SIGNOFF_CONFIG := signoff/egc_grade1200_spare.toml
  SIGNOFF_DIR    := build/grade1200_spare/signoff
  HANDOFF_DIR    := build/grade1200_spare/handoff
  LAYOUT_VTS     := L SL R
  FUNC_SDC       := constraints/egc_func_grade1200.sdc
  SHIFT_SDC      := constraints/egc_shift_grade1200.sdc
  DESIGN_FILE    := design_grade1200.json
  PIN_REFERENCE  := views/grade1200/egc.lef
  BASE_ECO       := ports
  OWN_PORT_DRIVERS := yes
  TOP_SDC_SUFFIX := _grade1200
  SRAM_TAPS      := yes
  HOLD_RESTORE   := yes
  STRAP_WIDTHS   := M5 0.216 M6 0.416
  IR_SHARE_PCT   := 1.67
else
  $(error VARIANT is freeze, derivative, grade1200, spare, lanes2 or grade1200_spare, not $(VARIANT))
endif

# An ECO made on a layout of an earlier ECO's function stacks its patches on that ECO's, and so
# does the two-lane derivative
ECO_STACK_flag := nonfinite
ECO_STACK_ports := nonfinite flag
ECO_STACK_lanes2 := nonfinite flag ports
ECO_STACK_status := nonfinite flag ports

include tools/flow.mk

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
SYNTH_VTS    := L SL
vt_long       = $(patsubst R,RVT,$(patsubst L,LVT,$(patsubst SL,SLVT,$(1))))

# Cell libraries of one corner (SS, TT or FF) for a list of Vt flavors. Synthesis maps to the
# same flavors in every variant, and the layout stages may add more.
corner_cell_libs = $(foreach vt,$(call vt_long,$(2)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACROS     := fakeram_256x128 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LIB_FILES := $(call corner_cell_libs,SS,$(SYNTH_VTS)) $(MACRO_LIBS)
LIB_FILES  := $(call corner_cell_libs,SS,$(LAYOUT_VTS)) $(MACRO_LIBS)
FAST_LIB_FILES := $(call corner_cell_libs,FF,$(LAYOUT_VTS)) $(MACRO_LIBS)
TYPICAL_LIB_FILES := $(call corner_cell_libs,TT,$(LAYOUT_VTS)) $(MACRO_LIBS)
RC_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
LEF_FILES  := $(TECH_LEF) $(foreach vt,$(LAYOUT_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# DFFHQx4 has no scan twin, the x1p/xp cells are barred by the kit's flow, and scan flops
# and clock gates come only from the scan swap and the RTL.
DONT_USE_CELLS ?= DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN*

# A make called from a recipe gets the exported list below with the high-Vt cells already in it
DONT_USE_CELLS := $(filter-out *_ASAP7_75t_R,$(DONT_USE_CELLS))

# Sources
RTL_FILES ?= rtl/egc_config_pkg.sv $(filter-out rtl/egc_config_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC    ?= constraints/egc_func.sdc
SHIFT_SDC   ?= constraints/egc_shift.sdc
DESIGN_FILE ?= design.json

# The spare base and the two-lane derivative lay out the function of an ECO anew: synthesis reads
# that ECO's patched copy, and its key covers the frozen sources and every patch that makes the copy
ifneq ($(BASE_ECO),)
  BASE_SOURCE       := build/eco_$(BASE_ECO)/src
  SYNTH_RTL_FILES   := $(addprefix $(BASE_SOURCE)/,$(RTL_FILES))
  SYNTH_SOURCE_KEYS := $(RTL_FILES) $(shell grep -l '^+++ b/rtl/' $(foreach eco,$(ECO_STACK_$(BASE_ECO)) $(BASE_ECO),eco/$(eco)/*.patch))
else
  SYNTH_RTL_FILES   := $(RTL_FILES)
  SYNTH_SOURCE_KEYS := $(RTL_FILES)
endif
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
SETTINGS  := $(lastword $(SETTING_FILES))
COMMON    := $(SETTING_FILES) flow/common.tcl $(TIMER_HOOK)
CORNERS   := $(COMMON) flow/corners.tcl

# Each stage lives in a folder named after the hash of its inputs' contents and of the stage
# before it, so a fresh checkout with new file dates rebuilds nothing that is unchanged.
content_key = $(shell cat $(1) | { cat; echo '$(2)'; } | sha1sum | cut -c1-12)

SYNTH_KEY     := $(call content_key,$(SYNTH_SOURCE_KEYS) $(SYNTH_SCRIPT) $(FUNC_SDC),$(run_synth) $(SYNTH_LIB_FILES) $(DONT_USE_CELLS))
# A new outline takes an earlier abstract's pins spread over its edges, written for the floorplan
ifneq ($(PIN_SCALE_FROM),)
  tcl_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { value = $$3 } END { print value }' $(SETTING_FILES))
  PIN_SCALE_ARGS := --core $(call tcl_setting,core_width) $(call tcl_setting,core_height) --margin $(call tcl_setting,core_margin)
  PIN_KEY       := $(call content_key,scripts/pin_scale.py $(PIN_SCALE_FROM),$(PIN_SCALE_ARGS))
  PIN_FILE      := $(BUILD)/pins/$(PIN_KEY)/egc_pins.lef
  PIN_REFERENCE := $(PIN_FILE)
  export PIN_ABSTRACT := $(CURDIR)/$(PIN_FILE)
endif
FLOORPLAN_KEY := $(call content_key,flow/floorplan.tcl $(COMMON) $(FUNC_SDC),$(SYNTH_KEY) $(call run_layout,,) $(LEF_FILES)$(if $(PIN_KEY), $(PIN_KEY)))
SWAP_KEY      := $(call content_key,flow/scan_swap.tcl $(COMMON),$(FLOORPLAN_KEY))
PDN_KEY       := $(call content_key,flow/pdn.tcl $(COMMON),$(SWAP_KEY))
GLOBAL_KEY    := $(call content_key,flow/place_global.tcl $(COMMON),$(PDN_KEY))
ifneq ($(BASE_ECO),)
  SPARE_KEY   := $(call content_key,flow/spare_cells.tcl $(COMMON),$(GLOBAL_KEY))
  STITCH_FROM := $(SPARE_KEY)
else
  STITCH_FROM := $(GLOBAL_KEY)
endif
STITCH_KEY    := $(call content_key,flow/scan_stitch.tcl $(COMMON),$(STITCH_FROM))
DETAIL_KEY    := $(call content_key,flow/place_detail.tcl $(COMMON),$(STITCH_KEY))
EARLY_KEY     := $(call content_key,flow/write_early_def.tcl $(COMMON),$(DETAIL_KEY))
CTS_KEY       := $(call content_key,flow/cts.tcl $(COMMON) $(CTS_HOOK),$(DETAIL_KEY))
ORDER_KEY     := $(call content_key,flow/scan_order.tcl $(COMMON),$(CTS_KEY))
# Where the settings choose the SRAM clock taps on global routes, that stage comes before repair
ifneq ($(SRAM_TAPS),)
  TAPS_KEY    := $(call content_key,flow/sram_taps.tcl $(CORNERS),$(ORDER_KEY))
  REPAIR_FROM_KEY := $(TAPS_KEY)
else
  REPAIR_FROM_KEY := $(ORDER_KEY)
endif
REPAIR_KEY    := $(call content_key,flow/repair_timing.tcl $(CORNERS),$(REPAIR_FROM_KEY) $(FAST_LIB_FILES))
GROUTE_KEY    := $(call content_key,flow/route_global.tcl $(CORNERS),$(REPAIR_KEY))
DROUTE_KEY    := $(call content_key,flow/route_detail.tcl $(CORNERS),$(GROUTE_KEY))
ECO_KEY       := $(call content_key,flow/eco.tcl $(CORNERS),$(DROUTE_KEY) $(RC_RULES))
# Where the settings trim hold cells to a floor, rounds of the routed check follow the ECO
RESTORE_ROUNDS := 1 2 3 4 5 6
ifneq ($(HOLD_RESTORE),)
  TRIM_KEY    := $(call content_key,flow/hold_trim.tcl $(CORNERS),$(ECO_KEY))
  RESTORE_KEY := $(call content_key,flow/hold_restore.tcl $(CORNERS),$(TRIM_KEY) $(RESTORE_ROUNDS))
  RECOVER_FROM_KEY := $(RESTORE_KEY)
  RECOVER_FROM_ODB  = $(RESTORE_DIR)/hold_restore.odb
else
  RECOVER_FROM_KEY := $(ECO_KEY)
  RECOVER_FROM_ODB  = $(ECO_DIR)/eco.odb
endif
RECOVER_KEY   := $(call content_key,flow/vt_recovery.tcl $(CORNERS),$(RECOVER_FROM_KEY))
ifeq ($(filter R,$(LAYOUT_VTS)),)
  FILL_FROM_KEY := $(ECO_KEY)
else
  FILL_FROM_KEY := $(RECOVER_KEY)
endif
FILL_KEY      := $(call content_key,flow/fill.tcl $(COMMON),$(FILL_FROM_KEY))
FINAL_KEY     := $(call content_key,flow/final.tcl $(CORNERS),$(FILL_KEY) $(RC_RULES))
GDS_KEY       := $(call content_key,flow/gds.py,$(FINAL_KEY))
VIEWS_KEY     := $(call content_key,flow/views.tcl $(SETTING_FILES) $(SHIFT_SDC) $(TIMER_HOOK),$(FINAL_KEY) $(FAST_LIB_FILES) $(RC_RULES))

SYNTH_DIR     := $(BUILD)/synth/$(SYNTH_KEY)
FLOORPLAN_DIR := $(BUILD)/floorplan/$(FLOORPLAN_KEY)
SWAP_DIR      := $(BUILD)/scan_swap/$(SWAP_KEY)
PDN_DIR       := $(BUILD)/pdn/$(PDN_KEY)
GLOBAL_DIR    := $(BUILD)/place_global/$(GLOBAL_KEY)
SPARE_DIR     := $(BUILD)/spare_cells/$(SPARE_KEY)
STITCH_DIR    := $(BUILD)/scan_stitch/$(STITCH_KEY)
DETAIL_DIR    := $(BUILD)/place_detail/$(DETAIL_KEY)
EARLY_DIR     := $(BUILD)/early/$(EARLY_KEY)
CTS_DIR       := $(BUILD)/cts/$(CTS_KEY)
ORDER_DIR     := $(BUILD)/scan_order/$(ORDER_KEY)
TAPS_DIR      := $(BUILD)/sram_taps/$(TAPS_KEY)
REPAIR_DIR    := $(BUILD)/repair_timing/$(REPAIR_KEY)
GROUTE_DIR    := $(BUILD)/route_global/$(GROUTE_KEY)
DROUTE_DIR    := $(BUILD)/route_detail/$(DROUTE_KEY)
ECO_DIR       := $(BUILD)/eco/$(ECO_KEY)
TRIM_DIR      := $(BUILD)/hold_trim/$(TRIM_KEY)
RESTORE_DIR   := $(BUILD)/hold_restore/$(RESTORE_KEY)
RECOVER_DIR   := $(BUILD)/vt_recovery/$(RECOVER_KEY)
FILL_DIR      := $(BUILD)/fill/$(FILL_KEY)
FINAL_DIR     := $(BUILD)/final/$(FINAL_KEY)
GDS_DIR       := $(BUILD)/gds/$(GDS_KEY)
VIEWS_DIR     := $(BUILD)/views/$(VIEWS_KEY)

NETLIST := $(SYNTH_DIR)/egc.v
PLACED  := $(DETAIL_DIR)/place_detail.odb
EARLY_DEF := $(EARLY_DIR)/egc_placed.def
FINAL_DEF := $(FINAL_DIR)/egc.def
GDS       := $(GDS_DIR)/egc.gds

export THREADS PLATFORM_DIR
export SYNTH_LIB_FILES
export LIB_FILES FAST_LIB_FILES LEF_FILES TECH_LEF RC_RULES

# The layout stages of the derivative keep the high-Vt cells for the recovery swap at the end
export DONT_USE_CELLS := $(DONT_USE_CELLS) $(if $(filter R,$(LAYOUT_VTS)),*_ASAP7_75t_R)
export FLOW_SETTINGS := $(ROOT)/$(SETTINGS)
export FLOW_SDC := $(ROOT)/$(FUNC_SDC)
export SHIFT_SDC_FILE := $(ROOT)/$(SHIFT_SDC)

.PHONY: synth floorplan scan_swap pdn place_global spare_cells scan_stitch place early equiv checks lanes2-sim clean keys
.PHONY: cts scan_order sram_taps repair_timing route_global route eco hold_trim hold_restore vt_recovery fill final gds views picture signoff signoff-quick

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
scan_swap: $(SWAP_DIR)/scan_swap.odb
pdn: $(PDN_DIR)/pdn.odb
place_global: $(GLOBAL_DIR)/place_global.odb
spare_cells: $(SPARE_DIR)/spare_cells.odb
scan_stitch: $(STITCH_DIR)/scan_stitch.odb
place: $(PLACED)
cts: $(CTS_DIR)/cts.odb
scan_order: $(ORDER_DIR)/scan_order.odb
repair_timing: $(REPAIR_DIR)/repair_timing.odb
sram_taps: $(TAPS_DIR)/sram_taps.odb
route_global: $(GROUTE_DIR)/route_global.odb
route: $(DROUTE_DIR)/route_detail.odb
eco: $(ECO_DIR)/eco.odb
hold_trim: $(TRIM_DIR)/hold_trim.odb
hold_restore: $(RESTORE_DIR)/hold_restore.odb
vt_recovery: $(RECOVER_DIR)/vt_recovery.odb
fill: $(FILL_DIR)/fill.odb
final: $(FINAL_DIR)/final.odb
gds: $(GDS)
views: $(VIEWS_DIR)/views.done
picture: $(PICTURE)

keys:
	@echo "synth $(SYNTH_DIR)"; echo "floorplan $(FLOORPLAN_DIR)"; echo "place $(DETAIL_DIR)"
	@echo "route $(DROUTE_DIR)"; echo "final $(FINAL_DIR)"; echo "gds $(GDS_DIR)"; echo "views $(VIEWS_DIR)"

# Synthesis
$(NETLIST):
	$(if $(BASE_ECO),$(MAKE) eco-source VARIANT=derivative ECO=$(BASE_ECO))
	rm -rf $(SYNTH_DIR).tmp && mkdir -p $(SYNTH_DIR).tmp
	$(tool_versions) > $(SYNTH_DIR).tmp/versions.txt
	echo $(SYNTH_RTL_FILES) | tr ' ' '\n' > $(SYNTH_DIR).tmp/rtl_files.txt
	SYNTH_OUT=$(SYNTH_DIR).tmp RTL_FILES="$(SYNTH_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(run_synth) > $(SYNTH_DIR).tmp/synth.log 2>&1 || { tail -30 $(SYNTH_DIR).tmp/synth.log; exit 1; }
	rm -rf $(SYNTH_DIR) && mv $(SYNTH_DIR).tmp $(SYNTH_DIR)
	ln -sfn $(SYNTH_KEY) $(BUILD)/synth/latest

# Layout stages: each reads the database of the stage before and writes its own
define layout_stage
$(2)/$(1).odb: $(3)
	rm -rf $(2).tmp && mkdir -p $(2).tmp
	STAGE_IN=$(ROOT)/$(3) STAGE_OUT=$(ROOT)/$(2).tmp \
	  $$(call run_layout,flow/$(1).tcl,$(2).tmp/$(1).log) > /dev/null || { tail -30 $(2).tmp/$(1).log; exit 1; }
	$$(call check_stage_log,$(2).tmp/$(1).log)
	rm -rf $(2) && mv $(2).tmp $(2)
	ln -sfn $$(notdir $(2)) $$(dir $(2))latest
endef

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_DIR),$(NETLIST)))
ifneq ($(PIN_FILE),)
$(FLOORPLAN_DIR)/floorplan.odb: $(PIN_FILE)
$(PIN_FILE): scripts/pin_scale.py $(PIN_SCALE_FROM)
	mkdir -p $(dir $@)
	python3 scripts/pin_scale.py $(PIN_SCALE_FROM) $(PIN_SCALE_ARGS) --out $@.tmp
	mv $@.tmp $@
endif
$(eval $(call layout_stage,scan_swap,$(SWAP_DIR),$(FLOORPLAN_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(PDN_DIR),$(SWAP_DIR)/scan_swap.odb))
$(eval $(call layout_stage,place_global,$(GLOBAL_DIR),$(PDN_DIR)/pdn.odb))
ifneq ($(BASE_ECO),)
$(eval $(call layout_stage,spare_cells,$(SPARE_DIR),$(GLOBAL_DIR)/place_global.odb))
$(eval $(call layout_stage,scan_stitch,$(STITCH_DIR),$(SPARE_DIR)/spare_cells.odb))
else
$(eval $(call layout_stage,scan_stitch,$(STITCH_DIR),$(GLOBAL_DIR)/place_global.odb))
endif
$(eval $(call layout_stage,place_detail,$(DETAIL_DIR),$(STITCH_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,write_early_def,$(EARLY_DIR),$(PLACED)))
$(eval $(call layout_stage,cts,$(CTS_DIR),$(PLACED)))
$(eval $(call layout_stage,scan_order,$(ORDER_DIR),$(CTS_DIR)/cts.odb))
ifneq ($(SRAM_TAPS),)
$(eval $(call layout_stage,sram_taps,$(TAPS_DIR),$(ORDER_DIR)/scan_order.odb))
$(eval $(call layout_stage,repair_timing,$(REPAIR_DIR),$(TAPS_DIR)/sram_taps.odb))
else
$(eval $(call layout_stage,repair_timing,$(REPAIR_DIR),$(ORDER_DIR)/scan_order.odb))
endif
$(eval $(call layout_stage,route_global,$(GROUTE_DIR),$(REPAIR_DIR)/repair_timing.odb))
$(eval $(call layout_stage,route_detail,$(DROUTE_DIR),$(GROUTE_DIR)/route_global.odb))
$(eval $(call layout_stage,eco,$(ECO_DIR),$(DROUTE_DIR)/route_detail.odb))
# The Vt recovery runs only where the layout has a high-Vt flavor for it
ifeq ($(filter R,$(LAYOUT_VTS)),)
$(eval $(call layout_stage,fill,$(FILL_DIR),$(ECO_DIR)/eco.odb))
else
$(eval $(call layout_stage,vt_recovery,$(RECOVER_DIR),$(RECOVER_FROM_ODB)))
$(eval $(call layout_stage,fill,$(FILL_DIR),$(RECOVER_DIR)/vt_recovery.odb))
endif
$(eval $(call layout_stage,final,$(FINAL_DIR),$(FILL_DIR)/fill.odb))

# The routed hold trim, then rounds of its check, each a session on the last round's database
# and wires, until one finds no endpoint under the floor that a cell taken out would mend
ifneq ($(HOLD_RESTORE),)
$(eval $(call layout_stage,hold_trim,$(TRIM_DIR),$(ECO_DIR)/eco.odb))

$(RESTORE_DIR)/hold_restore.odb: $(TRIM_DIR)/hold_trim.odb flow/hold_restore.tcl
	rm -rf $(RESTORE_DIR).tmp && mkdir -p $(RESTORE_DIR).tmp
	database=$(ROOT)/$(TRIM_DIR)/hold_trim.odb; wires=$(ROOT)/$(TRIM_DIR)/eco.spef; \
	for round in $(RESTORE_ROUNDS); do \
	  folder=$(RESTORE_DIR).tmp/round_$$round; mkdir -p $$folder; \
	  STAGE_IN=$$database STAGE_OUT=$(ROOT)/$$folder RESTORE_SPEF=$$wires HOLD_TRIMMED=$(ROOT)/$(TRIM_DIR)/hold_trimmed.tsv \
	    $(call run_layout,flow/hold_restore.tcl,$$folder/hold_restore.log) > /dev/null || { tail -30 $$folder/hold_restore.log; exit 1; }; \
	  $(call check_stage_log,$$folder/hold_restore.log); \
	  if [ -e $$folder/settled ]; then break; fi; \
	  database=$(ROOT)/$$folder/hold_restore.odb; wires=$(ROOT)/$$folder/eco.spef; \
	done; \
	test -e $$folder/settled || { echo "hold restore: still putting cells back after round $$round"; exit 1; }; \
	cp $$database $(RESTORE_DIR).tmp/hold_restore.odb; cp $$wires $(RESTORE_DIR).tmp/eco.spef
	rm -rf $(RESTORE_DIR) && mv $(RESTORE_DIR).tmp $(RESTORE_DIR)
	ln -sfn $(RESTORE_KEY) $(BUILD)/hold_restore/latest
endif

# The routers run on 8 threads, every other stage on 4
$(GROUTE_DIR)/route_global.odb $(DROUTE_DIR)/route_detail.odb $(ECO_DIR)/eco.odb $(TRIM_DIR)/hold_trim.odb $(RESTORE_DIR)/hold_restore.odb: private THREADS := 8

# GDS merge of the final DEF with the cells' layouts, by KLayout
$(GDS): $(FINAL_DIR)/final.odb flow/gds.py
	rm -rf $(GDS_DIR).tmp && mkdir -p $(GDS_DIR).tmp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd out=$(GDS_DIR).tmp/egc.gds \
	  -rd lefs="$(LEF_FILES)" -rd gds="$(CELL_GDS)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(GDS_DIR).tmp/gds.log 2>&1 || { tail -30 $(GDS_DIR).tmp/gds.log; exit 1; }
	rm -rf $(GDS_DIR) && mv $(GDS_DIR).tmp $(GDS_DIR)
	ln -sfn $(GDS_KEY) $(BUILD)/gds/latest

# Hand-off views: each corner's Liberty is written in a session of its own
VIEW_STEPS := lef_netlist sdc_shift liberty_func_slow liberty_func_fast liberty_shift_slow liberty_shift_fast
$(VIEWS_DIR)/views.done: $(FINAL_DIR)/final.odb flow/views.tcl
	rm -rf $(VIEWS_DIR).tmp && mkdir -p $(VIEWS_DIR).tmp
	for step in $(VIEW_STEPS); do \
	  VIEW_STEP=$$step STAGE_IN=$(ROOT)/$(FINAL_DIR)/final.odb STAGE_OUT=$(ROOT)/$(VIEWS_DIR).tmp \
	    $(call run_layout,flow/views.tcl,$(VIEWS_DIR).tmp/$$step.log) > /dev/null || { tail -30 $(VIEWS_DIR).tmp/$$step.log; exit 1; }; \
	done
	cp $(FINAL_DEF) $(FINAL_DIR)/egc.v $(VIEWS_DIR).tmp/
	touch $(VIEWS_DIR).tmp/views.done
	rm -rf $(VIEWS_DIR) && mv $(VIEWS_DIR).tmp $(VIEWS_DIR)
	ln -sfn $(VIEWS_KEY) $(BUILD)/views/latest

# The spare groups marked on the whole layout, drawn by KLayout
SPARE_PICTURE := $(if $(BASE_ECO),runs/spare_groups$(if $(filter-out spare,$(VARIANT)),_$(VARIANT)).png)
$(SPARE_PICTURE): $(FINAL_DIR)/final.odb scripts/eco_picture.py
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd def_file=$(FINAL_DEF) -rd lefs="$(LEF_FILES)" \
	  -rd cells=/dev/null -rd prefix=spare_ -rd out=$@

# Layout picture from the final DEF, drawn by OpenROAD without a display
$(PICTURE): $(FINAL_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(ROOT)/$(FINAL_DEF) PICTURE_OUT=$(ROOT)/$(BUILD)/picture.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	cp $(BUILD)/picture.png $@

ifeq ($(ECO),)
# Own checks on the placed layout and the Vt mix of the final one, then the whole sign-off run.
# The configuration reads the latest links, so they are pointed at this build first. After a
# change that moves the main figures, SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: checks $(GDS) $(VIEWS_DIR)/views.done $(PICTURE) $(SPARE_PICTURE) handoff-views
	ln -sfn $(SYNTH_KEY) $(BUILD)/synth/latest
	ln -sfn $(FINAL_KEY) $(BUILD)/final/latest
	ln -sfn $(GDS_KEY) $(BUILD)/gds/latest
	python3 scripts/vt_mix.py --flavors "$(LAYOUT_VTS)" $(FINAL_DEF)
	$(if $(PIN_REFERENCE),python3 scripts/abstract_pins_check.py $(VIEWS_DIR)/egc.lef $(PIN_REFERENCE))
	$(if $(OWN_PORT_DRIVERS),python3 scripts/port_nets_check.py $(FINAL_DEF))
	$(MAKE) scan-sim xstate-sim NETLIST=$(FINAL_DIR)/egc.v SCAN_RECORD=$(ORDER_DIR)/chains.txt NETSIM_DIR=$(BUILD)/netsim_final \
	  $(if $(BASE_ECO),XSTATE_OPTIONS="--testbench $(BASE_SOURCE)/tests/netlist/xstate_tb.sv")
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/full
	$(if $(IR_SHARE_PCT),python3 scripts/ir_share_check.py $(SIGNOFF_DIR)/full/report.json --most $(IR_SHARE_PCT))

# Timing and electrical checks alone, between layouts
signoff-quick: $(FINAL_DIR)/final.odb
	ln -sfn $(SYNTH_KEY) $(BUILD)/synth/latest
	ln -sfn $(FINAL_KEY) $(BUILD)/final/latest
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_DIR)/quick

endif

# The flow's timer on the final layout against the sign-off's, at the sign-off's 100 worst setup
# and hold endpoints of each mode and corner. It reads the timing reports of the last whole
# sign-off run, which must be of this layout.
SIGNOFF_TIMING ?= $(SIGNOFF_DIR)/full/timing
CORRELATION_DIR := $(BUILD)/correlation
CORRELATION_RUNS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
CORRELATION_PATHS ?=
export CORRELATION_COUNT ?= 100
corner_libs_SS := $(LIB_FILES)
corner_libs_TT := $(TYPICAL_LIB_FILES)
corner_libs_FF := $(FAST_LIB_FILES)
mode_sdc_func  := $(ROOT)/$(FUNC_SDC)
mode_sdc_shift := $(ROOT)/$(SHIFT_SDC)
split_run = $(word $(2),$(subst _, ,$(1)))

.PHONY: correlation
correlation: $(FINAL_DIR)/final.odb
	rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	for run in $(CORRELATION_RUNS); do \
	  python3 scripts/correlation.py ends $(SIGNOFF_TIMING)/$${run/_//}/sta.tsv > $(CORRELATION_DIR)/$$run.ends; \
	done
	$(MAKE) $(addprefix $(CORRELATION_DIR)/,$(addsuffix .slack,$(CORRELATION_RUNS)))
	python3 scripts/correlation.py compare $(SIGNOFF_TIMING) $(CORRELATION_DIR) $(CORRELATION_RUNS) \
	  | tee $(CORRELATION_DIR)/correlation.txt

$(CORRELATION_DIR)/%.slack:
	STAGE_IN=$(ROOT)/$(FINAL_DIR)/final.odb FINAL_SPEF=$(ROOT)/$(FINAL_DIR)/egc.spef \
	  MODE_SDC=$(mode_sdc_$(call split_run,$*,1)) CORNER_LIB_FILES="$(corner_libs_$(call split_run,$*,2))" \
	  CORRELATION_ENDS=$(ROOT)/$(CORRELATION_DIR)/$*.ends CORRELATION_OUT=$(ROOT)/$@.tmp \
	  CORRELATION_PATHS='$(CORRELATION_PATHS)' \
	  $(call run_layout,flow/correlate.tcl,$(CORRELATION_DIR)/$*.log) > /dev/null || { tail -20 $(CORRELATION_DIR)/$*.log; exit 1; }
	mv $@.tmp $@
	if [ -e $@.tmp.paths ]; then mv $@.tmp.paths $@.paths; fi

# Setup slack at SS of every endpoint of one stage's database, by unit (UNIT_STAGE is
# place_detail, cts, route_global or final)
UNIT_STAGE ?= place_detail
UNIT_SLACK_DIR   := $(BUILD)/unit_slack/$(UNIT_STAGE)
unit_stage_settings = $(if $(filter place_detail,$(UNIT_STAGE)),,UNIT_SLACK_PROPAGATED=1) \
  $(if $(filter final,$(UNIT_STAGE)),UNIT_SLACK_SPEF=$(ROOT)/$(FINAL_DIR)/egc.spef)

.PHONY: unit-slack
unit-slack:
	rm -rf $(UNIT_SLACK_DIR) && mkdir -p $(UNIT_SLACK_DIR)
	STAGE_IN=$(ROOT)/$(BUILD)/$(UNIT_STAGE)/latest/$(UNIT_STAGE).odb UNIT_SLACK_OUT=$(ROOT)/$(UNIT_SLACK_DIR) \
	  $(unit_stage_settings) $(call run_layout,flow/unit_slack.tcl,$(UNIT_SLACK_DIR)/unit_slack.log) > /dev/null \
	  || { tail -20 $(UNIT_SLACK_DIR)/unit_slack.log; exit 1; }
	python3 scripts/unit_slack.py $(UNIT_SLACK_DIR)/endpoints.rpt --margin 5 --window 100 | tee $(UNIT_SLACK_DIR)/units.txt

# Sign-off of constraints and taps on the placed layout
early: $(EARLY_DIR)/write_early_def.odb
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(SIGNOFF_DIR)/early

# Equivalence of the placed netlist with the RTL, in scan-off functional mode
EQUIV_DIR := $(BUILD)/equiv/$(DETAIL_KEY)
equiv: private RTL_FILES := $(SYNTH_RTL_FILES)
equiv: $(PLACED)
	$(call run_equiv,$(EQUIV_DIR),$(DETAIL_DIR)/egc_placed.v,$(SYNTH_DIR)/stages)

# Own checks on the placed layout
checks: $(EARLY_DIR)/write_early_def.odb
	CHECK_DB=$(ROOT)/$(PLACED) $(if $(STRAP_WIDTHS),CHECK_STRAPS="$(STRAP_WIDTHS)") \
	  $(call run_layout,scripts/floorplan_check.tcl,$(DETAIL_DIR)/floorplan_check.log)
	CHECK_DB=$(ROOT)/$(PLACED) $(call run_layout,scripts/regfile_report.tcl,$(DETAIL_DIR)/regfile_report.log)
	python3 scripts/vt_mix.py --flavors "$(LAYOUT_VTS)" $(EARLY_DEF)

# A variant's synthesis must read the package of its own copy and build its lanes a pipe: two on
# the derivative, four on the grade at release 1.5's function. The check must fail on the other
# width's synthesis: the spare base's for the derivative, the derivative's for the grade.
LANES_lanes2 := 2
LANES_grade1200_spare := 4
LANES_FAULT_lanes2 := spare
LANES_FAULT_grade1200_spare := lanes2
LANES_FAULT_ECO_lanes2 := nonfinite
LANES_FAULT_ECO_grade1200_spare := lanes2
LANES_FAULT_WIDTH_lanes2 := 4
LANES_FAULT_WIDTH_grade1200_spare := 2
.PHONY: lanes-check lanes-check-fault
lanes-check: $(NETLIST)
	test -n "$(LANES_$(VARIANT))"
	python3 scripts/lanes_check.py --rtl-files $(SYNTH_DIR)/rtl_files.txt --netlist $(NETLIST) --lanes $(LANES_$(VARIANT)) --source $(BASE_SOURCE)

lanes-check-fault:
	test -n "$(LANES_$(VARIANT))"
	$(MAKE) synth VARIANT=$(LANES_FAULT_$(VARIANT))
	other_synth=$$($(MAKE) -s keys VARIANT=$(LANES_FAULT_$(VARIANT)) | awk '$$1 == "synth" { print $$2 }'); \
	echo $(subst $(BASE_SOURCE),build/eco_$(LANES_FAULT_ECO_$(VARIANT))/src,$(SYNTH_RTL_FILES)) | tr ' ' '\n' > $(BUILD)/lanes_fault_files.txt; \
	if python3 scripts/lanes_check.py --rtl-files $(BUILD)/lanes_fault_files.txt --netlist $$other_synth/egc.v --lanes $(LANES_$(VARIANT)) \
	  --source $(BASE_SOURCE) > $(BUILD)/lanes_fault.log; then echo "the lanes check passed the $(LANES_FAULT_$(VARIANT)) synthesis"; exit 1; fi
	grep -q "sets LANES = $(LANES_FAULT_WIDTH_$(VARIANT))" $(BUILD)/lanes_fault.log
	grep -q "u_pipe0 has lanes \[0, 1$(if $(filter 4,$(LANES_FAULT_WIDTH_$(VARIANT))),$(comma) 2$(comma) 3)\]" $(BUILD)/lanes_fault.log
	echo "lanes-check-fault: the lanes check failed on the $(LANES_FAULT_$(VARIANT)) synthesis's package and netlist, as it must"

# Cell kinds of the register block's synthesized logic against those of a spare group
.PHONY: spare-mix
spare-mix: $(NETLIST)
	python3 scripts/spare_mix.py $(NETLIST) --lef $(LEF_FILES) | tee $(BUILD)/spare_mix.txt

# The spare rules of the placed-design check must fail on a copy with three spare gates damaged
.PHONY: spare-check-fault
spare-check-fault: $(EARLY_DIR)/write_early_def.odb
	test -n "$(BASE_ECO)"
	CHECK_DB=$(ROOT)/$(PLACED) FAULT_DB=$(ROOT)/$(BUILD)/spare_fault.odb \
	  $(call run_layout,scripts/spare_fault.tcl,$(BUILD)/spare_fault.log) > /dev/null
	if CHECK_DB=$(ROOT)/$(BUILD)/spare_fault.odb $(call run_layout,scripts/floorplan_check.tcl,$(BUILD)/spare_fault_check.log) \
	  > /dev/null; then echo "the placed-design check passed a layout with damaged spares"; exit 1; fi
	grep -q "^FAIL  spare cells out of the keep-out (1)" $(BUILD)/spare_fault_check.log
	grep -q "^FAIL  unused spare gates have inputs on their group's ties (1 not)" $(BUILD)/spare_fault_check.log
	grep -q "^FAIL  spare gates and ties are dont_touch (1 not" $(BUILD)/spare_fault_check.log
	echo "spare-check-fault: the spare rules failed on the moved, the rewired and the loose gate, as they must"

# The strap widths of the checks must fail on the spare base, whose grid is release 1.1's
.PHONY: strap-check-fault
strap-check-fault:
	test -n "$(STRAP_WIDTHS)"
	$(MAKE) place VARIANT=spare
	spare_place=$$($(MAKE) -s keys VARIANT=spare | awk '$$1 == "place" { print $$2 }'); \
	if CHECK_DB=$(ROOT)/$$spare_place/place_detail.odb CHECK_STRAPS="$(STRAP_WIDTHS)" \
	  $(call run_layout,scripts/floorplan_check.tcl,$(BUILD)/strap_fault.log) > /dev/null; then \
	  echo "the placed-design check passed the spare base's grid"; exit 1; fi
	grep "^FAIL  M5 straps 0.216 um wide (33 straps, 33 of other widths 0.12)" $(BUILD)/strap_fault.log
	grep "^FAIL  M6 straps 0.416 um wide (60 straps, 60 of other widths 0.288)" $(BUILD)/strap_fault.log
	echo "strap-check-fault: the strap widths failed on release 1.1's grid, as they must"

# The share check must fail on release 1.1's grid at 833 ps (run 023, 1.71% on VDD) and on a
# drop that it cannot read
.PHONY: ir-share-fault
ir-share-fault:
	test -n "$(IR_SHARE_PCT)"
	mkdir -p build/ir_share
	for case in over unread; do \
	  if python3 scripts/ir_share_check.py tests/cases/ir_share_$$case.json --most $(IR_SHARE_PCT) > build/ir_share/$$case.log 2>&1; then \
	    echo "the share check passed tests/cases/ir_share_$$case.json"; exit 1; fi; \
	done
	grep -q "FAIL: VDD over the block's share of $(IR_SHARE_PCT)%" build/ir_share/over.log
	grep -q "FAIL: cannot read the drop of drop/VDD" build/ir_share/unread.log
	echo "ir-share-fault: the share check failed on the drop over the share and on the unread one, as it must"

# Own checks on the final layout, with the accumulator file timed on its extracted wires
.PHONY: final-checks
final-checks: $(FINAL_DIR)/final.odb
	CHECK_DB=$(ROOT)/$(FINAL_DIR)/final.odb CHECK_ROUTED=1 $(call run_layout,scripts/floorplan_check.tcl,$(FINAL_DIR)/floorplan_check.log)
	CHECK_DB=$(ROOT)/$(FINAL_DIR)/final.odb CHECK_SPEF=$(ROOT)/$(FINAL_DIR)/egc.spef \
	  $(call run_layout,scripts/regfile_report.tcl,$(FINAL_DIR)/regfile_report.log)
	sed -n '/^Accumulator file report/,$$p' $(FINAL_DIR)/regfile_report.log > $(FINAL_DIR)/regfile_report.txt

ifeq ($(ECO),)
# Hand-off folder: every view of the final layout, then a manifest that names the commit and
# the sign-off run of this layout. The LEF and Liberty are also committed under views/, and
# the sign-off holds those copies to the ones built here.
HANDOFF_REPORT ?= $(SIGNOFF_DIR)/full/report.json
HANDOFF_VIEWS   = layout=$(GDS) placement=$(FINAL_DEF) abstract=$(VIEWS_DIR)/egc.lef \
  routed_netlist=$(FINAL_DIR)/egc.v logic_netlist=$(VIEWS_DIR)/egc_logic.v \
  parasitics_slow=$(VIEWS_DIR)/egc_slow.spef parasitics_fast=$(VIEWS_DIR)/egc_fast.spef \
  timing_func_slow=$(VIEWS_DIR)/egc_func_slow.lib timing_func_fast=$(VIEWS_DIR)/egc_func_fast.lib \
  timing_shift_slow=$(VIEWS_DIR)/egc_shift_slow.lib timing_shift_fast=$(VIEWS_DIR)/egc_shift_fast.lib \
  constraints_func=$(VIEWS_DIR)/egc_func.sdc constraints_shift=$(VIEWS_DIR)/egc_shift.sdc \
  regfile_report=$(FINAL_DIR)/regfile_report.txt scan_chains=$(ORDER_DIR)/chains.txt \
  $(if $(BASE_ECO),spare_cells=$(FINAL_DIR)/spare_cells.txt)

.PHONY: handoff handoff-views
handoff-views: $(GDS) $(VIEWS_DIR)/views.done final-checks
	rm -rf $(HANDOFF_DIR)
	$(if $(BASE_ECO),python3 scripts/spare_list.py $(SPARE_DIR)/spare_cells.txt $(FINAL_DEF) --out $(FINAL_DIR)/spare_cells.txt)
	python3 scripts/handoff.py views $(HANDOFF_DIR) $(HANDOFF_VIEWS)

handoff: handoff-views
	python3 scripts/handoff.py manifest $(HANDOFF_DIR) --report $(HANDOFF_REPORT) \
	  --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"

# Release: the whole flow and the sign-off at the release bars, where nothing may stand open,
# then the hand-off folder with a manifest of that run
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release
	$(MAKE) handoff
endif

# Testbench at LANES = 2, every run of design.json (finding R7 shows only at two lanes)
LANES2_DIR := build/lanes2_sim
bench_runs  = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

lanes2-sim:
	rm -rf $(LANES2_DIR) && mkdir -p $(LANES2_DIR)
	sed 's/LANES = 4;/LANES = 2;/' rtl/egc_config_pkg.sv > $(LANES2_DIR)/egc_config_pkg.sv
	grep -q 'LANES = 2;' $(LANES2_DIR)/egc_config_pkg.sv
	{ echo $(LANES2_DIR)/egc_config_pkg.sv; ls rtl/*.sv | grep -v egc_config_pkg; ls models/*.sv; echo tb/egc_tb.sv; } > $(LANES2_DIR)/files.f
	$(call run_bench_build,egc_tb,$(LANES2_DIR)/obj,$(LANES2_DIR)/files.f)
	passed=0; failed=0; \
	while read -r run; do \
	  log=$(LANES2_DIR)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  timeout 120 $(LANES2_DIR)/obj/bench $$run +period_ns=0.941 > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "lanes2: $$run failed, see $$log"; fi; \
	done < <($(bench_runs)); \
	grep -h 'FIGURE' $(LANES2_DIR)/*.log; \
	echo "lanes2: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# Open tools of the layout steps
OPENROAD   ?= openroad
KLAYOUT    ?= klayout
PYTHON_EXE ?= python3
CELL_GDS   := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

clean:
	rm -rf $(BUILD)

# Equivalence proofs of the surviving mutants
include formal/proofs.mk

# Gate-level scan shift and four-state reset runs
include scripts/netlist_sims.mk

# Unit testbenches, on the frozen sources or on an ECO's copy
include scripts/unit_sims.mk

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# Power, area and hold-buffer breakdown of the final layout
include scripts/breakdown.mk

# Liberty models against flat timing in a small top
include scripts/liberty_compare.mk

# Leakage at every corner
include scripts/leakage.mk

# Functional ECO on the routed database of the variant (ECO=nonfinite). The frozen sources stay as
# they are: the patches in eco/NAME/ are applied to a copy under the build tree, shared by both
# variants, and a check holds the copy to the frozen sources and the patches.
ECO ?=
ECO_COPY    := eco_$(ECO)
ECO_SOURCE  := build/$(ECO_COPY)/src

ECO_PATCHES := $(foreach eco,$(ECO_STACK_$(ECO)) $(ECO),$(sort $(wildcard eco/$(eco)/*.patch)))

# The STATUS fix on the two-lane derivative stacks on that derivative's patches in a copy of its own,
# with the copy's own paths in the design files
ifeq ($(ECO) $(VARIANT),status lanes2)
ECO_COPY    := eco_status_lanes2
ECO_SOURCE  := build/$(ECO_COPY)/src
ECO_PATCHES := $(foreach eco,$(ECO_STACK_lanes2) lanes2,$(sort $(wildcard eco/$(eco)/*.patch))) \
               $(filter-out eco/status/design.patch,$(sort $(wildcard eco/status/*.patch))) $(sort $(wildcard eco/status/lanes2/*.patch))
endif
ECO_FROZEN  := $(shell git ls-files rtl model tb tests models design.json design_grade1200.json)
ECO_SOURCE_KEY := $(call content_key,$(ECO_PATCHES) $(ECO_FROZEN) scripts/eco_source_check.py,$(ECO))
ECO_SOURCE_DONE := build/$(ECO_COPY)/source_$(ECO_SOURCE_KEY).done

.PHONY: eco-source
eco-source: $(ECO_SOURCE_DONE)

$(ECO_SOURCE_DONE): $(ECO_PATCHES)
	test -n "$(ECO)" -a -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE) build/$(ECO_COPY)/source_*.done && mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_FROZEN) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(ROOT)/$$patch; done
	python3 scripts/eco_source_check.py $(ECO_SOURCE) --frozen $(ECO_FROZEN) --patch $(ECO_PATCHES)
	touch $@

# The copy check must fail on a copy with one frozen file edited and one file added
.PHONY: eco-source-fault
eco-source-fault: $(ECO_SOURCE_DONE)
	rm -rf build/$(ECO_COPY)/fault && cp -r $(ECO_SOURCE) build/$(ECO_COPY)/fault
	echo "// edited outside the patches" >> build/$(ECO_COPY)/fault/rtl/egc_sort.sv
	touch build/$(ECO_COPY)/fault/rtl/egc_extra.sv
	if python3 scripts/eco_source_check.py build/$(ECO_COPY)/fault --frozen $(ECO_FROZEN) --patch $(ECO_PATCHES) \
	  > build/$(ECO_COPY)/fault.log; then echo "the copy check passed a faulty copy"; exit 1; fi
	grep -q "differs from the frozen source with the patches: rtl/egc_sort.sv" build/$(ECO_COPY)/fault.log
	grep -q "not in the frozen sources or the patches: rtl/egc_extra.sv" build/$(ECO_COPY)/fault.log
	echo "eco-source-fault: the copy check failed on the edited and the added file, as it must"

# The ECO's stages run on the routed database of the variant, each in a folder keyed on its
# inputs. Synthesis takes the patched copy with the base's script, constraints and settings.
ifneq ($(ECO),)
ifeq ($(VARIANT),freeze)
  $(error the functional ECO runs on the derivative or grade1200 variant)
endif
ifneq ($(filter spare,$(VARIANT))$(filter flag ports,$(ECO)),)
ifeq ($(filter spare flag,$(VARIANT) $(ECO))$(filter spare ports,$(VARIANT) $(ECO)),)
  $(error the metal-only ECOs flag and ports run on the spare variant, and it alone)
endif
endif
ECO_BUILD     := $(patsubst %/flow,%,$(BUILD))/eco_$(ECO)
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_STAGE_COMMON := flow/eco_common.tcl $(COMMON)

ECO_RTL_PATCHES := $(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES))
ECO_SYNTH_KEY   := $(call content_key,$(RTL_FILES) $(ECO_RTL_PATCHES) $(SYNTH_SCRIPT) $(FUNC_SDC),$(run_synth) $(SYNTH_LIB_FILES) $(DONT_USE_CELLS))
# A metal-only change adds no gate where a base net already carries the value, however far
ECO_COMPARE_ARGS := $(if $(filter flag,$(ECO)),--radius 1000)
ECO_COMPARE_KEY := $(call content_key,scripts/eco_compare.py,$(ECO_SYNTH_KEY) $(SYNTH_KEY) $(FINAL_KEY)$(if $(ECO_COMPARE_ARGS), $(ECO_COMPARE_ARGS)))
ifeq ($(ECO),ports)
# A second metal revision starts from the earlier one's final database, as make rebuilds it
ECO_EARLIER      := flag
EARLIER_FINAL_DIR := $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s eco-final-dir VARIANT=$(VARIANT) ECO=$(ECO_EARLIER))
EARLIER_PATCH_DIR := $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s eco-patch-dir VARIANT=$(VARIANT) ECO=$(ECO_EARLIER))
EARLIER_CONNECT_DIR := $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s eco-connect-dir VARIANT=$(VARIANT) ECO=$(ECO_EARLIER))
ifeq ($(EARLIER_FINAL_DIR),)
  $(error no final database of the earlier revision $(ECO_EARLIER))
endif
SPARE_MAP_LIBS  := $(call corner_cell_libs,SS,L)
# Layers that the revision must leave as they are, and the top layer of its own wires below them
ECO_HELD_LAYERS := M5 M6 M7 V4 V5 V6
ECO_TOP_LAYER   := M4

ECO_PATCH_KEY   := $(call content_key,scripts/spare_map.py,$(ECO_SYNTH_KEY) $(notdir $(EARLIER_FINAL_DIR)) $(run_spare_map))
ECO_CONNECT_KEY := $(call content_key,flow/spare_connect.tcl $(ECO_STAGE_COMMON),$(ECO_PATCH_KEY) port_drivers keep_wires)
ECO_ROUTE_KEY   := $(call content_key,flow/eco_splice.tcl scripts/wire_splice.py $(ECO_STAGE_COMMON),$(ECO_CONNECT_KEY))
ECO_FINAL_KEY   := $(call content_key,flow/final.tcl $(CORNERS),$(ECO_ROUTE_KEY) $(RC_RULES))
else ifeq ($(ECO),status)
# STATUS bit 1 on a flop, on each layout of release 1.5's function. On the spare base the change
# stacks on the two earlier metal revisions, whose spares are no longer free.
ifeq ($(VARIANT),spare)
ECO_EARLIER      := ports
EARLIER_FINAL_DIR := $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s eco-final-dir VARIANT=$(VARIANT) ECO=ports)
EARLIER_PATCH_DIRS := $(foreach eco,flag ports,$(shell MAKEFLAGS= $(MAKE) --no-print-directory -s eco-patch-dir VARIANT=$(VARIANT) ECO=$(eco)))
EARLIER_CONNECT_DIRS := $(foreach eco,flag ports,$(shell MAKEFLAGS= $(MAKE) --no-print-directory -s eco-connect-dir VARIANT=$(VARIANT) ECO=$(eco)))
ifeq ($(EARLIER_FINAL_DIR),)
  $(error no final database of the earlier revision ports)
endif
STATUS_BASE_DIR := $(EARLIER_FINAL_DIR)
else
STATUS_BASE_DIR := $(FINAL_DIR)
endif
SPARE_MAP_LIBS  := $(call corner_cell_libs,SS,L)

ECO_PATCH_KEY   := $(call content_key,scripts/spare_rewire.py scripts/spare_map.py scripts/eco_compare.py,$(ECO_SYNTH_KEY) $(notdir $(STATUS_BASE_DIR)) $(run_spare_map))
ECO_CONNECT_KEY := $(call content_key,flow/spare_connect.tcl $(ECO_STAGE_COMMON),$(ECO_PATCH_KEY))
ECO_ROUTE_KEY   := $(call content_key,flow/eco_route.tcl $(ECO_STAGE_COMMON),$(ECO_CONNECT_KEY))
ECO_FINAL_KEY   := $(call content_key,flow/final.tcl $(CORNERS),$(ECO_ROUTE_KEY) $(RC_RULES))
else ifeq ($(ECO),flag)
SPARE_MAP_LIBS  := $(call corner_cell_libs,SS,L)

ECO_PATCH_KEY   := $(call content_key,scripts/spare_map.py,$(ECO_COMPARE_KEY) $(run_spare_map))
ECO_CONNECT_KEY := $(call content_key,flow/spare_connect.tcl $(ECO_STAGE_COMMON),$(ECO_PATCH_KEY))
ECO_ROUTE_KEY   := $(call content_key,flow/eco_route.tcl $(ECO_STAGE_COMMON),$(ECO_CONNECT_KEY))
ECO_FINAL_KEY   := $(call content_key,flow/final.tcl $(CORNERS),$(ECO_ROUTE_KEY) $(RC_RULES))
else
ECO_COPY_KEY    := $(call content_key,flow/eco_copy.tcl $(ECO_STAGE_COMMON),$(ECO_COMPARE_KEY))
ECO_PLACE_KEY   := $(call content_key,flow/eco_place.tcl $(ECO_STAGE_COMMON),$(ECO_COPY_KEY))
ECO_CLOCK_KEY   := $(call content_key,flow/eco_clock.tcl $(ECO_STAGE_COMMON),$(ECO_PLACE_KEY))
ECO_SCAN_KEY    := $(call content_key,flow/eco_scan.tcl $(ECO_STAGE_COMMON),$(ECO_CLOCK_KEY) $(ORDER_KEY))
ECO_ROUTE_KEY   := $(call content_key,flow/eco_route.tcl $(ECO_STAGE_COMMON),$(ECO_SCAN_KEY))
ECO_REPAIR_KEY  := $(call content_key,flow/eco_repair.tcl $(ECO_STAGE_COMMON) flow/corners.tcl,$(ECO_ROUTE_KEY) $(FAST_LIB_FILES) $(RC_RULES))
ECO_FILL_KEY    := $(call content_key,flow/eco_fill.tcl $(ECO_STAGE_COMMON),$(ECO_REPAIR_KEY))
ECO_FINAL_KEY   := $(call content_key,flow/final.tcl $(CORNERS),$(ECO_FILL_KEY) $(RC_RULES))
endif
ECO_GDS_KEY     := $(call content_key,flow/gds.py,$(ECO_FINAL_KEY))
ECO_VIEWS_KEY   := $(call content_key,flow/views.tcl $(SETTING_FILES) $(SHIFT_SDC) $(TIMER_HOOK),$(ECO_FINAL_KEY) $(FAST_LIB_FILES) $(RC_RULES))

ECO_SYNTH_DIR   := $(ECO_BUILD)/synth/$(ECO_SYNTH_KEY)
ECO_COMPARE_DIR := $(ECO_BUILD)/compare/$(ECO_COMPARE_KEY)
ECO_PATCH_DIR   := $(ECO_BUILD)/spare_map/$(ECO_PATCH_KEY)
ECO_CONNECT_DIR := $(ECO_BUILD)/spare_connect/$(ECO_CONNECT_KEY)
ECO_COPY_DIR    := $(ECO_BUILD)/eco_copy/$(ECO_COPY_KEY)
ECO_PLACE_DIR   := $(ECO_BUILD)/eco_place/$(ECO_PLACE_KEY)
ECO_CLOCK_DIR   := $(ECO_BUILD)/eco_clock/$(ECO_CLOCK_KEY)
ECO_SCAN_DIR    := $(ECO_BUILD)/eco_scan/$(ECO_SCAN_KEY)
ECO_ROUTE_DIR   := $(ECO_BUILD)/eco_route/$(ECO_ROUTE_KEY)
ECO_REPAIR_DIR  := $(ECO_BUILD)/eco_repair/$(ECO_REPAIR_KEY)
ECO_FILL_DIR    := $(ECO_BUILD)/eco_fill/$(ECO_FILL_KEY)
ECO_FINAL_DIR   := $(ECO_BUILD)/final/$(ECO_FINAL_KEY)
ECO_GDS_DIR     := $(ECO_BUILD)/gds/$(ECO_GDS_KEY)
ECO_VIEWS_DIR   := $(ECO_BUILD)/views/$(ECO_VIEWS_KEY)
ECO_NETLIST     := $(ECO_SYNTH_DIR)/egc.v

export ECO_NAME := $(ECO)
export ECO_CELLS := $(ROOT)/$(ECO_COMPARE_DIR)/cells.tsv
export ECO_BASE_CHAINS := $(ROOT)/$(ORDER_DIR)/chains.txt
export ECO_FILLERS := $(ROOT)/$(ECO_PLACE_DIR)/fillers.txt

.PHONY: eco-synth eco-compare eco-copy eco-place eco-clock eco-scan eco-route eco-repair eco-fill eco-final
eco-synth: $(ECO_NETLIST)
eco-compare: $(ECO_COMPARE_DIR)/cells.tsv
eco-copy: $(ECO_COPY_DIR)/eco_copy.odb
eco-place: $(ECO_PLACE_DIR)/eco_place.odb
eco-clock: $(ECO_CLOCK_DIR)/eco_clock.odb
eco-scan: $(ECO_SCAN_DIR)/eco_scan.odb
eco-route: $(ECO_ROUTE_DIR)/eco_route.odb
eco-repair: $(ECO_REPAIR_DIR)/eco_repair.odb
eco-fill: $(ECO_FILL_DIR)/eco_fill.odb
eco-final: $(ECO_FINAL_DIR)/final.odb

$(ECO_NETLIST): | $(ECO_SOURCE_DONE)
	rm -rf $(ECO_SYNTH_DIR).tmp && mkdir -p $(ECO_SYNTH_DIR).tmp
	$(tool_versions) > $(ECO_SYNTH_DIR).tmp/versions.txt
	SYNTH_OUT=$(ECO_SYNTH_DIR).tmp RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(run_synth) > $(ECO_SYNTH_DIR).tmp/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR).tmp/synth.log; exit 1; }
	rm -rf $(ECO_SYNTH_DIR) && mv $(ECO_SYNTH_DIR).tmp $(ECO_SYNTH_DIR)
	ln -sfn $(ECO_SYNTH_KEY) $(ECO_BUILD)/synth/latest

# Register-by-register comparison with the base synthesis; its summary is committed under runs/
$(ECO_COMPARE_DIR)/cells.tsv: $(ECO_NETLIST) $(NETLIST) $(FINAL_DIR)/final.odb
	rm -rf $(ECO_COMPARE_DIR).tmp && mkdir -p $(ECO_COMPARE_DIR).tmp
	python3 scripts/eco_compare.py $(NETLIST) $(ECO_NETLIST) --lef $(LEF_FILES) --lib $(LIB_FILES) \
	  --routed $(FINAL_DIR)/egc.v --placed $(FINAL_DEF) --sat "$(SAT_SOLVER)" $(ECO_COMPARE_ARGS) \
	  --out $(ECO_COMPARE_DIR).tmp/cells.tsv | tee $(ECO_COMPARE_DIR).tmp/compare.txt
	rm -rf $(ECO_COMPARE_DIR) && mv $(ECO_COMPARE_DIR).tmp $(ECO_COMPARE_DIR)
	ln -sfn $(ECO_COMPARE_KEY) $(ECO_BUILD)/compare/latest

ifeq ($(ECO),ports)
# Second metal revision: the new ID's terms from the earlier revision's proved ID term, mapped
# onto the spare types and assigned to the nearest free spares; every output's other loads move
# ahead of its port buffer; the route keeps every wire that still serves its pins. The earlier
# revision's bit 0 term is ANDed out rather than tied back, since the wire to the pin that a
# tie-back would free runs on M5, which this revision holds.
export SPARE_PLAN := $(ROOT)/$(ECO_PATCH_DIR)/plan.tsv
$(ECO_PATCH_DIR)/plan.tsv: $(ECO_NETLIST) scripts/spare_map.py $(EARLIER_FINAL_DIR)/final.odb
	rm -rf $(ECO_PATCH_DIR).tmp && mkdir -p $(ECO_PATCH_DIR).tmp
	python3 scripts/spare_map.py revise --rtl-before build/eco_$(ECO_EARLIER)/src/rtl/egc_regs.sv \
	  --rtl-after $(ECO_SOURCE)/rtl/egc_regs.sv --earlier-patch $(EARLIER_PATCH_DIR)/patch.txt \
	  --earlier-plan $(EARLIER_PATCH_DIR)/plan.tsv --used $(EARLIER_CONNECT_DIR)/spares_used.txt \
	  --spares $(SPARE_DIR)/spare_cells.txt --lib $(LIB_FILES) --out $(ECO_PATCH_DIR).tmp | tee $(ECO_PATCH_DIR).tmp/patch.txt
	$(call run_spare_map,$(ECO_PATCH_DIR).tmp/patch.v,$(ECO_PATCH_DIR).tmp/dont_use.txt,$(ECO_PATCH_DIR).tmp/mapped.v) \
	  > $(ECO_PATCH_DIR).tmp/map.log 2>&1 || { tail -20 $(ECO_PATCH_DIR).tmp/map.log; exit 1; }
	python3 scripts/spare_map.py assign --cells $(ECO_PATCH_DIR).tmp/cells.tsv --lef $(LEF_FILES) --mapped $(ECO_PATCH_DIR).tmp/mapped.v \
	  --ports $(ECO_PATCH_DIR).tmp/ports.tsv --spares $(ECO_PATCH_DIR).tmp/free_spares.txt \
	  --placed $(EARLIER_FINAL_DIR)/egc.def --routed $(EARLIER_FINAL_DIR)/egc.v \
	  --out $(ECO_PATCH_DIR).tmp/plan.tsv | tee $(ECO_PATCH_DIR).tmp/assign.txt
	grep -v '^#' $(ECO_PATCH_DIR).tmp/retie.tsv >> $(ECO_PATCH_DIR).tmp/plan.tsv || true
	rm -rf $(ECO_PATCH_DIR) && mv $(ECO_PATCH_DIR).tmp $(ECO_PATCH_DIR)
	ln -sfn $(ECO_PATCH_KEY) $(ECO_BUILD)/spare_map/latest

.PHONY: eco-map eco-connect eco-route eco-final
eco-map: $(ECO_PATCH_DIR)/plan.tsv
eco-connect: $(ECO_CONNECT_DIR)/spare_connect.odb
eco-route: $(ECO_ROUTE_DIR)/eco_splice.odb
eco-final: $(ECO_FINAL_DIR)/final.odb

$(EARLIER_FINAL_DIR)/final.odb:
	$(MAKE) eco-final VARIANT=$(VARIANT) ECO=$(ECO_EARLIER)

# The connection stage moves the outputs' other loads and writes its DEF for the splice; these
# settings are the stage's own and reach no other stage
$(eval $(call layout_stage,spare_connect,$(ECO_CONNECT_DIR),$(EARLIER_FINAL_DIR)/final.odb))
$(ECO_CONNECT_DIR)/spare_connect.odb: $(ECO_PATCH_DIR)/plan.tsv
$(ECO_CONNECT_DIR)/spare_connect.odb: private export ECO_PORT_DRIVERS := 1
$(ECO_CONNECT_DIR)/spare_connect.odb: private export ECO_KEEP_WIRES := 1

$(ECO_ROUTE_DIR)/eco_splice.odb: $(ECO_CONNECT_DIR)/spare_connect.odb scripts/wire_splice.py flow/eco_splice.tcl
	rm -rf $(ECO_ROUTE_DIR).tmp && mkdir -p $(ECO_ROUTE_DIR).tmp
	python3 scripts/wire_splice.py $(ECO_CONNECT_DIR)/spare_connect.def --lef $(LEF_FILES) \
	  --touched $(ECO_CONNECT_DIR)/touched_nets.txt --moves $(ECO_CONNECT_DIR)/port_moves.tsv \
	  --out-tcl $(ECO_ROUTE_DIR).tmp/splice.tcl --out-table $(ECO_ROUTE_DIR).tmp/splice.tsv \
	  --out-open $(ECO_ROUTE_DIR).tmp/open_nets.txt --out-keepout $(ECO_ROUTE_DIR).tmp/keepout.tcl \
	  --held-layers $(ECO_HELD_LAYERS) | tee $(ECO_ROUTE_DIR).tmp/splice.txt
	SPLICE_WIRES=$(ROOT)/$(ECO_ROUTE_DIR).tmp/splice.tcl SPLICE_OPEN=$(ROOT)/$(ECO_ROUTE_DIR).tmp/open_nets.txt \
	  SPLICE_KEEPOUT=$(ROOT)/$(ECO_ROUTE_DIR).tmp/keepout.tcl \
	  ECO_TOP_LAYER=$(ECO_TOP_LAYER) STAGE_IN=$(ROOT)/$(ECO_CONNECT_DIR)/spare_connect.odb STAGE_OUT=$(ROOT)/$(ECO_ROUTE_DIR).tmp \
	  $(call run_layout,flow/eco_splice.tcl,$(ECO_ROUTE_DIR).tmp/eco_splice.log) > /dev/null || { tail -30 $(ECO_ROUTE_DIR).tmp/eco_splice.log; exit 1; }
	$(call check_stage_log,$(ECO_ROUTE_DIR).tmp/eco_splice.log)
	rm -rf $(ECO_ROUTE_DIR) && mv $(ECO_ROUTE_DIR).tmp $(ECO_ROUTE_DIR)
	ln -sfn $(notdir $(ECO_ROUTE_DIR)) $(dir $(ECO_ROUTE_DIR))latest
$(ECO_ROUTE_DIR)/eco_splice.odb: private THREADS := 8
$(eval $(call layout_stage,final,$(ECO_FINAL_DIR),$(ECO_ROUTE_DIR)/eco_splice.odb))

else ifeq ($(ECO),status)
# Metal-only, worked out on the layout's routed netlist: the changed register inputs as terms or
# moved pins and the new register's input, each proved by SAT, mapped onto the spare types and
# assigned to the nearest free spares; then connected, and the touched nets routed again
export SPARE_PLAN := $(ROOT)/$(ECO_PATCH_DIR)/plan.tsv
$(ECO_PATCH_DIR)/plan.tsv: $(ECO_NETLIST) scripts/spare_rewire.py $(STATUS_BASE_DIR)/final.odb
	rm -rf $(ECO_PATCH_DIR).tmp && mkdir -p $(ECO_PATCH_DIR).tmp
	python3 scripts/spare_rewire.py patch --routed $(STATUS_BASE_DIR)/egc.v --patched-synth $(ECO_NETLIST) \
	  $(if $(EARLIER_PATCH_DIRS),--earlier-plans $(EARLIER_PATCH_DIRS:%=%/plan.tsv)) \
	  --lef $(LEF_FILES) --lib $(LIB_FILES) --sat "$(SAT_SOLVER)" --placed $(STATUS_BASE_DIR)/egc.def \
	  --out $(ECO_PATCH_DIR).tmp | tee $(ECO_PATCH_DIR).tmp/patch.txt
	cat /dev/null $(EARLIER_CONNECT_DIRS:%=%/spares_used.txt) \
	  | awk 'FILENAME == "-" { if ($$0 !~ /^#/ && NF) used[$$1] = 1; next } !($$1 in used)' - $(SPARE_DIR)/spare_cells.txt \
	  > $(ECO_PATCH_DIR).tmp/free_spares.txt
	echo "# Written by scripts/spare_map.py assign: spare cells of the ECO and the nets of their pins" > $(ECO_PATCH_DIR).tmp/plan.tsv
	for part in terms registers; do \
	  folder=$(ECO_PATCH_DIR).tmp/$$part; test -d $$folder || continue; \
	  $(call run_spare_map,$$folder/patch.v,$$folder/dont_use.txt,$$folder/mapped.v) > $$folder/map.log 2>&1 \
	    || { tail -20 $$folder/map.log; exit 1; }; \
	  python3 scripts/spare_rewire.py group --mapped $$folder/mapped.v --ports $$folder/ports.tsv --cells $$folder/cells.tsv \
	    $$(test $$part = registers && echo --moves $(ECO_PATCH_DIR).tmp/moves.tsv) --spares $(ECO_PATCH_DIR).tmp/free_spares.txt \
	    --placed $(STATUS_BASE_DIR)/egc.def --out $$folder/group_spares.txt | tee -a $(ECO_PATCH_DIR).tmp/assign.txt; \
	  python3 scripts/spare_map.py assign --cells $$folder/cells.tsv --lef $(LEF_FILES) --mapped $$folder/mapped.v \
	    --ports $$folder/ports.tsv --spares $$folder/group_spares.txt \
	    --placed $(STATUS_BASE_DIR)/egc.def --routed $(STATUS_BASE_DIR)/egc.v --out $$folder/plan.tsv \
	    | tee -a $(ECO_PATCH_DIR).tmp/assign.txt; \
	  grep -v '^#' $$folder/plan.tsv | sed "s/new:/new:$${part}_/g" >> $(ECO_PATCH_DIR).tmp/plan.tsv; \
	  awk -F'\t' '$$1 == "flop" || $$1 == "gate" { print $$2 }' $$folder/plan.tsv \
	    | awk 'FILENAME == "-" { used[$$1] = 1; next } !($$1 in used)' - $(ECO_PATCH_DIR).tmp/free_spares.txt > $$folder/free_after.txt; \
	  mv $$folder/free_after.txt $(ECO_PATCH_DIR).tmp/free_spares.txt; \
	done
	python3 scripts/spare_rewire.py moves --plan $(ECO_PATCH_DIR).tmp/plan.tsv --moves $(ECO_PATCH_DIR).tmp/moves.tsv \
	  --spares $(ECO_PATCH_DIR).tmp/free_spares.txt \
	  --out $(ECO_PATCH_DIR).tmp/plan.tsv | tee -a $(ECO_PATCH_DIR).tmp/assign.txt
	rm -rf $(ECO_PATCH_DIR) && mv $(ECO_PATCH_DIR).tmp $(ECO_PATCH_DIR)
	ln -sfn $(ECO_PATCH_KEY) $(ECO_BUILD)/spare_map/latest

.PHONY: eco-map eco-connect eco-route eco-final
eco-map: $(ECO_PATCH_DIR)/plan.tsv
eco-connect: $(ECO_CONNECT_DIR)/spare_connect.odb
eco-route: $(ECO_ROUTE_DIR)/eco_route.odb
eco-final: $(ECO_FINAL_DIR)/final.odb

ifeq ($(VARIANT),spare)
$(EARLIER_FINAL_DIR)/final.odb:
	$(MAKE) eco-final VARIANT=$(VARIANT) ECO=$(ECO_EARLIER)
endif

$(eval $(call layout_stage,spare_connect,$(ECO_CONNECT_DIR),$(STATUS_BASE_DIR)/final.odb))
$(ECO_CONNECT_DIR)/spare_connect.odb: $(ECO_PATCH_DIR)/plan.tsv
$(eval $(call layout_stage,eco_route,$(ECO_ROUTE_DIR),$(ECO_CONNECT_DIR)/spare_connect.odb))
$(eval $(call layout_stage,final,$(ECO_FINAL_DIR),$(ECO_ROUTE_DIR)/eco_route.odb))
$(ECO_ROUTE_DIR)/eco_route.odb: private THREADS := 8

else ifeq ($(ECO),flag)
# Metal-only: the comparison's new logic as a patch module, mapped onto the spare types alone by
# synthesis, each gate on the nearest free spare of its type; then the spares' pins and the
# changed register inputs are connected, and the touched nets routed again
export SPARE_PLAN := $(ROOT)/$(ECO_PATCH_DIR)/plan.tsv
$(ECO_PATCH_DIR)/plan.tsv: $(ECO_COMPARE_DIR)/cells.tsv scripts/spare_map.py
	rm -rf $(ECO_PATCH_DIR).tmp && mkdir -p $(ECO_PATCH_DIR).tmp
	python3 scripts/spare_map.py patch --cells $< --lib $(LIB_FILES) --lef $(LEF_FILES) --base-synth $(NETLIST) \
	  --patched-synth $(ECO_NETLIST) --sat "$(SAT_SOLVER)" --out $(ECO_PATCH_DIR).tmp | tee $(ECO_PATCH_DIR).tmp/patch.txt
	$(call run_spare_map,$(ECO_PATCH_DIR).tmp/patch.v,$(ECO_PATCH_DIR).tmp/dont_use.txt,$(ECO_PATCH_DIR).tmp/mapped.v) \
	  > $(ECO_PATCH_DIR).tmp/map.log 2>&1 || { tail -20 $(ECO_PATCH_DIR).tmp/map.log; exit 1; }
	python3 scripts/spare_map.py assign --cells $< --lef $(LEF_FILES) --mapped $(ECO_PATCH_DIR).tmp/mapped.v \
	  --ports $(ECO_PATCH_DIR).tmp/ports.tsv --spares $(SPARE_DIR)/spare_cells.txt --placed $(FINAL_DEF) --routed $(FINAL_DIR)/egc.v \
	  --out $(ECO_PATCH_DIR).tmp/plan.tsv | tee $(ECO_PATCH_DIR).tmp/assign.txt
	rm -rf $(ECO_PATCH_DIR) && mv $(ECO_PATCH_DIR).tmp $(ECO_PATCH_DIR)
	ln -sfn $(ECO_PATCH_KEY) $(ECO_BUILD)/spare_map/latest

.PHONY: eco-map eco-connect eco-route eco-final
eco-map: $(ECO_PATCH_DIR)/plan.tsv
eco-connect: $(ECO_CONNECT_DIR)/spare_connect.odb
eco-route: $(ECO_ROUTE_DIR)/eco_route.odb
eco-final: $(ECO_FINAL_DIR)/final.odb

$(eval $(call layout_stage,spare_connect,$(ECO_CONNECT_DIR),$(FINAL_DIR)/final.odb))
$(ECO_CONNECT_DIR)/spare_connect.odb: $(ECO_PATCH_DIR)/plan.tsv
$(eval $(call layout_stage,eco_route,$(ECO_ROUTE_DIR),$(ECO_CONNECT_DIR)/spare_connect.odb))
$(eval $(call layout_stage,final,$(ECO_FINAL_DIR),$(ECO_ROUTE_DIR)/eco_route.odb))
$(ECO_ROUTE_DIR)/eco_route.odb: private THREADS := 8

else
$(eval $(call layout_stage,eco_copy,$(ECO_COPY_DIR),$(FINAL_DIR)/final.odb))
$(ECO_COPY_DIR)/eco_copy.odb: $(ECO_COMPARE_DIR)/cells.tsv
$(eval $(call layout_stage,eco_place,$(ECO_PLACE_DIR),$(ECO_COPY_DIR)/eco_copy.odb))
$(eval $(call layout_stage,eco_clock,$(ECO_CLOCK_DIR),$(ECO_PLACE_DIR)/eco_place.odb))
$(eval $(call layout_stage,eco_scan,$(ECO_SCAN_DIR),$(ECO_CLOCK_DIR)/eco_clock.odb))
$(ECO_SCAN_DIR)/eco_scan.odb: $(ORDER_DIR)/scan_order.odb
$(eval $(call layout_stage,eco_route,$(ECO_ROUTE_DIR),$(ECO_SCAN_DIR)/eco_scan.odb))
$(eval $(call layout_stage,eco_repair,$(ECO_REPAIR_DIR),$(ECO_ROUTE_DIR)/eco_route.odb))
$(eval $(call layout_stage,eco_fill,$(ECO_FILL_DIR),$(ECO_REPAIR_DIR)/eco_repair.odb))
$(eval $(call layout_stage,final,$(ECO_FINAL_DIR),$(ECO_FILL_DIR)/eco_fill.odb))
$(ECO_ROUTE_DIR)/eco_route.odb $(ECO_REPAIR_DIR)/eco_repair.odb: private THREADS := 8

endif

# Folders of this revision's stages, for a later revision's make
.PHONY: eco-final-dir eco-patch-dir eco-connect-dir
eco-final-dir:
	@echo $(ECO_FINAL_DIR)
eco-patch-dir:
	@echo $(ECO_PATCH_DIR)
eco-connect-dir:
	@echo $(ECO_CONNECT_DIR)

ECO_FINAL_DEF := $(ECO_FINAL_DIR)/egc.def
ECO_GDS       := $(ECO_GDS_DIR)/egc.gds
ECO_CHAINS    := $(if $(filter flag ports status,$(ECO)),$(ORDER_DIR)/chains.txt,$(ECO_SCAN_DIR)/chains.txt)
ECO_TAG       := $(if $(filter derivative,$(VARIANT)),,$(VARIANT)_)$(ECO)
ECO_SIGNOFF_CONFIG := signoff/egc_$(ECO_TAG).toml
ECO_FROZEN_TABLE   := signoff/egc_$(ECO_TAG)_frozen.toml
ECO_SIGNOFF_DIR    := $(ECO_BUILD)/signoff
ECO_HANDOFF_DIR    := $(ECO_BUILD)/handoff
ECO_PICTURE        := runs/egc_layout_$(ECO_TAG).png
ECO_PIN_REFERENCE  := $(if $(filter lanes2,$(VARIANT)),views/lanes2/egc.lef,$(if $(filter-out spare,$(VARIANT)),$(if $(PIN_REFERENCE),$(patsubst views/derivative/%,views/$(VARIANT)/%,$(PIN_REFERENCE)),views/derivative/egc.lef),views/derivative/egc.lef))

.PHONY: eco-gds eco-views eco-frozen eco-equiv eco-final-checks
eco-gds: $(ECO_GDS)
eco-views: $(ECO_VIEWS_DIR)/views.done

$(ECO_GDS): $(ECO_FINAL_DIR)/final.odb flow/gds.py
	rm -rf $(ECO_GDS_DIR).tmp && mkdir -p $(ECO_GDS_DIR).tmp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_FINAL_DEF) -rd out=$(ECO_GDS_DIR).tmp/egc.gds \
	  -rd lefs="$(LEF_FILES)" -rd gds="$(CELL_GDS)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(ECO_GDS_DIR).tmp/gds.log 2>&1 || { tail -30 $(ECO_GDS_DIR).tmp/gds.log; exit 1; }
	rm -rf $(ECO_GDS_DIR) && mv $(ECO_GDS_DIR).tmp $(ECO_GDS_DIR)
	ln -sfn $(ECO_GDS_KEY) $(ECO_BUILD)/gds/latest

$(ECO_VIEWS_DIR)/views.done: $(ECO_FINAL_DIR)/final.odb flow/views.tcl
	rm -rf $(ECO_VIEWS_DIR).tmp && mkdir -p $(ECO_VIEWS_DIR).tmp
	for step in $(VIEW_STEPS); do \
	  VIEW_STEP=$$step STAGE_IN=$(ROOT)/$(ECO_FINAL_DIR)/final.odb STAGE_OUT=$(ROOT)/$(ECO_VIEWS_DIR).tmp \
	    $(call run_layout,flow/views.tcl,$(ECO_VIEWS_DIR).tmp/$$step.log) > /dev/null || { tail -30 $(ECO_VIEWS_DIR).tmp/$$step.log; exit 1; }; \
	done
	cp $(ECO_FINAL_DEF) $(ECO_FINAL_DIR)/egc.v $(ECO_VIEWS_DIR).tmp/
	touch $(ECO_VIEWS_DIR).tmp/views.done
	rm -rf $(ECO_VIEWS_DIR) && mv $(ECO_VIEWS_DIR).tmp $(ECO_VIEWS_DIR)
	ln -sfn $(ECO_VIEWS_KEY) $(ECO_BUILD)/views/latest

$(ECO_PICTURE): $(ECO_FINAL_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(ROOT)/$(ECO_FINAL_DEF) PICTURE_OUT=$(ROOT)/$(ECO_BUILD)/picture.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	cp $(ECO_BUILD)/picture.png $@

# The ECO's cells marked on the whole layout, drawn by KLayout
ECO_CELLS_PICTURE := runs/eco_$(ECO_TAG)_cells.png
ECO_MARKED := $(if $(filter flag ports status,$(ECO)),$(ECO_CONNECT_DIR)/spares_marked.tsv,$(ECO_COMPARE_DIR)/cells.tsv)
$(ECO_CELLS_PICTURE): $(ECO_FINAL_DIR)/final.odb scripts/eco_picture.py
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd def_file=$(ECO_FINAL_DEF) -rd lefs="$(LEF_FILES)" \
	  -rd cells=$(ECO_MARKED) -rd prefix=eco_$(ECO)_ -rd out=$@ \
	  $(if $(filter ports,$(ECO)),-rd nets=$(ECO_CONNECT_DIR)/touched_nets.txt)

# The [frozen] table and goals of the ECO's sign-off, written from its lists. make signoff holds
# the committed table to the one that this build gives.
ifeq ($(ECO),ports)
ECO_FROZEN_SCRIPT := scripts/spare_frozen.py
ECO_FROZEN_ARGS = --start $(patsubst %/$(notdir $(EARLIER_FINAL_DIR)),%/latest,$(EARLIER_FINAL_DIR))/egc.def \
  --touched $(ECO_CONNECT_DIR)/touched_nets.txt --layers $(ECO_HELD_LAYERS) --command "make eco-frozen VARIANT=$(VARIANT) ECO=$(ECO)"
else ifeq ($(ECO),flag)
ECO_FROZEN_SCRIPT := scripts/spare_frozen.py
ECO_FROZEN_ARGS = --start $(FINAL_DEF:$(FINAL_DIR)/%=$(BUILD)/final/latest/%) \
  --touched $(ECO_CONNECT_DIR)/touched_nets.txt --command "make eco-frozen VARIANT=$(VARIANT) ECO=$(ECO)"
else ifeq ($(ECO),status)
ECO_FROZEN_SCRIPT := scripts/spare_frozen.py
ECO_FROZEN_ARGS = --start $(patsubst %/$(notdir $(STATUS_BASE_DIR)),%/latest,$(STATUS_BASE_DIR))/egc.def \
  --touched $(ECO_CONNECT_DIR)/touched_nets.txt --command "make eco-frozen VARIANT=$(VARIANT) ECO=$(ECO)"
else
ECO_FROZEN_SCRIPT := scripts/eco_frozen.py
ECO_FROZEN_ARGS = --start $(FINAL_DEF:$(FINAL_DIR)/%=$(BUILD)/final/latest/%) \
  --compare $(ECO_COMPARE_DIR)/compare.txt --cells $(ECO_COMPARE_DIR)/cells.tsv \
  --removed $(ECO_COPY_DIR)/removed_cells.txt --clock $(ECO_CLOCK_DIR)/clock_cells.txt \
  --command "make eco-frozen VARIANT=$(VARIANT) ECO=$(ECO)"
endif
eco-frozen: $(ECO_FINAL_DIR)/final.odb
	python3 $(ECO_FROZEN_SCRIPT) $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN_TABLE)

# Quick check of the ECO's routed netlist against the patched synthesis, by random values
.PHONY: eco-verify
eco-verify: $(ECO_FINAL_DIR)/final.odb
	python3 scripts/eco_verify.py $(ECO_NETLIST) $(ECO_FINAL_DIR)/egc.v --lef $(LEF_FILES) --lib $(LIB_FILES) \
	  $(if $(filter flag,$(ECO)),--plan $(ECO_PATCH_DIR)/plan.tsv)$(if $(filter ports,$(ECO)),--plan $(EARLIER_PATCH_DIR)/plan.tsv) \
	  $(if $(filter status,$(ECO)),--plan $(ECO_PATCH_DIR)/plan.tsv $(EARLIER_PATCH_DIRS:%=%/plan.tsv))

# The ECO's Liberty models against its base's, table by table, beyond 5 ps. An output's pin
# capacitance drops when its port net loses loads, and the top adds it to the load it puts on the
# pin, so the tables are compared at the same load on the port (--port-load).
BASE_VIEWS := views/$(VARIANT)$(if $(filter ports status,$(ECO)),$(ECO_EARLIER:%=_%))
LIBERTY_DIFF := scripts/liberty_diff.py
.PHONY: eco-liberty-diff liberty-diff-fault
eco-liberty-diff:
	for view in func_slow func_fast shift_slow shift_fast; do \
	  echo "== $$view"; python3 $(LIBERTY_DIFF) $(BASE_VIEWS)/egc_$$view.lib views/$(VARIANT)_$(ECO)/egc_$$view.lib --tolerance 5 --most 100 --port-load; \
	done | tee $(ECO_BUILD)/liberty_diff.txt

# The comparison on small models: a 6 ps step at one load point must be found, and the same
# planes on another grid and pin capacitance must differ by nothing at equal port loads
LIBERTY_DIFF_CASES := tests/cases/liberty_diff
LIBERTY_DIFF_FAULT := build/libdiff/fault
liberty-diff-fault:
	mkdir -p $(LIBERTY_DIFF_FAULT)
	python3 $(LIBERTY_DIFF) $(LIBERTY_DIFF_CASES)_base.lib $(LIBERTY_DIFF_CASES)_point.lib --tolerance 5 --port-load | tee $(LIBERTY_DIFF_FAULT)/point.txt
	python3 $(LIBERTY_DIFF) $(LIBERTY_DIFF_CASES)_base.lib $(LIBERTY_DIFF_CASES)_grid.lib --tolerance 5 --port-load | tee $(LIBERTY_DIFF_FAULT)/grid.txt
	python3 $(LIBERTY_DIFF) $(LIBERTY_DIFF_CASES)_base.lib $(LIBERTY_DIFF_CASES)_grid.lib --tolerance 5 | tee $(LIBERTY_DIFF_FAULT)/grid_index.txt
	grep -q '^4 tables compared, 1 differ by more than 5.0, 0 in one model only, 0 not comparable,' $(LIBERTY_DIFF_FAULT)/point.txt \
	  && grep -qF '+6.00  out from clk (rising_edge, late, cell_rise) at slew 40 ps, port load 8 fF,' $(LIBERTY_DIFF_FAULT)/point.txt \
	  || { echo "LIBERTY DIFF FAULT FAILED: the 6 ps step at 40 ps and 8 fF is not the one table beyond 5 ps"; exit 1; }
	grep -q '^4 tables compared, 0 differ by more than 5.0, 0 in one model only, 0 not comparable,' $(LIBERTY_DIFF_FAULT)/grid.txt \
	  && grep -qF 'not compared: changed points at port load 24 fF, outside the base' $(LIBERTY_DIFF_FAULT)/grid.txt \
	  || { echo "LIBERTY DIFF FAULT FAILED: a new grid alone reads as a difference, or its point beyond the base is not named"; exit 1; }
	grep -q '^4 tables compared, 1 differ by more than 5.0,' $(LIBERTY_DIFF_FAULT)/grid_index.txt \
	  && grep -qF '+6.00  out from clk (rising_edge, late, cell_rise) at ' $(LIBERTY_DIFF_FAULT)/grid_index.txt \
	  || { echo "LIBERTY DIFF FAULT FAILED: at equal load indices the 1.5 fF of pin capacitance must read as 6 ps"; exit 1; }
	@echo "LIBERTY DIFF FAULT PASS"

# Equivalence of the ECO's final netlist with the patched RTL, in scan-off functional mode
# A spare flop that holds a new register is named as that register in the checker's copy of the
# netlist, so that the checker pairs them as it pairs every other register
eco-equiv: private RTL_FILES := $(ECO_RTL_FILES)
ifneq ($(filter flag ports status,$(ECO)),)
eco-equiv: $(ECO_FINAL_DIR)/final.odb
	awk -F'\t' '$$1 == "flop" { printf "s/ %s (/ \\\\%s  (/\n", $$2, $$4 }' $(ECO_PATCH_DIR)/plan.tsv $(EARLIER_PATCH_DIR:%=%/plan.tsv) $(EARLIER_PATCH_DIRS:%=%/plan.tsv) \
	  | sed 's/\$$/\\$$/g; s/\[/\\[/g; s/\]/\\]/g' > $(ECO_BUILD)/equiv_names.sed
	test -s $(ECO_BUILD)/equiv_names.sed
	sed -f $(ECO_BUILD)/equiv_names.sed $(ECO_FINAL_DIR)/egc.v > $(ECO_BUILD)/equiv_netlist.v
	$(call run_equiv,$(ECO_BUILD)/equiv,$(ECO_BUILD)/equiv_netlist.v,$(ECO_SYNTH_DIR)/stages)
else
eco-equiv: $(ECO_FINAL_DIR)/final.odb
	$(call run_equiv,$(ECO_BUILD)/equiv,$(ECO_FINAL_DIR)/egc.v,$(ECO_SYNTH_DIR)/stages)
endif

eco-final-checks: $(ECO_FINAL_DIR)/final.odb
	$(if $(filter flag ports status,$(ECO)),cat $(EARLIER_CONNECT_DIR:%=%/spares_used.txt) $(EARLIER_CONNECT_DIRS:%=%/spares_used.txt) $(ECO_CONNECT_DIR)/spares_used.txt > $(ECO_BUILD)/spares_used_all.txt)
	CHECK_DB=$(ROOT)/$(ECO_FINAL_DIR)/final.odb CHECK_ROUTED=1 $(if $(filter flag ports status,$(ECO)),CHECK_SPARES_USED=$(ROOT)/$(ECO_BUILD)/spares_used_all.txt) $(call run_layout,scripts/floorplan_check.tcl,$(ECO_FINAL_DIR)/floorplan_check.log)
	CHECK_DB=$(ROOT)/$(ECO_FINAL_DIR)/final.odb CHECK_SPEF=$(ROOT)/$(ECO_FINAL_DIR)/egc.spef \
	  $(call run_layout,scripts/regfile_report.tcl,$(ECO_FINAL_DIR)/regfile_report.log)
	sed -n '/^Accumulator file report/,$$p' $(ECO_FINAL_DIR)/regfile_report.log > $(ECO_FINAL_DIR)/regfile_report.txt

ECO_HANDOFF_VIEWS = layout=$(ECO_GDS) placement=$(ECO_FINAL_DEF) abstract=$(ECO_VIEWS_DIR)/egc.lef \
  routed_netlist=$(ECO_FINAL_DIR)/egc.v logic_netlist=$(ECO_VIEWS_DIR)/egc_logic.v \
  parasitics_slow=$(ECO_VIEWS_DIR)/egc_slow.spef parasitics_fast=$(ECO_VIEWS_DIR)/egc_fast.spef \
  timing_func_slow=$(ECO_VIEWS_DIR)/egc_func_slow.lib timing_func_fast=$(ECO_VIEWS_DIR)/egc_func_fast.lib \
  timing_shift_slow=$(ECO_VIEWS_DIR)/egc_shift_slow.lib timing_shift_fast=$(ECO_VIEWS_DIR)/egc_shift_fast.lib \
  constraints_func=$(ECO_VIEWS_DIR)/egc_func.sdc constraints_shift=$(ECO_VIEWS_DIR)/egc_shift.sdc \
  regfile_report=$(ECO_FINAL_DIR)/regfile_report.txt scan_chains=$(ECO_CHAINS) \
  $(if $(filter ports status,$(ECO)),spare_cells_free=$(ECO_BUILD)/spare_reach/spare_cells_free.txt)

.PHONY: signoff handoff handoff-views release
handoff-views: $(ECO_GDS) $(ECO_VIEWS_DIR)/views.done eco-final-checks $(if $(filter ports status,$(ECO)),spare-reach)
	rm -rf $(ECO_HANDOFF_DIR)
	python3 scripts/handoff.py views $(ECO_HANDOFF_DIR) $(ECO_HANDOFF_VIEWS)

# The base is built and checked as its release was, then the ECO's stages run on its routed
# database, and the ECO's own checks and sign-off follow
SIGNOFF_ARGS ?=
signoff: checks $(ECO_GDS) $(ECO_VIEWS_DIR)/views.done $(ECO_PICTURE) $(ECO_CELLS_PICTURE) handoff-views
	ln -sfn $(FINAL_KEY) $(BUILD)/final/latest
	$(if $(EARLIER_FINAL_DIR),ln -sfn $(notdir $(EARLIER_FINAL_DIR)) $(dir $(EARLIER_FINAL_DIR))latest)
	ln -sfn $(ECO_SYNTH_KEY) $(ECO_BUILD)/synth/latest
	ln -sfn $(ECO_FINAL_KEY) $(ECO_BUILD)/final/latest
	ln -sfn $(ECO_GDS_KEY) $(ECO_BUILD)/gds/latest
	python3 $(ECO_FROZEN_SCRIPT) $(ECO_FROZEN_ARGS) --out $(ECO_BUILD)/frozen.toml
	diff $(ECO_BUILD)/frozen.toml $(ECO_FROZEN_TABLE) || { echo "$(ECO_FROZEN_TABLE) is not the table of this build: make eco-frozen"; exit 1; }
	python3 scripts/vt_mix.py --flavors "$(LAYOUT_VTS)" $(ECO_FINAL_DEF)
	python3 scripts/abstract_pins_check.py $(ECO_VIEWS_DIR)/egc.lef $(ECO_PIN_REFERENCE)
	$(if $(OWN_PORT_DRIVERS)$(filter status,$(ECO)),python3 scripts/port_nets_check.py $(ECO_FINAL_DEF))
	$(MAKE) eco-verify eco-equiv
	$(MAKE) scan-sim xstate-sim NETLIST=$(ECO_FINAL_DIR)/egc.v SCAN_RECORD=$(ECO_CHAINS) NETSIM_DIR=$(ECO_BUILD)/netsim_final \
	  XSTATE_OPTIONS="--testbench $(ECO_SOURCE)/tests/netlist/xstate_tb.sv"
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR)/full
	$(if $(IR_SHARE_PCT),python3 scripts/ir_share_check.py $(ECO_SIGNOFF_DIR)/full/report.json --most $(IR_SHARE_PCT))

handoff: handoff-views
	python3 scripts/handoff.py manifest $(ECO_HANDOFF_DIR) --report $(ECO_SIGNOFF_DIR)/full/report.json \
	  --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"

release:
	$(MAKE) signoff SIGNOFF_ARGS=--release
	$(MAKE) handoff
endif

# Reach of the spare cells still free, from every register of the spare base, of a metal
# revision on it, of the two-lane derivative or of the grade at release 1.5's function; the spares that
# the revisions took are listed as a cross-check of the DEF
ifneq ($(filter spare lanes2 grade1200_spare,$(VARIANT)),)
SPARE_REACH_DEF  := $(if $(ECO),$(ECO_FINAL_DEF),$(FINAL_DEF))
SPARE_REACH_USED := $(if $(ECO),$(EARLIER_CONNECT_DIR:%=%/spares_used.txt) $(EARLIER_CONNECT_DIRS:%=%/spares_used.txt) $(ECO_CONNECT_DIR)/spares_used.txt)
SPARE_REACH_DIR  := $(if $(ECO),$(ECO_BUILD),$(BUILD))/spare_reach
.PHONY: spare-reach
spare-reach: $(SPARE_REACH_DEF:%/egc.def=%/final.odb) $(SPARE_DIR)/spare_cells.txt
	mkdir -p $(SPARE_REACH_DIR)
	python3 scripts/spare_reach.py $(SPARE_REACH_DEF) --spares $(SPARE_DIR)/spare_cells.txt \
	  $(if $(SPARE_REACH_USED),--used $(SPARE_REACH_USED)) --lef $(LEF_FILES) \
	  --table $(SPARE_REACH_DIR)/spare_reach.rst --tsv $(SPARE_REACH_DIR)/spare_reach.tsv \
	  --free $(SPARE_REACH_DIR)/spare_cells_free.txt
endif

# Power and energy a batch of the derivative and of release 1.5 at the half-plan rate: the
# sign-off's power check on the derivative bench's fixed-rate run, on each final layout
ifeq ($(VARIANT),lanes2)
RATE_DIR := build/lanes2/rate
.PHONY: rate-power
rate-power: $(FINAL_DIR)/final.odb
	$(MAKE) eco-final VARIANT=spare ECO=ports
	ln -sfn $(FINAL_KEY) $(BUILD)/final/latest
	signoff run signoff/egc_lanes2_rate.toml -D variant=lanes2 -D layout=flow --only power --out $(RATE_DIR)/lanes2
	signoff run signoff/egc_lanes2_rate.toml -D variant=spare -D layout=eco_ports --only power --out $(RATE_DIR)/ports
	python3 scripts/rate_power.py release1.5=$(RATE_DIR)/ports derivative=$(RATE_DIR)/lanes2 | tee $(RATE_DIR)/rate_power.txt
endif

ifeq ($(VARIANT),spare)
# Power of the spare base and of its metal revisions on one workload, the spare base bench's
# workload run, by the sign-off's own power check on each layout
SPARE_POWER_LAYOUT := $(if $(ECO),eco_$(ECO),flow)
.PHONY: spare-power
spare-power:
	signoff run signoff/egc_spare_power.toml -D layout=$(SPARE_POWER_LAYOUT) --only power --out build/spare/power/$(SPARE_POWER_LAYOUT)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print(" ".join("%s=%.4f" % (key, figures[key]) for key in sys.argv[2:]))' build/spare/power/$(SPARE_POWER_LAYOUT)/report.json \
	  power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw workload_ns
endif

# The output-driver check must fail on the earlier revision's DEF and pass on this one's
ifeq ($(ECO),ports)
.PHONY: port-nets-fault
port-nets-fault: $(ECO_FINAL_DIR)/final.odb $(EARLIER_FINAL_DIR)/final.odb
	if python3 scripts/port_nets_check.py $(EARLIER_FINAL_DIR)/egc.def > $(ECO_BUILD)/port_nets_earlier.txt; then \
	  echo "port-nets-fault: the check passed release 1.4's shared port nets"; exit 1; fi
	grep "13 output ports whose driver also drives other pins" $(ECO_BUILD)/port_nets_earlier.txt
	python3 scripts/port_nets_check.py $(ECO_FINAL_DEF)
endif

# The held layers' check must fail on a copy of the revision's DEF with one M6 wire of a net that
# the revision did not touch moved by one track
ifeq ($(ECO),ports)
FROZEN_FAULT_DIR := $(ECO_BUILD)/frozen_fault
.PHONY: frozen-fault
frozen-fault: $(ECO_FINAL_DIR)/final.odb
	rm -rf $(FROZEN_FAULT_DIR) && mkdir -p $(FROZEN_FAULT_DIR)
	awk -v touched=$(ECO_CONNECT_DIR)/touched_nets.txt 'BEGIN { while ((getline name < touched) > 0) skip["- " name] = 1 } \
	  /^    - / { net = $$1 " " $$2 } \
	  !done && net != "" && !(net in skip) && $$1 == "NEW" && $$2 == "M6" && $$3 == "(" && $$7 == "(" && $$9 == "*" { \
	    print "moved: " net " " $$0 > "/dev/stderr"; $$5 = $$5 + 64; done = 1 } { print }' \
	  $(ECO_FINAL_DEF) > $(FROZEN_FAULT_DIR)/moved.def 2> $(FROZEN_FAULT_DIR)/moved.txt
	test -s $(FROZEN_FAULT_DIR)/moved.txt
	sed -e 's|^def = .*|def = "$(FROZEN_FAULT_DIR)/moved.def"|' $(ECO_SIGNOFF_CONFIG) > $(FROZEN_FAULT_DIR)/egc_spare_ports_moved.toml
	if signoff run $(FROZEN_FAULT_DIR)/egc_spare_ports_moved.toml --only frozen --out $(FROZEN_FAULT_DIR)/signoff \
	  > $(FROZEN_FAULT_DIR)/signoff.log 2>&1; then echo "frozen-fault: the held layers' check passed a moved M6 wire"; exit 1; fi
	grep -q "fail layer/M6" $(FROZEN_FAULT_DIR)/signoff.log
	grep "fail layer/M6" $(FROZEN_FAULT_DIR)/signoff.log
	echo "frozen-fault: the held layers' check failed on the moved M6 wire, as it must"
endif

# Mean clock arrival of the final layout
include scripts/clock_arrival.mk
