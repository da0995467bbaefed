# Leakage of the final layout at every corner, included by the top-level Makefile

LEAKAGE_DIR := $(BUILD)/leakage

# One layout session a corner, with that corner's libraries alone given as LIB_FILES
define leakage_session
STAGE_IN=$(ROOT)/$(FINAL_DIR)/final.odb FINAL_SPEF=$(ROOT)/$(FINAL_DIR)/egc.spef \
  LIB_FILES="$(corner_libs_$(1))" LEAKAGE_OUT=$(ROOT)/$(LEAKAGE_DIR)/$(1) \
  $(call run_layout,flow/leakage.tcl,$(LEAKAGE_DIR)/$(1).log) > /dev/null || { tail -20 $(LEAKAGE_DIR)/$(1).log; exit 1; }
endef

.PHONY: leakage
leakage: $(FINAL_DIR)/final.odb
	rm -rf $(LEAKAGE_DIR) && mkdir -p $(LEAKAGE_DIR)
	$(call leakage_session,SS)
	$(call leakage_session,TT)
	$(call leakage_session,FF)
	python3 scripts/leakage.py --layout $(FINAL_DIR) --out $(LEAKAGE_DIR) $(LEAKAGE_DIR)/SS $(LEAKAGE_DIR)/TT $(LEAKAGE_DIR)/FF
