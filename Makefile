# Schedule engine implementation

THREADS   ?= 8
TIMEOUT   ?= 4h
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

BUILD  = build/sched
STAMPS = $(BUILD)/stamps
LOGS   = $(BUILD)/logs

RTL      := $(shell jq -r '.files[]' design.json)
ifeq ($(RTL),)
  $(error no RTL read from design.json)
endif
SDC      = flow/sdc/flow.sdc flow/sdc/func.sdc
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD = timeout $(TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS)

# The platform sets DONT_USE_CELLS itself, so only the command line overrides it
ORFS = env TMPDIR=/tmp timeout $(TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/synth \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

# Touch a stage's stamp only when the content of its inputs changes
define hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route eco finish views signoff own-checks picture
.PHONY: early check-floorplan check-floorplan-cases ci own-routed-checks own-routed-checks-cases
.DELETE_ON_ERROR:

all: finish views

VIEWS  = build/views
FINAL  = $(BUILD)/final
STAGE  = env BUILD=$(BUILD) $(OPENROAD)
COMMON = flow/scripts/libraries.tcl flow/scripts/procedures.tcl
ROUTING = $(COMMON) flow/scripts/routing.tcl

synth: $(BUILD)/synth/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place.png
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb $(BUILD)/reports/5_route.png
eco: $(BUILD)/5_2_eco.odb
finish: $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(FINAL)/6_final.v
views: $(VIEWS)/sched.gds $(VIEWS)/sched.lef $(VIEWS)/sched.v $(VIEWS)/sched_func.sdc $(VIEWS)/sched_shift.sdc \
	$(VIEWS)/sched_slow.lib $(VIEWS)/sched_fast.lib $(VIEWS)/sched_slow.spef $(VIEWS)/sched_fast.spef

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call hash,$(RTL) flow/config.mk,$(DONT_USE))

$(BUILD)/synth/1_synth.v: $(STAMPS)/synth.sha
	rm -f $(BUILD)/synth/1_*
	$(ORFS) $(CURDIR)/$(BUILD)/synth/1_2_yosys.v
	cp $(BUILD)/synth/1_2_yosys.v $@

# Floorplan, macros, pins and taps
$(STAMPS)/floorplan.sha: $(BUILD)/synth/1_synth.v FORCE
	$(call hash,$(BUILD)/synth/1_synth.v flow/scripts/libraries.tcl flow/scripts/floorplan.tcl)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/scripts/floorplan.tcl

# Power grid
$(STAMPS)/pdn.sha: $(BUILD)/2_1_floorplan.odb FORCE
	$(call hash,$(BUILD)/2_1_floorplan.odb flow/scripts/libraries.tcl flow/scripts/pdn.tcl)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_2_pdn.log flow/scripts/pdn.tcl

# Scan, placement and timing repair
$(STAMPS)/place.sha: $(BUILD)/2_2_pdn.odb FORCE
	$(call hash,$(BUILD)/2_2_pdn.odb flow/scripts/libraries.tcl flow/scripts/place.tcl $(SDC))

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_place.log flow/scripts/place.tcl

# Clock trees, then timing repair against them
$(STAMPS)/cts.sha: $(BUILD)/3_place.odb FORCE
	$(call hash,$(BUILD)/3_place.odb $(COMMON) flow/scripts/cts.tcl $(SDC))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/4_cts.log flow/scripts/cts.tcl

# Global route and repair on its parasitics
$(STAMPS)/global_route.sha: $(BUILD)/4_cts.odb FORCE
	$(call hash,$(BUILD)/4_cts.odb $(COMMON) flow/scripts/global_route.tcl $(SDC))

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/5_1_grt.log flow/scripts/global_route.tcl

