# Checks of the 950 MHz grade

GRADE_BUILD   ?= build/sched_950
GRADE_DB      ?= $(GRADE_BUILD)/final/6_final.odb
GRADE_NETLIST ?= $(GRADE_BUILD)/final/6_final.v
GRADE_DEF     ?= $(GRADE_BUILD)/final/6_final.def
GRADE_VIEWS   ?= $(GRADE_BUILD)/views
GRADE_SOURCE  ?= $(ECO_SOURCE)
GRADE_DESIGN  ?= grade/design.json
GRADE_PRELUDE ?= flow/sdc/grade_950.sdc
GRADE_WORK    ?= build/checks_950
GRADE_CASES    = $(GRADE_WORK)/cases

.PHONY: grade-own-checks grade-own-checks-cases grade-case-floorplan-note grade-period
.PHONY: grade-check-views grade-check-views-cases check-abstract check-abstract-cases

# Take the core period from the grade's constraints prelude
GRADE_PERIOD_PS := $(shell sed -n 's/^set ::core_period \([0-9.]*\) *$$/\1/p' $(GRADE_PRELUDE) 2>/dev/null)

grade-period:
	@if [ -z "$(GRADE_PERIOD_PS)" ]; then \
	  echo "grade-period: FAIL: no 'set ::core_period' read from $(GRADE_PRELUDE)"; exit 1; fi
	@echo "grade-period: core clock $(GRADE_PERIOD_PS) ps from $(GRADE_PRELUDE)"

# Run the own checks on the grade's database, netlist and the patched RTL
# The copy is made here only when the checks read the ECO's own copy.
GRADE_OWN = $(MAKE) --no-print-directory -k CORE_PERIOD_PS=$(GRADE_PERIOD_PS) OWN_WORK=$(GRADE_WORK) \
	OWN_DB=$(GRADE_DB) OWN_NETLIST=$(GRADE_NETLIST) DESIGN_JSON=$(GRADE_DESIGN) SOURCE_ROOT=$(GRADE_SOURCE)
GRADE_SOURCE_STEP = $(if $(filter $(ECO_SOURCE),$(GRADE_SOURCE)),eco-source)

grade-own-checks: grade-period $(GRADE_SOURCE_STEP)
	$(GRADE_OWN) own-scan-shift own-four-state own-latency own-clock-tree own-slvt-share own-utilization own-floorplan-note

grade-own-checks-cases: grade-period $(GRADE_SOURCE_STEP)
	$(GRADE_OWN) own-case-scan-shift own-case-four-state own-case-latency own-case-clock-tree own-case-clock-skew \
	  own-case-slvt-share own-case-utilization grade-case-floorplan-note
	@echo "grade-own-checks-cases: every check failed on its bad input"

# The case script writes build/checks/cases/missing_macro.odb by name, so it
# runs in a scratch folder where that name lies under the grade's cases. The
# target runs inside GRADE_OWN, whose OWN_ names are the grade's.
GRADE_CASE_ROOT = $(OWN_CASES)/root

grade-case-floorplan-note: grade-period
	@mkdir -p $(GRADE_CASE_ROOT)
	cd $(GRADE_CASE_ROOT) && env CHECK_DB=$(abspath $(OWN_DB)) $(OWN_OPENROAD) $(CURDIR)/tests/cases/missing_macro.tcl
	$(call own_expect_failure,floorplan_note,env CORE_PERIOD_PS=$(GRADE_PERIOD_PS) CHECK_DB=$(GRADE_CASE_ROOT)/build/checks/cases/missing_macro.odb NOTE_OUT=$(OWN_CASES)/floorplan.rst $(OWN_OPENROAD) scripts/floorplan_note.tcl,no demand macro for bank 3)

