# Checks of ECO 2

ECO2_DB      = $(ECO2_FINAL)/6_final.odb
ECO2_NETLIST = $(ECO2_FINAL)/6_final.v
ECO2_CONFIG  = signoff/eco_2.toml
ECO2_SIGNOFF = build/signoff/eco_2
ECO2_CI      = build/signoff/ci_eco_2
ECO2_WORK    = build/checks_eco_2
ECO2_CASES   = $(ECO2_WORK)/cases

.PHONY: signoff-eco-2 signoff-eco-2-checks eco-2-signoff eco-2-own-checks eco-2-own-checks-cases
.PHONY: eco-2-case-floorplan-note eco-2-check-views eco-2-check-views-cases ci-eco-2
.PHONY: eco-2-tests eco-2-tests-before

# The ECO's sign-off and its own checks run side by side
signoff-eco-2: eco-2 eco-2-synth eco-2-views
	$(MAKE) -k -j 2 eco-2-signoff signoff-eco-2-checks

signoff-eco-2-checks:
	status=0; \
	$(MAKE) -k eco-2-own-checks eco-2-own-checks-cases || status=1; \
	$(MAKE) -k eco-2-check-views eco-2-check-views-cases || status=1; \
	$(MAKE) -k eco-2-tests eco-2-tests-before || status=1; \
	$(MAKE) -k eco-2-timing eco-2-picture || status=1; \
	exit $$status

eco-2-signoff:
	signoff run $(ECO2_CONFIG) -j $(THREADS) --out $(ECO2_SIGNOFF)

# Run the own checks again on the ECO's database, netlist and patched RTL
ECO2_OWN = $(MAKE) --no-print-directory -k OWN_WORK=$(ECO2_WORK) OWN_DB=$(ECO2_DB) OWN_NETLIST=$(ECO2_NETLIST) \
	DESIGN_JSON=$(ECO2_DESIGN) SOURCE_ROOT=$(ECO2_SOURCE)

eco-2-own-checks: eco-2-source
	$(ECO2_OWN) own-scan-shift own-four-state own-latency own-clock-tree own-slvt-share own-utilization own-floorplan-note

eco-2-own-checks-cases: eco-2-source
	$(ECO2_OWN) own-case-scan-shift own-case-four-state own-case-latency own-case-clock-tree own-case-clock-skew \
	  own-case-slvt-share own-case-utilization eco-2-case-floorplan-note
	@echo "eco-2-own-checks-cases: every check failed on its bad input"

# The case script writes build/checks/cases/missing_macro.odb by name, so it
# runs in a scratch folder where that name lies under ECO2_CASES.
ECO2_CASE_ROOT = $(ECO2_CASES)/root

eco-2-case-floorplan-note: OWN_WORK = $(ECO2_WORK)
eco-2-case-floorplan-note:
	@mkdir -p $(ECO2_CASE_ROOT)
	cd $(ECO2_CASE_ROOT) && env CHECK_DB=$(abspath $(ECO2_DB)) $(OWN_OPENROAD) $(CURDIR)/tests/cases/missing_macro.tcl
	$(call own_expect_failure,floorplan_note,env CHECK_DB=$(ECO2_CASE_ROOT)/build/checks/cases/missing_macro.odb NOTE_OUT=$(ECO2_CASES)/floorplan.rst $(OWN_OPENROAD) scripts/floorplan_note.tcl,no demand macro for bank 3)

# Check the ECO's views against its database
ECO2_VIEWS_WORK = $(ECO2_WORK)/views

eco-2-check-views:
	env VIEWS=$(ECO2_VIEWS) BUILD=$(ECO2_BUILD) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_views.py --work $(ECO2_VIEWS_WORK)/check