# Detailed route
$(STAMPS)/detail_route.sha: $(BUILD)/5_1_grt.odb FORCE
	$(call hash,$(BUILD)/5_1_grt.odb $(ROUTING) flow/scripts/detail_route.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/detail_route.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/5_2_route.log flow/scripts/detail_route.tcl

# Last repairs on extracted parasitics, with incremental routing
$(STAMPS)/eco.sha: $(BUILD)/5_route.odb FORCE
	$(call hash,$(BUILD)/5_route.odb $(ROUTING) flow/scripts/eco.tcl $(SDC))

$(BUILD)/5_2_eco.odb: $(STAMPS)/eco.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/5_3_eco.log flow/scripts/eco.tcl

# Fill, final database, netlist and layout
# The register files have no layout in the kit and stream as empty cells.
$(STAMPS)/finish.sha: $(BUILD)/5_2_eco.odb FORCE
	$(call hash,$(BUILD)/5_2_eco.odb $(ROUTING) flow/scripts/finish.tcl)

$(FINAL)/6_final.odb $(FINAL)/6_final.v $(FINAL)/6_final.def &: $(STAMPS)/finish.sha
	@mkdir -p $(LOGS) $(FINAL)
	$(STAGE) -log $(LOGS)/6_finish.log flow/scripts/finish.tcl

$(FINAL)/6_final.gds: $(FINAL)/6_final.def flow/scripts/stream.py
	env GDS_ALLOW_EMPTY='fakeregfile_.*' $(PYTHON_EXE) flow/scripts/stream.py $(FLOW_HOME)/platforms/asap7 $< $@

# Hand-off views
$(VIEWS)/sched.gds: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sched.v: $(FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sched_%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sched.lef: $(FINAL)/6_final.odb flow/scripts/abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	$(STAGE) -log $(LOGS)/7_abstract.log flow/scripts/abstract.tcl

# Write each corner's model and parasitics in a session of its own
$(VIEWS)/sched_%.lib $(VIEWS)/sched_%.spef: $(FINAL)/6_final.odb $(ROUTING) flow/scripts/timing_model.tcl $(SDC)
	@mkdir -p $(@D) $(LOGS)
	env CORNER=$* $(STAGE) -log $(LOGS)/7_model_$*.log flow/scripts/timing_model.tcl

# Layout pictures of any stage
$(BUILD)/reports/%.png: $(BUILD)/%.odb flow/scripts/picture.tcl
	env PICTURE_DB=$< PICTURE=$@ $(OPENROAD) flow/scripts/picture.tcl

picture: $(BUILD)/reports/5_route.png

# The whole flow, then sign-off and the project's own checks
# The own checks run whatever sign-off gives, and either failing fails the target.
signoff: finish views
	status=0; \
	signoff run signoff/sched.toml -j $(THREADS) --out build/signoff/sched || status=1; \
	$(MAKE) -k own-checks own-routed-checks own-checks-cases own-routed-checks-cases || status=1; \
	exit $$status

include scripts/own_checks.mk
include scripts/own_layout_checks.mk
include scripts/own_latency.mk

# Own checks that need no routed wires, and those that do
own-checks: own-utilization own-latency
own-checks-cases: own-case-utilization own-case-latency
own-routed-checks: own-clock-tree
own-routed-checks-cases: own-case-clock-tree

# Landing checks, as .ci/run calls them
# The own checks run on the placed database here, since CI stops before routing.
ci:
	signoff run signoff/sched.toml -j $(THREADS) --out build/signoff/ci --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) early check-floorplan check-floorplan-cases
	$(MAKE) own-checks own-checks-cases OWN_DB=$(BUILD)/3_place.odb OWN_NETLIST=$(BUILD)/3_place.odb

# Checks
early: $(BUILD)/3_place.odb
	signoff run signoff/sched.toml -j $(THREADS) --out $(BUILD)/early --early $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placement with one macro mirrored
check-floorplan-cases: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/cases
	$(OPENROAD) tests/cases/mirrored_macro.tcl
	! env CHECK_DB=$(BUILD)/cases/mirrored_macro.odb $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: FORCE
FORCE:
