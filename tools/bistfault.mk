# Memory BIST fault runs on Verilator

BISTFAULT_DIR ?= build/bistfault
BISTFAULT_SEED ?= 1
BISTFAULT_PERIOD_NS = 8.3167
BISTFAULT_THREADS = 4
BISTFAULT_CASES = tests/cases/sram_fault

# The fault models stand in for the kit's SRAM models, which are left out, so
# that no second definition of a macro can win
BISTFAULT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BISTFAULT_FILES = \
  $(shell cat rtl/files.f) \
  $(BISTFAULT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(BISTFAULT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BISTFAULT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BISTFAULT_CASES)/sram_fault_pkg.sv \
  $(BISTFAULT_CASES)/sram_fault_model.sv \
  $(BISTFAULT_CASES)/sram_fault_256x32.sv \
  $(BISTFAULT_CASES)/sram_fault_512x32.sv \
  model/tcc_model_pkg.sv tb/tcc_tb_pkg.sv tb/tcc_port_driver.sv tb/tcc_ring_driver.sv \
  tb/tcc_ring_monitor.sv tb/tcc_pin_assertions.sv tb/tcc_march_monitor.sv tb/tcc_bist_fault_tb.sv
BISTFAULT_BENCH = $(BISTFAULT_DIR)/obj/tcc_bist_fault_tb

# The sign-off's bench options, so that the runs compare
$(BISTFAULT_BENCH): $(BISTFAULT_FILES)
	@mkdir -p $(BISTFAULT_DIR)
	@echo "bist faults: building the fault bench in $(BISTFAULT_DIR)/obj"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL --x-initial unique --x-assign unique --top-module tcc_bist_fault_tb \
	  -j $(BISTFAULT_THREADS) -Mdir $(BISTFAULT_DIR)/obj -o tcc_bist_fault_tb $(BISTFAULT_FILES) \
	  > $(BISTFAULT_DIR)/build.log 2>&1 || { tail -n 30 $(BISTFAULT_DIR)/build.log; exit 1; }
	@if grep -q 'MODDUP' $(BISTFAULT_DIR)/build.log; then \
	  echo "bist faults: a macro is defined twice, see $(BISTFAULT_DIR)/build.log"; exit 1; fi

# Run the bench and compare the verdict with the expected one
# $(1) run name, $(2) plusargs, $(3) PASS, or the text of the expected failure. A planted case
# counts as failed only with a nonzero exit and the bench's own BENCH FAIL line carrying that text,
# so that a crash or a compile error never passes it.
define bistfault_run
	@echo "bist faults $(1): $(2), expecting $(3)"
	@start=$$(date +%s.%N); \
	$(BISTFAULT_BENCH) $(2) +period_ns=$(BISTFAULT_PERIOD_NS) > $(BISTFAULT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	grep -E '^\[' $(BISTFAULT_DIR)/$(1).log | sed 's/^/  /'; \
	passed=0; [ "$$(grep -v '^- ' $(BISTFAULT_DIR)/$(1).log | tail -n 1)" = "BENCH PASS" ] && passed=1; \
	failed=0; grep -q 'BENCH FAIL' $(BISTFAULT_DIR)/$(1).log && failed=1; \
	if [ "$(3)" = PASS ] && [ $$status -eq 0 ] && [ $$passed -eq 1 ] && [ $$failed -eq 0 ]; then \
	  echo "bist faults $(1): PASS in $$seconds s"; \
	elif [ "$(3)" != PASS ] && [ $$status -ne 0 ] && grep -q 'BENCH FAIL.*$(3)' $(BISTFAULT_DIR)/$(1).log; then \
	  echo "bist faults $(1): failed as expected (exit $$status) in $$seconds s"; \
	  grep -m 1 'BENCH FAIL' $(BISTFAULT_DIR)/$(1).log | sed 's/^/  /'; \
	else \
	  echo "bist faults $(1): expected $(3), got exit $$status after $$seconds s, log in $(BISTFAULT_DIR)/$(1).log"; \
	  tail -n 20 $(BISTFAULT_DIR)/$(1).log; \
	  exit 1; \
	fi
endef

.PHONY: bist-faults

# A fault in each memory, then the same runs with nothing planted, which must fail at the first
# fail flag that the bench expects
bist-faults: $(BISTFAULT_BENCH)
	$(call bistfault_run,faults,+test=faults +seed=$(BISTFAULT_SEED),PASS)
	$(call bistfault_run,unplanted,$(shell cat $(BISTFAULT_CASES)/unplanted.args),STATUS fail flags 0x00 where 0x01 was expected)
	@echo "bist faults: PASS, every memory failed once and the unplanted run failed"
