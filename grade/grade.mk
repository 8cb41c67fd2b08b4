# Build and sign-off of the 950 MHz grade

# The grade's stages repeat exactly only at the same thread count
GRADE_THREADS ?= 6
GRADE_MAKE     = $(MAKE) --no-print-directory GRADE=950 THREADS=$(GRADE_THREADS)
GRADE_BUILD    = build/sched_950
GRADE_SIGNOFF ?= build/signoff/sched_950
GRADE_RECORDS ?= build/records_950
GRADE_OPENROAD = env CORE_PERIOD_PS=1052 timeout 1h openroad -no_init -no_splash -exit -threads 4

.PHONY: grade grade-place grade-route grade-signoff grade-records signoff-grade signoff-grade-checks ci-grade

# Build the grade to GDS and its hand-off views in build/sched_950
grade:
	$(GRADE_MAKE) finish views

grade-place:
	$(GRADE_MAKE) place

grade-route:
	$(GRADE_MAKE) eco

grade-signoff:
	signoff run signoff/sched_950.toml -j $(GRADE_THREADS) --out $(GRADE_SIGNOFF)

# Time each path group on the grade's extracted wires, and draw the layout with its SLVT cells
grade-records: $(GRADE_RECORDS)/path_groups.rst $(GRADE_RECORDS)/path_groups_hold.rst $(GRADE_RECORDS)/layout.png \
	$(GRADE_RECORDS)/slvt.png

GRADE_SPEF = CHECK_SPEF_SLOW=$(GRADE_BUILD)/reports/5_3_eco.spef CHECK_SPEF_FAST=$(GRADE_BUILD)/reports/5_3_eco.spef

$(GRADE_RECORDS)/path_groups.rst: $(GRADE_BUILD)/5_3_eco.odb scripts/path_groups.tcl scripts/path_groups.py scripts/worst_paths.py
	@mkdir -p $(@D)
	env CHECK_DB=$< $(GRADE_SPEF) GROUPS_REPORT=$(GRADE_RECORDS)/path_groups.rpt $(GRADE_OPENROAD) scripts/path_groups.tcl
	scripts/path_groups.py $(GRADE_RECORDS)/path_groups.rpt --out $@ --run "$(GRADE_RUN)"

$(GRADE_RECORDS)/path_groups_hold.rst: $(GRADE_BUILD)/5_3_eco.odb scripts/path_groups.tcl scripts/path_groups.py scripts/worst_paths.py
	@mkdir -p $(@D)
	env CHECK_DB=$< $(GRADE_SPEF) GROUPS_HOLD=1 GROUPS_REPORT=$(GRADE_RECORDS)/path_groups_hold.rpt $(GRADE_OPENROAD) scripts/path_groups.tcl
	scripts/path_groups.py $(GRADE_RECORDS)/path_groups_hold.rpt --out $@ --run "$(GRADE_RUN)"

$(GRADE_RECORDS)/layout.png: $(GRADE_BUILD)/final/6_final.odb flow/scripts/picture.tcl
	@mkdir -p $(@D)
	env PICTURE_DB=$< PICTURE=$@ $(GRADE_OPENROAD) flow/scripts/picture.tcl

$(GRADE_RECORDS)/slvt.png: $(GRADE_BUILD)/final/6_final.odb flow/scripts/picture.tcl
	@mkdir -p $(@D)
	env PICTURE_DB=$< PICTURE=$@ PICTURE_MARK=SLVT $(GRADE_OPENROAD) flow/scripts/picture.tcl

# Build the grade, sign it off, and run its own checks, view checks and records
signoff-grade: grade
	status=0; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) -k signoff-grade-checks || status=1; \
	exit $$status

signoff-grade-checks:
	status=0; \
	$(MAKE) -k grade-own-checks grade-own-checks-cases || status=1; \
	$(MAKE) -k grade-check-views grade-check-views-cases check-abstract check-abstract-cases || status=1; \
	$(MAKE) -k grade-records || status=1; \
	exit $$status

# Landing checks of the grade: its constraints on the synthesized netlist, with the lock
ci-grade:
	$(call ci_step,grade synthesis,$(GRADE_MAKE) synth THREADS=$(CI_THREADS))
	$(call ci_step,grade early sign-off,signoff run signoff/sched_950.toml -j $(CI_THREADS) --out build/signoff/ci_950 --early $(GRADE_BUILD)/synth/1_synth.v)
