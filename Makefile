# Poplar-EGC build: synthesis through global placement, checks and early sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

ROOT  := $(CURDIR)
BUILD := build/flow

include tools/flow.mk

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VTS          ?= L SL
vt_long       = $(patsubst L,LVT,$(patsubst SL,SLVT,$(1)))

slow_libs = $(foreach vt,$(call vt_long,$(VTS)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACROS     := fakeram_256x128 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FILES  := $(slow_libs) $(MACRO_LIBS)
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
LEF_FILES  := $(TECH_LEF) $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# DFFHQx4 has no scan twin, the x1p/xp cells are barred by the kit's flow, and scan flops
# and clock gates come only from the scan swap and the RTL.
DONT_USE_CELLS ?= DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN*

# Sources
RTL_FILES ?= rtl/egc_config_pkg.sv $(filter-out rtl/egc_config_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC  := constraints/egc_func.sdc
SETTINGS  := flow/settings.tcl
COMMON    := $(SETTINGS) flow/common.tcl

# Each stage lives in a folder named after the hash of its inputs' contents and of the stage
# before it, so a fresh checkout with new file dates rebuilds nothing that is unchanged.
content_key = $(shell cat $(1) | { cat; echo '$(2)'; } | sha1sum | cut -c1-12)

SYNTH_KEY     := $(call content_key,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC),$(run_synth) $(LIB_FILES) $(DONT_USE_CELLS))
FLOORPLAN_KEY := $(call content_key,flow/floorplan.tcl $(COMMON) $(FUNC_SDC),$(SYNTH_KEY) $(call run_layout,,) $(LEF_FILES))
SWAP_KEY      := $(call content_key,flow/scan_swap.tcl $(COMMON),$(FLOORPLAN_KEY))
PDN_KEY       := $(call content_key,flow/pdn.tcl $(COMMON),$(SWAP_KEY))
GLOBAL_KEY    := $(call content_key,flow/place_global.tcl $(COMMON),$(PDN_KEY))
STITCH_KEY    := $(call content_key,flow/scan_stitch.tcl $(COMMON),$(GLOBAL_KEY))
DETAIL_KEY    := $(call content_key,flow/place_detail.tcl $(COMMON),$(STITCH_KEY))
EARLY_KEY     := $(call content_key,flow/write_early_def.tcl $(COMMON),$(DETAIL_KEY))

SYNTH_DIR     := $(BUILD)/synth/$(SYNTH_KEY)
FLOORPLAN_DIR := $(BUILD)/floorplan/$(FLOORPLAN_KEY)
SWAP_DIR      := $(BUILD)/scan_swap/$(SWAP_KEY)
PDN_DIR       := $(BUILD)/pdn/$(PDN_KEY)
GLOBAL_DIR    := $(BUILD)/place_global/$(GLOBAL_KEY)
STITCH_DIR    := $(BUILD)/scan_stitch/$(STITCH_KEY)
DETAIL_DIR    := $(BUILD)/place_detail/$(DETAIL_KEY)
EARLY_DIR     := $(BUILD)/early/$(EARLY_KEY)

NETLIST := $(SYNTH_DIR)/egc.v
PLACED  := $(DETAIL_DIR)/place_detail.odb
EARLY_DEF := $(EARLY_DIR)/egc_placed.def

export THREADS PLATFORM_DIR
export SYNTH_LIB_FILES := $(LIB_FILES)
export LIB_FILES LEF_FILES TECH_LEF DONT_USE_CELLS
export FLOW_SETTINGS := $(ROOT)/$(SETTINGS)
export FLOW_SDC := $(ROOT)/$(FUNC_SDC)

.PHONY: synth floorplan scan_swap pdn place_global scan_stitch place early equiv checks lanes2-sim clean keys

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
scan_swap: $(SWAP_DIR)/scan_swap.odb
pdn: $(PDN_DIR)/pdn.odb
place_global: $(GLOBAL_DIR)/place_global.odb
scan_stitch: $(STITCH_DIR)/scan_stitch.odb
place: $(PLACED)

keys:
	@echo "synth $(SYNTH_DIR)"; echo "floorplan $(FLOORPLAN_DIR)"; echo "place $(DETAIL_DIR)"

# Synthesis
$(NETLIST):
	rm -rf $(SYNTH_DIR).tmp && mkdir -p $(SYNTH_DIR).tmp
	$(tool_versions) > $(SYNTH_DIR).tmp/versions.txt
	SYNTH_OUT=$(SYNTH_DIR).tmp RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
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
$(eval $(call layout_stage,scan_swap,$(SWAP_DIR),$(FLOORPLAN_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(PDN_DIR),$(SWAP_DIR)/scan_swap.odb))
$(eval $(call layout_stage,place_global,$(GLOBAL_DIR),$(PDN_DIR)/pdn.odb))
$(eval $(call layout_stage,scan_stitch,$(STITCH_DIR),$(GLOBAL_DIR)/place_global.odb))
$(eval $(call layout_stage,place_detail,$(DETAIL_DIR),$(STITCH_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,write_early_def,$(EARLY_DIR),$(PLACED)))

# Sign-off of constraints and taps on the placed layout
early: $(EARLY_DIR)/write_early_def.odb
	signoff run signoff/egc.toml --early $(EARLY_DEF)

# Equivalence of the placed netlist with the RTL, in scan-off functional mode
EQUIV_DIR := $(BUILD)/equiv/$(DETAIL_KEY)
equiv: $(PLACED)
	$(call run_equiv,$(EQUIV_DIR),$(DETAIL_DIR)/egc_placed.v,$(SYNTH_DIR)/stages)

# Own checks on the placed layout
checks: $(EARLY_DIR)/write_early_def.odb
	CHECK_DB=$(ROOT)/$(PLACED) $(call run_layout,scripts/floorplan_check.tcl,$(DETAIL_DIR)/floorplan_check.log)
	CHECK_DB=$(ROOT)/$(PLACED) $(call run_layout,scripts/regfile_report.tcl,$(DETAIL_DIR)/regfile_report.log)
	python3 scripts/vt_mix.py $(EARLY_DEF)

# Testbench at LANES = 2, every run of design.json (finding R7 shows only at two lanes)
LANES2_DIR := build/lanes2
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

clean:
	rm -rf $(BUILD)

# Gate-level scan shift and four-state reset runs
include scripts/netlist_sims.mk

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh
