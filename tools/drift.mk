# Port drift latency runs on Poppy

DRIFT_DIR ?= build/drift
DRIFT_SEED ?= 1
DRIFT_PERIOD_NS = 8.3167
DRIFT_THREADS = 4
DRIFT_ARGS ?=
DRIFT_CASES = tests/cases/drift_latency

DRIFT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DRIFT_FILES = \
  $(shell cat rtl/files.f) \
  $(DRIFT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(DRIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(DRIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(DRIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(DRIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(DRIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/tcc_march_monitor.sv \
  model/tcc_model_pkg.sv tb/tcc_tb_pkg.sv tb/tcc_port_driver.sv tb/tcc_output_monitor.sv \
  tb/tcc_ring_driver.sv tb/tcc_ring_monitor.sv tb/tcc_pin_assertions.sv tb/tcc_drift_latency_tb.sv

# FUNCTIONAL selects the SRAM models' behavioural core, as the bench's own runs do.
# Poppy builds and runs in one call, and keeps its build in the cache folder.
DRIFT_OPTIONS = -DFUNCTIONAL --timescale 1ns/1ps --seed $(DRIFT_SEED) --threads $(DRIFT_THREADS) \
  --build-threads $(DRIFT_THREADS) --cache $(DRIFT_DIR)/cache --top tcc_drift_latency_tb

# Run the bench and compare the verdict with the expected one
# $(1) run name, $(2) plusargs, $(3) PASS, or the text of the expected failure. A pass needs exit
# status 0, no BENCH FAIL line and DRIFT PASS as the last line. A failing case counts only with a
# nonzero exit and the bench's own BENCH FAIL line carrying that text, so that a missing file, a
# compile error or a crash never passes it.
define drift_run
	@mkdir -p $(DRIFT_DIR)
	@for file in $(DRIFT_FILES); do test -f $$file || { echo "drift latency: $$file is missing"; exit 1; }; done
	@echo "drift latency $(1): $(or $(2),the default plusargs), expecting $(3), log in $(DRIFT_DIR)/$(1).log"
	@rm -f $(DRIFT_DIR)/$(1).status; start=$$(date +%s.%N); \
	{ poppy sim $(DRIFT_OPTIONS) $(DRIFT_FILES) +seed=$(DRIFT_SEED) +period_ns=$(DRIFT_PERIOD_NS) $(2); \
	  echo $$? > $(DRIFT_DIR)/$(1).status; } > $(DRIFT_DIR)/$(1).log 2>&1; \
	status=$$(cat $(DRIFT_DIR)/$(1).status); \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	grep -E 'drift: (worst|set up|word latency|port [ABC]+ (drifting|back))|\((allowance|end)\):' $(DRIFT_DIR)/$(1).log \
	  | sed 's/^/  /'; \
	passed=0; tail -n 1 $(DRIFT_DIR)/$(1).log | grep -q '^DRIFT PASS latency max' && passed=1; \
	failed=0; grep -q 'BENCH FAIL' $(DRIFT_DIR)/$(1).log && failed=1; \
	if [ "$(3)" = PASS ] && [ $$status -eq 0 ] && [ $$passed -eq 1 ] && [ $$failed -eq 0 ]; then \
	  tail -n 1 $(DRIFT_DIR)/$(1).log | sed 's/^/  /'; \
	  echo "drift latency $(1): PASS in $$seconds s"; \
	elif [ "$(3)" != PASS ] && [ $$status -ne 0 ] && grep -q 'BENCH FAIL.*$(3)' $(DRIFT_DIR)/$(1).log; then \
	  grep -m 1 'BENCH FAIL' $(DRIFT_DIR)/$(1).log | sed 's/^/  /'; \
	  echo "drift latency $(1): failed as expected (exit $$status) in $$seconds s"; \
	else \
	  echo "drift latency $(1): expected $(3), got exit $$status after $$seconds s, log in $(DRIFT_DIR)/$(1).log"; \
	  tail -n 20 $(DRIFT_DIR)/$(1).log; \
	  exit 1; \
	fi
endef

.PHONY: drift-latency drift-latency-cases

# Each port 12.1 ns earlier and 1 ns beyond, in turn and then all three together
drift-latency:
	$(call drift_run,drift,$(DRIFT_ARGS),PASS)

# Port A later beyond its pop margin must lose a crossing, which the bench must report
drift-latency-cases:
	$(call drift_run,later,$(shell cat $(DRIFT_CASES)/later.args),lost crossing)
	@echo "drift latency cases: PASS, the late port's lost crossing failed the run"
