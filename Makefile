# CTM implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

THREADS ?= 8
MODE ?= func
OPENROAD ?= openroad
PYTHON ?= python3

# The block: ctm (six slots, release 1.1) or ctm8 (eight slots). Each has its design description, sign-off
# configuration, per-block flow files in flow/BLOCK/ and build folder build/BLOCK/; the flow library is shared.
BLOCKS := ctm ctm8
BLOCK ?= ctm
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK=$(BLOCK) is not one of: $(BLOCKS))
endif
BLOCK_DIR := flow/$(BLOCK)
DESIGN ?= $(if $(filter ctm,$(BLOCK)),design.json,designs/$(BLOCK).json)
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
BUILD ?= build/$(BLOCK)
TECH_SETUP ?= build/tech/setup.tcl
NETLIST ?= $(BUILD)/synth.v
SDC_FUNC ?= constraints/ctm_func.sdc
SDC_SHIFT ?= constraints/ctm_shift.sdc
SCAN_SWAP ?= flow/scan/scan_swap.tcl
SCAN_STITCH ?= flow/scan/scan_stitch.tcl
BLOCK_SETUP ?= $(BLOCK_DIR)/setup.tcl
BLOCK_FLOORPLAN ?= $(BLOCK_DIR)/floorplan.tcl
BLOCK_CLOCK ?= $(BLOCK_DIR)/clock.tcl
BLOCK_ECO ?= $(BLOCK_DIR)/eco.tcl
# Setup margins of the stages, kept per block
MARGINS ?= $(BLOCK_DIR)/margins.json
# The clock balance on the global-route estimate (flow/ctm/clock_balance.tcl) is off: in run r09 the tree that it
# balanced to 0.321 ns of skew read 0.758 ns after the global-route step had routed it again (runs/r09_closure.rst)
BLOCK_CLOCK_BALANCE ?= none
SYNTH_MK ?= flow/synth.mk

export THREADS MODE BUILD TECH_SETUP NETLIST SDC_FUNC SDC_SHIFT SCAN_SWAP SCAN_STITCH DESIGN MARGINS
export BLOCK_SETUP BLOCK_FLOORPLAN BLOCK_CLOCK BLOCK_ECO BLOCK_CLOCK_BALANCE

include $(SYNTH_MK)

# Inputs of each stage, hashed so that a stage reruns only when their content changes
LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
CONSTRAINTS := $(sort $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))*.sdc))
COMMON := $(TECH_SETUP) $(CONSTRAINTS) $(BLOCK_SETUP) $(LIBRARY) $(MARGINS) $(wildcard flow/tech/rc_fitted.tcl)
INPUTS_floorplan = $(NETLIST) $(COMMON) $(SCAN_SWAP) $(BLOCK_FLOORPLAN) flow/scripts/floorplan.tcl flow/scripts/pdn.tcl
INPUTS_place = $(BUILD)/1_floorplan.odb $(COMMON) $(SCAN_STITCH) flow/scripts/place.tcl
INPUTS_cts = $(BUILD)/2_place.odb $(COMMON) $(BLOCK_CLOCK) flow/scripts/cts.tcl

STAMPS := $(BUILD)/stamps

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo "MODE=$(MODE) THREADS=$(THREADS) NETLIST=$(NETLIST) TECH_SETUP=$(TECH_SETUP)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $*: inputs changed"; fi

$(STAMPS)/floorplan.sha256: $(NETLIST) $(TECH_SETUP)
$(STAMPS)/place.sha256: $(BUILD)/1_floorplan.odb
$(STAMPS)/cts.sha256: $(BUILD)/2_place.odb

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "stage $(1): openroad -threads $(THREADS), log in $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scripts/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log; \
	echo "stage $(1): done in $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan)

$(BUILD)/2_place.odb: $(STAMPS)/place.sha256
	$(call run_stage,place)

$(BUILD)/3_cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,cts)

