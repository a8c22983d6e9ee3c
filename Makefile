# Trigger concentrator chip

.DEFAULT_GOAL := place

# Synthesis
ifneq ($(wildcard tools/synth.mk),)
include tools/synth.mk
else
build/synth/tcc_chip.v build/synth/tcc_chip.sdc:
	@echo "synthesis: tools/synth.mk is missing, so $@ cannot be made"
	@exit 1
endif

# Floorplan, power grid and placement
include tools/flow.mk

# Equivalence of the placed netlist
include tools/equiv.mk

# Unknown values at the outputs of the final netlist
include tools/xprop.mk

# Memory BIST with planted SRAM faults
include tools/bistfault.mk

# Latency while a port's clock drifts after its start
include tools/drift.mk

# Receive FIFO depth, soft reset counts and ring reset cuts, with probes inside the chip
include tools/resetfifo.mk

# Load conditions of the register groups on the workload
include tools/power.mk

.PHONY: floorplan place images

floorplan: flow-floorplan

place: flow-place

# Pictures
IMAGE_DIR ?= runs
IMAGE_WIDTH = 800

images: flow-place $(IMAGE_DIR)/tcc_floorplan.png $(IMAGE_DIR)/tcc_place.png $(IMAGE_DIR)/tcc_route.png \
  $(IMAGE_DIR)/tcc_congestion.png $(IMAGE_DIR)/tcc_gates.png

$(IMAGE_DIR)/tcc_floorplan.png: $(FLOW_WORK)/2_floorplan.def
$(IMAGE_DIR)/tcc_place.png: $(FLOW_WORK)/3_6_place_repair_timing.def
$(IMAGE_DIR)/tcc_route.png: $(FLOW_WORK)/6_final.def

$(IMAGE_DIR)/tcc_%.png: $(FLOW_LEFS)
	@mkdir -p $(@D)
	IMAGE_LEFS=$(FLOW_LEFS) IMAGE_DEF=$(filter %.def,$^) IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -exit flow/image.tcl \
	  > $(FLOW_WORK)/image_$*.log 2>&1 || { tail -n 20 $(FLOW_WORK)/image_$*.log; exit 1; }
	@echo "images: wrote $@"

# The clock gates and the registers of each, in a colour a group, over the core
GATE_IMAGE_AREA = 436 434 1984 1985

$(IMAGE_DIR)/tcc_gates.png: $(FLOW_WORK)/6_final.def $(FLOW_LEFS) scripts/gate_map.py
	@mkdir -p $(@D)
	python3 scripts/gate_map.py --def $< --lefs $(FLOW_LEFS) --area $(GATE_IMAGE_AREA) --pixel 2 --png $@

# Cell density and crowded gcells at the elbow after global route. The router
# writes its congestion report only when edges overflow, so an older report
# than the global route's database is left out.
CONGESTION_REPORT = $(FLOW_WORK)/reports/ihp-sg13g2/tcc/base/congestion_post_recover_power.rpt
CONGESTION_AREA = 700 700 1300 1300

$(IMAGE_DIR)/tcc_congestion.png: $(FLOW_WORK)/5_1_grt.def $(FLOW_LEFS) scripts/congestion_map.py
	@mkdir -p $(@D)
	@report=/dev/null; \
	  if [ -f $(CONGESTION_REPORT) ] && [ $(CONGESTION_REPORT) -nt $(FLOW_RESULTS)/5_1_grt.odb ]; then \
	    report=$(CONGESTION_REPORT); fi; \
	  echo "images: congestion report $$report"; \
	  python3 scripts/congestion_map.py --def $< --lefs $(FLOW_LEFS) --report $$report \
	    --area $(CONGESTION_AREA) --scale 6 --png $@

# Clock tree, routing and the sealed, filled GDS
CHIP_GDS = $(FLOW_WORK)/tcc_chip.gds
DIE_SIZE = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk))
GDS_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: cts route gds

cts: flow-cts

route: flow-route

gds: flow-final $(CHIP_GDS)

# The stock flow merges its GDS again on every call, so the sealed copy
# follows the final database instead
$(CHIP_GDS): $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/6_final.def flow/seal_and_fill.py flow/config.mk
	$(GDS_PYTHON) flow/seal_and_fill.py $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/seal_and_fill/$(@F) \
	  --width $(word 1,$(DIE_SIZE)) --height $(word 2,$(DIE_SIZE)) --work $(FLOW_WORK)/seal_and_fill \
	  --keepout-def $(FLOW_WORK)/6_final.def
	@mv -f $(FLOW_WORK)/seal_and_fill/$(@F) $@