# Check the grade's views against its database
# Its constraints views hold the prelude ahead of each mode's file.
GRADE_VIEWS_WORK   = $(GRADE_WORK)/views
GRADE_VIEWS_REPORT ?= $(GRADE_VIEWS)/check_views.rst
GRADE_VIEW_CHECK   = BUILD=$(GRADE_BUILD) FLOW_HOME=$(FLOW_HOME) SDC_PRELUDE=$(GRADE_PRELUDE) \
	CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(PYTHON_EXE) scripts/check_views.py

grade-check-views: grade-period
	env VIEWS=$(GRADE_VIEWS) $(GRADE_VIEW_CHECK) --work $(GRADE_VIEWS_WORK)/check --report $(GRADE_VIEWS_REPORT)

# Show the check failing on an abstract without a pin, on an early model with
# a late arc, and on a function view without the prelude
grade-check-views-cases: OWN_WORK = $(GRADE_WORK)
grade-check-views-cases: grade-period
	@mkdir -p $(GRADE_CASES)
	$(PYTHON_EXE) tests/cases/lef_pin_removed.py $(GRADE_VIEWS) $(GRADE_VIEWS_WORK)/cases/lef_pin_removed
	$(call own_expect_failure,lef_pin_removed,env VIEWS=$(GRADE_VIEWS_WORK)/cases/lef_pin_removed $(GRADE_VIEW_CHECK) --only files layout --report $(GRADE_VIEWS_WORK)/cases/check_views.rst,LEF and GDS pins differ)
	$(PYTHON_EXE) tests/cases/early_arc_late.py $(GRADE_VIEWS) $(GRADE_VIEWS_WORK)/cases/early_arc_late
	$(call own_expect_failure,early_arc_late,env VIEWS=$(GRADE_VIEWS_WORK)/cases/early_arc_late $(GRADE_VIEW_CHECK) --only timing --corners slow --work $(GRADE_VIEWS_WORK)/cases/early_arc_late_sessions --report $(GRADE_VIEWS_WORK)/cases/early_arc_late.rst,earliest output arrivals at slow differ .* at dem_ready\[3\])
	@mkdir -p $(GRADE_VIEWS_WORK)/cases/prelude_missing
	ln -sfn $(abspath $(GRADE_VIEWS))/* $(GRADE_VIEWS_WORK)/cases/prelude_missing/
	rm -f $(GRADE_VIEWS_WORK)/cases/prelude_missing/sched_func.sdc
	cp flow/sdc/func.sdc $(GRADE_VIEWS_WORK)/cases/prelude_missing/sched_func.sdc
	$(call own_expect_failure,prelude_missing,env VIEWS=$(GRADE_VIEWS_WORK)/cases/prelude_missing $(GRADE_VIEW_CHECK) --only files --report $(GRADE_VIEWS_WORK)/cases/prelude_missing.rst,sched_func.sdc differs from the flow.s func constraints after)

# Compare the grade's abstract and macro places with release 1.3's
ABSTRACT_REFERENCE_LEF ?= $(ECO_VIEWS)/sched.lef
ABSTRACT_REFERENCE_DEF ?= $(ECO_BUILD)/final/6_final.def
ABSTRACT_CHECK = env FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_abstract.py \
	--reference-lef $(ABSTRACT_REFERENCE_LEF) --def $(GRADE_DEF) --reference-def $(ABSTRACT_REFERENCE_DEF)

check-abstract:
	$(ABSTRACT_CHECK) --lef $(GRADE_VIEWS)/sched.lef

# The check must fail on an abstract with sch_valid one track off
check-abstract-cases: OWN_WORK = $(GRADE_WORK)
check-abstract-cases:
	@mkdir -p $(GRADE_CASES)
	env FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) tests/cases/abstract_pin_moved.py $(GRADE_VIEWS)/sched.lef $(GRADE_CASES)/abstract_pin_moved.lef
	$(call own_expect_failure,abstract_pin_moved,$(ABSTRACT_CHECK) --lef $(GRADE_CASES)/abstract_pin_moved.lef,pin sch_valid moved by)
