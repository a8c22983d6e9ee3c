# Load conditions of the register groups on the workload, on Poppy

POWER_DIR ?= build/power
POWER_SOURCE ?= .
POWER_DESIGN ?= $(POWER_SOURCE)/design.json
POWER_CONFIG ?= signoff/tcc.toml
POWER_GROUPS ?= tests/power/groups.txt
POWER_CASES = tests/cases/power
POWER_SEED ?= 1
POWER_PERIOD_NS = 8.3167
POWER_THREADS = 2
POWER_RUN = +test=workload +seed=$(POWER_SEED) +period_ns=$(POWER_PERIOD_NS)
POWER_STRICT ?=

POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CELLS = $(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_LIBERTY = $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# FUNCTIONAL selects the SRAM models' behavioural core, as the bench's own runs do
POWER_OPTIONS = -DFUNCTIONAL --timescale 1ns/1ps --seed $(POWER_SEED) --threads $(POWER_THREADS) \
  --build-threads $(POWER_THREADS)

.PHONY: power-activity power-cases

# The simulator's random stream differs from Verilator's, so the window of the
# sign-off's runs does not apply: a first run finds it, a second dumps it.
power-activity:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/bench_files.py $(POWER_DESIGN) $(POWER_CONFIG) --source $(POWER_SOURCE) \
	  --cells $(POWER_CELLS) > $(POWER_DIR)/bench.f
	@python3 scripts/load_activity.py $(POWER_GROUPS) --dump-list $(POWER_DIR)/activity_signals.svh
	@echo "power: workload run for its window, log in $(POWER_DIR)/window.log"
	@poppy sim -f $(POWER_DIR)/bench.f $(POWER_OPTIONS) --top tcc_tb $(POWER_RUN) \
	  > $(POWER_DIR)/window.log 2>&1 || { tail -n 20 $(POWER_DIR)/window.log; exit 1; }
	@grep -qx 'BENCH PASS' $(POWER_DIR)/window.log \
	  || { echo "power: the workload run did not pass"; tail -n 20 $(POWER_DIR)/window.log; exit 1; }
	@from=$$(sed -n 's/^FIGURE workload_start_ns //p' $(POWER_DIR)/window.log); \
	  to=$$(sed -n 's/^FIGURE workload_end_ns //p' $(POWER_DIR)/window.log); \
	  if [ -z "$$from" ] || [ -z "$$to" ]; then echo "power: no workload window in $(POWER_DIR)/window.log"; exit 1; fi; \
	  echo "power: dumping $$from to $$to ns, log in $(POWER_DIR)/activity.log"; \
	  poppy sim -f $(POWER_DIR)/bench.f tests/power/activity_tb.sv +incdir+$(POWER_DIR) $(POWER_OPTIONS) \
	    --top tcc_activity_tb +vcd_arrays $(POWER_RUN) +activity_from_ns=$$from +activity_to_ns=$$to \
	    +activity_vcd=$(POWER_DIR)/activity.vcd > $(POWER_DIR)/activity.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/activity.log; exit 1; }
	@grep -qx 'BENCH PASS' $(POWER_DIR)/activity.log \
	  || { echo "power: the dump run did not pass"; tail -n 20 $(POWER_DIR)/activity.log; exit 1; }
	@python3 scripts/load_activity.py $(POWER_GROUPS) $(POWER_DIR)/activity.vcd --log $(POWER_DIR)/activity.log \
	  --liberty $(POWER_LIBERTY) $(POWER_STRICT) > $(POWER_DIR)/activity.txt; status=$$?; \
	  cat $(POWER_DIR)/activity.txt; exit $$status

# A group file that names a signal the dump lacks must fail
power-cases:
	@test -f $(POWER_DIR)/activity.vcd \
	  || { echo "power cases: $(POWER_DIR)/activity.vcd is missing, run make power-activity first"; exit 1; }
	@echo "power cases: missing_signal.txt, expecting a failure"
	@python3 scripts/load_activity.py $(POWER_CASES)/missing_signal.txt $(POWER_DIR)/activity.vcd \
	  --log $(POWER_DIR)/activity.log --liberty $(POWER_LIBERTY) > $(POWER_DIR)/missing_signal.txt; \
	  status=$$?; cat $(POWER_DIR)/missing_signal.txt; \
	  if [ $$status -ne 0 ] && grep -q 'FAIL: the VCD lacks signal' $(POWER_DIR)/missing_signal.txt; then \
	    echo "power cases: failed as expected (exit $$status)"; \
	  else echo "power cases: expected a failure on the missing signal, got exit $$status"; exit 1; fi