# Hand-off views
# GDS, LEF, netlist, SPEF and Liberty of the final layout, and one resolved
# SDC for each mode, in build/handoff
HANDOFF_DIR = build/handoff
HANDOFF_MODES = func scan bist capture
HANDOFF_CORNERS = slow fast
HANDOFF_PADS = 88
HANDOFF_INPUTS = $(CHIP_GDS) $(FLOW_WORK)/6_final.def $(FLOW_LEFS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_WORK)/6_final_$(corner).spef)
HANDOFF_CASES = build/handoff_cases

.PHONY: handoff handoff-views handoff-check handoff-check-cases

handoff: gds flow-route-timing
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check
	@$(MAKE) --no-print-directory handoff-check-cases

# The views follow the final layout as it stands, without a flow stage before them
handoff-views:
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)
	cp $(CHIP_GDS) $(HANDOFF_DIR)/tcc_chip.gds
	@first=1; for corner in $(HANDOFF_CORNERS); do \
	  if [ $$corner = slow ]; then libs="$(TIMING_LIBS)"; else libs="$(TIMING_FAST_LIBS)"; fi; \
	  cp $(FLOW_WORK)/6_final_$$corner.spef $(HANDOFF_DIR)/tcc_chip_$$corner.spef; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) VIEW_FIRST=$$first VIEW_LEFS="$$(cat $(FLOW_LEFS))" \
	  VIEW_LIBS="$$libs" VIEW_DEF=$(FLOW_WORK)/6_final.def VIEW_SDC=constraints/tcc_func.sdc \
	  VIEW_SPEF=$(FLOW_WORK)/6_final_$$corner.spef \
	  openroad -no_splash -threads $(FLOW_THREADS) -exit flow/write_views.tcl \
	    > $(HANDOFF_DIR)/views_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(HANDOFF_DIR)/views_$$corner.log; first=0; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  VIEW_LIBS="$(TIMING_LIBS)" VIEW_NETLIST=$(HANDOFF_DIR)/tcc_chip.v VIEW_SDC=constraints/tcc_$$mode.sdc \
	  VIEW_OUT=$(HANDOFF_DIR)/tcc_chip_$$mode.sdc \
	  sta -no_init -no_splash -exit flow/write_mode_sdc.tcl > $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/sdc_$$mode.log; exit 1; }; \
	  grep '^views:' $(HANDOFF_DIR)/sdc_$$mode.log; \
	done

# Read each view back: the LEF and the netlist in OpenROAD, each Liberty model
# in a timing session, and each mode's SDC with the netlist and each corner's
# SPEF. The slow corner also times each mode from its source constraints, and
# the figures must equal those of the resolved SDC.
handoff-check:
	@failed=0; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEFS="$$(cat $(FLOW_LEFS))" HANDOFF_PADS=$(HANDOFF_PADS) \
	  openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/check_handoff_layout.tcl \
	  > $(HANDOFF_DIR)/check_layout.log 2>&1 || failed=1; \
	grep '^handoff check:' $(HANDOFF_DIR)/check_layout.log || { tail -n 20 $(HANDOFF_DIR)/check_layout.log; failed=1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LIB=$(HANDOFF_DIR)/tcc_chip_$$corner.lib \
	    sta -no_init -no_splash -threads 1 -exit scripts/check_handoff_liberty.tcl > $(HANDOFF_DIR)/check_lib_$$corner.log 2>&1 \
	    || failed=1; \
	  grep '^handoff check:' $(HANDOFF_DIR)/check_lib_$$corner.log \
	    || { tail -n 20 $(HANDOFF_DIR)/check_lib_$$corner.log; failed=1; }; \
	done; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS) source; do \
	  if [ $$corner = source ]; then \
	    sdc=constraints/tcc_$$mode.sdc; libs="$(TIMING_LIBS)"; spef=slow; \
	  else \
	    sdc=$(HANDOFF_DIR)/tcc_chip_$$mode.sdc; spef=$$corner; \
	    if [ $$corner = slow ]; then libs="$(TIMING_LIBS)"; else libs="$(TIMING_FAST_LIBS)"; fi; \
	  fi; \
	  log=$(HANDOFF_DIR)/check_sdc_$${mode}_$$corner.log; \
	  HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$(HANDOFF_DIR)/tcc_chip.v HANDOFF_SDC=$$sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/tcc_chip_$$spef.spef HANDOFF_NAME="$$mode $$corner" \
	    sta -no_init -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl > $$log 2>&1 || failed=1; \
	  grep '^handoff check:' $$log || { tail -n 20 $$log; failed=1; }; \
	done; \
	resolved=$$(sed -n 's/^handoff check: timing [a-z]* slow: //p' $(HANDOFF_DIR)/check_sdc_$${mode}_slow.log); \
	source=$$(sed -n 's/^handoff check: timing [a-z]* source: //p' $(HANDOFF_DIR)/check_sdc_$${mode}_source.log); \
	if [ -n "$$resolved" ] && [ "$$resolved" = "$$source" ]; then \
	  echo "handoff check: PASS timing $$mode: the resolved SDC times as its source"; \
	else \
	  echo "handoff check: FAIL timing $$mode: the resolved SDC gives '$$resolved', its source '$$source'"; failed=1; \
	fi; \
	done; \
	if [ $$failed = 0 ]; then echo "HANDOFF CHECK PASS"; else echo "HANDOFF CHECK FAIL"; fi; \
	exit $$failed

