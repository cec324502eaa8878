# Technology set-up and synthesis

TECH_SETUP ?= build/tech/setup.tcl
BUILD ?= build/ctm
YOSYS ?= yosys
TCLSH ?= tclsh
NSLOT ?=

TECH_DIR := $(patsubst %/,%,$(dir $(TECH_SETUP)))
KIT := $(PDK_ROOT)/sky130A
TECH_INPUTS := flow/tech/make_tech.tcl \
  $(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells \
  $(wildcard $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
  $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef) \
  $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib)

DESIGN ?= design.json

# The RTL list comes from the block's design description, else every rtl/*.sv
SYNTH_RTL := $(shell if [ -f $(DESIGN) ]; then \
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN); \
  else ls rtl/*.sv 2>/dev/null; fi)
SYNTH_INPUTS := flow/synth/synth.tcl $(DESIGN) $(SYNTH_RTL)

# Each stamp holds a hash of its inputs and is rewritten only when that changes, so dates alone rebuild nothing
.PHONY: tech synth FORCE
FORCE:

tech: $(TECH_SETUP)
synth: $(BUILD)/synth.v

$(TECH_DIR)/inputs.sha256: FORCE
	@test -n "$(PDK_ROOT)" || { echo "tech: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(TECH_INPUTS); echo "PDK_ROOT=$(PDK_ROOT)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "tech: inputs changed"; fi

$(TECH_SETUP): $(TECH_DIR)/inputs.sha256
	$(TCLSH) flow/tech/make_tech.tcl $(TECH_DIR)

$(BUILD)/synth.sha256: FORCE
	@test -n "$(strip $(SYNTH_RTL))" || { echo "synth: no RTL files (design.json or rtl/*.sv)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) $(TECH_SETUP); echo "RTL=$(SYNTH_RTL) NSLOT=$(NSLOT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

$(BUILD)/synth.sha256: $(TECH_SETUP)

$(BUILD)/synth.v: $(BUILD)/synth.sha256
	@mkdir -p $(BUILD)/logs
	SYNTH_OUT=$(BUILD) TECH_SETUP=$(TECH_SETUP) NSLOT=$(NSLOT) DESIGN=$(DESIGN) \
	  $(YOSYS) -q -l $(BUILD)/logs/synth.log -c flow/synth/synth.tcl
