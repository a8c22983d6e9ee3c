# Receive FIFO and reset runs on Poppy

# RESET_FIFO_RTL names the RTL tree under test, with its own files.f, so that the same bench can
# judge another release: make reset-fifo RESET_FIFO_RTL=/path/to/rtl
RESET_FIFO_RTL ?= rtl

# RESET_FIFO_PROBES=0 builds the bench without its probes inside the chip, as the sign-off builds it.
# Only fifo_depth and run_reply run then, judged at the pins and registers.
RESET_FIFO_PROBES ?= 1
RESET_FIFO_PROBED = $(filter 1,$(RESET_FIFO_PROBES))

RESET_FIFO_NAME = $(if $(filter rtl,$(RESET_FIFO_RTL)),rtl,$(notdir $(patsubst %/,%,$(dir $(abspath $(RESET_FIFO_RTL))))))
RESET_FIFO_DIR ?= build/resetfifo/$(RESET_FIFO_NAME)$(if $(RESET_FIFO_PROBED),,-pins)
RESET_FIFO_SEED ?= 1
RESET_FIFO_PERIOD_NS = 8.3167
RESET_FIFO_THREADS = 4
RESET_FIFO_ARGS ?=
RESET_FIFO_RUNS = fifo_depth run_reply $(if $(RESET_FIFO_PROBED),soft_reset_count ring_reset_cut ring_reset_stopped)

# Give RESET_FIFO_CPUS (a taskset list such as 6,7) to hold the simulator's threads to those cores
RESET_FIFO_CPUS ?=
RESET_FIFO_PIN = $(if $(RESET_FIFO_CPUS),taskset -c $(RESET_FIFO_CPUS))

RESET_FIFO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_FIFO_FILES = \
  $(patsubst rtl/%,$(RESET_FIFO_RTL)/%,$(shell cat $(RESET_FIFO_RTL)/files.f)) \
  $(RESET_FIFO_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(RESET_FIFO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(RESET_FIFO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RESET_FIFO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(RESET_FIFO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(RESET_FIFO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/tcc_march_monitor.sv \
  model/tcc_model_pkg.sv tb/tcc_tb_pkg.sv tb/tcc_port_driver.sv tb/tcc_output_monitor.sv \
  tb/tcc_ring_driver.sv tb/tcc_ring_monitor.sv tb/tcc_pin_assertions.sv tb/tcc_reset_fifo_tb.sv

# FUNCTIONAL selects the SRAM models' behavioural core, as the bench's own runs do.
# Poppy builds and runs in one call, and keeps its build in the cache folder.
RESET_FIFO_OPTIONS = -DFUNCTIONAL $(if $(RESET_FIFO_PROBED),-DRESET_FIFO_PROBES) --timescale 1ns/1ps --seed $(RESET_FIFO_SEED) --threads $(RESET_FIFO_THREADS) \
  --build-threads $(RESET_FIFO_THREADS) --cache $(RESET_FIFO_DIR)/cache --top tcc_reset_fifo_tb

# Run one test of the bench and record its verdict in NAME.verdict
# A pass needs exit status 0, no BENCH FAIL line, RESET FIFO PASS as the last line but one and
# BENCH PASS as the last. Anything else fails, including a missing file, a compile error or a crash.
define reset_fifo_run
	@mkdir -p $(RESET_FIFO_DIR)
	@echo "reset fifo $(1): RTL $(RESET_FIFO_RTL), log in $(RESET_FIFO_DIR)/$(1).log"
	@rm -f $(RESET_FIFO_DIR)/$(1).status $(RESET_FIFO_DIR)/$(1).verdict; start=$$(date +%s.%N); \
	missing=0; for file in $(RESET_FIFO_FILES); do test -f $$file || { echo "  $$file is missing"; missing=1; }; done; \
	if [ $$missing -eq 0 ]; then \
	  { $(RESET_FIFO_PIN) poppy sim $(RESET_FIFO_OPTIONS) $(RESET_FIFO_FILES) +test=$(1) +seed=$(RESET_FIFO_SEED) \
	      +period_ns=$(RESET_FIFO_PERIOD_NS) $(RESET_FIFO_ARGS); \
	    echo $$? > $(RESET_FIFO_DIR)/$(1).status; } > $(RESET_FIFO_DIR)/$(1).log 2>&1; \
	else \
	  echo 1 > $(RESET_FIFO_DIR)/$(1).status; echo "missing files" > $(RESET_FIFO_DIR)/$(1).log; \
	fi; \
	status=$$(cat $(RESET_FIFO_DIR)/$(1).status); \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	passed=0; tail -n 2 $(RESET_FIFO_DIR)/$(1).log | head -n 1 | grep -q '^RESET FIFO PASS $(1)' \
	  && tail -n 1 $(RESET_FIFO_DIR)/$(1).log | grep -qx 'BENCH PASS' && passed=1; \
	failed=0; grep -q 'BENCH FAIL' $(RESET_FIFO_DIR)/$(1).log && failed=1; \
	if [ $$status -eq 0 ] && [ $$passed -eq 1 ] && [ $$failed -eq 0 ]; then \
	  tail -n 2 $(RESET_FIFO_DIR)/$(1).log | head -n 1 | sed 's/^/  /'; \
	  echo "reset fifo $(1): PASS in $$seconds s"; echo PASS > $(RESET_FIFO_DIR)/$(1).verdict; \
	else \
	  grep -m 1 'BENCH FAIL' $(RESET_FIFO_DIR)/$(1).log | sed 's/^/  /' \
	    || tail -n 20 $(RESET_FIFO_DIR)/$(1).log | sed 's/^/  /'; \
	  echo "reset fifo $(1): FAIL (exit $$status) in $$seconds s"; echo FAIL > $(RESET_FIFO_DIR)/$(1).verdict; \
	fi
endef

.PHONY: reset-fifo

# Every run, each reported, and the target fails if any of them failed
reset-fifo:
	$(call reset_fifo_run,fifo_depth)
	$(call reset_fifo_run,run_reply)
	$(if $(RESET_FIFO_PROBED),$(call reset_fifo_run,soft_reset_count))
	$(if $(RESET_FIFO_PROBED),$(call reset_fifo_run,ring_reset_cut))
	$(if $(RESET_FIFO_PROBED),$(call reset_fifo_run,ring_reset_stopped))
	@failed=""; for run in $(RESET_FIFO_RUNS); do \
	  grep -qx PASS $(RESET_FIFO_DIR)/$$run.verdict 2>/dev/null || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset fifo: FAIL on RTL $(RESET_FIFO_RTL):$$failed"; exit 1; fi; \
	echo "reset fifo: PASS on RTL $(RESET_FIFO_RTL), runs $(strip $(RESET_FIFO_RUNS))$(if $(RESET_FIFO_PROBED),, without probes)"
