# Schedule engine implementation

THREADS   ?= 8
TIMEOUT   ?= 4h
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# The 950 MHz grade (make GRADE=950 ...) sets its own build folder, design
# description, period and flow settings first; the defaults are release 1.3's.
ifeq ($(GRADE),950)
  include grade/grade_950.mk
else ifneq ($(GRADE),)
  $(error no grade $(GRADE): only GRADE=950 is defined)
endif

BUILD  ?= build/sched
DESIGN ?= design.json
FLOW_WORK ?= build/flow
STAMPS = $(BUILD)/stamps
LOGS   = $(BUILD)/logs

RTL      := $(shell jq -r '.files[]' $(DESIGN))
ifeq ($(RTL),)
  $(error no RTL read from $(DESIGN))
endif
SDC      = flow/sdc/flow.sdc flow/sdc/func.sdc
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD = timeout $(TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS)

# The platform sets DONT_USE_CELLS itself, so only the command line overrides it
ORFS = env TMPDIR=/tmp timeout $(TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/synth \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' $(SYNTH_VARS)

# Touch a stage's stamp only when the content of its inputs changes
# A grade's settings files count as inputs of every stage in its build folder.
# Each make writes its own scratch file, since the release, ECO and grade
# branches of make signoff can stamp the patched copy at the same moment.
define hash
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(2)'; sha256sum $(1) $(if $(filter $(STAMPS)/%,$@),$(GRADE_FILES)); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route eco finish views signoff own-checks picture
.PHONY: early check-floorplan check-floorplan-cases ci own-routed-checks own-routed-checks-cases
.DELETE_ON_ERROR:

all: finish views

VIEWS  ?= build/views
FINAL  = $(BUILD)/final
STAGE  = env BUILD=$(BUILD) $(GRADE_ENV) $(OPENROAD)
COMMON = flow/scripts/libraries.tcl flow/scripts/procedures.tcl
ROUTING = $(COMMON) flow/scripts/routing.tcl

synth: $(BUILD)/synth/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place.png
global-place: $(BUILD)/3_1_place_gp.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb $(BUILD)/reports/5_route.png
eco: $(BUILD)/5_3_eco.odb $(BUILD)/reports/5_4_route_check.rpt
finish: $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(FINAL)/6_final.v
views: $(VIEWS)/sched.gds $(VIEWS)/sched.lef $(VIEWS)/sched.v $(VIEWS)/sched_func.sdc $(VIEWS)/sched_shift.sdc \
	$(VIEWS)/sched_slow.lib $(VIEWS)/sched_typical.lib $(VIEWS)/sched_fast.lib \
	$(VIEWS)/sched_slow_early.lib $(VIEWS)/sched_typical_early.lib $(VIEWS)/sched_fast_early.lib \
	$(VIEWS)/sched_slow.spef $(VIEWS)/sched_typical.spef $(VIEWS)/sched_fast.spef $(VIEWS)/sched_scan_chains.txt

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
	$(STAGE) -log $(LOGS)/2_1_floorplan.log flow/scripts/floorplan.tcl

# Power grid
$(STAMPS)/pdn.sha: $(BUILD)/2_1_floorplan.odb FORCE
	$(call hash,$(BUILD)/2_1_floorplan.odb flow/scripts/libraries.tcl flow/scripts/pdn.tcl)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/2_2_pdn.log flow/scripts/pdn.tcl

# Scan and global placement
$(STAMPS)/global_place.sha: $(BUILD)/2_2_pdn.odb FORCE
	$(call hash,$(BUILD)/2_2_pdn.odb flow/scripts/libraries.tcl flow/scripts/place.tcl $(SDC))

$(BUILD)/3_1_place_gp.odb: $(STAMPS)/global_place.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/3_1_place_gp.log flow/scripts/place.tcl

# Timing repair and legalization
$(STAMPS)/place.sha: $(BUILD)/3_1_place_gp.odb FORCE
	$(call hash,$(BUILD)/3_1_place_gp.odb flow/scripts/libraries.tcl flow/scripts/place_repair.tcl flow/scripts/spares.tcl $(SDC))

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/3_place.log flow/scripts/place_repair.tcl

# Legalized copy of the global placement for the checks of CI
# Global placement leaves a few cells across the notch's edge and off the rows,
# which the floorplan check and the tap rule would count, so they read this copy.
$(STAMPS)/place_legal.sha: $(BUILD)/3_1_place_gp.odb FORCE
	$(call hash,$(BUILD)/3_1_place_gp.odb flow/scripts/libraries.tcl flow/scripts/place_legal.tcl)

$(BUILD)/3_1_place_legal.odb: $(STAMPS)/place_legal.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/3_1_place_legal.log flow/scripts/place_legal.tcl

# Clock trees, then timing repair against them
$(STAMPS)/cts.sha: $(BUILD)/3_place.odb FORCE
	$(call hash,$(BUILD)/3_place.odb $(COMMON) flow/scripts/cts.tcl $(SDC))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/4_cts.log flow/scripts/cts.tcl

# Global route and repair on its parasitics, then the clock nets routed alone
$(STAMPS)/global_route.sha: $(BUILD)/4_cts.odb FORCE
	$(call hash,$(BUILD)/4_cts.odb $(COMMON) flow/scripts/global_route.tcl flow/scripts/clock_guides.tcl flow/scripts/merge_spef.py flow/scripts/hold_branches.tcl $(SDC))

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/5_1_grt.log flow/scripts/global_route.tcl
	$(STAGE) -log $(LOGS)/5_1_clock_guides.log flow/scripts/clock_guides.tcl

# Detailed route
$(STAMPS)/detail_route.sha: $(BUILD)/5_1_grt.odb FORCE
	$(call hash,$(BUILD)/5_1_grt.odb $(ROUTING) flow/scripts/detail_route.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/detail_route.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/5_2_route.log flow/scripts/detail_route.tcl

# Last repairs on extracted parasitics, with incremental routing
# A second round repairs what the first one's routing moved, and copies the
# database when nothing is left.
$(STAMPS)/eco.sha: $(BUILD)/5_route.odb FORCE
	$(call hash,$(BUILD)/5_route.odb $(BUILD)/reports/5_route.spef $(ROUTING) flow/scripts/eco.tcl $(SDC))

$(BUILD)/5_2_eco.odb: $(STAMPS)/eco.sha
	@mkdir -p $(LOGS)
	env ECO_INPUT=5_route ECO_OUTPUT=5_2_eco $(STAGE) -log $(LOGS)/5_3_eco.log flow/scripts/eco.tcl

$(STAMPS)/eco_2.sha: $(BUILD)/5_2_eco.odb FORCE
	$(call hash,$(BUILD)/5_2_eco.odb $(BUILD)/reports/5_2_eco.spef $(ROUTING) flow/scripts/eco.tcl $(SDC))

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco_2.sha
	@mkdir -p $(LOGS)
	env ECO_INPUT=5_2_eco ECO_OUTPUT=5_3_eco $(STAGE) -log $(LOGS)/5_4_eco.log flow/scripts/eco.tcl

# Time the last route on its own extracted wires, and stop on any miss
$(STAMPS)/route_check.sha: $(BUILD)/5_3_eco.odb FORCE
	$(call hash,$(BUILD)/5_3_eco.odb $(BUILD)/reports/5_3_eco.spef flow/scripts/libraries.tcl flow/scripts/route_check.tcl $(SDC))

$(BUILD)/reports/5_4_route_check.rpt: $(STAMPS)/route_check.sha
	@mkdir -p $(LOGS)
	$(STAGE) -log $(LOGS)/5_5_route_check.log flow/scripts/route_check.tcl

# Fill, final database, netlist and layout
# The register files have no layout in the kit and stream as empty cells.
$(STAMPS)/finish.sha: $(BUILD)/5_3_eco.odb $(BUILD)/reports/5_4_route_check.rpt FORCE
	$(call hash,$(BUILD)/5_3_eco.odb $(ROUTING) flow/scripts/finish.tcl)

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

$(VIEWS)/sched_%.sdc: flow/sdc/%.sdc $(SDC_PRELUDE)
	@mkdir -p $(@D)
	cat $(SDC_PRELUDE) $< > $@

$(VIEWS)/sched.lef: $(FINAL)/6_final.odb flow/scripts/abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	env VIEWS=$(VIEWS) $(STAGE) -log $(LOGS)/7_abstract.log flow/scripts/abstract.tcl

# Write each corner's late and early models and parasitics in a session of its own
# The models are of function mode only. They hold all 27 scan port arcs, while
# in shift OpenSTA leaves the registers behind clock gates untimed, and a shift
# model keeps 5 of them, equal to these. Make takes the corner from the
# shortest stem, so sched_slow_early.lib is made by this rule with CORNER=slow.
$(VIEWS)/sched_%.lib $(VIEWS)/sched_%_early.lib $(VIEWS)/sched_%.spef: $(FINAL)/6_final.odb $(ROUTING) flow/scripts/timing_model.tcl $(SDC)
	@mkdir -p $(@D) $(LOGS)
	env CORNER=$* VIEWS=$(VIEWS) $(STAGE) -log $(LOGS)/7_model_$*.log flow/scripts/timing_model.tcl

# Trace the scan chains of the final netlist
VIEWS_WORK ?= build/checks/views

$(VIEWS)/sched_scan_chains.txt: $(VIEWS)/sched.v scripts/scan_shift.py
	scripts/scan_shift.py $< --work $(VIEWS_WORK)/scan_trace --order $@

# Check the views against each other and the routed block, one corner a session
.PHONY: check-views check-views-cases
check-views: views
	env VIEWS=$(VIEWS) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_views.py --work $(VIEWS_WORK)/check

# The check must fail on an abstract with one pin removed, and on an early
# model whose arc at dem_ready[3] is the late one
check-views-cases: views
	@mkdir -p $(OWN_CASES)
	$(PYTHON_EXE) tests/cases/lef_pin_removed.py $(VIEWS) $(VIEWS_WORK)/cases/lef_pin_removed
	$(call own_expect_failure,lef_pin_removed,env VIEWS=$(VIEWS_WORK)/cases/lef_pin_removed BUILD=$(BUILD) $(PYTHON_EXE) scripts/check_views.py --only files layout --report $(VIEWS_WORK)/cases/check_views.rst,LEF and GDS pins differ)
	$(PYTHON_EXE) tests/cases/early_arc_late.py $(VIEWS) $(VIEWS_WORK)/cases/early_arc_late
	$(call own_expect_failure,early_arc_late,env VIEWS=$(VIEWS_WORK)/cases/early_arc_late BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_views.py --only timing --corners slow --work $(VIEWS_WORK)/cases/early_arc_late_sessions --report $(VIEWS_WORK)/cases/early_arc_late.rst,earliest output arrivals at slow differ .* at dem_ready\[3\])

# Layout pictures of any stage
$(BUILD)/reports/%.png: $(BUILD)/%.odb flow/scripts/picture.tcl
	env PICTURE_DB=$< PICTURE=$@ $(OPENROAD) flow/scripts/picture.tcl

picture: $(BUILD)/reports/5_route.png

# The whole flow, then sign-off and the project's own checks, for the release, ECO 1 and the 950 MHz grade
# The own checks run whatever sign-off gives, and either failing fails the target.
# The release's sign-off runs while the ECO is built.
.PHONY: signoff-release signoff-eco
# Both ECOs read ECO 1's patched copy, so it is made first. The grade's
# database predates ECO 2 and is built only by make signoff-grade.
signoff:
	$(MAKE) eco-source
	$(MAKE) -k -j 3 signoff-release signoff-eco signoff-eco-2

signoff-release: finish views
	status=0; \
	signoff run signoff/sched.toml -j $(THREADS) --out build/signoff/sched || status=1; \
	$(MAKE) -k own-checks own-routed-checks own-checks-cases own-routed-checks-cases || status=1; \
	$(MAKE) -k check-views check-views-cases || status=1; \
	$(MAKE) -k records records-cases || status=1; \
	exit $$status

# The ECO's sign-off and its own checks run side by side
.PHONY: signoff-eco-checks
signoff-eco: eco-1 eco-synth eco-views
	$(MAKE) -k -j 2 eco-signoff signoff-eco-checks

signoff-eco-checks:
	status=0; \
	$(MAKE) -k eco-own-checks eco-own-checks-cases || status=1; \
	$(MAKE) -k eco-check-views eco-check-views-cases || status=1; \
	$(MAKE) -k eco-saturation eco-saturation-release eco-ring-unit || status=1; \
	$(MAKE) -k eco-timing eco-picture || status=1; \
	exit $$status

include scripts/own_checks.mk
include scripts/own_layout_checks.mk
include scripts/own_latency.mk
include scripts/records.mk
include scripts/clock_records.mk
include scripts/eco_source.mk
include scripts/eco_checks.mk
include scripts/grade_checks.mk
include eco/eco_1.mk
include eco/eco_2.mk
include scripts/eco_2_checks.mk
include grade/grade.mk

# The grade synthesizes the patched copy
ifneq ($(GRADE),)
$(STAMPS)/synth.sha: $(ECO_APPLIED)
endif

# Own checks that need no routed wires, and those that do
own-checks: own-utilization own-latency
own-checks-cases: own-case-utilization own-case-latency
own-routed-checks: own-clock-tree
own-routed-checks-cases: own-case-clock-tree own-case-clock-skew

# Landing checks, as .ci/run calls them
# The sign-off run of the RTL needs no layout, so it runs beside the flow, each
# with half the threads. The flow stops at global placement. The early run and
# the floorplan check then read its legalized copy, and the own checks, beside
# them, the placement itself.
.PHONY: global-place ci-rtl ci-flow ci-layout ci-own
CI_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CI_CHECKS  = lock,design,bench,coverage,mutants
CI_DB      = $(BUILD)/3_1_place_gp.odb
CI_LEGAL   = $(BUILD)/3_1_place_legal.odb

# Run a step and print its time
define ci_step
	@echo "ci: step $(1)"
	@start=$$(date +%s); status=0; $(2) || status=$$?; \
	echo "ci: step $(1) took $$(( $$(date +%s) - start )) s$$([ $$status -eq 0 ] || echo ', failed')"; \
	exit $$status
endef

# The ECOs' checks and the grade all read ECO 1's patched copy, so it is made first.
ci:
	$(call ci_step,patched copy,$(MAKE) eco-source)
	$(call ci_step,landing checks,$(MAKE) -k -j 5 ci-rtl ci-eco ci-eco-2 ci-grade ci-layout ci-own)

ci-rtl:
	$(call ci_step,RTL sign-off,signoff run signoff/sched.toml -j $(CI_THREADS) --out build/signoff/ci --only $(CI_CHECKS))

ci-flow:
	$(call ci_step,synthesis,$(MAKE) synth THREADS=$(CI_THREADS))
	$(call ci_step,floorplan and power grid,$(MAKE) floorplan THREADS=$(CI_THREADS))
	$(call ci_step,scan and global placement,$(MAKE) global-place THREADS=$(CI_THREADS))
	$(call ci_step,legalized copy,$(MAKE) $(CI_LEGAL) THREADS=$(CI_THREADS))

ci-layout: ci-flow
	$(call ci_step,early sign-off,$(MAKE) early THREADS=$(CI_THREADS) PLACED_DB=$(CI_LEGAL))
	$(call ci_step,floorplan check,$(MAKE) check-floorplan THREADS=$(CI_THREADS) PLACED_DB=$(CI_LEGAL))
	$(call ci_step,floorplan bad case,$(MAKE) check-floorplan-cases THREADS=$(CI_THREADS) PLACED_DB=$(CI_LEGAL))

ci-own: ci-flow
	$(call ci_step,own checks,$(MAKE) -k own-checks OWN_DB=$(CI_DB) OWN_NETLIST=$(CI_DB))
	$(call ci_step,own bad cases,$(MAKE) -k own-checks-cases OWN_DB=$(CI_DB) OWN_NETLIST=$(CI_DB))

# Checks of a placed database, the repaired one unless PLACED_DB names another
PLACED_DB ?= $(BUILD)/3_place.odb

early: $(PLACED_DB)
	signoff run signoff/sched.toml -j $(THREADS) --out $(BUILD)/early --early $(PLACED_DB)

check-floorplan: $(PLACED_DB)
	env CHECK_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placement with one macro mirrored
# The case script reads build/sched/3_place.odb by name, so it runs in a scratch
# folder where that name leads to PLACED_DB.
CASE_ROOT = $(BUILD)/cases/root

check-floorplan-cases: $(PLACED_DB)
	@mkdir -p $(CASE_ROOT)/build/sched/cases
	ln -sfn $(abspath $(PLACED_DB)) $(CASE_ROOT)/build/sched/3_place.odb
	cd $(CASE_ROOT) && $(OPENROAD) $(CURDIR)/tests/cases/mirrored_macro.tcl
	@if env CHECK_DB=$(CASE_ROOT)/build/sched/cases/mirrored_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/cases/mirrored_macro.log 2>&1; then \
	  echo "check-floorplan-cases: a mirrored macro passed, see $(BUILD)/cases/mirrored_macro.log"; exit 1; fi
	@grep -E -m 3 'FAIL: u_store.g_macro.* has its pin edge toward' $(BUILD)/cases/mirrored_macro.log || { \
	  echo "check-floorplan-cases: failed without naming the mirrored macro, see $(BUILD)/cases/mirrored_macro.log"; exit 1; }

.PHONY: FORCE
FORCE:
