# ECO 2 of sched

ECO2_BUILD   = build/eco_2
ECO2_SOURCE  = $(ECO2_BUILD)/src
ECO2_FINAL   = $(ECO2_BUILD)/final
ECO2_VIEWS   = $(ECO2_BUILD)/views
ECO2_STAMPS  = $(ECO2_BUILD)/stamps
ECO2_LOGS    = $(ECO2_BUILD)/logs
ECO2_REPORTS = $(ECO2_BUILD)/reports
ECO2_PATCH   = eco/eco_2.patch
ECO2_DESIGN  = eco/eco_2.json
ECO2_APPLIED = $(ECO2_SOURCE)/.applied

.PHONY: eco-2 eco-2-source eco-2-synth eco-2-views eco-2-timing eco-2-picture
.PRECIOUS: $(ECO2_STAMPS)/check_%.sha

eco-2: $(ECO2_FINAL)/6_final.odb $(ECO2_FINAL)/6_final.gds $(ECO2_REPORTS)/eco_2_check_func.rpt $(ECO2_REPORTS)/eco_2_check_shift.rpt
eco-2-source: $(ECO2_APPLIED)
eco-2-synth: $(ECO2_BUILD)/synth/1_synth.v
eco-2-views: $(ECO2_VIEWS)/sched.gds $(ECO2_VIEWS)/sched.lef $(ECO2_VIEWS)/sched.v $(ECO2_VIEWS)/sched_func.sdc $(ECO2_VIEWS)/sched_shift.sdc \
	$(ECO2_VIEWS)/sched_slow.lib $(ECO2_VIEWS)/sched_typical.lib $(ECO2_VIEWS)/sched_fast.lib \
	$(ECO2_VIEWS)/sched_slow_early.lib $(ECO2_VIEWS)/sched_typical_early.lib $(ECO2_VIEWS)/sched_fast_early.lib \
	$(ECO2_VIEWS)/sched_slow.spef $(ECO2_VIEWS)/sched_typical.spef $(ECO2_VIEWS)/sched_fast.spef $(ECO2_VIEWS)/sched_scan_chains.txt

# Patch a copy of ECO 1's patched copy
$(ECO2_STAMPS)/source.sha: $(ECO_APPLIED) FORCE
	$(call hash,$(ECO_INPUTS) $(ECO_PATCH) $(ECO2_PATCH))

$(ECO2_APPLIED): $(ECO2_STAMPS)/source.sha
	@echo "eco-2-source: copying $(ECO_SOURCE) to $(ECO2_SOURCE)"
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE) $(ECO2_LOGS)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO2_SOURCE)/
	@echo "eco-2-source: applying $(ECO2_PATCH)"
	@cd $(ECO2_SOURCE) && patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 --reject-file=- \
	  -i $(CURDIR)/$(ECO2_PATCH) > $(CURDIR)/$(ECO2_LOGS)/patch.log 2>&1 || { \
	  cat $(CURDIR)/$(ECO2_LOGS)/patch.log; \
	  echo "eco-2-source: FAIL: $(ECO2_PATCH) does not apply to ECO 1's copy"; exit 1; }
	@if grep -E -i 'offset|fuzz|fail|reject|reversed|malformed|only garbage' $(ECO2_LOGS)/patch.log; then \
	  echo "eco-2-source: FAIL: $(ECO2_PATCH) does not apply cleanly, see $(ECO2_LOGS)/patch.log"; exit 1; fi
	@grep -c '^patching file' $(ECO2_LOGS)/patch.log | xargs -I{} echo "eco-2-source: {} files patched"
	touch $@

# Synthesize the patched copy for the equivalence check
ECO2_RTL = $(addprefix $(ECO2_SOURCE)/,$(RTL))

$(ECO2_STAMPS)/synth.sha: $(ECO2_APPLIED) FORCE
	$(call hash,$(ECO2_RTL) flow/config.mk,$(DONT_USE))

$(ECO2_BUILD)/synth/1_synth.v: $(ECO2_STAMPS)/synth.sha
	rm -f $(ECO2_BUILD)/synth/1_*
	env TMPDIR=/tmp timeout $(TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO2_BUILD)/flow \
	  RESULTS_DIR=$(CURDIR)/$(ECO2_BUILD)/synth \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES='$(addprefix $(CURDIR)/,$(ECO2_RTL))' \
	  $(CURDIR)/$(ECO2_BUILD)/synth/1_2_yosys.v
	cp $(ECO2_BUILD)/synth/1_2_yosys.v $@

