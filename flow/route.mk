# Routing, finishing and streaming stages, included from the Makefile

KLAYOUT ?= klayout

INPUTS_grt = $(BUILD)/3_cts.odb $(COMMON) $(filter-out none,$(BLOCK_CLOCK_BALANCE)) flow/scripts/route.tcl
INPUTS_route = $(BUILD)/4_grt.odb $(COMMON) flow/scripts/route.tcl
INPUTS_eco = $(BUILD)/5_route.odb $(COMMON) $(BLOCK_ECO) flow/scripts/eco.tcl
# The stage that finishing reads: the ECO stage, or with FINISH_FROM = 5_route the route stage. The ECO stage
# keeps the route stage's wiring when its repair changes nothing. When it does route, its route left both clock
# trunk nets open at their drivers in run r10, which its own check caught; the block can then be finished from
# the route stage with FINISH_FROM = 5_route.
FINISH_FROM ?= 6_eco
export FINISH_FROM
INPUTS_finish = $(BUILD)/$(FINISH_FROM).odb $(COMMON) flow/scripts/finish.tcl
INPUTS_gds = $(BUILD)/final.def $(TECH_SETUP) scripts/stream_gds.py

$(STAMPS)/grt.sha256: $(BUILD)/3_cts.odb
$(STAMPS)/route.sha256: $(BUILD)/4_grt.odb
$(STAMPS)/eco.sha256: $(BUILD)/5_route.odb
$(STAMPS)/finish.sha256: $(BUILD)/$(FINISH_FROM).odb
$(STAMPS)/gds.sha256: $(BUILD)/final.def

# Run one step of a script: name, script, extra environment
define run_route_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "stage $(1): openroad -threads $(THREADS), log in $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	$(3) $(OPENROAD) -no_init -threads $(THREADS) -exit $(2) 2>&1 | tee $(BUILD)/logs/$(1).log; \
	echo "stage $(1): done in $$(( $$(date +%s) - start )) s"
endef

# A block's clock balance on the routed wires runs in a session of its own before the global-route step
$(BUILD)/4_grt.odb: $(STAMPS)/grt.sha256
ifneq ($(BLOCK_CLOCK_BALANCE),none)
	$(call run_route_stage,grt_balance,flow/scripts/route.tcl,ROUTE_STEP=balance)
endif
	$(call run_route_stage,grt,flow/scripts/route.tcl,ROUTE_STEP=global)

# Detailed route, antenna repair and extracted timing in one session: routing a saved database again can
# leave the clock trunk's wider wires open
$(BUILD)/5_route.odb: $(STAMPS)/route.sha256
	$(call run_route_stage,route,flow/scripts/route.tcl,ROUTE_STEP=detail)

# Repair on the extracted routing, then route the changed nets only
$(BUILD)/6_eco.odb: $(STAMPS)/eco.sha256
	$(call run_route_stage,eco,flow/scripts/eco.tcl,ECO_STEP=repair)

# The DEF, netlist and database are written together
$(BUILD)/final.odb: $(STAMPS)/finish.sha256
	$(call run_route_stage,finish,flow/scripts/finish.tcl,)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

$(BUILD)/final.gds: $(STAMPS)/gds.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/gds
	@echo "stage gds: klayout, log in $(BUILD)/logs/gds.log"
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r scripts/stream_gds.py -rd design_def=$(BUILD)/final.def -rd gds_out=$(BUILD)/final.gds.tmp \
	  -rd work_dir=$(BUILD)/gds -rd tech_setup=$(TECH_SETUP) 2>&1 | tee $(BUILD)/logs/gds.log; \
	mv $(BUILD)/final.gds.tmp $(BUILD)/final.gds; \
	echo "stage gds: done in $$(( $$(date +%s) - start )) s"

.PHONY: grt route eco finish gds
grt: $(BUILD)/4_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