.PHONY: floorplan place cts ci-flow check-floorplan clock-report clock-report-tree clock-layers clock-edges sram-paths image congestion FORCE
FORCE:

floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb

check-floorplan: $(BUILD)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --reports $(BUILD)/reports

ci-flow: place check-floorplan

# Insertion delay and skew of the built tree on the placement estimate, one corner a session
clock-report-tree: $(BUILD)/3_cts.odb
	@failed=""; for corner in slow typical fast; do \
	  CORNER=$$corner ODB=$< $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_report.tcl || failed="$$failed $$corner"; \
	done; if [ -n "$$failed" ]; then echo "clock report: outside the limits or not measured at:$$failed"; exit 1; fi

# Insertion delay and skew of the routed block on sign-off's extracted parasitics, one corner a session
SIGNOFF_OUT ?= build/signoff/$(BLOCK)
clock-report: $(BUILD)/final.odb
	@failed=""; for pair in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do \
	  corner=$${pair%%:*}; spef=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef; \
	  if [ ! -s $$spef ]; then echo "clock report: no extracted parasitics $$spef"; failed="$$failed $$corner"; continue; fi; \
	  CORNER=$$corner ODB=$< SPEF=$$spef $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_report.tcl \
	    2>&1 | tee $(BUILD)/reports/clock_report_$$corner.txt || failed="$$failed $$corner"; \
	done; if [ -n "$$failed" ]; then echo "clock report: outside the limits or not measured at:$$failed"; exit 1; fi

# Clock nets of the routed block before the ECO stage: met1 and met2 wire per pin and clock slew on the route
# stage's own extraction at ss, then insertion and skew on each edge there
clock-layers: $(BUILD)/5_route.odb
	ODB=$< SPEF=$(BUILD)/5_route_slow.spef $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_layers.tcl \
	  2>&1 | tee $(BUILD)/reports/clock_layers.txt
	CORNER=slow ODB=$< SPEF=$(BUILD)/5_route_slow.spef $(OPENROAD) -no_init -threads $(THREADS) \
	  -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD)/reports/clock_report_route_slow.txt

# Each clock cell's rise and fall delay at ss on sign-off's parasitics, and the sinks' fall/rise offsets
clock-edges: $(BUILD)/final.odb
	@spef=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef; \
	if [ ! -s $$spef ]; then echo "clock edges: no extracted parasitics $$spef"; exit 1; fi; \
	CORNER=slow ODB=$< SPEF=$$spef REPORT=$(BUILD)/reports/clock_edges_slow.txt \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_edges.tcl

# Setup slack of the SRAM read-capture paths at ss on sign-off's parasitics, and how far the access may grow
sram-paths: $(BUILD)/final.odb
	@spef=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef; \
	if [ ! -s $$spef ]; then echo "sram paths: no extracted parasitics $$spef"; exit 1; fi; \
	CORNER=slow ODB=$< SPEF=$$spef $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/sram_read_paths.tcl \
	  2>&1 | tee $(BUILD)/reports/sram_read_paths.txt

# Decap count and capacitance by floorplan band at the route stage's fill, after its antenna rounds, and before
# and after the finishing stage's refill
decap-bands: $(BUILD)/final.odb
	$(PYTHON) scripts/decap_bands.py --reports $(BUILD)/reports "route fill=$(BUILD)/reports/5_route_decap_fill.csv" \
	  "antenna rounds=$(BUILD)/reports/5_route_decap_antenna.csv" "before refill=$(BUILD)/reports/final_decap_before.csv" \
	  "final=$(BUILD)/reports/final_decap.csv" | tee $(BUILD)/reports/decap_bands.txt

# Spare map of the final database for the integration guide (doc/spares_BLOCK.rst), with the run named by RUN
spare-map: $(BUILD)/final.odb
	@test -n "$(RUN)" || { echo "spare map: RUN must name the run that built $(BUILD)/final.odb"; exit 1; }
	ODB=$< OUT=doc/spares_$(BLOCK).rst RUN=$(RUN) $(OPENROAD) -no_init -exit scripts/spare_map.tcl

