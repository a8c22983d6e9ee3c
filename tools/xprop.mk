# Unknown-value test of the final netlist on Poppy

$(if $(FLOW_RESULTS),,$(error tools/xprop.mk needs tools/flow.mk included before it))

XPROP_DIR ?= build/xprop
XPROP_SEED ?= 1
XPROP_CYCLES ?= 600
XPROP_THREADS = 4
XPROP_BENCH = tests/xprop/tcc_xprop_tb.sv
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
XPROP_NETLIST ?= $(FINAL_NETLIST)

XPROP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_MODELS = \
  $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(XPROP_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# Poppy simulates in four states, so every flop and SRAM word starts at x.
# -nospecify removes the cells' zero-delay paths and timing checks, and
# FUNCTIONAL selects the SRAM models' behavioural core without its delayed nets.
# The netlist has no timescale of its own.
XPROP_OPTIONS = -DFUNCTIONAL -nospecify --timescale 1ns/10ps $(if $(XPROP_WATCH),-DXPROP_WATCH=$(XPROP_WATCH))

# An internal net of the netlist that must be known from reset on, and the
# flip-flop that drives it, whose reset the planted case floats
XPROP_WATCH ?=
XPROP_WATCH_FLOP ?=

# Rebuild the netlist only when it is missing or older than the final database,
# because flow-final also merges the GDS again
$(FINAL_NETLIST): $(wildcard $(FLOW_RESULTS)/6_final.odb)
	@echo "xprop: $@ is missing or older than 6_final.odb, running the final stage"
	@$(MAKE) --no-print-directory flow-final
	@test -f $@ && ! test $(FLOW_RESULTS)/6_final.odb -nt $@ \
	  || { echo "xprop: the final stage left $@ missing or older than 6_final.odb"; exit 1; }

# Run one netlist and compare the verdict with the expected one
# $(1) case name, $(2) netlist, $(3) PASS or FAIL, $(4) a pattern that a
# failure line of the log must match, if given. A planted case counts as
# caught only with a nonzero exit, the bench's own XPROP FAIL line and at least
# one failure after the release, so a compile error or crash never passes it.
# A run counts only where the bench reported the number of clock gates it
# watched, which list_gates.py takes from the netlist under test.
define xprop_run
	@mkdir -p $(XPROP_DIR)/$(1)
	@python3 tests/xprop/list_gates.py $(2) $(XPROP_DIR)/$(1)/tcc_xprop_gates.svh
	@printf '%s\n' $(XPROP_OPTIONS) +incdir+$(XPROP_DIR)/$(1) $(XPROP_BENCH) $(XPROP_MODELS) $(2) \
	  > $(XPROP_DIR)/$(1).f
	@echo "xprop $(1): $(2), seed $(XPROP_SEED), $(XPROP_CYCLES) CLK cycles, expecting $(3)"
	@rm -f $(XPROP_DIR)/$(1).status; start=$$(date +%s.%N); \
	{ poppy sim -f $(XPROP_DIR)/$(1).f --top tcc_xprop_tb --seed $(XPROP_SEED) --threads $(XPROP_THREADS) \
	    +cycles=$(XPROP_CYCLES); echo $$? > $(XPROP_DIR)/$(1).status; } 2>&1 \
	  | tee $(XPROP_DIR)/$(1).log | grep -E '^(xprop|XPROP)|XPROP FAIL' ; \
	status=$$(cat $(XPROP_DIR)/$(1).status); \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	passed=0; grep -qx 'XPROP PASS' $(XPROP_DIR)/$(1).log && passed=1; \
	failed=0; grep -q 'XPROP FAIL' $(XPROP_DIR)/$(1).log && failed=1; \
	late=0; grep -qE '^xprop: failures: [0-9]+ during reset, [1-9][0-9]* after the release' \
	  $(XPROP_DIR)/$(1).log && late=1; \
	gates=$$(sed -n 's/^xprop: \([0-9][0-9]*\) clock gates watched,.*/\1/p' $(XPROP_DIR)/$(1).log); \
	matched=1; $(if $(4),grep -qE '$(4)' $(XPROP_DIR)/$(1).log || matched=0;) \
	if [ "$(3)" = PASS ] && [ $$status -eq 0 ] && [ $$passed -eq 1 ] && [ $$failed -eq 0 ] \
	    && [ -n "$$gates" ]; then \
	  echo "xprop $(1): PASS in $$seconds s, $$gates clock gates watched"; \
	elif [ "$(3)" = FAIL ] && [ $$status -ne 0 ] && [ $$failed -eq 1 ] && [ $$late -eq 1 ] \
	    && [ -n "$$gates" ] && [ $$matched -eq 1 ]; then \
	  echo "xprop $(1): failed as expected (exit $$status) in $$seconds s, $$gates clock gates watched"; \
	else \
	  echo "xprop $(1): expected $(3), got exit $$status after $$seconds s, log in $(XPROP_DIR)/$(1).log"; \
	  tail -n 20 $(XPROP_DIR)/$(1).log; \
	  exit 1; \
	fi
endef

.PHONY: xprop-final xprop-cases

xprop-final: $(XPROP_NETLIST)
	$(call xprop_run,final,$(XPROP_NETLIST),PASS)

# Planted copies: a floating reset on the OUT_CLK divider, x on the inputs of
# the RING_DOUT and OUT_DATA[0] drivers, and for the BIST engine's clock gate a
# floating enable pin and a floating reset on the active flop behind it. The
# last two must be caught by the gate check itself.
XPROP_ENGINE_GATE_UNKNOWN = ^xprop: clock gate [^ ]*u_engine_gate[^ ]* enable unknown at

xprop-cases: $(XPROP_NETLIST)
	@python3 tests/xprop/plant_x.py --kind reset $(XPROP_NETLIST) $(XPROP_DIR)/planted_reset.v
	$(call xprop_run,planted_reset,$(XPROP_DIR)/planted_reset.v,FAIL)
	@python3 tests/xprop/plant_x.py --kind driver --pad u_pad_ring_dout $(XPROP_NETLIST) \
	  $(XPROP_DIR)/planted_ring_dout.v
	$(call xprop_run,planted_ring_dout,$(XPROP_DIR)/planted_ring_dout.v,FAIL)
	@python3 tests/xprop/plant_x.py --kind driver --pad u_pad_out_data_0 $(XPROP_NETLIST) \
	  $(XPROP_DIR)/planted_out_data.v
	$(call xprop_run,planted_out_data,$(XPROP_DIR)/planted_out_data.v,FAIL)
	@python3 tests/xprop/plant_x.py --kind gate --gate u_mbist.u_engine_gate $(XPROP_NETLIST) \
	  $(XPROP_DIR)/planted_gate.v
	$(call xprop_run,planted_gate,$(XPROP_DIR)/planted_gate.v,FAIL,$(XPROP_ENGINE_GATE_UNKNOWN))
	@python3 tests/xprop/plant_x.py --kind reset --flop u_mbist.active $(XPROP_NETLIST) \
	  $(XPROP_DIR)/planted_gate_reset.v
	$(call xprop_run,planted_gate_reset,$(XPROP_DIR)/planted_gate_reset.v,FAIL,$(XPROP_ENGINE_GATE_UNKNOWN))
	@echo "xprop cases: PASS, every planted netlist failed"

.PHONY: xprop-watch-case

xprop-watch-case: $(XPROP_NETLIST)
	@test -n "$(XPROP_WATCH)" -a -n "$(XPROP_WATCH_FLOP)" || { echo "xprop: XPROP_WATCH and XPROP_WATCH_FLOP are not set"; exit 1; }
	@python3 tests/xprop/plant_x.py --kind reset --flop $(XPROP_WATCH_FLOP) $(XPROP_NETLIST) \
	  $(XPROP_DIR)/planted_watch.v
	$(call xprop_run,planted_watch,$(XPROP_DIR)/planted_watch.v,FAIL)