eco-2-check-views-cases: OWN_WORK = $(ECO2_WORK)
eco-2-check-views-cases:
	@mkdir -p $(ECO2_CASES)
	$(PYTHON_EXE) tests/cases/lef_pin_removed.py $(ECO2_VIEWS) $(ECO2_VIEWS_WORK)/cases/lef_pin_removed
	$(call own_expect_failure,lef_pin_removed,env VIEWS=$(ECO2_VIEWS_WORK)/cases/lef_pin_removed BUILD=$(ECO2_BUILD) $(PYTHON_EXE) scripts/check_views.py --only files layout --report $(ECO2_VIEWS_WORK)/cases/check_views.rst,LEF and GDS pins differ)
	$(PYTHON_EXE) tests/cases/early_arc_late.py $(ECO2_VIEWS) $(ECO2_VIEWS_WORK)/cases/early_arc_late
	$(call own_expect_failure,early_arc_late,env VIEWS=$(ECO2_VIEWS_WORK)/cases/early_arc_late BUILD=$(ECO2_BUILD) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_views.py --only timing --corners slow --work $(ECO2_VIEWS_WORK)/cases/early_arc_late_sessions --report $(ECO2_VIEWS_WORK)/cases/early_arc_late.rst,earliest output arrivals at slow differ .* at dem_ready\[3\])

# Tests of the two defects, on the patched copy and on ECO 1's RTL
# The same bench, model and tests run on both. Each test must pass on the
# patched RTL and fail on ECO 1's, at five engines and at four.
ECO2_TESTS       = drain ready_reset
ECO2_TEST_ARGS   = +period_ns=1.176 +timeout_us=2000
ECO2_BENCH_FILES = $(shell jq -r '.bench.files[]' $(ECO2_DESIGN)) $(ECO2_SOURCE)/tests/unit/ICGx1_ASAP7_75t_R.sv
ECO2_TEST_DIR    = $(ECO2_BUILD)/tests
ECO1_RTL         = $(shell jq -r '.files[]' $(ECO_DESIGN))

# The bench checks its edges against its own ENGINES and may not set the
# design's, so each bench builds a copy of the RTL whose default is the count.
ECO2_RTL_FILES = $(shell jq -r '.files[]' $(ECO2_DESIGN))

$(ECO2_TEST_DIR)/%/obj/bench: $(ECO2_APPLIED) $(ECO2_DESIGN)
	@echo "eco-2-tests: building the bench for $*"
	rm -rf $(ECO2_TEST_DIR)/$*
	mkdir -p $(@D) $(ECO2_TEST_DIR)/$*/rtl
	cp $(if $(filter before_%,$*),$(ECO1_RTL),$(ECO2_RTL_FILES)) $(ECO2_TEST_DIR)/$*/rtl/
	sed -i 's/^  parameter int ENGINES   = 5,$$/  parameter int ENGINES   = $(lastword $(subst _, ,$*)),/' $(ECO2_TEST_DIR)/$*/rtl/sched.sv
	grep -q '^  parameter int ENGINES   = $(lastword $(subst _, ,$*)),$$' $(ECO2_TEST_DIR)/$*/rtl/sched.sv || { \
	  echo "eco-2-tests: FAIL: no ENGINES default to set in sched.sv"; exit 1; }
	$(ECO_VERILATOR) -Mdir $(@D) -GENGINES=$(lastword $(subst _, ,$*)) \
	  $(addprefix $(ECO2_TEST_DIR)/$*/rtl/,$(notdir $(ECO2_RTL_FILES))) $(ECO2_BENCH_FILES) \
	  > $(ECO2_TEST_DIR)/$*/build.log 2>&1 || { \
	  tail -20 $(ECO2_TEST_DIR)/$*/build.log; echo "eco-2-tests: FAIL: bench build, see $(ECO2_TEST_DIR)/$*/build.log"; exit 1; }

