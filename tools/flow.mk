# Place and route: laypnr through the stock flow

FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE = /usr/local/bin/laypnr
FLOW_THREADS = 4

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/tcc_chip.v
FLOW_SDC ?= build/synth/tcc_chip.sdc

FLOW_WORK = $(abspath $(FLOW_DIR))
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tcc/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tcc/base
FLOW_LEFS = $(FLOW_WORK)/lefs.txt

# The stock flow would run synthesis again on every call unless make takes
# its netlist and SDC as old (-o, full paths). The copies below are made here
# instead, and every later stage is removed whenever they change.
FLOW_MAKE = $(MAKE) -j 1 --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-floorplan flow-place flow-place-timing

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@mkdir -p $(@D)
	@find $(@D) -name '[1-6]_*' ! -name '1_2_yosys.sdc' -delete
	cp -p $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	@find $(@D) -name '[1-6]_*' ! -name '1_2_yosys.v' -delete
	cp -p $< $@

# The stock flow does not follow its settings and hooks, so a change in the
# content of any of them removes the layout stages
FLOW_STAGE_HOOKS = flow/cts_repair.tcl flow/cts_balance.tcl flow/sram_clock.tcl flow/route_layers.tcl \
  flow/route_antennas.tcl
FLOW_REPORT_SCRIPTS = flow/place_timing.tcl flow/route_timing.tcl flow/image.tcl flow/write_def.tcl \
  flow/write_netlist.tcl flow/write_views.tcl flow/write_mode_sdc.tcl
