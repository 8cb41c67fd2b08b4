# Own layout checks of sched

.PHONY: own-clock-tree own-utilization own-case-clock-tree own-case-clock-skew own-case-utilization

# Time the clock tree on extracted wires, or on OWN_DB's SPEF given as
# CHECK_SPEF_SLOW and CHECK_SPEF_FAST in the environment
own-clock-tree:
	@mkdir -p $(OWN_WORK)
	env $(OWN_PERIOD) CHECK_DB=$(OWN_DB) CLOCK_REPORT=$(OWN_WORK)/clock_tree.rpt $(OWN_OPENROAD) scripts/clock_tree_check.tcl

own-utilization:
	env CHECK_DB=$(OWN_DB) $(OWN_OPENROAD) scripts/utilization.tcl

# Show each layout check failing on a limit that no layout meets
own-case-clock-tree:
	@mkdir -p $(OWN_CASES)
	$(call own_expect_failure,clock_tree,env $(OWN_PERIOD) CHECK_DB=$(OWN_DB) CLOCK_REPORT=$(OWN_CASES)/clock_tree.rpt CLOCK_SLEW_LIMIT_PS=5 $(OWN_OPENROAD) scripts/clock_tree_check.tcl,slew .* above)

own-case-clock-skew:
	@mkdir -p $(OWN_CASES)
	$(call own_expect_failure,clock_skew,env $(OWN_PERIOD) CHECK_DB=$(OWN_DB) CLOCK_REPORT=$(OWN_CASES)/clock_skew.rpt CLOCK_SKEW_LIMIT_PS=5 $(OWN_OPENROAD) scripts/clock_tree_check.tcl,skew at slow is .* above the 5 ps budget)

own-case-utilization:
	@mkdir -p $(OWN_CASES)
	$(call own_expect_failure,utilization,env CHECK_DB=$(OWN_DB) UTIL_LIMIT=10 $(OWN_OPENROAD) scripts/utilization.tcl,above 10)
