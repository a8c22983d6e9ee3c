# Release 1.2: spare and decap cells placed into the release 1.1 database,
# its own layout stages, checks and sign-off

SPARE_DIR_BUILD ?= build/spare

# Release 1.1's final database and DEF, which the edit starts from
SPARE_BASE_RESULTS ?= $(ECO_RESULTS)
SPARE_BASE_DEF ?= $(ECO_FLOW_WORK)/6_final.def

SPARE_FLOW_WORK = $(abspath $(SPARE_DIR_BUILD)/flow)
SPARE_RESULTS = $(SPARE_FLOW_WORK)/results/ihp-sg13g2/tcc/spare
SPARE_LOGS = $(SPARE_FLOW_WORK)/logs/ihp-sg13g2/tcc/spare
SPARE_REPORT_DIR = $(SPARE_FLOW_WORK)/edit
SPARE_FLOW_MAKE = $(MAKE) -j 1 --no-print-directory -C $(SPARE_FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SPARE_FLOW_WORK) FLOW_VARIANT=spare \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_DIR_BUILD)/synth/tcc_chip.v) SDC_FILE=$(abspath $(FLOW_SDC))

SPARE_RECIPE = eco/spare_cluster.txt
SPARE_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
SPARE_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The tightest gcells of release 1.0's global route at the elbow, grown by
# one gcell on each side (doc/spare_cells.rst)
SPARE_AVOID = 878.4 806.4 964.8 892.8

.PHONY: spare-plan spare-edit spare-final spare-gds spare-inputs-checked

# Stamp of the edit's inputs
# The plan and the edit are made again when the content of an input changes,
# not its date.
# The chain list comes with release 1.1's database, so it has no rule of its own.
SPARE_INPUTS = $(SPARE_BASE_DEF) $(SPARE_BASE_RESULTS)/6_final.odb \
  $(SPARE_RECIPE) eco/spare_plan.py eco/spare_edit.tcl constraints/tcc_func.sdc

$(SPARE_DIR_BUILD)/inputs.sha256: spare-inputs-checked $(SPARE_INPUTS) $(FLOW_LEFS)
	@mkdir -p $(@D)
	@sha256sum $(SPARE_INPUTS) $(SPARE_BASE_RESULTS)/scan_chains.json $$(cat $(FLOW_LEFS)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "spare: inputs changed"; fi

spare-inputs-checked:

$(SPARE_DIR_BUILD)/places.txt: $(SPARE_DIR_BUILD)/inputs.sha256
	python3 eco/spare_plan.py --def $(SPARE_BASE_DEF) --lef $$(cat $(FLOW_LEFS)) \
	  --recipe $(SPARE_RECIPE) --decap $(SPARE_DECAP_CELLS) --avoid $(SPARE_AVOID) --out $@

spare-plan: $(SPARE_DIR_BUILD)/places.txt

# Edit of the final database: clusters, decap cells, fill, and the tie nets routed
$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_DIR_BUILD)/places.txt
	@mkdir -p $(@D) $(SPARE_REPORT_DIR)
	@rm -f $@
	@echo "spare edit: logs in $(SPARE_LOGS)"
	@SPARE_INPUT=$(SPARE_BASE_RESULTS)/6_final.odb SPARE_OUTPUT=$@ SPARE_PLACES=$(abspath $(SPARE_DIR_BUILD)/places.txt) \
	  SPARE_SDC=$(CURDIR)/constraints/tcc_func.sdc \
	  SPARE_REPORT_DIR=$(SPARE_REPORT_DIR) \
	  $(SPARE_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/spare_edit.tcl RUN_LOG_NAME_STEM=6_1_spare_edit \
	  > $(SPARE_REPORT_DIR)/edit.log 2>&1
	@test -f $@ || { tail -n 40 $(SPARE_REPORT_DIR)/edit.log; exit 1; }
	@cp $(SPARE_BASE_RESULTS)/scan_chains.json $(SPARE_RESULTS)/scan_chains.json
	@grep -h -E '^spare edit:|DRT-0199|DPL-0|ANT-' $(SPARE_REPORT_DIR)/edit.log

spare-edit: $(SPARE_RESULTS)/6_1_fill.odb

# Final report and GDS, as release 1.0's flow writes them
$(SPARE_RESULTS)/6_final.odb: $(SPARE_RESULTS)/6_1_fill.odb
	@cp $(SPARE_BASE_RESULTS)/5_route.sdc $(SPARE_RESULTS)/5_route.sdc
	@cp $(SPARE_BASE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	@echo "spare final: final report and GDS, logs in $(SPARE_LOGS)"
	@$(SPARE_FLOW_MAKE) do-6_final.sdc do-6_report do-gds > $(SPARE_FLOW_WORK)/final.log 2>&1 \
	  || { tail -n 30 $(SPARE_FLOW_WORK)/final.log; exit 1; }
	@ls -l $(SPARE_RESULTS)/6_final.gds

spare-final: $(SPARE_RESULTS)/6_final.odb

$(SPARE_FLOW_WORK)/%.def: $(SPARE_RESULTS)/%.odb
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/write_def.tcl \
	  > $(SPARE_FLOW_WORK)/$*.def.log 2>&1 || { tail -n 20 $(SPARE_FLOW_WORK)/$*.def.log; exit 1; }

SPARE_GDS = $(SPARE_FLOW_WORK)/tcc_chip.gds

ifneq ($(FLOW_WORK),$(SPARE_FLOW_WORK))
$(SPARE_GDS): $(SPARE_RESULTS)/6_final.odb flow/seal_and_fill.py flow/config.mk
	$(GDS_PYTHON) flow/seal_and_fill.py $(SPARE_RESULTS)/6_final.gds $(SPARE_FLOW_WORK)/seal_and_fill/$(@F) \
	  --width $(word 1,$(DIE_SIZE)) --height $(word 2,$(DIE_SIZE)) --work $(SPARE_FLOW_WORK)/seal_and_fill
	@mv -f $(SPARE_FLOW_WORK)/seal_and_fill/$(@F) $@

$(SPARE_FLOW_WORK)/lefs.txt: $(FLOW_LEFS)
	@mkdir -p $(@D)
	cp $< $@
endif

spare-gds: $(SPARE_GDS) $(SPARE_FLOW_WORK)/6_final.def

# Own checks of the spare cells, on the final DEF and on planted bad layouts
# SPARE_USED names the list of spares that a metal-only change uses. Release 1.2
# uses none, so it is empty.
SPARE_USED ?=
SPARE_USED_OPTION = $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: check-spares check-spares-cases

check-spares: $(SPARE_FLOW_WORK)/6_final.def
	python3 scripts/check_spares.py $(SPARE_FLOW_WORK)/6_final.def $(SPARE_RECIPE) $(SPARE_CELL_LEF) \
	  --pending signoff/pending --summary $(SPARE_DIR_BUILD)/spares.json $(SPARE_USED_OPTION)

check-spares-cases: $(SPARE_FLOW_WORK)/6_final.def
	python3 tests/cases/spare_layouts/run_cases.py $(SPARE_FLOW_WORK)/6_final.def $(SPARE_DIR_BUILD)/cases \
	  --recipe $(SPARE_RECIPE) --lef $(SPARE_CELL_LEF) --pending signoff/pending $(SPARE_USED_OPTION)

# Checks of the release 1.2 netlist, as release 1.1's
SPARE_NETLIST = $(SPARE_RESULTS)/6_final.v

.PHONY: spare-equiv spare-check-scan spare-check-scan-cases spare-xprop

spare-equiv: $(ECO_SRC)/inputs.sha256 $(SPARE_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory equiv-place EQUIV_PLACE_NETLIST=$(SPARE_NETLIST) \
	  EQUIV_PLACE_DIR=$(SPARE_DIR_BUILD)/equiv SYNTH_SOURCES="$(addprefix $(ECO_SRC)/,$(SYNTH_SOURCES))"

spare-check-scan: $(SPARE_RESULTS)/6_final.odb
	python3 tests/scan/run_shift.py --netlist $(SPARE_NETLIST) --spare 'spare_c*' \
	  --chains $(SPARE_RESULTS)/scan_chains.json --build $(SPARE_DIR_BUILD)/scan $(SPARE_USED_OPTION)

# The shift test on copies of the netlist with a used spare flop
spare-check-scan-cases: $(SPARE_RESULTS)/6_final.odb
	tests/scan/run_used_cases.sh $(SPARE_NETLIST) $(SPARE_RESULTS)/scan_chains.json $(SPARE_DIR_BUILD)/scan_cases \
	  $(SPARE_USED)

spare-xprop: $(SPARE_RESULTS)/6_final.odb
	@$(MAKE) --no-print-directory xprop-final xprop-cases XPROP_NETLIST=$(SPARE_NETLIST) \
	  XPROP_DIR=$(SPARE_DIR_BUILD)/xprop

# Timing of the final layout on OpenROAD's extraction, one corner a session,
# which also writes the SPEF of the hand-off views
.PHONY: spare-route-timing

spare-route-timing: FLOW_WORK = $(SPARE_FLOW_WORK)
spare-route-timing: FLOW_RESULTS = $(SPARE_RESULTS)
spare-route-timing: $(SPARE_FLOW_WORK)/6_final.def $(SPARE_FLOW_WORK)/lefs.txt
	$(call stage_timing,route,6_final,$(SPARE_FLOW_WORK)/6_final.def,openroad)

# Sign-off of release 1.2: its own configuration, then the project's checks
SPARE_SIGNOFF_CONFIG = signoff/tcc_spare.toml
SPARE_SIGNOFF_OUT = $(SIGNOFF_OUT)/spare
SPARE_OWN = TM2_GDS=$(SPARE_GDS) SIGNAL_DEF=$(SPARE_FLOW_WORK)/6_final.def GRID_DEF=$(SPARE_FLOW_WORK)/6_final.def \
  SIGNOFF_FULL=$(SPARE_SIGNOFF_OUT) GRID_WORK=$(SPARE_DIR_BUILD)/grid GRID_MAPS=$(SPARE_DIR_BUILD)/grid/maps \
  PINOUT_FINAL_DEF=$(SPARE_FLOW_WORK)/6_final.def TM2_REPORT=$(SPARE_DIR_BUILD)/tm2_markers.txt \
  LAYERS_WORK=$(SPARE_DIR_BUILD)/layers GRID_CASES=$(SPARE_DIR_BUILD)/grid_cases \
  TIMING_CASES=$(SPARE_DIR_BUILD)/timing_cases PINOUT_FINAL_LOG=$(SPARE_FLOW_WORK)/check_pinout_final.log

.PHONY: signoff-spare signoff-spare-own spare-handoff

signoff-spare: spare-gds eco-synth eco-src
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF_OUT)
	$(MAKE) -j 1 signoff-spare-own

signoff-spare-own: check-spares check-spares-cases spare-check-scan spare-check-scan-cases spare-xprop spare-equiv
	@$(MAKE) --no-print-directory check-tm2 check-signal-layers check-signal-layers-case check-grid \
	  check-grid-cases check-pinout-final timing-doc-cases $(SPARE_OWN)

spare-handoff: spare-gds spare-route-timing
	@$(MAKE) --no-print-directory handoff-views handoff-check handoff-check-cases CHIP_GDS=$(SPARE_GDS) \
	  FLOW_DIR=$(SPARE_DIR_BUILD)/flow HANDOFF_DIR=$(SPARE_DIR_BUILD)/handoff HANDOFF_CASES=$(SPARE_DIR_BUILD)/handoff_cases

# Decap trial: the platform's fill with decap cells on a copy of the release
# 1.1 database, and the kit's own Metal1 and Via1 rules on its GDS
DECAP_TRIAL_DIR = $(abspath build/decap_trial)
DECAP_TRIAL_WORK = $(DECAP_TRIAL_DIR)/flow
DECAP_TRIAL_RESULTS = $(DECAP_TRIAL_WORK)/results/ihp-sg13g2/tcc/trial
DECAP_TRIAL_FLOW_MAKE = $(MAKE) -j 1 --no-print-directory -C $(DECAP_TRIAL_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(DECAP_TRIAL_WORK) FLOW_VARIANT=trial \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS)
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: decap-trial

decap-trial: $(SPARE_BASE_RESULTS)/6_final.odb eco/decap_trial.tcl
	@mkdir -p $(DECAP_TRIAL_RESULTS)
	TRIAL_INPUT=$< TRIAL_OUTPUT=$(DECAP_TRIAL_RESULTS)/6_final.odb \
	  TRIAL_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8" \
	  $(DECAP_TRIAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/decap_trial.tcl RUN_LOG_NAME_STEM=decap_trial \
	  > $(DECAP_TRIAL_WORK)/trial.log 2>&1 || { tail -n 20 $(DECAP_TRIAL_WORK)/trial.log; exit 1; }
	@grep '^decap trial:' $(DECAP_TRIAL_WORK)/trial.log
	$(DECAP_TRIAL_FLOW_MAKE) do-gds > $(DECAP_TRIAL_WORK)/gds.log 2>&1 || { tail -n 20 $(DECAP_TRIAL_WORK)/gds.log; exit 1; }
	@for gds in $(DECAP_TRIAL_RESULTS)/6_final.gds $(SPARE_BASE_RESULTS)/6_final.gds; do \
	  name=$$(basename $$(dirname $$gds)); rm -rf $(DECAP_TRIAL_DIR)/drc_$$name; \
	  $(GDS_PYTHON) $(KIT_DRC) --path=$$gds --run_dir=$(DECAP_TRIAL_DIR)/drc_$$name --table=metal1 --table=via1 \
	    --mp=4 --no_density --no_offgrid > $(DECAP_TRIAL_DIR)/drc_$$name.log 2>&1 || exit 1; \
	  grep -h -E 'Total DRC|violations' $(DECAP_TRIAL_DIR)/drc_$$name.log | sed "s|^|decap trial $$name: |"; \
	done

# The lock and design groups of release 1.2's configuration, for CI; its bench
# is release 1.1's, which eco-function runs
.PHONY: spare-function

spare-function: eco-src
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/spare_function
