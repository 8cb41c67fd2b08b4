# Own checks of sched

OWN_DB       ?= build/sched/final/6_final.odb
OWN_NETLIST  ?= build/sched/final/6_final.v
OWN_WORK     ?= build/checks
OWN_CASES     = $(OWN_WORK)/cases
OWN_OPENROAD  = timeout 1h openroad -no_init -no_splash -exit -threads 4

# Pass a grade's core period to the checks that read the constraints
OWN_PERIOD = $(if $(CORE_PERIOD_PS),CORE_PERIOD_PS=$(CORE_PERIOD_PS))

.PHONY: own-checks own-scan-shift own-four-state own-slvt-share own-floorplan-note
.PHONY: own-checks-cases own-case-scan-shift own-case-four-state own-case-slvt-share own-case-floorplan-note

# Run every check on the final database and netlist, or on OWN_DB and OWN_NETLIST
# OWN_NETLIST may name a database too, from which the netlist is written. Use
# make -k to see all four results when one of them misses.
own-checks: own-scan-shift own-four-state own-slvt-share own-floorplan-note

own-scan-shift:
	scripts/scan_shift.py $(OWN_NETLIST) --work $(OWN_WORK)/scan_shift

own-four-state:
	env FOUR_STATE_WORK=$(OWN_WORK)/four_state scripts/four_state.sh

own-slvt-share:
	env CHECK_DB=$(OWN_DB) $(OWN_OPENROAD) scripts/slvt_share.tcl

# Write the table beside the build, so that doc/floorplan.rst changes only on purpose
own-floorplan-note:
	@mkdir -p $(OWN_WORK)
	env $(OWN_PERIOD) CHECK_DB=$(OWN_DB) NOTE_OUT=$(OWN_WORK)/floorplan.rst $(OWN_OPENROAD) scripts/floorplan_note.tcl

# Run a check that must fail on a bad input, and find the reason in its log
# Each case is a target of its own, so that make -k shows all four.
define own_expect_failure
	@echo "own-checks-cases: $(1)"
	@if $(2) > $(OWN_CASES)/$(1).log 2>&1; then \
	  echo "own-checks-cases: $(1) passed a bad input, see $(OWN_CASES)/$(1).log"; exit 1; fi
	@grep -E -m 3 '$(3)' $(OWN_CASES)/$(1).log || { \
	  echo "own-checks-cases: $(1) failed without '$(3)', see $(OWN_CASES)/$(1).log"; exit 1; }
endef

# Show each check failing once on a bad input
own-checks-cases: own-case-scan-shift own-case-four-state own-case-slvt-share own-case-floorplan-note
	@echo "own-checks-cases: every check failed on its bad input"

own-case-scan-shift:
	@mkdir -p $(OWN_CASES)
	tests/cases/scan_tied_si.py $(OWN_NETLIST) $(OWN_CASES)/scan_tied_si.v
	$(call own_expect_failure,scan_shift,scripts/scan_shift.py $(OWN_CASES)/scan_tied_si.v --work $(OWN_CASES)/scan_shift,chain 3: .* reaches 0 scan inputs)

own-case-four-state:
	@mkdir -p $(OWN_CASES)
	$(call own_expect_failure,four_state,env FOUR_STATE_WORK=$(OWN_CASES)/four_state scripts/four_state.sh +skip_reset=core,dem_ready is x)

own-case-slvt-share:
	@mkdir -p $(OWN_CASES)
	$(call own_expect_failure,slvt_share,env CHECK_DB=$(OWN_DB) SLVT_LIMIT=1 $(OWN_OPENROAD) scripts/slvt_share.tcl,above 1.0%)

own-case-floorplan-note:
	@mkdir -p $(OWN_CASES)
	env CHECK_DB=$(OWN_DB) $(OWN_OPENROAD) tests/cases/missing_macro.tcl
	$(call own_expect_failure,floorplan_note,env $(OWN_PERIOD) CHECK_DB=$(OWN_CASES)/missing_macro.odb NOTE_OUT=$(OWN_CASES)/floorplan.rst $(OWN_OPENROAD) scripts/floorplan_note.tcl,no demand macro for bank 3)
