# Latency check of sched

.PHONY: own-latency own-case-latency

own-latency:
	env LATENCY_WORK=$(OWN_WORK)/latency scripts/latency_check.sh

# The design takes 4 cycles from row address to engine 0, so a limit of 3 must fail
own-case-latency:
	@mkdir -p $(OWN_CASES)
	$(call own_expect_failure,latency,env LATENCY_WORK=$(OWN_CASES)/latency ROW_LIMIT=3 scripts/latency_check.sh,row .* above 3)