# Map the change onto spares of ECO 1's database, route the nets it touches and splice them in
ECO2_SCRIPTS = eco/eco_2.sh eco/eco_2.tcl eco/eco_2_route.tcl eco/eco_2_splice.py eco/eco_2_finish.tcl

$(ECO2_STAMPS)/eco.sha: $(ECO_FINAL)/6_final.odb FORCE
	$(call hash,$(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.def $(ROUTING) flow/scripts/spares.tcl $(ECO2_SCRIPTS))

$(ECO2_FINAL)/6_final.odb $(ECO2_FINAL)/6_final.def $(ECO2_FINAL)/6_final.v $(ECO2_FINAL)/6_final.spef &: $(ECO2_STAMPS)/eco.sha
	env ECO_BUILD=$(ECO2_BUILD) ECO_RELEASE=$(ECO_FINAL) THREADS=$(THREADS) TIMEOUT=$(TIMEOUT) PYTHON_EXE=$(PYTHON_EXE) eco/eco_2.sh

$(ECO2_FINAL)/6_final.gds: $(ECO2_FINAL)/6_final.def flow/scripts/stream.py
	env GDS_ALLOW_EMPTY='fakeregfile_.*' $(PYTHON_EXE) flow/scripts/stream.py $(FLOW_HOME)/platforms/asap7 $< $@

# Time both modes at every corner on the ECO's wires, and stop on any miss
$(ECO2_STAMPS)/check_%.sha: $(ECO2_FINAL)/6_final.odb FORCE
	$(call hash,$(ECO2_FINAL)/6_final.odb $(ECO2_FINAL)/6_final.spef eco/eco_2_check.tcl flow/sdc/$*.sdc)

$(ECO2_REPORTS)/eco_2_check_%.rpt: $(ECO2_STAMPS)/check_%.sha
	@mkdir -p $(ECO2_LOGS)
	env CHECK_DB=$(ECO2_FINAL)/6_final.odb CHECK_SPEF=$(ECO2_FINAL)/6_final.spef CHECK_MODE=$* CHECK_REPORT=$@ \
	  $(ECO_CHECK) -log $(ECO2_LOGS)/eco_2_check_$*.log eco/eco_2_check.tcl

eco-2-timing: $(ECO2_REPORTS)/eco_2_check_func.rpt $(ECO2_REPORTS)/eco_2_check_shift.rpt \
	$(ECO_REPORTS)/eco_1_check_func.rpt $(ECO_REPORTS)/eco_1_check_shift.rpt

# Mark the used spares and the rerouted nets
eco-2-picture: $(ECO2_REPORTS)/eco_2.png

$(ECO2_REPORTS)/eco_2.png: $(ECO2_FINAL)/6_final.odb eco/eco_2_picture.tcl
	env ECO_BUILD=$(ECO2_BUILD) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) eco/eco_2_picture.tcl

# Hand-off views of the ECO's database
$(ECO2_VIEWS)/sched.gds: $(ECO2_FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/sched.v: $(ECO2_FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/sched_%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/sched.lef: $(ECO2_FINAL)/6_final.odb flow/scripts/abstract.tcl
	@mkdir -p $(@D) $(ECO2_LOGS)
	env BUILD=$(ECO2_BUILD) VIEWS=$(ECO2_VIEWS) $(OPENROAD) -log $(ECO2_LOGS)/7_abstract.log flow/scripts/abstract.tcl

$(ECO2_VIEWS)/sched_%.lib $(ECO2_VIEWS)/sched_%_early.lib $(ECO2_VIEWS)/sched_%.spef: $(ECO2_FINAL)/6_final.odb $(ROUTING) flow/scripts/timing_model.tcl $(SDC)
	@mkdir -p $(@D) $(ECO2_LOGS)
	env CORNER=$* BUILD=$(ECO2_BUILD) VIEWS=$(ECO2_VIEWS) $(OPENROAD) -log $(ECO2_LOGS)/7_model_$*.log flow/scripts/timing_model.tcl

$(ECO2_VIEWS)/sched_scan_chains.txt: $(ECO2_VIEWS)/sched.v scripts/scan_shift.py
	scripts/scan_shift.py $< --work $(ECO2_BUILD)/checks/scan_trace --order $@
