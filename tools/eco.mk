# Group threshold ECO: the patched RTL, its synthesis, the edit of the
# release 1.0 database and the ECO's own layout stages

ECO_DIR_BUILD ?= build/eco
ECO_SRC = $(ECO_DIR_BUILD)/src
ECO_PATCH = eco/group_threshold.patch
ECO_COPIED = rtl model tb tests/cases/sram_fault

# Release 1.0's final database, which the ECO starts from
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_BASE_WORK ?= $(FLOW_WORK)

ECO_FLOW_WORK = $(abspath $(ECO_DIR_BUILD)/flow)
ECO_RESULTS = $(ECO_FLOW_WORK)/results/ihp-sg13g2/tcc/eco
ECO_LOGS = $(ECO_FLOW_WORK)/logs/ihp-sg13g2/tcc/eco
ECO_REPAIR_DIR = $(ECO_FLOW_WORK)/repair
ECO_FLOW_MAKE = $(MAKE) -j 1 --no-print-directory -C $(ECO_FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_DIR_BUILD)/synth/tcc_chip.v) SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: eco-src eco-synth eco-cone eco-edit eco-repair eco-final eco-gds

# Patched copy of the RTL, model and benches
# It is made again whenever the patch or a copied file changes in content.
$(ECO_SRC)/inputs.sha256: eco-inputs-checked
	@mkdir -p $(@D)
	@find $(ECO_COPIED) -type f | sort | xargs sha256sum > $@.new
	@sha256sum $(ECO_PATCH) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests; \
	  for path in $(ECO_COPIED); do mkdir -p $(ECO_SRC)/$$(dirname $$path); cp -r $$path $(ECO_SRC)/$$path; done; \
	  patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH) || { rm -f $@.new; echo "eco: the patch does not apply"; exit 1; }; \
	  mv -f $@.new $@; echo "eco: patched copy in $(ECO_SRC)"; fi

.PHONY: eco-inputs-checked
eco-inputs-checked:

eco-src: $(ECO_SRC)/inputs.sha256

