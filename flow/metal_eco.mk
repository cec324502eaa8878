# Metal-only ECO on the spare cells of a finished block, included from the Makefile

ECO ?= sync-lost
ECO_DIR := eco/$(ECO)
ECO_SOURCE := build/eco/$(ECO)/src
ECO_DESIGN := $(ECO_SOURCE)/$(BLOCK).json
ECO_BUILD ?= build/$(BLOCK)_eco
ECO_CONFIG ?= signoff/$(BLOCK)_eco.toml
ECO_START ?= $(BUILD)/final.odb
ECO_CHANGE ?= $(ECO_DIR)/change.tcl
ECO_SYNTH_TIMEOUT ?= 5400
ECO_RELEASED := $(shell find rtl tb model tests -type f 2>/dev/null)

.PHONY: eco-source eco-synth eco-bench metal-eco

# Copy the released sources, apply the change and generate the cases again from the changed model
eco-source: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO_DIR)/change.patch $(DESIGN) scripts/eco_design.py $(ECO_RELEASED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_DIR)/change.patch
	$(PYTHON) $(ECO_SOURCE)/model/gen_cases.py
	$(PYTHON) scripts/eco_design.py $(DESIGN) $(ECO_SOURCE) $@

# Synthesis of the changed RTL, the reference of the equivalence check
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.v: $(ECO_DESIGN) flow/synth/synth.tcl $(TECH_SETUP)
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_OUT=$(ECO_BUILD) TECH_SETUP=$(TECH_SETUP) NSLOT=$(NSLOT) DESIGN=$(ECO_DESIGN) \
	  timeout $(ECO_SYNTH_TIMEOUT) $(YOSYS) -q -l $(ECO_BUILD)/logs/synth.log -c flow/synth/synth.tcl

# Design and bench checks of the changed RTL and testbench
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only design,bench -j 4 --out build/ci/$(BLOCK)_eco/bench

# The stage reads the release database by path, so that make never rebuilds the release to run it
INPUTS_metal_eco = $(ECO_START) $(ECO_CHANGE) $(COMMON) flow/scripts/metal_eco.tcl
$(ECO_BUILD)/stamps/metal_eco.sha256: FORCE
	@test -s $(ECO_START) || { echo "metal eco: no release database $(ECO_START)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_metal_eco); echo "MODE=$(MODE) THREADS=$(THREADS) ECO_START=$(ECO_START)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage metal_eco: inputs changed"; fi

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/metal_eco.sha256
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "stage metal_eco: openroad -threads $(THREADS), log in $(ECO_BUILD)/logs/metal_eco.log"
	@start=$$(date +%s); \
	BUILD=$(ECO_BUILD) METAL_ECO_START=$(ECO_START) METAL_ECO_CHANGE=$(ECO_CHANGE) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/scripts/metal_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/metal_eco.log; \
	echo "stage metal_eco: done in $$(( $$(date +%s) - start )) s"

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

# The GDS follows the database, which the stage's recipe writes with the DEF: a rule without a recipe keeps the
# DEF's old date in make, so that a second ECO run once left the first run's GDS in place
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(TECH_SETUP) scripts/stream_gds.py
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/gds
	@echo "stage metal_eco gds: klayout, log in $(ECO_BUILD)/logs/gds.log"
	$(KLAYOUT) -b -r scripts/stream_gds.py -rd design_def=$(ECO_BUILD)/final.def -rd gds_out=$(ECO_BUILD)/final.gds.tmp \
	  -rd work_dir=$(ECO_BUILD)/gds -rd tech_setup=$(TECH_SETUP) 2>&1 | tee $(ECO_BUILD)/logs/gds.log
	mv $(ECO_BUILD)/final.gds.tmp $(ECO_BUILD)/final.gds

metal-eco: $(ECO_BUILD)/final.gds