# The Liberty check on models with a planted fault
handoff-check-cases:
	tests/cases/handoff/run_cases.sh $(HANDOFF_DIR)/tcc_chip_slow.lib $(HANDOFF_CASES)

# Floorplan and scan targets of the placed chip
PLACED_DEF = $(FLOW_WORK)/3_6_place_repair_timing.def
CHECK_ENV = CHECK_LEFS="$$(cat $(FLOW_LEFS))" CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.json \
  CHECK_CONFIG=flow/config.mk CHECK_UTIL_MIN=0.40 CHECK_UTIL_MAX=0.52

.PHONY: check-floorplan check-floorplan-cases

check-floorplan: flow-place $(PLACED_DEF) $(FLOW_LEFS)
	@$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) openroad -exit scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/check_floorplan.log 2>&1; status=$$?; \
	  grep '^floorplan check:\|^FLOORPLAN' $(FLOW_WORK)/check_floorplan.log; exit $$status

check-floorplan-cases: flow-place $(PLACED_DEF) $(FLOW_LEFS)
	@$(CHECK_ENV) tests/floorplan/run_cases.sh $(PLACED_DEF) $(FLOW_WORK)/floorplan_cases

# Scan chain cases and the shift simulation
.PHONY: check-scan-cases check-scan

check-scan-cases:
	tests/scan/run_cases.sh

check-scan: flow-final
	python3 tests/scan/run_shift.py --netlist $(FLOW_RESULTS)/6_final.v --spare 'spare_c*' \
	  --chains $(FLOW_RESULTS)/scan_chains.json --build build/scan/final

# The shift test on a copy of the final netlist in which the BIST engine's
# clock gate has its test enable on a spare tie net, held low, which it must
# fail
SCAN_GATE_CASE = build/scan/gate_case
SCAN_GATE_PATTERN = (u_mbist\.u_engine_gate\.u_cell\s*\(.*?\.SCE\()[^)]*\)

.PHONY: check-scan-gate-case

check-scan-gate-case: flow-final
	@mkdir -p $(SCAN_GATE_CASE)
	@perl -0777 -pe '$$n += s{$(SCAN_GATE_PATTERN)}{$${1}spare_c00_low_0)}s; END { exit($$n == 1 ? 0 : 1) }' \
	  $(FLOW_RESULTS)/6_final.v > $(SCAN_GATE_CASE)/6_final.v \
	  || { echo "scan gate case: FAIL the engine gate's SCE pin was not found"; exit 1; }
	@if python3 tests/scan/run_shift.py --netlist $(SCAN_GATE_CASE)/6_final.v --spare 'spare_c*' \
	  --chains $(FLOW_RESULTS)/scan_chains.json --build $(SCAN_GATE_CASE)/run > $(SCAN_GATE_CASE)/run.log 2>&1; then \
	  echo "scan gate case: FAIL the netlist with a gate held shut passed"; exit 1; fi
	@grep -E 'test pin of|register mismatches' $(SCAN_GATE_CASE)/run.log | grep -v ' 0 register mismatches' | head -n 4
	@echo "scan gate case: PASS the netlist with a gate held shut failed"

# Spare clusters and decap cells of the final layout, and the check on
# planted bad layouts
SPARE_DEF ?= $(FLOW_WORK)/6_final.def
SPARE_RECIPE = flow/spare_cluster.txt
SPARE_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_WORK ?= build/spares

.PHONY: check-spares check-spares-cases decap-report

check-spares: $(SPARE_DEF)
	@mkdir -p $(SPARE_WORK)
	python3 scripts/check_spares.py $(SPARE_DEF) $(SPARE_RECIPE) $(SPARE_CELL_LEF) \
	  --pending tb/pending --summary $(SPARE_WORK)/spares.json

check-spares-cases: $(SPARE_DEF)
	python3 tests/cases/spare_layouts/run_cases.py $(SPARE_DEF) $(SPARE_WORK)/cases \
	  --recipe $(SPARE_RECIPE) --lef $(SPARE_CELL_LEF) --pending tb/pending

decap-report: $(SPARE_DEF) $(FLOW_LEFS)
	python3 scripts/decap_report.py $(SPARE_DEF) --lef $$(cat $(FLOW_LEFS))

# Sign-off
SIGNOFF_CONFIG = signoff/tcc.toml
SIGNOFF_OUT = build/signoff

.PHONY: signoff-function signoff-early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

signoff-early: flow-place $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Continuous integration: function, the flow through placement with its
# checks, equivalence of the placed netlist, and the early sign-off
.PHONY: ci

# The bench build takes most of the time, so the function checks run beside
# the layout's checks
ci:
	$(MAKE) -j 2 --no-print-directory --output-sync=recurse signoff-function ci-layout

# The layout's steps run one after another, since later ones read the
# placed database that the first makes
.PHONY: ci-layout ci-layout-steps

ci-layout:
	$(MAKE) -j 1 --no-print-directory ci-layout-steps

ci-layout-steps: flow-place-timing equiv-place signoff-early check-floorplan check-floorplan-cases check-scan-cases \
  check-tm2-cases check-grid-cases bist-faults check-pinout check-pinout-cases drift-latency drift-latency-cases \
  reset-fifo

# TopMetal2 spacing of wide lines, on the final GDS, and its own cases
TM2_GDS ?= $(FLOW_WORK)/tcc_chip.gds
TM2_REPORT ?= build/tm2_markers.txt

.PHONY: check-tm2 check-tm2-cases

check-tm2:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_GDS) --report $(TM2_REPORT)

check-tm2-cases:
	@mkdir -p build/tm2
	$(PYTHON_EXE) tests/cases/tm2_spacing/generate.py build/tm2
	@if $(PYTHON_EXE) scripts/check_tm2_spacing.py build/tm2/tm2_close.gds; then \
	  echo "tm2 cases: FAIL the close pair passed"; exit 1; fi
	$(PYTHON_EXE) scripts/check_tm2_spacing.py build/tm2/tm2_apart.gds
	@echo "tm2 cases: PASS"

# Signal and clock wires on Metal1 to Metal5, on the final DEF, and its own case
SIGNAL_DEF ?= $(FLOW_WORK)/6_final.def
LAYERS_WORK ?= build/layers

.PHONY: check-signal-layers check-signal-layers-case

check-signal-layers: $(SIGNAL_DEF)
	python3 scripts/check_signal_layers.py $(SIGNAL_DEF)

check-signal-layers-case: $(SIGNAL_DEF)
	@mkdir -p $(LAYERS_WORK)
	@awk '/^NETS /{f=1} f && /ROUTED Metal5/ && !done {sub(/ROUTED Metal5/,"ROUTED TopMetal2"); done=1} {print}' \
	  $(SIGNAL_DEF) > $(LAYERS_WORK)/raised.def
	@if python3 scripts/check_signal_layers.py $(LAYERS_WORK)/raised.def; then \
	  echo "signal layers case: FAIL a wire raised to TopMetal2 passed"; exit 1; fi
	@echo "signal layers case: PASS"

# Power grid current density and scaled drop
SIGNOFF_FULL ?= build/signoff/full
GRID_DEF ?= $(FLOW_WORK)/6_final.def
GRID_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
GRID_PAD_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
GRID_WORK = build/grid
GRID_MAPS ?= $(GRID_WORK)/maps
GRID_CASES ?= build/grid_cases
GRID_PYTHON = $(or $(PYTHON_EXE),python3)
GRID_NETS = --net VDD=1.08 --net VSS=0
GRID_SCALE = 1.25
GRID_LIMITS = --supply 1.08 --scale $(GRID_SCALE) --share 0.70 --drop-pct 2

.PHONY: check-grid check-grid-cases

check-grid:
	@for file in $(GRID_DEF) $(FLOW_LEFS) $(SIGNOFF_FULL)/ir/VDD.current.csv $(SIGNOFF_FULL)/ir/VSS.current.csv \
	  $(SIGNOFF_FULL)/ir/VDD.voltage.csv $(SIGNOFF_FULL)/ir/VSS.voltage.csv; do \
	  test -s $$file || { echo "grid check: FAIL $$file is missing"; exit 1; }; done
	@mkdir -p $(GRID_WORK)
	GRID_DEF=$(GRID_DEF) GRID_WIRES=$(GRID_WORK)/supply_wires.txt GRID_LEFS="$$(cat $(FLOW_LEFS))" \
	  openroad -no_splash -threads 4 -exit scripts/dump_supply_wires.tcl > $(GRID_WORK)/dump.log 2>&1 \
	  || { tail -n 20 $(GRID_WORK)/dump.log; exit 1; }
	@grep '^supply dump' $(GRID_WORK)/dump.log
	@status=0; \
	  $(GRID_PYTHON) scripts/check_grid_current.py --wires $(GRID_WORK)/supply_wires.txt --ir $(SIGNOFF_FULL)/ir \
	    --tech-lef $(GRID_TECH_LEF) $(GRID_NETS) $(GRID_LIMITS) --report $(SIGNOFF_FULL)/report.json \
	    --results $(GRID_WORK) || status=1; \
	  $(GRID_PYTHON) scripts/grid_maps.py --ir $(SIGNOFF_FULL)/ir --results $(GRID_WORK) $(GRID_NETS) \
	    --scale $(GRID_SCALE) --out $(GRID_MAPS) || status=1; \
	  exit $$status

check-grid-cases:
	PYTHON_EXE=$(GRID_PYTHON) GRID_TECH_LEF=$(GRID_TECH_LEF) GRID_PAD_LEF=$(GRID_PAD_LEF) \
	  tests/cases/grid_current/run_cases.sh $(GRID_CASES)

# Pinout table of the final layout, held to the placed DEF in CI and to the
# final DEF at sign-off, and the timing tables of a full sign-off run
PINOUT_DOC = doc/pinout.rst
PINOUT_FINAL_DEF = $(FLOW_WORK)/6_final.def
PINOUT_CHECK = PINOUT_LEFS="$$(cat $(FLOW_LEFS))" PINOUT_DOC=$(PINOUT_DOC) \
  openroad -no_splash -threads 1 -exit scripts/check_pinout.tcl
TIMING_DOC = doc/timing.rst
TIMING_CASES ?= build/timing_cases
PINOUT_FINAL_LOG ?= $(FLOW_WORK)/check_pinout_final.log
TIMING_RUN ?=
TIMING_COMMIT ?=

.PHONY: pinout-doc check-pinout check-pinout-final check-pinout-cases timing-doc timing-doc-cases

pinout-doc: $(PINOUT_FINAL_DEF) $(FLOW_LEFS)
	python3 scripts/pinout_table.py --def $(PINOUT_FINAL_DEF) --lefs $$(cat $(FLOW_LEFS)) \
	  --doc $(PINOUT_DOC) --source $(FLOW_DIR)/6_final.def

check-pinout: flow-place $(PLACED_DEF) $(FLOW_LEFS)
	@PINOUT_DEF=$(PLACED_DEF) $(PINOUT_CHECK) > $(FLOW_WORK)/check_pinout.log 2>&1; status=$$?; \
	  grep '^pinout check:\|^PINOUT' $(FLOW_WORK)/check_pinout.log || tail -n 20 $(FLOW_WORK)/check_pinout.log; \
	  exit $$status

check-pinout-final: $(PINOUT_FINAL_DEF) $(FLOW_LEFS)
	@PINOUT_DEF=$(PINOUT_FINAL_DEF) $(PINOUT_CHECK) > $(PINOUT_FINAL_LOG) 2>&1; status=$$?; \
	  grep '^pinout check:\|^PINOUT' $(PINOUT_FINAL_LOG) \
	  || tail -n 20 $(PINOUT_FINAL_LOG); \
	  exit $$status

check-pinout-cases: flow-place $(PLACED_DEF) $(FLOW_LEFS)
	@PINOUT_LEFS="$$(cat $(FLOW_LEFS))" PINOUT_DOC=$(PINOUT_DOC) \
	  tests/cases/pinout/run_cases.sh $(PLACED_DEF) $(FLOW_WORK)/pinout_cases

timing-doc:
	@test -n "$(TIMING_RUN)" -a -n "$(TIMING_COMMIT)" \
	  || { echo "timing-doc: give the run's name in runs/ as TIMING_RUN and its commit as TIMING_COMMIT"; exit 1; }
	python3 scripts/timing_table.py $(SIGNOFF_FULL) --run $(TIMING_RUN) --commit $(TIMING_COMMIT) \
	  --doc $(TIMING_DOC)

timing-doc-cases:
	python3 tests/cases/timing_table/run_cases.py $(SIGNOFF_FULL) $(TIMING_CASES)

# Setup endpoints under the release's margin by path group, and the parts of
# each group's worst path, retimed on the run's layout and parasitics. The
# run's own copy of the layout is read, since the flow's DEF may have moved on
# since the run.
MARGIN ?= 0.832
MARGIN_RUN ?=
MARGIN_DIR = build/margin/$(MARGIN_RUN)
MARGIN_DEF ?= $(SIGNOFF_FULL)/layout/final.def
MARGIN_CASES ?= build/margin/cases
MARGIN_TYP_LIBS = $(subst sg13g2_io_slow_1p08V_3p0V_125C,sg13g2_io_typ_1p2V_3p3V_25C,\
  $(subst slow_1p08V_125C,typ_1p20V_25C,$(TIMING_LIBS)))

.PHONY: margin-report margin-report-cases

margin-report: $(FLOW_LEFS)
	@test -n "$(MARGIN_RUN)" || { echo "margin report: give the report's name as MARGIN_RUN"; exit 1; }
	@mkdir -p $(MARGIN_DIR)
	@python3 scripts/margin_groups.py $(SIGNOFF_FULL) --margin $(MARGIN) --tsv $(MARGIN_DIR)/worst.tsv \
	  > $(MARGIN_DIR)/groups.txt || { cat $(MARGIN_DIR)/groups.txt; exit 1; }
	@cp $(MARGIN_DIR)/groups.txt $(MARGIN_DIR)/report.txt
	@failed=0; \
	for session in $$(tail -n +2 $(MARGIN_DIR)/worst.tsv | cut -f 1,2 | tr '\t' ':' | sort -u); do \
	  mode=$${session%%:*}; corner=$${session#*:}; \
	  case $$corner in \
	    slow_*) libs="$(TIMING_LIBS)";; \
	    typ_*) libs="$(MARGIN_TYP_LIBS)";; \
	    fast_*) libs="$(TIMING_FAST_LIBS)";; \
	    *) libs="";; \
	  esac; \
	  log=$(MARGIN_DIR)/paths_$${mode}_$$corner.log; \
	  MARGIN_MODE=$$mode MARGIN_CORNER=$$corner MARGIN_LIBS="$$libs" MARGIN_LEFS="$$(cat $(FLOW_LEFS))" \
	  MARGIN_DEF=$(MARGIN_DEF) MARGIN_SPEF=$(SIGNOFF_FULL)/parasitics/$$corner.spef \
	  MARGIN_SDC=constraints/tcc_$$mode.sdc MARGIN_PATHS=$(MARGIN_DIR)/worst.tsv \
	    openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/margin_paths.tcl > $$log 2>&1 || failed=1; \
	  grep -q '^margin paths: PASS' $$log || { failed=1; tail -n 20 $$log; }; \
	  grep -v '^\[\|^worst slack' $$log | sed -n '/^margin paths:/,$$p' >> $(MARGIN_DIR)/report.txt; \
	done; \
	cat $(MARGIN_DIR)/report.txt; \
	echo "margin report: wrote $(MARGIN_DIR)/report.txt"; \
	exit $$failed

margin-report-cases: $(FLOW_LEFS)
	@MARGIN_LIBS="$(TIMING_LIBS)" MARGIN_LEFS="$$(cat $(FLOW_LEFS))" MARGIN_DEF=$(MARGIN_DEF) \
	  MARGIN_THREADS=$(FLOW_THREADS) tests/cases/margin/run_cases.sh $(MARGIN_CASES) $(SIGNOFF_FULL)

# Power of the gated register groups against an earlier release's sign-off,
# from both runs' instance tables
POWER_BEFORE ?=

.PHONY: power-groups

power-groups:
	@test -n "$(POWER_BEFORE)" || { echo "power groups: give the earlier run's power/instances.tsv as POWER_BEFORE"; exit 1; }
	python3 scripts/power_groups.py tests/power/groups.txt $(POWER_BEFORE) $(SIGNOFF_FULL)/power/instances.tsv

# Clock gates on the final layout: the subtree below each gate held to the
# fanout limit, the registers it reaches, and the skew of CLK over gated and
# free-running registers, on the slow corner's extracted wires. The case runs
# the same layout with a limit of 4 loads, which it must fail.
GATES_DEF ?= $(FLOW_WORK)/6_final.def
GATES_SPEF ?= $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef
GATES_LOG ?= $(FLOW_WORK)/clock_gates.log
GATES_RUN = GATES_LEFS="$$(cat $(FLOW_LEFS))" GATES_DEF=$(GATES_DEF) GATES_LIBS="$(TIMING_LIBS)" \
  GATES_SDC=constraints/tcc_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/clock_gates.tcl

.PHONY: check-clock-gates check-clock-gates-case

check-clock-gates: $(GATES_DEF) $(FLOW_LEFS)
	@test -s $(GATES_SPEF) || { echo "clock gates: FAIL $(GATES_SPEF) is missing"; exit 1; }
	@GATES_SPEF=$(GATES_SPEF) $(GATES_RUN) > $(GATES_LOG) 2>&1; status=$$?; \
	  grep -v '^\[' $(GATES_LOG) | sed -n '/^clock gates/,$$p'; exit $$status

