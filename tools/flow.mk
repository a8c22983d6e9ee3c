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
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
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
FLOW_SETTINGS = flow/config.mk $(filter-out flow/place_timing.tcl flow/image.tcl flow/write_def.tcl flow/write_netlist.tcl,$(wildcard flow/*.tcl))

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
