# ECO 1 of sched

ECO_BUILD = build/eco_1
ECO_FINAL = $(ECO_BUILD)/final
ECO_VIEWS = $(ECO_BUILD)/views
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_LOGS = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_CHECK = env FLOW_HOME=$(FLOW_HOME) $(OPENROAD)

.PHONY: eco-1 eco-synth eco-views eco-timing eco-picture
.PRECIOUS: $(ECO_STAMPS)/check_%.sha

eco-1: $(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.gds $(ECO_REPORTS)/eco_1_check_func.rpt $(ECO_REPORTS)/eco_1_check_shift.rpt
eco-synth: $(ECO_BUILD)/synth/1_synth.v
eco-views: $(ECO_VIEWS)/sched.gds $(ECO_VIEWS)/sched.lef $(ECO_VIEWS)/sched.v $(ECO_VIEWS)/sched_func.sdc $(ECO_VIEWS)/sched_shift.sdc \
	$(ECO_VIEWS)/sched_slow.lib $(ECO_VIEWS)/sched_typical.lib $(ECO_VIEWS)/sched_fast.lib \
	$(ECO_VIEWS)/sched_slow_early.lib $(ECO_VIEWS)/sched_typical_early.lib $(ECO_VIEWS)/sched_fast_early.lib \
	$(ECO_VIEWS)/sched_slow.spef $(ECO_VIEWS)/sched_typical.spef $(ECO_VIEWS)/sched_fast.spef $(ECO_VIEWS)/sched_scan_chains.txt

# Synthesize the patched copy for the equivalence check
# The release's settings are used with the copy's files in place of the RTL.
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))

$(ECO_STAMPS)/synth.sha: $(ECO_APPLIED) FORCE
	$(call hash,$(ECO_RTL) flow/config.mk,$(DONT_USE))

$(ECO_BUILD)/synth/1_synth.v: $(ECO_STAMPS)/synth.sha
	rm -f $(ECO_BUILD)/synth/1_*
	env TMPDIR=/tmp timeout $(TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/flow \
	  RESULTS_DIR=$(CURDIR)/$(ECO_BUILD)/synth \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES='$(addprefix $(CURDIR)/,$(ECO_RTL))' \
	  $(CURDIR)/$(ECO_BUILD)/synth/1_2_yosys.v
	cp $(ECO_BUILD)/synth/1_2_yosys.v $@

# Map the change onto spares, route the nets it touches and splice them in
# The routing session holds every other net's wires as special wires, so that
# the router reroutes nothing else, and a held net that a violation involves
# is released and routed too.
ECO_SCRIPTS = eco/eco_1.sh eco/eco_1.tcl eco/eco_1_route.tcl eco/eco_1_splice.py eco/eco_1_finish.tcl

$(ECO_STAMPS)/eco.sha: $(FINAL)/6_final.odb FORCE
	$(call hash,$(FINAL)/6_final.odb $(FINAL)/6_final.def $(ROUTING) flow/scripts/spares.tcl $(ECO_SCRIPTS))

$(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.def $(ECO_FINAL)/6_final.v $(ECO_FINAL)/6_final.spef &: $(ECO_STAMPS)/eco.sha
	env ECO_BUILD=$(ECO_BUILD) ECO_RELEASE=$(FINAL) THREADS=$(THREADS) TIMEOUT=$(TIMEOUT) PYTHON_EXE=$(PYTHON_EXE) eco/eco_1.sh

$(ECO_FINAL)/6_final.gds: $(ECO_FINAL)/6_final.def flow/scripts/stream.py
	env GDS_ALLOW_EMPTY='fakeregfile_.*' $(PYTHON_EXE) flow/scripts/stream.py $(FLOW_HOME)/platforms/asap7 $< $@

# Time both modes at every corner on the ECO's wires, and stop on any miss
$(ECO_STAMPS)/check_%.sha: $(ECO_FINAL)/6_final.odb FORCE
	$(call hash,$(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.spef eco/eco_1_check.tcl flow/sdc/$*.sdc)

$(ECO_REPORTS)/eco_1_check_%.rpt: $(ECO_STAMPS)/check_%.sha
	@mkdir -p $(ECO_LOGS)
	env CHECK_DB=$(ECO_FINAL)/6_final.odb CHECK_SPEF=$(ECO_FINAL)/6_final.spef CHECK_MODE=$* CHECK_REPORT=$@ \
	  $(ECO_CHECK) -log $(ECO_LOGS)/eco_1_check_$*.log eco/eco_1_check.tcl

# Time the release's database the same way, for the record
$(ECO_REPORTS)/release_check_%.rpt: $(FINAL)/6_final.odb eco/eco_1_check.tcl
	@mkdir -p $(ECO_LOGS)
	env CHECK_DB=$(FINAL)/6_final.odb CHECK_SPEF=$(FINAL)/6_final.spef CHECK_MODE=$* CHECK_REPORT=$@ \
	  $(ECO_CHECK) -log $(ECO_LOGS)/release_check_$*.log eco/eco_1_check.tcl

eco-timing: $(ECO_REPORTS)/eco_1_check_func.rpt $(ECO_REPORTS)/eco_1_check_shift.rpt \
	$(ECO_REPORTS)/release_check_func.rpt $(ECO_REPORTS)/release_check_shift.rpt

# Mark the used spares and the rerouted nets
eco-picture: $(ECO_REPORTS)/eco_1.png

$(ECO_REPORTS)/eco_1.png: $(ECO_FINAL)/6_final.odb eco/eco_1_picture.tcl
	env ECO_BUILD=$(ECO_BUILD) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) eco/eco_1_picture.tcl

# Hand-off views of the ECO's database
$(ECO_VIEWS)/sched.gds: $(ECO_FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/sched.v: $(ECO_FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/sched_%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/sched.lef: $(ECO_FINAL)/6_final.odb flow/scripts/abstract.tcl
	@mkdir -p $(@D) $(ECO_LOGS)
	env BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) $(OPENROAD) -log $(ECO_LOGS)/7_abstract.log flow/scripts/abstract.tcl

$(ECO_VIEWS)/sched_%.lib $(ECO_VIEWS)/sched_%_early.lib $(ECO_VIEWS)/sched_%.spef: $(ECO_FINAL)/6_final.odb $(ROUTING) flow/scripts/timing_model.tcl $(SDC)
	@mkdir -p $(@D) $(ECO_LOGS)
	env CORNER=$* BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) $(OPENROAD) -log $(ECO_LOGS)/7_model_$*.log flow/scripts/timing_model.tcl

$(ECO_VIEWS)/sched_scan_chains.txt: $(ECO_VIEWS)/sched.v scripts/scan_shift.py
	scripts/scan_shift.py $< --work $(ECO_BUILD)/checks/scan_trace --order $@