# Small picture of the placed block
image: $(BUILD)/2_place.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD) ODB=$< IMAGE=$(BUILD)/reports/2_place.png \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl

# Global-route congestion of the placed block, by band
congestion: $(BUILD)/2_place.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD) ODB=$< \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/scripts/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log
	$(PYTHON) scripts/congestion_bands.py --reports $(BUILD)/reports --map $(BUILD)/reports/congestion_map.csv

# Routing, finishing and streaming
-include flow/route.mk
-include flow/metal_eco.mk

# Project checks that the sign-off command does not make
.PHONY: antenna-gds antenna-self-test scan-shift-sim reset-xsim rc-paths rc-fit rc-check stage-margins decap-bands spare-map check-spares check-spares-self-test function early ci signoff

scan-shift-sim: $(BUILD)/2_place.odb
	$(PYTHON) scripts/scan_shift_sim.py --build $(BUILD) --design $(DESIGN) --threads 4

# Spare clusters held to their rule on the final database, or on SPARES_ODB when it is given
SPARES_ODB ?= $(BUILD)/final.odb
check-spares: $(if $(filter file,$(origin SPARES_ODB)),$(BUILD)/final.odb)
	@mkdir -p $(BUILD)/reports
	ODB=$(SPARES_ODB) $(OPENROAD) -no_init -threads 1 -exit scripts/check_spares.tcl 2>&1 | tee $(BUILD)/reports/check_spares.txt

# The spare check run on two doctored copies of the same database, a spare input disconnected and a cluster
# removed; each must fail with its own fault
SPARES_SELF_TEST := $(BUILD)/spares_self_test
check-spares-self-test: $(if $(filter file,$(origin SPARES_ODB)),$(BUILD)/final.odb)
	@mkdir -p $(SPARES_SELF_TEST)
	ODB=$(SPARES_ODB) OUT=$(SPARES_SELF_TEST) $(OPENROAD) -no_init -threads 1 -exit scripts/spares_doctor.tcl 2>&1 \
	  | tee $(SPARES_SELF_TEST)/doctor.log
	@for case in input cluster; do \
	  expected=$$(sed -n "s/^doctor: $$case expects: //p" $(SPARES_SELF_TEST)/doctor.log); \
	  if [ -z "$$expected" ]; then echo "spare self-test: the doctor wrote no $$case copy"; exit 1; fi; \
	  status=0; ODB=$(SPARES_SELF_TEST)/$$case.odb $(OPENROAD) -no_init -threads 1 -exit scripts/check_spares.tcl \
	    > $(SPARES_SELF_TEST)/$$case.log 2>&1 || status=$$?; \
	  grep "^check spares\|^SPARE FAULT" $(SPARES_SELF_TEST)/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "spare self-test: $$case copy ended with status $$status, expected 1"; exit 1; fi; \
	  if ! grep -q "^SPARE FAULT: .*$$expected" $(SPARES_SELF_TEST)/$$case.log; then \
	    echo "spare self-test: $$case copy failed without the fault '$$expected'"; exit 1; fi; \
	  echo "spare self-test: $$case copy failed as expected"; \
	done; \
	echo "spare self-test: passed, both doctored copies failed"

# Antennas on the final GDS, with the metal and gates inside the cells and SRAMs (scripts/antenna_gds.py)
antenna-gds: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/reports
	$(KLAYOUT) -b -r scripts/antenna_gds.py -rd gds=$(BUILD)/final.gds -rd netlist=$(BUILD)/final.v \
	  -rd tech_lef=$$(sed -n 's/^ *tech_lef //p' $(TECH_SETUP)) -rd report=$(BUILD)/reports/antenna_gds.rpt \
	  2>&1 | tee $(BUILD)/logs/antenna_gds.log

