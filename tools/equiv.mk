# Equivalence of the placed netlist

PLACE_NETLIST = $(FLOW_WORK)/3_6_place_repair_timing.v
EQUIV_PLACE_NETLIST ?= $(PLACE_NETLIST)
EQUIV_PLACE_DIR ?= $(FLOW_DIR)/equiv

.PHONY: place-netlist equiv-place equiv-final

place-netlist: $(PLACE_NETLIST)

$(PLACE_NETLIST): flow-place flow/write_netlist.tcl
	@NETLIST_SOURCE=$(FLOW_RESULTS)/3_6_place_repair_timing.odb NETLIST_OUTPUT=$@ \
	  $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/write_netlist.tcl > $(FLOW_WORK)/netlist.log 2>&1 \
	  || { tail -n 20 $(FLOW_WORK)/netlist.log; exit 1; }
	@grep '^netlist:' $(FLOW_WORK)/netlist.log

# The pads of SCAN_EN and TEST_MODE become buffers in both copies. The check
# reads pads as boxes with free outputs, so a constant on the port alone would
# not reach the scan enables and the test-mode muxes behind them.
EQUIV_HELD_PADS = perl -0777 -i -pe 's{\bsg13g2_IOPadIn(\s+)(u_pad_(?:scan_en|test_mode))(\s*)\(([^;]*?)\);}{ \
  my ($$gap, $$name, $$space, $$pins) = ($$1, $$2, $$3, $$4); \
  my ($$core) = $$pins =~ /\.p2c\(([^()]*)\)/; my ($$port) = $$pins =~ /\.pad\(([^()]*)\)/; $$held++; \
  "sg13g2_buf_1$$gap$$name$$space(.A($$port), .X($$core));" }gse; END { exit($$held == 2 ? 0 : 1) }'

# eqcheck takes no path through a link and no input in its own folder, so the
# job runs in the real folder with its inputs one level down
equiv-place: $(EQUIV_PLACE_NETLIST)
	@mkdir -p $(EQUIV_PLACE_DIR)
	@set -e; \
	work=$$(realpath $(EQUIV_PLACE_DIR)); \
	rm -rf $$work/in $$work/report.json $$work/eqcheck.log $$work/eqcheck.out; \
	mkdir $$work/in; \
	echo "equiv-place: $(EQUIV_PLACE_NETLIST) against rtl/files.f in $$work"; \
	cp $(SYNTH_LIBS) $$work/in/; \
	cp $(EQUIV_PLACE_NETLIST) $$work/in/tcc_chip_place.v; \
	gatesyn ref --top tcc_chip $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions --threads 4 \
	  --findings $$work/in/ref.found -o $$work/in/ref.v $(SYNTH_SOURCES) > $$work/ref.log 2>&1 \
	  || { tail -n 20 $$work/ref.log; exit 1; }; \
	for copy in ref.v tcc_chip_place.v; do \
	  $(EQUIV_HELD_PADS) $$work/in/$$copy \
	    || { echo "equiv-place: in/$$copy lacks the pads u_pad_scan_en and u_pad_test_mode"; exit 1; }; \
	done; \
	job=$$(realpath tools/equiv_place.yaml); \
	cd $$work; \
	status=0; \
	eqcheck --config $$job > eqcheck.out 2>&1 || status=$$?; \
	grep -E 'Verdict|Found difference|diagnosis' eqcheck.out || tail -n 20 eqcheck.out; \
	case $$status in \
	  0) echo "equiv-place: equivalent" ;; \
	  1) echo "equiv-place: not equivalent (exit 1), report in $$work/report.json" ;; \
	  *) echo "equiv-place: no verdict (exit $$status), log in $$work/eqcheck.out" ;; \
	esac; \
	exit $$status

# The final netlist, with the same job
FINAL_EQUIV_NETLIST = $(FLOW_RESULTS)/6_final.v

equiv-final: $(FINAL_EQUIV_NETLIST)
	@$(MAKE) --no-print-directory equiv-place EQUIV_PLACE_NETLIST=$(FINAL_EQUIV_NETLIST) \
	  EQUIV_PLACE_DIR=$(FLOW_DIR)/equiv_final