# Synthesis of the patched RTL, as the chip's own, for the cell count and
# the equivalence check
$(ECO_DIR_BUILD)/synth/tcc_chip.v: $(ECO_SRC)/inputs.sha256 tools/synth.tcl
	@mkdir -p $(@D)
	@echo "eco synth: gatesyn tools/synth.tcl $(@D), log in $(@D)/synth.log"
	@gatesyn tools/synth.tcl $(@D) $(wildcard $(ECO_SRC)/rtl/*.sv) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep '^synth: *\(cells\|registers\|logic\|buffers\)' $(@D)/synth.log

eco-synth: $(ECO_DIR_BUILD)/synth/tcc_chip.v

# The ECO logic alone, between registers of the release 1.0 netlist
$(ECO_DIR_BUILD)/cone/threshold_cone.v: eco/threshold_cone.sv tools/eco_cone.tcl
	@mkdir -p $(@D)
	@gatesyn tools/eco_cone.tcl $(@D) > $(@D)/cone.log 2>&1 || { tail -n 30 $(@D)/cone.log; exit 1; }
	@grep '^eco cone:' $(@D)/cone.log

eco-cone: $(ECO_DIR_BUILD)/cone/threshold_cone.v

# Edit of the final database: the ECO cells, the register on its chain and
# clock leaves, placement of the new cells and routing of the changed nets.
ECO_NEW_REGISTERS = 23

$(ECO_RESULTS)/5_6_eco_edit.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/scan_chains.json \
  $(ECO_DIR_BUILD)/cone/threshold_cone.v eco/threshold_edit.tcl
	@mkdir -p $(@D) $(ECO_REPAIR_DIR)
	@rm -f $@
	@echo "eco edit: logs in $(ECO_LOGS)"
	@python3 eco/scan_chain.py $(ECO_BASE_RESULTS)/scan_chains.json --new $(ECO_NEW_REGISTERS) \
	  --order $(ECO_REPAIR_DIR)/chain_order.txt
	@ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SDC=$(CURDIR)/constraints/tcc_func.sdc \
	  ECO_CONE=$(abspath $(ECO_DIR_BUILD)/cone/threshold_cone.v) \
	  ECO_CHAIN_ORDER=$(ECO_REPAIR_DIR)/chain_order.txt ECO_CHAIN_INSERT=$(ECO_REPAIR_DIR)/chain_insert.txt \
	  ECO_REPORT_DIR=$(ECO_REPAIR_DIR) \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/threshold_edit.tcl RUN_LOG_NAME_STEM=5_6_eco_edit \
	  > $(ECO_REPAIR_DIR)/edit.log 2>&1
	@test -f $@ || { tail -n 40 $(ECO_REPAIR_DIR)/edit.log; exit 1; }
	@python3 eco/scan_chain.py $(ECO_BASE_RESULTS)/scan_chains.json \
	  --insert $(ECO_REPAIR_DIR)/chain_insert.txt --out $(ECO_RESULTS)/scan_chains.json
	@grep -h -E '^eco edit:|DRT-0199|RSZ-00(3|5)' $(ECO_REPAIR_DIR)/edit.log

eco-edit: $(ECO_RESULTS)/5_6_eco_edit.odb

# The routed-layout repair passes of release 1.0, unchanged, on the edited database
$(ECO_FLOW_WORK)/%.def: $(ECO_RESULTS)/%.odb
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/write_def.tcl \
	  > $(ECO_FLOW_WORK)/$*.def.log 2>&1 || { tail -n 20 $(ECO_FLOW_WORK)/$*.def.log; exit 1; }

$(ECO_REPAIR_DIR)/%_slow.spef $(ECO_REPAIR_DIR)/%_fast.spef: $(ECO_FLOW_WORK)/%.def flow/eco_extract.tcl $(FLOW_LEFS)
	@mkdir -p $(@D)
	@ECO_LEFS="$$(cat $(FLOW_LEFS))" ECO_DEF=$< ECO_CORNERS="slow fast" ECO_SPEF_PREFIX=$(ECO_REPAIR_DIR)/$* \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -threads $(FLOW_THREADS) -exit flow/eco_extract.tcl > $(ECO_REPAIR_DIR)/$*_extract.log 2>&1 \
	  || { tail -n 20 $(ECO_REPAIR_DIR)/$*_extract.log; exit 1; }
	@grep -h '^eco extract:' $(ECO_REPAIR_DIR)/$*_extract.log

# $(1) pass name, $(2) input stage, $(3) output stage, $(4) mode, $(5) corner,
# $(6) setup or hold, $(7) margin
define eco_repair_pass
$(ECO_RESULTS)/$(3).odb: $(ECO_RESULTS)/$(2).odb $(ECO_REPAIR_DIR)/$(2)_$(5).spef flow/eco_timing.tcl
	@rm -f $$@
	@ECO_NAME=$(1) ECO_INPUT=$$< ECO_OUTPUT=$$@ ECO_SDC=$(CURDIR)/constraints/tcc_$(4).sdc \
	  ECO_CORNER=$(5) ECO_REPAIR=$(6) ECO_MARGIN=$(7) \
	  ECO_SPEF_PREFIX=$(ECO_REPAIR_DIR)/$(2) ECO_REPORT_DIR=$(ECO_REPAIR_DIR) \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=$(3) \
	  > $(ECO_REPAIR_DIR)/$(1).log 2>&1
	@test -f $$@ || { tail -n 30 $(ECO_REPAIR_DIR)/$(1).log; exit 1; }
	@grep -h -E '^eco $(1):|RSZ-00(51|32)' $(ECO_REPAIR_DIR)/$(1).log
endef

# The functional setup pass keeps 0.2 ns rather than release 1.0's 0.5 ns.
# Release 1.0's own paths ended at +0.51 ns, so at 0.5 ns the pass took 17
# endpoints, group tree paths among them, and with the old cells held at
# their size it added 102 buffers (run eco_6). At 0.2 ns it takes the two
# reply register bits behind the ECO's read path.
ECO_EDIT_FUNC_MARGIN = 0.2

$(eval $(call eco_repair_pass,scan,5_6_eco_edit,5_7_eco_scan,scan,slow,setup,$(ECO_SCAN_MARGIN)))
$(eval $(call eco_repair_pass,func,5_7_eco_scan,5_8_eco_func,func,slow,setup,$(ECO_EDIT_FUNC_MARGIN)))
$(eval $(call eco_repair_pass,hold,5_8_eco_func,6_1_fill,func,fast,hold,$(ECO_HOLD_MARGIN)))

.SECONDARY: $(ECO_FLOW_WORK)/5_6_eco_edit.def $(ECO_FLOW_WORK)/5_7_eco_scan.def $(ECO_FLOW_WORK)/5_8_eco_func.def

eco-repair: $(ECO_RESULTS)/6_1_fill.odb

# Final report and GDS of the ECO, as the release 1.0 flow writes them
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	@cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@echo "eco final: final report and GDS, logs in $(ECO_LOGS)"
	@$(ECO_FLOW_MAKE) do-6_final.sdc do-6_report do-gds > $(ECO_FLOW_WORK)/final.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW_WORK)/final.log; exit 1; }
	@ls -l $(ECO_RESULTS)/6_final.gds

eco-final: $(ECO_RESULTS)/6_final.odb

ECO_GDS = $(ECO_FLOW_WORK)/tcc_chip.gds

# A make call for the ECO's views names the ECO's folder as the flow's, and
# then the flow's own rules make these files
ifneq ($(FLOW_WORK),$(ECO_FLOW_WORK))
$(ECO_GDS): $(ECO_RESULTS)/6_final.odb flow/seal_and_fill.py flow/config.mk
	$(GDS_PYTHON) flow/seal_and_fill.py $(ECO_RESULTS)/6_final.gds $(ECO_FLOW_WORK)/seal_and_fill/$(@F) \
	  --width $(word 1,$(DIE_SIZE)) --height $(word 2,$(DIE_SIZE)) --work $(ECO_FLOW_WORK)/seal_and_fill
	@mv -f $(ECO_FLOW_WORK)/seal_and_fill/$(@F) $@

$(ECO_FLOW_WORK)/lefs.txt: $(FLOW_LEFS)
	@mkdir -p $(@D)
	cp $< $@
endif

$(ECO_FLOW_WORK)/6_final.def: $(ECO_RESULTS)/6_final.odb

eco-gds: $(ECO_GDS) $(ECO_FLOW_WORK)/6_final.def

# Checks of the ECO netlist: equivalence with the patched RTL, the scan shift
# through every chain, and the four-state reset simulation
ECO_NETLIST = $(ECO_RESULTS)/6_final.v

.PHONY: eco-equiv eco-check-scan eco-xprop

eco-equiv: $(ECO_SRC)/inputs.sha256 $(ECO_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory equiv-place EQUIV_PLACE_NETLIST=$(ECO_NETLIST) \
	  EQUIV_PLACE_DIR=$(ECO_DIR_BUILD)/equiv SYNTH_SOURCES="$(addprefix $(ECO_SRC)/,$(SYNTH_SOURCES))"

eco-check-scan: $(ECO_RESULTS)/6_final.odb
	python3 tests/scan/run_shift.py --netlist $(ECO_NETLIST) \
	  --chains $(ECO_RESULTS)/scan_chains.json --build $(ECO_DIR_BUILD)/scan

eco-xprop: $(ECO_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory xprop-final xprop-cases XPROP_NETLIST=$(ECO_NETLIST) \
	  XPROP_DIR=$(ECO_DIR_BUILD)/xprop

# Timing of the ECO's final layout on OpenROAD's extraction, one corner a
# session, which also writes the SPEF of the hand-off views
.PHONY: eco-route-timing

eco-route-timing: FLOW_WORK = $(ECO_FLOW_WORK)
eco-route-timing: FLOW_RESULTS = $(ECO_RESULTS)
eco-route-timing: $(ECO_FLOW_WORK)/6_final.def $(ECO_FLOW_WORK)/lefs.txt
	$(call stage_timing,route,6_final,$(ECO_FLOW_WORK)/6_final.def,openroad)

# Sign-off of the ECO: its own configuration, then the project's checks on
# the ECO's layout, netlist and sign-off reports
ECO_SIGNOFF_CONFIG = signoff/tcc_eco.toml
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/eco
ECO_OWN = TM2_GDS=$(ECO_GDS) SIGNAL_DEF=$(ECO_FLOW_WORK)/6_final.def GRID_DEF=$(ECO_FLOW_WORK)/6_final.def \
  SIGNOFF_FULL=$(ECO_SIGNOFF_OUT) GRID_WORK=$(ECO_DIR_BUILD)/grid GRID_MAPS=$(ECO_DIR_BUILD)/grid/maps \
  PINOUT_FINAL_DEF=$(ECO_FLOW_WORK)/6_final.def TM2_REPORT=$(ECO_DIR_BUILD)/tm2_markers.txt \
  LAYERS_WORK=$(ECO_DIR_BUILD)/layers GRID_CASES=$(ECO_DIR_BUILD)/grid_cases \
  TIMING_CASES=$(ECO_DIR_BUILD)/timing_cases PINOUT_FINAL_LOG=$(ECO_FLOW_WORK)/check_pinout_final.log

.PHONY: signoff-eco signoff-eco-own eco-function

signoff-eco: eco-gds eco-synth eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) -j 1 signoff-eco-own

signoff-eco-own: eco-check-scan eco-xprop eco-equiv
	@$(MAKE) --no-print-directory check-tm2 check-signal-layers check-signal-layers-case check-grid \
	  check-grid-cases check-pinout-final timing-doc-cases $(ECO_OWN)

# The ECO configuration's function checks on the patched copy, for CI
eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function

# Hand-off views of the ECO, as release 1.0's, in build/eco/handoff
.PHONY: eco-handoff

eco-handoff: eco-gds eco-route-timing
	@$(MAKE) --no-print-directory handoff-views handoff-check handoff-check-cases CHIP_GDS=$(ECO_GDS) \
	  FLOW_DIR=$(ECO_DIR_BUILD)/flow HANDOFF_DIR=$(ECO_DIR_BUILD)/handoff HANDOFF_CASES=$(ECO_DIR_BUILD)/handoff_cases