# The antenna check and the flow's antenna model on two small layouts (tests/antenna): an inverter input with a
# diode beside it and 600 um of met3 must fail both, and the same with 150 um must pass both. check_antennas on
# the kit's cell LEF, whose diode has a gate area, must pass the first: that is the fault the flow's LEF mends.
ANTENNA_SELF_TEST := build/ci/antenna
antenna-self-test: $(TECH_SETUP)
	@mkdir -p $(ANTENNA_SELF_TEST)
	@tech_lef=$$(sed -n 's/^ *tech_lef //p' $(TECH_SETUP)); cell_lef=$$(sed -n 's/^ *cell_lef //p' $(TECH_SETUP)); \
	kit_lef=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef; \
	test -n "$$tech_lef" -a -n "$$cell_lef" || { echo "antenna self-test: no LEF in $(TECH_SETUP)"; exit 1; }; \
	for case in bad:1:1:0 good:0:0:0; do \
	  IFS=: read name expected flow kit <<< "$$case"; \
	  $(KLAYOUT) -b -r scripts/stream_gds.py -rd design_def=tests/antenna/$$name.def \
	    -rd gds_out=$(ANTENNA_SELF_TEST)/$$name.gds -rd work_dir=$(ANTENNA_SELF_TEST)/gds -rd tech_setup=$(TECH_SETUP) \
	    > $(ANTENNA_SELF_TEST)/$$name.stream.log 2>&1 || { echo "antenna self-test: $$name: streaming failed"; exit 1; }; \
	  status=0; $(KLAYOUT) -b -r scripts/antenna_gds.py -rd gds=$(ANTENNA_SELF_TEST)/$$name.gds \
	    -rd netlist=tests/antenna/antenna.v -rd tech_lef=$$tech_lef -rd report=$(ANTENNA_SELF_TEST)/$$name.rpt \
	    > $(ANTENNA_SELF_TEST)/$$name.log 2>&1 || status=$$?; \
	  tail -n 1 $(ANTENNA_SELF_TEST)/$$name.rpt; \
	  if [ $$status -ne $$expected ]; then echo "antenna self-test: $$name: check ended $$status, expected $$expected"; exit 1; fi; \
	  for model in flow:$$cell_lef:$$flow kit:$$kit_lef:$$kit; do \
	    IFS=: read label lef count <<< "$$model"; \
	    found=$$(TECH_LEF=$$tech_lef CELL_LEF=$$lef DEF=tests/antenna/$$name.def $(OPENROAD) -no_init -exit \
	      tests/antenna/check_antennas.tcl 2>&1 | sed -n 's/^antenna nets: //p'); \
	    if [ "$$found" != "$$count" ]; then \
	      echo "antenna self-test: $$name: check_antennas on the $$label LEF found '$$found' nets, expected $$count"; exit 1; fi; \
	    echo "antenna self-test: $$name: check_antennas on the $$label LEF, $$found nets, as expected"; \
	  done; \
	done; \
	echo "antenna self-test: passed"

reset-xsim: $(NETLIST)
	$(PYTHON) scripts/reset_xsim.py --netlist $(NETLIST) --design $(DESIGN) --work $(BUILD)/reset_xsim

# Paths of the block's routed run, timed on the route stage's own slow extraction
rc-paths: $(BUILD)/5_route.odb
	ODB=$< OUT=$(BUILD)/reports/rc_paths.json SPEF=$(BUILD)/5_route_slow.spef \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/rc_paths.tcl

# One table is fitted on both blocks' samples, so take them first with make rc-paths BLOCK=ctm and BLOCK=ctm8.
# Wire R comes from the route stage's extraction rules, which the path delays hardly constrain.
RCX_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
rc-fit:
	@test -n "$(RUN)" || { echo "rc-fit: RUN must name the run the samples come from (RUN=rNN)"; exit 1; }
	$(PYTHON) scripts/rc_fit.py $(foreach block,$(BLOCKS),build/$(block)/reports/rc_paths.json) \
	  --table flow/tech/rc_fitted.tcl --run $(foreach block,$(BLOCKS),"$(RUN) $(block)") --resistance-rules $(RCX_RULES)

