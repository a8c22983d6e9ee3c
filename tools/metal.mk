# Release 1.3: the lost-crossing flag and the metal revision, made by metal
# alone on release 1.2's spare cells, its own checks and sign-off

METAL_DIR_BUILD ?= build/metal
METAL_SRC = $(METAL_DIR_BUILD)/src
METAL_PATCH = eco/lost_crossing.patch

# Release 1.2's final database and DEF, which the edit starts from
METAL_BASE_RESULTS ?= $(SPARE_RESULTS)
METAL_BASE_DEF ?= $(SPARE_FLOW_WORK)/6_final.def
METAL_BASE_GDS ?= $(SPARE_GDS)
METAL_BASE_WORK ?= $(SPARE_FLOW_WORK)

METAL_FLOW_WORK = $(abspath $(METAL_DIR_BUILD)/flow)
METAL_RESULTS = $(METAL_FLOW_WORK)/results/ihp-sg13g2/tcc/metal
METAL_LOGS = $(METAL_FLOW_WORK)/logs/ihp-sg13g2/tcc/metal
METAL_REPORT_DIR = $(METAL_FLOW_WORK)/edit
METAL_PLAN_DIR = $(METAL_DIR_BUILD)/plan
METAL_FLOW_MAKE = $(MAKE) -j 1 --no-print-directory -C $(METAL_FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(METAL_FLOW_WORK) FLOW_VARIANT=metal \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_DIR_BUILD)/synth/tcc_chip.v) SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: metal-src metal-synth metal-plan metal-estimate metal-edit metal-final metal-gds metal-inputs-checked

# Twice-patched copy of the RTL, model and benches
# Release 1.1's patch goes first, then release 1.3's; both are applied again
# whenever a patch or a copied file changes in content.
$(METAL_SRC)/inputs.sha256: metal-inputs-checked
	@mkdir -p $(@D)
	@find $(ECO_COPIED) -type f | sort | xargs sha256sum > $@.new
	@sha256sum $(ECO_PATCH) $(METAL_PATCH) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(METAL_SRC)/tests; \
	  for path in $(ECO_COPIED); do mkdir -p $(METAL_SRC)/$$(dirname $$path); cp -r $$path $(METAL_SRC)/$$path; done; \
	  patch -s -p1 -d $(METAL_SRC) < $(ECO_PATCH) || { rm -f $@.new; echo "metal: release 1.1's patch does not apply"; exit 1; }; \
	  patch -s -p1 -d $(METAL_SRC) < $(METAL_PATCH) || { rm -f $@.new; echo "metal: release 1.3's patch does not apply"; exit 1; }; \
	  mv -f $@.new $@; echo "metal: patched copy in $(METAL_SRC)"; fi

metal-inputs-checked:

metal-src: $(METAL_SRC)/inputs.sha256

# Synthesis of the twice-patched RTL, for the equivalence of the final netlist
$(METAL_DIR_BUILD)/synth/tcc_chip.v: $(METAL_SRC)/inputs.sha256 tools/synth.tcl
	@mkdir -p $(@D)
	@echo "metal synth: gatesyn tools/synth.tcl $(@D), log in $(@D)/synth.log"
	@gatesyn tools/synth.tcl $(@D) $(wildcard $(METAL_SRC)/rtl/*.sv) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep '^synth: *\(cells\|registers\|logic\|buffers\)' $(@D)/synth.log

metal-synth: $(METAL_DIR_BUILD)/synth/tcc_chip.v

# The plan: spare cells, taps, join points and scan link, found by query on
# release 1.2's final layout before any edit
METAL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Stamp of the plan's and the edit's inputs
# They are made again when the content of an input changes, not its date.
# The chain list comes with release 1.2's database, so it has no rule of its own.
METAL_INPUTS = $(METAL_BASE_DEF) $(METAL_BASE_RESULTS)/6_final.odb \
  eco/metal_plan.py eco/metal_edit.tcl constraints/tcc_func.sdc

$(METAL_DIR_BUILD)/inputs.sha256: metal-inputs-checked $(METAL_INPUTS)
	@mkdir -p $(@D)
	@sha256sum $(METAL_INPUTS) $(METAL_BASE_RESULTS)/scan_chains.json > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "metal: inputs changed"; fi

$(METAL_PLAN_DIR)/edits.tcl: $(METAL_DIR_BUILD)/inputs.sha256
	@mkdir -p $(@D)
	python3 eco/metal_plan.py --def $(METAL_BASE_DEF) --liberty $(METAL_LIBERTY) \
	  --chains $(METAL_BASE_RESULTS)/scan_chains.json --out $(@D) > $(@D)/plan.log 2>&1 \
	  || { tail -n 20 $(@D)/plan.log; exit 1; }
	@grep -v candidate $(@D)/plan.log

metal-plan: $(METAL_PLAN_DIR)/edits.tcl

# Slack at the join points before the edit, on release 1.2's extracted
# parasitics, less what the spares and their wires take: setup at the slow
# corner and hold at the fast one
define metal_estimate
$(METAL_PLAN_DIR)/estimate_$(1).txt: $(METAL_PLAN_DIR)/edits.tcl eco/metal_estimate.tcl $(METAL_BASE_WORK)/6_final_$(1).spef
	METAL_DB=$(METAL_BASE_RESULTS)/6_final.odb METAL_SPEF=$(METAL_BASE_WORK)/6_final_$(1).spef METAL_CHECK=$(2) \
	  METAL_EDITS=$$(abspath $(METAL_PLAN_DIR)/edits.tcl) METAL_POINTS=$$(abspath $(METAL_PLAN_DIR)/points.tcl) \
	  METAL_SDC=constraints/tcc_func.sdc METAL_LIBS="$$($(3))" METAL_OUT=$$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit eco/metal_estimate.tcl > $$(@D)/estimate_$(1).log 2>&1 \
	  || { tail -n 20 $$(@D)/estimate_$(1).log; exit 1; }
	@cat $$@
endef

$(eval $(call metal_estimate,slow,max,TIMING_LIBS))
$(eval $(call metal_estimate,fast,min,TIMING_FAST_LIBS))

metal-estimate: $(METAL_PLAN_DIR)/estimate_slow.txt $(METAL_PLAN_DIR)/estimate_fast.txt

# The edit on release 1.2's final database
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_PLAN_DIR)/edits.tcl $(METAL_PLAN_DIR)/estimate_slow.txt \
  $(METAL_PLAN_DIR)/estimate_fast.txt
	@mkdir -p $(@D) $(METAL_REPORT_DIR)
	@rm -f $@
	@echo "metal edit: logs in $(METAL_LOGS)"
	@METAL_INPUT=$(METAL_BASE_RESULTS)/6_final.odb METAL_OUTPUT=$@ METAL_EDITS=$(abspath $(METAL_PLAN_DIR)/edits.tcl) \
	  METAL_SDC=$(CURDIR)/constraints/tcc_func.sdc METAL_REPORT_DIR=$(METAL_REPORT_DIR) \
	  $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/metal_edit.tcl RUN_LOG_NAME_STEM=6_1_metal_edit \
	  > $(METAL_REPORT_DIR)/edit.log 2>&1
	@test -f $@ || { tail -n 40 $(METAL_REPORT_DIR)/edit.log; exit 1; }
	@python3 eco/scan_chain.py $(METAL_BASE_RESULTS)/scan_chains.json \
	  --insert $(METAL_PLAN_DIR)/chain_insert.txt --out $(METAL_RESULTS)/scan_chains.json
	@grep -h -E '^metal edit:|DRT-0199|ANT-' $(METAL_REPORT_DIR)/edit.log

metal-edit: $(METAL_RESULTS)/6_1_fill.odb

# Final report and GDS, as release 1.2's flow writes them
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb
	@cp $(METAL_BASE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	@cp $(METAL_BASE_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	@echo "metal final: final report and GDS, logs in $(METAL_LOGS)"
	@$(METAL_FLOW_MAKE) do-6_final.sdc do-6_report do-gds > $(METAL_FLOW_WORK)/final.log 2>&1 \
	  || { tail -n 30 $(METAL_FLOW_WORK)/final.log; exit 1; }
	@ls -l $(METAL_RESULTS)/6_final.gds

metal-final: $(METAL_RESULTS)/6_final.odb

$(METAL_FLOW_WORK)/%.def: $(METAL_RESULTS)/%.odb
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/write_def.tcl \
	  > $(METAL_FLOW_WORK)/$*.def.log 2>&1 || { tail -n 20 $(METAL_FLOW_WORK)/$*.def.log; exit 1; }

METAL_GDS = $(METAL_FLOW_WORK)/tcc_chip.gds

ifneq ($(FLOW_WORK),$(METAL_FLOW_WORK))
$(METAL_GDS): $(METAL_RESULTS)/6_final.odb flow/seal_and_fill.py flow/config.mk
	$(GDS_PYTHON) flow/seal_and_fill.py $(METAL_RESULTS)/6_final.gds $(METAL_FLOW_WORK)/seal_and_fill/$(@F) \
	  --width $(word 1,$(DIE_SIZE)) --height $(word 2,$(DIE_SIZE)) --work $(METAL_FLOW_WORK)/seal_and_fill
	@mv -f $(METAL_FLOW_WORK)/seal_and_fill/$(@F) $@

$(METAL_FLOW_WORK)/lefs.txt: $(FLOW_LEFS)
	@mkdir -p $(@D)
	cp $< $@
endif

metal-gds: $(METAL_GDS) $(METAL_FLOW_WORK)/6_final.def

# Checks of the release 1.3 netlist and layout
METAL_NETLIST = $(METAL_RESULTS)/6_final.v
METAL_USED = $(METAL_PLAN_DIR)/used_spares.txt

.PHONY: metal-equiv metal-check-scan metal-check-scan-cases metal-xprop metal-check-spares metal-check-spares-cases metal-mask-xor \
  metal-mask-xor-cases metal-route-timing

metal-equiv: $(METAL_SRC)/inputs.sha256 $(METAL_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory equiv-place EQUIV_PLACE_NETLIST=$(METAL_NETLIST) \
	  EQUIV_PLACE_DIR=$(METAL_DIR_BUILD)/equiv SYNTH_SOURCES="$(addprefix $(METAL_SRC)/,$(SYNTH_SOURCES))"

metal-check-scan: $(METAL_RESULTS)/6_final.odb
	python3 tests/scan/run_shift.py --netlist $(METAL_NETLIST) --spare 'spare_c*' --used $(METAL_USED) \
	  --chains $(METAL_RESULTS)/scan_chains.json --build $(METAL_DIR_BUILD)/scan

# The flag is watched as well: it must not be unknown after the reset
METAL_FLAG_NET = dut.eco_lost_flag
METAL_FLAG_FLOP = $$(sed -n 's/ .*register u_core.u_reg_bank.lost_crossing$$//p' $(METAL_USED))

metal-check-scan-cases: $(METAL_RESULTS)/6_final.odb
	tests/scan/run_used_cases.sh $(METAL_NETLIST) $(METAL_RESULTS)/scan_chains.json $(METAL_DIR_BUILD)/scan_cases \
	  $(METAL_USED)

metal-xprop: $(METAL_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory xprop-final xprop-cases xprop-watch-case XPROP_NETLIST=$(METAL_NETLIST) \
	  XPROP_DIR=$(METAL_DIR_BUILD)/xprop XPROP_WATCH=$(METAL_FLAG_NET) XPROP_WATCH_FLOP=$(METAL_FLAG_FLOP)

metal-check-spares: $(METAL_FLOW_WORK)/6_final.def
	python3 scripts/check_spares.py $(METAL_FLOW_WORK)/6_final.def $(SPARE_RECIPE) $(SPARE_CELL_LEF) \
	  --used $(METAL_USED) --pending signoff/pending --summary $(METAL_DIR_BUILD)/spares.json

metal-check-spares-cases: $(METAL_FLOW_WORK)/6_final.def
	python3 tests/cases/spare_layouts/run_cases.py $(METAL_FLOW_WORK)/6_final.def $(METAL_DIR_BUILD)/spare_cases \
	  --recipe $(SPARE_RECIPE) --lef $(SPARE_CELL_LEF) --pending signoff/pending --used $(METAL_USED)

# Masks of release 1.3 against release 1.2's, layer by layer
METAL_MASK_ESTIMATE = $(METAL_PLAN_DIR)/mask_estimate.json

metal-mask-xor: $(METAL_GDS) $(METAL_BASE_GDS)
	$(GDS_PYTHON) scripts/check_mask_xor.py $(METAL_BASE_GDS) $(METAL_GDS) --estimate $(METAL_MASK_ESTIMATE) \
	  --report $(METAL_DIR_BUILD)/mask_xor --threads $(FLOW_THREADS)

metal-mask-xor-cases: $(METAL_BASE_GDS)
	$(GDS_PYTHON) tests/cases/mask_xor/run_cases.py $(METAL_BASE_GDS) --work $(METAL_DIR_BUILD)/mask_xor_cases

# Timing of the final layout on OpenROAD's extraction, one corner a session
metal-route-timing: FLOW_WORK = $(METAL_FLOW_WORK)
metal-route-timing: FLOW_RESULTS = $(METAL_RESULTS)
metal-route-timing: $(METAL_FLOW_WORK)/6_final.def $(METAL_FLOW_WORK)/lefs.txt
	$(call stage_timing,route,6_final,$(METAL_FLOW_WORK)/6_final.def,openroad)

# Sign-off of release 1.3: its own configuration, then the project's checks
METAL_SIGNOFF_CONFIG = signoff/tcc_metal.toml
METAL_SIGNOFF_OUT = $(SIGNOFF_OUT)/metal
METAL_OWN = TM2_GDS=$(METAL_GDS) SIGNAL_DEF=$(METAL_FLOW_WORK)/6_final.def GRID_DEF=$(METAL_FLOW_WORK)/6_final.def \
  SIGNOFF_FULL=$(METAL_SIGNOFF_OUT) GRID_WORK=$(METAL_DIR_BUILD)/grid GRID_MAPS=$(METAL_DIR_BUILD)/grid/maps \
  PINOUT_FINAL_DEF=$(METAL_FLOW_WORK)/6_final.def TM2_REPORT=$(METAL_DIR_BUILD)/tm2_markers.txt \
  LAYERS_WORK=$(METAL_DIR_BUILD)/layers GRID_CASES=$(METAL_DIR_BUILD)/grid_cases \
  TIMING_CASES=$(METAL_DIR_BUILD)/timing_cases PINOUT_FINAL_LOG=$(METAL_FLOW_WORK)/check_pinout_final.log

.PHONY: signoff-metal signoff-metal-own metal-function metal-handoff

signoff-metal: metal-gds metal-synth metal-src
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT)
	$(MAKE) -j 1 signoff-metal-own

signoff-metal-own: metal-check-spares metal-check-spares-cases metal-check-scan metal-check-scan-cases metal-xprop metal-equiv \
  metal-mask-xor metal-mask-xor-cases
	@$(MAKE) --no-print-directory check-tm2 check-signal-layers check-signal-layers-case check-grid \
	  check-grid-cases check-pinout-final timing-doc-cases $(METAL_OWN)

metal-function: metal-src
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/metal_function

metal-handoff: metal-gds metal-route-timing
	@$(MAKE) --no-print-directory handoff-views handoff-check handoff-check-cases CHIP_GDS=$(METAL_GDS) \
	  FLOW_DIR=$(METAL_DIR_BUILD)/flow HANDOFF_DIR=$(METAL_DIR_BUILD)/handoff HANDOFF_CASES=$(METAL_DIR_BUILD)/handoff_cases

# Release 1.2's extracted wires, which the estimate reads, one corner a
# session, with release 1.2's final DEF built by this make first
$(METAL_BASE_WORK)/6_final_slow.spef $(METAL_BASE_WORK)/6_final_fast.spef &: $(METAL_BASE_WORK)/6_final.def \
  $(METAL_BASE_WORK)/lefs.txt
	@mkdir -p $(METAL_PLAN_DIR)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(TIMING_LIBS)"; else libs="$(TIMING_FAST_LIBS)"; fi; \
	  log=$(METAL_PLAN_DIR)/base_timing_$$corner.log; \
	  TIMING_LIBS="$$libs" TIMING_CORNER=$$corner TIMING_STAGE=route TIMING_SDC=constraints/tcc_func.sdc \
	    TIMING_DEF=$(METAL_BASE_WORK)/6_final.def TIMING_LEFS="$$(cat $(METAL_BASE_WORK)/lefs.txt)" \
	    TIMING_SPEF=$(METAL_BASE_WORK)/6_final_$$corner.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -threads $(FLOW_THREADS) -exit flow/route_timing.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; exit 1; }; \
	  grep -E '^route (timing|check):' $$log; \
	done

# Planted RTL of release 1.3, each of which the bench must fail
.PHONY: metal-bench-cases

metal-bench-cases: $(METAL_SRC)/inputs.sha256
	tests/cases/lost_crossing_rtl/run_cases.sh $(METAL_SRC) $(METAL_DIR_BUILD)/bench_cases
