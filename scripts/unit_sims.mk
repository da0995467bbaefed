# Unit testbenches, on the frozen sources or with ECO=NAME on that ECO's patched copy

UNIT_BENCHES := egc_back_tb egc_front_tb egc_reduce_tb egc_sort_tb
UNIT_SEED    ?= 1
UNIT_SOURCE   = $(if $(ECO),$(ROOT)/build/$(ECO_COPY)/src,$(ROOT))
UNIT_DIR     ?= build/unit_sims/$(if $(ECO),$(ECO_COPY),frozen)

# The reduction bench has a file list of its own. The others take the package first and find
# every other module by name in rtl/ and models/.
unit_files = $(if $(filter egc_reduce_tb,$(1)),-f tests/unit/egc_reduce.f,-y rtl -y models +libext+.sv tests/unit/$(1).sv)

# A bench passes when it exits with 0 and its last line is its own verdict with nothing failed.
# The simulator's closing report lines start with "- " and are skipped.
unit_verdict := ^([a-z]+: )?[1-9][0-9]* passed, 0 failed$$|^PASS$$

.PHONY: unit-sims
unit-sims: $(if $(ECO),eco-source)
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	test -f $(UNIT_SOURCE)/rtl/egc_regs.sv
	passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  echo "rtl/egc_config_pkg.sv $(call unit_files,$$bench)" | tr ' ' '\n' > $(ROOT)/$(UNIT_DIR)/$$bench.f; \
	  log=$(ROOT)/$(UNIT_DIR)/$$bench.run.log; \
	  if ! ( cd $(UNIT_SOURCE) && $(call run_bench_build,$$bench,$(ROOT)/$(UNIT_DIR)/$$bench,$(ROOT)/$(UNIT_DIR)/$$bench.f) ); then \
	    failed=$$((failed + 1)); echo "unit: $$bench did not build, see $(UNIT_DIR)/$$bench.log"; continue; fi; \
	  status=0; ( cd $(UNIT_SOURCE) && timeout 1200 $(ROOT)/$(UNIT_DIR)/$$bench/bench +seed=$(UNIT_SEED) ) > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$verdict" | grep -qE '$(unit_verdict)'; then \
	    passed=$$((passed + 1)); echo "unit: $$bench passed ($$verdict)"; \
	  else failed=$$((failed + 1)); echo "unit: $$bench failed (exit $$status, $$verdict), see $(UNIT_DIR)/$$bench.run.log"; fi; \
	done; \
	echo "unit ($(if $(ECO),$(ECO_COPY),frozen)): $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $(words $(UNIT_BENCHES))

# The survivor of an earlier mutant draw, request_seen inverted, must fail the patched bench's
# flush run, and the unmutated copy must pass it. It runs on any ECO's patched copy (ECO=NAME,
# with the VARIANT that the ECO is built on).
PROBE_DIR = build/request_probe/$(ECO_COPY)
probe_files = { echo $(1)/rtl/egc_config_pkg.sv; ls $(1)/rtl/*.sv | grep -v egc_config_pkg; ls models/*.sv; \
                echo $(ECO_SOURCE)/tb/egc_tb.sv; }

.PHONY: request-probe
request-probe: eco-source
	test -n "$(ECO)"
	rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)/mutant
	cp -r $(ECO_SOURCE)/rtl $(PROBE_DIR)/mutant/
	sed -i 's/request_seen <= request_synced;/request_seen <= !request_synced;/' $(PROBE_DIR)/mutant/rtl/egc_regs.sv
	grep -q 'request_seen <= !request_synced;' $(PROBE_DIR)/mutant/rtl/egc_regs.sv
	$(call probe_files,$(ECO_SOURCE)) > $(PROBE_DIR)/good.f
	$(call probe_files,$(PROBE_DIR)/mutant) > $(PROBE_DIR)/mutant.f
	$(call run_bench_build,egc_tb,$(PROBE_DIR)/good,$(PROBE_DIR)/good.f)
	$(call run_bench_build,egc_tb,$(PROBE_DIR)/bad,$(PROBE_DIR)/mutant.f)
	timeout 300 $(PROBE_DIR)/good/bench +test=flush +cases=$(ECO_SOURCE)/tests/cases +period_ns=0.941 > $(PROBE_DIR)/good.log 2>&1 || true
	timeout 300 $(PROBE_DIR)/bad/bench +test=flush +cases=$(ECO_SOURCE)/tests/cases +period_ns=0.941 > $(PROBE_DIR)/mutant.log 2>&1 || true
	test "$$(grep -v '^- ' $(PROBE_DIR)/good.log | tail -1)" = "BENCH PASS" || { echo "request-probe: the unmutated copy fails its flush run"; exit 1; }
	if grep -q "BENCH PASS" $(PROBE_DIR)/mutant.log; then echo "request-probe: request_seen inverted passes the flush run"; exit 1; fi
	grep -m 2 '^ERROR' $(PROBE_DIR)/mutant.log
	echo "request-probe: request_seen inverted fails the flush run, the unmutated copy passes it"

# The STATUS edge run of the mended bench must fail on the RTL of the copy that it stacks on,
# with both of its cases, and pass on its own copy, at the block's rated period
EDGES_DIR = build/status_edges/$(ECO_COPY)
EDGES_BEFORE = $(if $(filter lanes2,$(VARIANT)),build/eco_lanes2/src,build/eco_ports/src)
EDGES_PERIOD = $(if $(filter grade1200%,$(VARIANT)),0.833,0.941)

.PHONY: status-edges-fault
status-edges-fault: eco-source
	test "$(ECO)" = status
	$(MAKE) eco-source VARIANT=$(if $(filter lanes2,$(VARIANT)),lanes2 ECO=lanes2,spare ECO=ports)
	rm -rf $(EDGES_DIR) && mkdir -p $(EDGES_DIR)
	$(call probe_files,$(ECO_SOURCE)) > $(EDGES_DIR)/mended.f
	$(call probe_files,$(EDGES_BEFORE)) > $(EDGES_DIR)/before.f
	$(call run_bench_build,egc_tb,$(EDGES_DIR)/mended,$(EDGES_DIR)/mended.f)
	$(call run_bench_build,egc_tb,$(EDGES_DIR)/before,$(EDGES_DIR)/before.f)
	for build in mended before; do \
	  timeout 300 $(EDGES_DIR)/$$build/bench +test=status_edges +cases=$(ECO_SOURCE)/tests/cases +period_ns=$(EDGES_PERIOD) \
	    > $(EDGES_DIR)/$$build.log 2>&1 || true; \
	done
	test "$$(grep -v '^- ' $(EDGES_DIR)/mended.log | tail -1)" = "BENCH PASS" || { echo "status-edges-fault: the mended copy fails"; exit 1; }
	if grep -q "BENCH PASS" $(EDGES_DIR)/before.log; then echo "status-edges-fault: the earlier RTL passes the run"; exit 1; fi
	grep "STATUS reads 00000000 with the last row's beat 3 handshake" $(EDGES_DIR)/before.log
	grep "STATUS reads 00000002 with the first beat accepted" $(EDGES_DIR)/before.log
	echo "status-edges-fault: $(EDGES_BEFORE) fails the STATUS edge run in both cases, $(ECO_SOURCE) passes it"