# Time the routed paths again with the fitted table and hold them to the 5% criterion
rc-check: $(BUILD)/5_route.odb
	ODB=$< OUT=$(BUILD)/reports/rc_paths_check.json RC_TABLE=flow/tech/rc_fitted.tcl STEP=0 ESTIMATE=global_routing \
	  SPEF=$(BUILD)/5_route_slow.spef $(OPENROAD) -no_init -threads 4 -exit scripts/rc_paths.tcl
	$(PYTHON) scripts/rc_fit.py $(BUILD)/reports/rc_paths_check.json --check flow/tech/rc_fitted.tcl \
	  --stamps $(STAMPS)/place.sha256 $(STAMPS)/cts.sha256 $(STAMPS)/grt.sha256

stage-margins:
	$(PYTHON) scripts/stage_margins.py --reports $(BUILD)/reports --margins $(MARGINS) 1_floorplan 2_place 3_cts 4_grt 5_route

# Sign-off groups that need only the sources
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_GROUPS) -j 4 --out build/ci/$(BLOCK)/function

# Constraints and taps of the placed block, before routing
early: $(BUILD)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j 4 --out build/ci/$(BLOCK)/early

# The test command: function checks of both blocks, then for ctm the flow through placement with its own checks
# and the early sign-off
CI_CTM8_GROUPS ?= lock,design,bench,coverage,mutants
ci:
	@passed=0; failed=0; \
	for step in "function BLOCK=ctm" "function BLOCK=ctm8 FUNCTION_GROUPS=$(CI_CTM8_GROUPS)" "antenna-self-test" "ci-flow BLOCK=ctm" "early BLOCK=ctm"; do \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Everything from a clean checkout to GDS, then the whole sign-off and the project's own checks. With BLOCK given,
# that block; without it, both blocks side by side, each with THREADS threads, and each log in build/BLOCK.log.
SIGNOFF_JOBS ?= 12
ifeq ($(origin BLOCK),file)
# The technology set-up is shared, so it is built first. The block's own paths are taken out of the environment,
# where this make exported the defaults of ctm, so that each block's make derives them from BLOCK again.
BLOCK_PATHS := BUILD NETLIST DESIGN MARGINS BLOCK_SETUP BLOCK_FLOORPLAN BLOCK_CLOCK BLOCK_ECO
signoff: $(TECH_SETUP)
	@failed=""; pids=""; \
	for block in $(BLOCKS); do \
	  mkdir -p build; \
	  env $(addprefix -u ,$(BLOCK_PATHS)) $(MAKE) --no-print-directory BLOCK=$$block signoff > build/$$block.log 2>&1 & \
	  pids="$$pids $$!:$$block"; \
	done; \
	for pair in $$pids; do \
	  wait $${pair%%:*} || failed="$$failed $${pair#*:}"; \
	done; \
	for block in $(BLOCKS); do tail -n 3 build/$$block.log; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed for:$$failed"; exit 1; fi; \
	echo "signoff: both blocks passed"
else
signoff: $(BUILD)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in clock-report clock-layers sram-paths scan-shift-sim reset-xsim stage-margins rc-check check-floorplan decap-bands check-spares check-spares-self-test antenna-gds; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff $(BLOCK): failed:$$failed"; exit 1; fi; \
	echo "signoff $(BLOCK): the command and the project's checks passed"
endif

# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and SDC, one corner a session
.PHONY: views
views: $(BUILD)/final.gds
	@for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -no_init -threads $(THREADS) -exit flow/scripts/views.tcl \
	    2>&1 | tee $(BUILD)/logs/views_$$corner.log || exit 1; \
	done
