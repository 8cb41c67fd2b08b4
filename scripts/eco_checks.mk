# Checks of ECO 1

ECO_BUILD   ?= build/eco_1
ECO_DB      ?= $(ECO_BUILD)/final/6_final.odb
ECO_NETLIST ?= $(ECO_BUILD)/final/6_final.v
ECO_VIEWS   ?= $(ECO_BUILD)/views
ECO_SOURCE  ?= $(ECO_BUILD)/src
ECO_DESIGN  ?= eco/design.json
ECO_CONFIG  ?= signoff/eco_1.toml
ECO_SIGNOFF ?= build/signoff/eco_1
ECO_CI      ?= build/signoff/ci_eco
ECO_WORK    ?= build/checks_eco_1
ECO_CASES    = $(ECO_WORK)/cases

.PHONY: eco-signoff eco-own-checks eco-own-checks-cases eco-case-floorplan-note
.PHONY: eco-check-views eco-check-views-cases ci-eco

eco-signoff:
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF)

# Run the own checks again on the ECO's database, netlist and patched RTL
# A make of its own with OWN_WORK moved keeps release 1.2's results in
# build/checks untouched.
ECO_OWN = $(MAKE) --no-print-directory -k OWN_WORK=$(ECO_WORK) OWN_DB=$(ECO_DB) OWN_NETLIST=$(ECO_NETLIST) \
	DESIGN_JSON=$(ECO_DESIGN) SOURCE_ROOT=$(ECO_SOURCE)

eco-own-checks: eco-source
	$(ECO_OWN) own-scan-shift own-four-state own-latency own-clock-tree own-slvt-share own-utilization own-floorplan-note

eco-own-checks-cases: eco-source
	$(ECO_OWN) own-case-scan-shift own-case-four-state own-case-latency own-case-clock-tree own-case-clock-skew \
	  own-case-slvt-share own-case-utilization eco-case-floorplan-note
	@echo "eco-own-checks-cases: every check failed on its bad input"

# The case script writes build/checks/cases/missing_macro.odb by name, so it
# runs in a scratch folder where that name lies under ECO_CASES.
ECO_CASE_ROOT = $(ECO_CASES)/root

eco-case-floorplan-note: OWN_WORK = $(ECO_WORK)
eco-case-floorplan-note:
	@mkdir -p $(ECO_CASE_ROOT)
	cd $(ECO_CASE_ROOT) && env CHECK_DB=$(abspath $(ECO_DB)) $(OWN_OPENROAD) $(CURDIR)/tests/cases/missing_macro.tcl
	$(call own_expect_failure,floorplan_note,env CHECK_DB=$(ECO_CASE_ROOT)/build/checks/cases/missing_macro.odb NOTE_OUT=$(ECO_CASES)/floorplan.rst $(OWN_OPENROAD) scripts/floorplan_note.tcl,no demand macro for bank 3)

# Check the ECO's views against its database
ECO_VIEWS_WORK = $(ECO_WORK)/views

eco-check-views:
	env VIEWS=$(ECO_VIEWS) BUILD=$(ECO_BUILD) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_views.py --work $(ECO_VIEWS_WORK)/check

eco-check-views-cases: OWN_WORK = $(ECO_WORK)
eco-check-views-cases:
	@mkdir -p $(ECO_CASES)
	$(PYTHON_EXE) tests/cases/lef_pin_removed.py $(ECO_VIEWS) $(ECO_VIEWS_WORK)/cases/lef_pin_removed
	$(call own_expect_failure,lef_pin_removed,env VIEWS=$(ECO_VIEWS_WORK)/cases/lef_pin_removed BUILD=$(ECO_BUILD) $(PYTHON_EXE) scripts/check_views.py --only files layout --report $(ECO_VIEWS_WORK)/cases/check_views.rst,LEF and GDS pins differ)
	$(PYTHON_EXE) tests/cases/early_arc_late.py $(ECO_VIEWS) $(ECO_VIEWS_WORK)/cases/early_arc_late
	$(call own_expect_failure,early_arc_late,env VIEWS=$(ECO_VIEWS_WORK)/cases/early_arc_late BUILD=$(ECO_BUILD) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_views.py --only timing --corners slow --work $(ECO_VIEWS_WORK)/cases/early_arc_late_sessions --report $(ECO_VIEWS_WORK)/cases/early_arc_late.rst,earliest output arrivals at slow differ .* at dem_ready\[3\])

# Function checks of the patched copy, for the landing checks
# ci makes the patched copy first, since the grade's landing checks read it too.
ci-eco:
	$(call ci_step,ECO sign-off,signoff run $(ECO_CONFIG) -j $(CI_THREADS) --out $(ECO_CI) --only $(CI_CHECKS))