FLOW_SETTINGS = flow/config.mk flow/spare_plan.py flow/spare_cluster.txt tools/tie_routing.tcl \
  $(filter-out $(FLOW_REPORT_SCRIPTS) $(FLOW_STAGE_HOOKS) $(ECO_SCRIPTS),$(wildcard flow/*.tcl))

$(FLOW_RESULTS)/settings.stamp: flow-settings-checked
	@mkdir -p $(@D)
	@sha256sum $(FLOW_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; find $(@D) -name '[2-6]_*' -delete; echo "flow: settings changed"; fi

.PHONY: flow-settings-checked
flow-settings-checked:

flow-floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/settings.stamp
	@echo "flow: floorplan, pad ring and power grid, logs in $(FLOW_LOGS)"
	@$(FLOW_MAKE) floorplan > $(FLOW_WORK)/floorplan.log 2>&1 \
	  || { tail -n 30 $(FLOW_WORK)/floorplan.log; exit 1; }
	@grep -h -E '^(core|floorplan|pad ring|pad links):|PDN-0[1-9]|PSM-00(40|69)|Design area' $(FLOW_LOGS)/2_*.log

flow-place: flow-floorplan
	@echo "flow: global placement, logs in $(FLOW_LOGS)"
	@$(FLOW_MAKE) $(FLOW_RESULTS)/3_6_place_repair_timing.odb > $(FLOW_WORK)/place.log 2>&1 \
	  || { tail -n 30 $(FLOW_WORK)/place.log; exit 1; }
	@grep -h -E 'GPL-(0019|1003|1004|1019)|Design area' $(FLOW_LOGS)/3_3_place_gp.log

# Slow-corner timing of the placed chip in the functional mode
TIMING_LIBS = $(shell $(FLOW_MAKE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

flow-place-timing: flow-place
	@TIMING_LIBS="$(TIMING_LIBS)" TIMING_DB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb \
	  TIMING_SDC=constraints/tcc_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/place_timing.tcl > $(FLOW_WORK)/place_timing.log 2>&1 \
	  || { tail -n 30 $(FLOW_WORK)/place_timing.log; exit 1; }
	@grep -E '^(place timing:|place check:|worst slack|tns)' $(FLOW_WORK)/place_timing.log

$(FLOW_LEFS): flow/config.mk
	@mkdir -p $(@D)
	@$(FLOW_MAKE) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' > $@

# DEF copies for the open tools, which cannot read the router's databases
$(FLOW_WORK)/%.def: $(FLOW_RESULTS)/%.odb
	DEF_SOURCE=$< DEF_OUTPUT=$@ $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/write_def.tcl \
	  > $(FLOW_WORK)/$*.def.log 2>&1 || { tail -n 20 $(FLOW_WORK)/$*.def.log; exit 1; }

# Clock tree, routing and the final layout
# The hooks of these stages are stamped apart, so a change to one of them
# removes the stages from the clock tree on and keeps the placement.
FLOW_ROUTE_THREADS = 8

$(FLOW_RESULTS)/stage_hooks.stamp: flow-settings-checked
	@mkdir -p $(@D)
	@sha256sum $(FLOW_STAGE_HOOKS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; find $(@D) -name '[4-6]_*' -delete; echo "flow: stage hooks changed"; fi

.PHONY: flow-cts flow-grt flow-route flow-final

flow-cts: flow-place $(FLOW_RESULTS)/stage_hooks.stamp
	@echo "flow: clock tree and repair, logs in $(FLOW_LOGS)"
	@$(FLOW_MAKE) $(FLOW_RESULTS)/4_cts.odb > $(FLOW_WORK)/cts.log 2>&1 \
	  || { tail -n 30 $(FLOW_WORK)/cts.log; exit 1; }
	@grep -h -E '^(cts:|tns|wns|worst slack)' $(FLOW_LOGS)/4_1_cts.log

flow-grt: flow-cts
	@echo "flow: global route and antenna repair, logs in $(FLOW_LOGS)"
	@$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb > $(FLOW_WORK)/grt.log 2>&1 \
	  || { tail -n 30 $(FLOW_WORK)/grt.log; exit 1; }
	@grep -h -E 'GRT-9010' $(FLOW_LOGS)/5_1_grt.log | tail -n 1
	@grep -h -E 'GRT-9011|GRT-001[25]' $(FLOW_LOGS)/5_1_grt.log

# The detailed router runs on more threads than the other stages
flow-route: flow-grt
	@echo "flow: detailed route and fill cells, logs in $(FLOW_LOGS)"
	@$(FLOW_MAKE) NUM_CORES=$(FLOW_ROUTE_THREADS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	  > $(FLOW_WORK)/route.log 2>&1 \
	  || { tail -n 30 $(FLOW_WORK)/route.log; exit 1; }
	@grep -h -E 'DRT-0199' $(FLOW_LOGS)/5_2_route.log | tail -n 1
	@grep -h -E 'GRT-001[25]|^Total wire length =|^Total number of vias' $(FLOW_LOGS)/5_2_route.log
	@grep -h -E 'DPL-0001' $(FLOW_LOGS)/5_3_fillcell.log

# Timing repair on the routed layout
# The detailed router and its antenna repair move long nets to other layers,
# so the repairs on estimated wires can leave paths short on the extracted
# layout. Three passes repair those on OpenROAD's extraction of the routed DEF,
# scaled to the sign-off corners: setup of the scan outputs in the scan mode
# at the slow corner, setup in the functional mode at the slow corner, then
# hold in the functional mode at the fast corner. The functional pass works
# to 0.95 ns, the release's 0.832 ns margin and some of the difference
# between this extraction and sign-off's.
# The last pass writes the fill stage's database, which the final report
# and the GDS read. Each pass runs in the stock flow's environment, whose run
# target tees the log, so success is told by the database it writes.
ECO_DIR = $(FLOW_WORK)/eco
ECO_SCRIPTS = flow/eco_extract.tcl flow/eco_timing.tcl
ECO_SCAN_MARGIN = 1.0
ECO_FUNC_MARGIN = 0.95
ECO_HOLD_MARGIN = 0.08

$(ECO_DIR)/%_slow.spef $(ECO_DIR)/%_fast.spef: $(FLOW_WORK)/%.def flow/eco_extract.tcl $(FLOW_LEFS)
	@mkdir -p $(@D)
	@ECO_LEFS="$$(cat $(FLOW_LEFS))" ECO_DEF=$< ECO_CORNERS="slow fast" ECO_SPEF_PREFIX=$(ECO_DIR)/$* \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -threads $(FLOW_THREADS) -exit flow/eco_extract.tcl > $(ECO_DIR)/$*_extract.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/$*_extract.log; exit 1; }
	@grep -h '^eco extract:' $(ECO_DIR)/$*_extract.log

$(FLOW_RESULTS)/5_4_eco_scan.odb: $(FLOW_RESULTS)/5_route.odb $(ECO_DIR)/5_route_slow.spef flow/eco_timing.tcl
	@rm -f $@
	@ECO_NAME=scan ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SDC=$(CURDIR)/constraints/tcc_scan.sdc \
	  ECO_CORNER=slow ECO_REPAIR=setup ECO_MARGIN=$(ECO_SCAN_MARGIN) \
	  ECO_SPEF_PREFIX=$(ECO_DIR)/5_route ECO_REPORT_DIR=$(ECO_DIR) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_scan \
	  > $(ECO_DIR)/scan.log 2>&1
	@test -f $@ || { tail -n 30 $(ECO_DIR)/scan.log; exit 1; }
	@grep -h -E '^eco scan:|RSZ-00(51|32)' $(ECO_DIR)/scan.log

$(FLOW_RESULTS)/5_5_eco_func.odb: $(FLOW_RESULTS)/5_4_eco_scan.odb $(ECO_DIR)/5_4_eco_scan_slow.spef flow/eco_timing.tcl
	@rm -f $@
	@ECO_NAME=func ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SDC=$(CURDIR)/constraints/tcc_func.sdc \
	  ECO_CORNER=slow ECO_REPAIR=setup ECO_MARGIN=$(ECO_FUNC_MARGIN) \
	  ECO_SPEF_PREFIX=$(ECO_DIR)/5_4_eco_scan ECO_REPORT_DIR=$(ECO_DIR) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_func \
	  > $(ECO_DIR)/func.log 2>&1
	@test -f $@ || { tail -n 30 $(ECO_DIR)/func.log; exit 1; }
	@grep -h -E '^eco func:|RSZ-00(51|32)' $(ECO_DIR)/func.log

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_5_eco_func.odb $(ECO_DIR)/5_5_eco_func_fast.spef flow/eco_timing.tcl \
  $(FLOW_RESULTS)/5_route.sdc
	@rm -f $@
	@ECO_NAME=hold ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SDC=$(CURDIR)/constraints/tcc_func.sdc \
	  ECO_CORNER=fast ECO_REPAIR=hold ECO_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SPEF_PREFIX=$(ECO_DIR)/5_5_eco_func ECO_REPORT_DIR=$(ECO_DIR) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_1_eco_hold \
	  > $(ECO_DIR)/hold.log 2>&1
	@test -f $@ || { tail -n 30 $(ECO_DIR)/hold.log; exit 1; }
	@grep -h -E '^eco hold:|RSZ-00(51|32)' $(ECO_DIR)/hold.log

.SECONDARY: $(FLOW_WORK)/5_route.def $(FLOW_WORK)/5_4_eco_scan.def $(FLOW_WORK)/5_5_eco_func.def

.PHONY: flow-eco

flow-eco: flow-route $(FLOW_LEFS)
	@echo "flow: timing repair on the extracted routed layout, logs in $(ECO_DIR)"
	@$(MAKE) -s --no-print-directory $(FLOW_RESULTS)/6_1_fill.odb

# The stock flow would copy 5_route.odb over the repaired database if it took
# that for older than its inputs, so that is checked first
flow-final: flow-eco
	@$(FLOW_MAKE) -q $(FLOW_RESULTS)/6_1_fill.odb \
	  || { echo "flow: the stock flow would replace the repaired 6_1_fill.odb"; exit 1; }
	@echo "flow: final report and GDS, logs in $(FLOW_LOGS)"
	@$(FLOW_MAKE) $(FLOW_RESULTS)/6_final.gds > $(FLOW_WORK)/final.log 2>&1 \
	  || { tail -n 30 $(FLOW_WORK)/final.log; exit 1; }
	@ls -l $(FLOW_RESULTS)/6_final.gds

# Timing of a later stage, one corner a session
# Every stage is timed with propagated clocks: the tree on wires estimated
# from the placement and global route on its guides, both in the router, and
# the final layout on wires that OpenROAD's own extraction reads from its DEF.
# The router's extraction counts the pad and bond pad pin shapes as 1.6 pF of
# wire on each pad net, which no wire there has.
TIMING_FAST_LIBS = $(shell $(FLOW_MAKE) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
TIMING_CORNERS = slow fast
TIMING_MODES = func

# A session that fails its checks still prints them, and the target fails at the end
define stage_timing
	@failed=0; for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  if [ $$corner = slow ]; then libs="$(TIMING_LIBS)"; else libs="$(TIMING_FAST_LIBS)"; fi; \
	  log=$(FLOW_WORK)/$(1)_timing_$${mode}_$$corner.log; \
	  TIMING_LIBS="$$libs" TIMING_CORNER=$$corner TIMING_STAGE=$(1) TIMING_SDC=constraints/tcc_$$mode.sdc \
	  TIMING_DB=$(FLOW_RESULTS)/$(2).odb TIMING_GUIDES=$(FLOW_RESULTS)/route.guide \
	  TIMING_DEF=$(3) TIMING_LEFS="$$(cat $(FLOW_LEFS))" TIMING_SPEF=$(FLOW_WORK)/$(2)_$$corner.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(4) -threads $(FLOW_THREADS) -exit flow/route_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^$(1) (timing|check):' $$log || { tail -n 30 $$log; failed=1; }; \
	done; done; exit $$failed
endef

.PHONY: flow-cts-timing flow-grt-timing flow-route-timing

flow-cts-timing: flow-cts $(FLOW_LEFS)
	$(call stage_timing,cts,4_cts,,$(OPENROAD_EXE))

flow-grt-timing: flow-grt $(FLOW_LEFS)
	$(call stage_timing,grt,5_1_grt,,$(OPENROAD_EXE))

flow-route-timing: flow-final $(FLOW_WORK)/6_final.def $(FLOW_LEFS)
	$(call stage_timing,route,6_final,$(FLOW_WORK)/6_final.def,openroad)