# Run one test on one bench and say whether it passed
define eco2_run
	@start=$$(date +%s); status=0; \
	timeout $(ECO_RUN_LIMIT) $(ECO2_TEST_DIR)/$(1)/obj/bench +test=$(2) $(ECO2_TEST_ARGS) > $(ECO2_TEST_DIR)/$(1)/$(2).log 2>&1 || status=$$?; \
	last=$$(grep -v '^- ' $(ECO2_TEST_DIR)/$(1)/$(2).log | grep -v '^ *$$' | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "eco-2-tests: $(1) $(2): FAIL: timed out after $(ECO_RUN_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -E -q 'BENCH FAIL|%Error|Assertion failed' $(ECO2_TEST_DIR)/$(1)/$(2).log; then \
	  result=pass; else result=fail; fi; \
	echo "eco-2-tests: $(1) $(2): $$result in $$(( $$(date +%s) - start )) s"; \
	grep -E -m 3 'BENCH FAIL|FAIL:|%Error|Assertion failed' $(ECO2_TEST_DIR)/$(1)/$(2).log; \
	$(3)
endef

eco-2-tests: $(ECO2_TEST_DIR)/after_5/obj/bench $(ECO2_TEST_DIR)/after_4/obj/bench
	$(call eco2_run,after_5,drain,[ $$result = pass ] || exit 1)
	$(call eco2_run,after_5,ready_reset,[ $$result = pass ] || exit 1)
	$(call eco2_run,after_4,drain,[ $$result = pass ] || exit 1)
	$(call eco2_run,after_4,ready_reset,[ $$result = pass ] || exit 1)
	@echo "eco-2-tests: PASS: every test passes on the patched RTL"

eco-2-tests-before: $(ECO2_TEST_DIR)/before_5/obj/bench $(ECO2_TEST_DIR)/before_4/obj/bench
	$(call eco2_run,before_5,drain,[ $$result = fail ] || { echo "eco-2-tests-before: FAIL: ECO 1's RTL passed drain"; exit 1; }; \
	  grep -E -q 'BENCH FAIL.*(sch_perm = 0|permutation differs|CUT_SLOTS|CUT_GRANTS)' $(ECO2_TEST_DIR)/before_5/drain.log || { echo "eco-2-tests-before: FAIL: drain failed on ECO 1's RTL but not on sch_perm = 0 or permutation differs or CUT_SLOTS or CUT_GRANTS"; exit 1; })
	$(call eco2_run,before_5,ready_reset,[ $$result = fail ] || { echo "eco-2-tests-before: FAIL: ECO 1's RTL passed ready_reset"; exit 1; }; \
	  grep -E -q 'BENCH FAIL.*(dem_ready)' $(ECO2_TEST_DIR)/before_5/ready_reset.log || { echo "eco-2-tests-before: FAIL: ready_reset failed on ECO 1's RTL but not on dem_ready"; exit 1; })
	$(call eco2_run,before_4,drain,[ $$result = fail ] || { echo "eco-2-tests-before: FAIL: ECO 1's RTL passed drain"; exit 1; }; \
	  grep -E -q 'BENCH FAIL.*(sch_perm = 0|permutation differs|CUT_SLOTS|CUT_GRANTS)' $(ECO2_TEST_DIR)/before_4/drain.log || { echo "eco-2-tests-before: FAIL: drain failed on ECO 1's RTL but not on sch_perm = 0 or permutation differs or CUT_SLOTS or CUT_GRANTS"; exit 1; })
	$(call eco2_run,before_4,ready_reset,[ $$result = fail ] || { echo "eco-2-tests-before: FAIL: ECO 1's RTL passed ready_reset"; exit 1; }; \
	  grep -E -q 'BENCH FAIL.*(dem_ready)' $(ECO2_TEST_DIR)/before_4/ready_reset.log || { echo "eco-2-tests-before: FAIL: ready_reset failed on ECO 1's RTL but not on dem_ready"; exit 1; })
	@echo "eco-2-tests-before: PASS: ECO 1's RTL fails every test, as it must"

# Function checks of the patched copy, for the landing checks
ci-eco-2:
	$(call ci_step,ECO 2 patched copy,$(MAKE) eco-2-source)
	$(call ci_step,ECO 2 sign-off,signoff run $(ECO2_CONFIG) -j $(CI_THREADS) --out $(ECO2_CI) --only $(CI_CHECKS))