check-clock-gates-case: $(GATES_DEF) $(FLOW_LEFS)
	@GATES_FANOUT_LIMIT=4 GATES_NAME="clock gates case" $(GATES_RUN) > $(GATES_LOG).case 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'clock loads, over 4' $(GATES_LOG).case; then \
	    echo "clock gates case: PASS the limit of 4 loads failed ($$(grep -c 'over 4' $(GATES_LOG).case) nets)"; \
	  else echo "clock gates case: FAIL a limit of 4 loads passed (exit $$status)"; exit 1; fi

# SRAM clock pins on the final layout at every corner, in the functional and
# BIST modes: A_CLK and A_BIST_CLK of each macro on one net and within 1 ps,
# and the macro's clock against the registers that capture its read data, on
# a sign-off run's extracted wires. The cases move one macro's A_BIST_CLK to
# another leaf, or raise the resistance of its wire, and must fail that macro.
SKEW_DEF ?= $(FLOW_WORK)/6_final.def
SKEW_PARASITICS ?= $(SIGNOFF_FULL)/parasitics
SKEW_WORK ?= build/sram_skew
SKEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SKEW_MODES = func bist
SKEW_TYP_LIBS = $(subst slow_1p08V_125C,typ_1p20V_25C,$(subst slow_1p08V_3p0V_125C,typ_1p2V_3p3V_25C,$(TIMING_LIBS)))
SKEW_RUN = SKEW_LEFS="$$(cat $(FLOW_LEFS))" SKEW_DEF=$(SKEW_DEF) SKEW_MACROS=6 \
  openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/sram_clock_skew.tcl

.PHONY: sram-skew sram-skew-cases

sram-skew: $(SKEW_DEF) $(FLOW_LEFS)
	@mkdir -p $(SKEW_WORK); failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  spef=$(SKEW_PARASITICS)/$$corner.spef; \
	  case $$corner in slow*) libs="$(TIMING_LIBS)";; typ*) libs="$(SKEW_TYP_LIBS)";; *) libs="$(TIMING_FAST_LIBS)";; esac; \
	  if [ ! $$spef -nt $(SKEW_DEF) ]; then \
	    echo "sram skew: FAIL $$spef is missing or older than $(SKEW_DEF)"; failed=1; continue; \
	  fi; \
	  for mode in $(SKEW_MODES); do \
	    log=$(SKEW_WORK)/$${mode}_$$corner.log; \
	    SKEW_SPEF=$$spef SKEW_LIBS="$$libs" SKEW_SDC=constraints/tcc_$$mode.sdc SKEW_CORNER=$$corner $(SKEW_RUN) \
	      > $$log 2>&1; status=$$?; \
	    grep -v '^\[' $$log | sed -n '/^sram skew: /,$$p'; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q '^sram skew: PASS'; then \
	      echo "sram skew: FAIL $$mode $$corner exited $$status, see $$log"; tail -n 5 $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "SRAM SKEW PASS"; else echo "SRAM SKEW FAIL"; fi; \
	exit $$failed

sram-skew-cases: $(SKEW_DEF) $(FLOW_LEFS)
	@SKEW_LEFS="$$(cat $(FLOW_LEFS))" SKEW_LIBS="$(TIMING_LIBS)" SKEW_THREADS=$(FLOW_THREADS) \
	  tests/cases/sram_skew/run_cases.sh $(SKEW_DEF) $(SKEW_PARASITICS)/slow_1p08V_125C.spef $(SKEW_WORK)/cases

# Clocked reset assertion: the bridge's core half reset and the soft resets,
# timed through the registers' clear arcs, which neither the flow nor the
# sign-off timing follows, at the margin for setup and 0 for hold; and a case
# with the clear arcs left out, which must find no path
RESET_DEF ?= $(FLOW_WORK)/6_final.def
RESET_PARASITICS ?= $(SIGNOFF_FULL)/parasitics
RESET_WORK ?= build/reset_assert
RESET_CORNERS = slow_1p08V_125C fast_1p32V_m40C
RESET_MODES = func bist
RESET_RUN = RESET_LEFS="$$(cat $(FLOW_LEFS))" RESET_DEF=$(RESET_DEF) \
  openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/reset_assert_timing.tcl

.PHONY: reset-assert reset-assert-case

