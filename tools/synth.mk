# Synthesis and its equivalence check

SYNTH_DIR ?= build/synth
SYNTH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS = $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SYNTH_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_SOURCES = $(shell sed -e 's://.*::' -e 's:\#.*::' rtl/files.f)
SYNTH_INPUTS = tools/synth.tcl rtl/files.f $(SYNTH_SOURCES) \
               $(wildcard constraints/*.sdc constraints/*.tcl) $(SYNTH_LIBS)

.PHONY: synth equiv-synth

synth: $(SYNTH_DIR)/tcc_chip.v

# Rewrite the stamp only when the content of an input or the tool changes
$(SYNTH_DIR)/inputs.sha256: synth-inputs-checked
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synth: inputs changed"; fi

synth-inputs-checked:

$(SYNTH_DIR)/tcc_chip.v $(SYNTH_DIR)/tcc_chip.sdc &: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: gatesyn tools/synth.tcl $(SYNTH_DIR), log in $(SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep '^synth:' $(SYNTH_DIR)/synth.log

# eqcheck takes no path through a link and no input in its own folder, so the job runs in
# the real build folder with its inputs one level down
EQUIV_DIR = $(realpath $(SYNTH_DIR))/equiv

equiv-synth: $(SYNTH_DIR)/tcc_chip.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_LIBS) $(EQUIV_DIR)/in/
	cp $(SYNTH_DIR)/tcc_chip.v $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top tcc_chip $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES)
	cd $(EQUIV_DIR) && eqcheck --config $(CURDIR)/tools/equiv_synth.yaml
