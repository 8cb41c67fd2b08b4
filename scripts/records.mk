# Run records of sched

RECORDS          ?= build/records
RECORDS_BUILD    ?= build/sched
RECORDS_TIMING   ?= build/signoff/sched/timing
RECORDS_RUN      ?=
RECORDS_CASES     = $(RECORDS)/cases
RECORDS_OPENROAD  = timeout 1h openroad -no_init -no_splash -exit -threads 2

.PHONY: records records-cells records-paths
.PHONY: records-cases records-case-stray-cell records-case-missing-stage records-case-truncated-report
.PHONY: route-check-case-uncertainty

# Count the cells of every stage database and excerpt the worst sign-off paths
# Both always run, since they only read the build and the sign-off reports.
records: records-cells records-paths clock-nets-stages

records-cells:
	@mkdir -p $(RECORDS)
	env CELLS_BUILD=$(RECORDS_BUILD) CELLS_OUT=$(RECORDS)/cells.txt $(RECORDS_OPENROAD) scripts/cell_breakdown.tcl

records-paths:
	@mkdir -p $(RECORDS)
	scripts/worst_paths.py $(RECORDS_TIMING) --out $(RECORDS)/worst_paths.rst $(if $(RECORDS_RUN),--run $(RECORDS_RUN))

# Run a script that must fail on a bad input, and find the reason in its log
define records_expect_failure
	@echo "records-cases: $(1)"
	@if $(2) > $(RECORDS_CASES)/$(1).log 2>&1; then \
	  echo "records-cases: $(1) passed a bad input, see $(RECORDS_CASES)/$(1).log"; exit 1; fi
	@grep -E -m 3 '$(3)' $(RECORDS_CASES)/$(1).log || { \
	  echo "records-cases: $(1) failed without '$(3)', see $(RECORDS_CASES)/$(1).log"; exit 1; }
endef

# Show each script failing once on a bad input
records-cases: records-case-stray-cell records-case-missing-stage records-case-truncated-report clock-nets-case-foreign-spef \
	route-check-case-uncertainty
	@echo "records-cases: every script failed on its bad input"

records-case-stray-cell:
	@mkdir -p $(RECORDS_CASES)
	env CELLS_BUILD=$(RECORDS_BUILD) CASE_DIR=$(RECORDS_CASES)/stray_cell $(RECORDS_OPENROAD) tests/cases/stray_cell.tcl
	$(call records_expect_failure,stray_cell,env CELLS_BUILD=$(RECORDS_CASES)/stray_cell CELLS_OUT=$(RECORDS_CASES)/cells.txt $(RECORDS_OPENROAD) scripts/cell_breakdown.tcl,cannot classify stray_0)

records-case-missing-stage:
	@mkdir -p $(RECORDS_CASES)/missing_stage
	$(call records_expect_failure,missing_stage,env CELLS_BUILD=$(RECORDS_CASES)/missing_stage CELLS_OUT=$(RECORDS_CASES)/cells.txt $(RECORDS_OPENROAD) scripts/cell_breakdown.tcl,no database .*2_1_floorplan.odb)

records-case-truncated-report:
	@mkdir -p $(RECORDS_CASES)
	tests/cases/truncated_report.py $(RECORDS_TIMING) $(RECORDS_CASES)/timing
	$(call records_expect_failure,truncated_report,scripts/worst_paths.py $(RECORDS_CASES)/timing --out $(RECORDS_CASES)/worst_paths.rst,setup.rpt: path of line [0-9]+ ends without a slack)

# The routed timing check must stop on 400 ps of setup uncertainty
route-check-case-uncertainty:
	@mkdir -p $(RECORDS_CASES)
	$(call records_expect_failure,route_check_uncertainty,env BUILD=$(RECORDS_BUILD) CHECK_SDC=tests/cases/route_check_uncertainty.sdc CHECK_REPORT=$(RECORDS_CASES)/route_check.rpt $(RECORDS_OPENROAD) flow/scripts/route_check.tcl,route check: .* misses setup)