reset-assert: $(RESET_DEF) $(FLOW_LEFS)
	@mkdir -p $(RESET_WORK); failed=0; \
	for corner in $(RESET_CORNERS); do \
	  spef=$(RESET_PARASITICS)/$$corner.spef; \
	  case $$corner in slow*) libs="$(TIMING_LIBS)";; *) libs="$(TIMING_FAST_LIBS)";; esac; \
	  if [ ! $$spef -nt $(RESET_DEF) ]; then \
	    echo "reset assert: FAIL $$spef is missing or older than $(RESET_DEF)"; failed=1; continue; \
	  fi; \
	  for mode in $(RESET_MODES); do \
	    log=$(RESET_WORK)/$${mode}_$$corner.log; \
	    RESET_SPEF=$$spef RESET_LIBS="$$libs" RESET_SDC=constraints/tcc_$$mode.sdc RESET_CORNER=$$corner $(RESET_RUN) \
	      > $$log 2>&1; status=$$?; \
	    grep '^reset assert: ' $$log; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q '^reset assert: PASS'; then \
	      echo "reset assert: FAIL $$mode $$corner exited $$status, see $$log"; tail -n 5 $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "RESET ASSERT PASS"; else echo "RESET ASSERT FAIL"; fi; \
	exit $$failed

reset-assert-case: $(RESET_DEF) $(FLOW_LEFS)
	@mkdir -p $(RESET_WORK); log=$(RESET_WORK)/case_no_clear_arcs.log; \
	RESET_CLEAR_ARCS=0 RESET_SPEF=$(RESET_PARASITICS)/slow_1p08V_125C.spef RESET_LIBS="$(TIMING_LIBS)" \
	  RESET_SDC=constraints/tcc_func.sdc RESET_CORNER=slow_1p08V_125C $(RESET_RUN) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^reset assert: FAIL bridge setup: no path' $$log; then \
	  grep -m 1 '^reset assert: FAIL' $$log; echo "reset assert case: PASS, the run without clear arcs failed"; \
	else \
	  echo "reset assert case: FAIL, the run without clear arcs exited $$status, see $$log"; tail -n 5 $$log; exit 1; \
	fi

# Masks of a metal-only change against the release it starts from, layer by
# layer, with the change's estimate of the area on each layer; and the
# comparison on planted copies of this release's GDS
MASK_BASE_GDS ?=
MASK_GDS ?= $(CHIP_GDS)
MASK_ESTIMATE ?=
MASK_WORK ?= build/mask_xor

.PHONY: mask-xor mask-xor-cases

mask-xor:
	@test -n "$(MASK_BASE_GDS)" -a -n "$(MASK_ESTIMATE)" \
	  || { echo "mask xor: give the earlier release's GDS as MASK_BASE_GDS and the estimate as MASK_ESTIMATE"; exit 1; }
	$(GDS_PYTHON) scripts/check_mask_xor.py $(MASK_BASE_GDS) $(MASK_GDS) --estimate $(MASK_ESTIMATE) \
	  --report $(MASK_WORK) --threads $(FLOW_THREADS)

mask-xor-cases: $(CHIP_GDS)
	$(GDS_PYTHON) tests/cases/mask_xor/run_cases.py $(CHIP_GDS) --work $(MASK_WORK)_cases --threads $(FLOW_THREADS)

# Latency at the pins in ns: the bench's cycles with the port, crossing and
# output paths of a final layout on a sign-off run's parasitics, slow and fast
LATENCY_LAYOUT ?= $(FLOW_RESULTS)/6_final.v
LATENCY_PARASITICS ?= $(SIGNOFF_FULL)/parasitics
LATENCY_REPORT ?= $(dir $(patsubst %/,%,$(LATENCY_PARASITICS)))report.json
LATENCY_SDC ?= constraints/tcc_func.sdc
LATENCY_WORK ?= build/latency

.PHONY: latency-ns

latency-ns:
	python3 scripts/latency_paths.py --layout $(LATENCY_LAYOUT) --parasitics $(LATENCY_PARASITICS) \
	  --report $(LATENCY_REPORT) --sdc $(LATENCY_SDC) --lefs $(FLOW_LEFS) --logs $(LATENCY_WORK)

# Full sign-off: the sealed GDS, the sign-off command, and the project's own
# checks of what the command does not measure
.PHONY: signoff signoff-own

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

signoff: gds $(FLOW_WORK)/6_final.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL)
	$(MAKE) -j 1 signoff-own

signoff-own: check-tm2 check-signal-layers check-signal-layers-case check-scan check-scan-gate-case xprop-final xprop-cases check-grid \
  check-grid-cases check-pinout-final timing-doc-cases equiv-final check-clock-gates check-clock-gates-case \
  check-spares check-spares-cases latency-ns sram-skew sram-skew-cases reset-assert reset-assert-case
