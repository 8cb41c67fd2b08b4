.PHONY: eco-source eco-saturation eco-saturation-release eco-ring-unit

ECO_BUILD   = build/eco_1
ECO_SOURCE  = $(ECO_BUILD)/src
ECO_STAMPS  = $(ECO_BUILD)/stamps
ECO_PATCH   = eco/eco_1.patch
ECO_DESIGN  = eco/design.json
ECO_APPLIED = $(ECO_SOURCE)/.applied
ECO_INPUTS := $(shell find rtl model tb tests -type f | LC_ALL=C sort)
ECO_RELEASE_RTL := $(shell jq -r '.files[]' design.json)

$(ECO_STAMPS)/source.sha: FORCE
	$(call hash,$(ECO_INPUTS) $(ECO_PATCH))

$(ECO_APPLIED): $(ECO_STAMPS)/source.sha
	@echo "eco-source: copying rtl model tb tests to $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE) $(ECO_BUILD)/logs
	cp -r rtl model tb tests $(ECO_SOURCE)/
	@echo "eco-source: applying $(ECO_PATCH)"
	@cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 --reject-file=- \
	  -i $(CURDIR)/$(ECO_PATCH) > $(CURDIR)/$(ECO_BUILD)/logs/patch.log 2>&1 || { \
	  cat $(CURDIR)/$(ECO_BUILD)/logs/patch.log; \
	  echo "eco-source: FAIL: $(ECO_PATCH) does not apply to this tree"; exit 1; }
	@if grep -E -i 'offset|fuzz|fail|reject|reversed|malformed|only garbage' $(ECO_BUILD)/logs/patch.log; then \
	  echo "eco-source: FAIL: $(ECO_PATCH) does not apply cleanly, see $(ECO_BUILD)/logs/patch.log"; exit 1; fi
	@grep -c '^patching file' $(ECO_BUILD)/logs/patch.log | xargs -I{} echo "eco-source: {} files patched"
	touch $@

eco-source: $(ECO_APPLIED)

ECO_JOBS       ?= $(THREADS)
ECO_SATURATION  = +test=saturation +seed=13 +cuts +timeout_us=12000 +period_ns=1.176
ECO_RUN_LIMIT   = 1200
ECO_VERILATOR   = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module sched_tb -o bench --build-jobs $(ECO_JOBS)
ECO_BENCH_FILES = $(shell jq -r '.bench.files[]' $(ECO_DESIGN)) $(ECO_SOURCE)/tests/unit/ICGx1_ASAP7_75t_R.sv

$(ECO_BUILD)/saturation/obj/bench: $(ECO_APPLIED) $(ECO_DESIGN)
	@echo "eco-saturation: building the bench on the patched RTL"
	rm -rf $(@D)
	mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D) $$(jq -r '.files[]' $(ECO_DESIGN)) $(ECO_BENCH_FILES) > $(ECO_BUILD)/saturation/build.log 2>&1 || { \
	  tail -20 $(ECO_BUILD)/saturation/build.log; echo "eco-saturation: FAIL: bench build, see $(ECO_BUILD)/saturation/build.log"; exit 1; }

$(ECO_BUILD)/saturation_release/obj/bench: $(ECO_APPLIED) $(ECO_DESIGN) $(ECO_RELEASE_RTL)
	@echo "eco-saturation-release: building the same bench on the release 1.2 RTL"
	rm -rf $(@D)
	mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D) $(ECO_RELEASE_RTL) $(ECO_BENCH_FILES) > $(ECO_BUILD)/saturation_release/build.log 2>&1 || { \
	  tail -20 $(ECO_BUILD)/saturation_release/build.log; echo "eco-saturation-release: FAIL: bench build, see $(ECO_BUILD)/saturation_release/build.log"; exit 1; }

define eco_run
	@echo "$(1): running $(ECO_SATURATION)"
	@start=$$(date +%s); status=0; \
	timeout $(ECO_RUN_LIMIT) $(2) $(ECO_SATURATION) > $(3) 2>&1 || status=$$?; \
	echo "$(1): run took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	grep -E '^(summary|BENCH|%Error)|Assertion failed' $(3) | head -8; \
	last=$$(grep -v '^- ' $(3) | grep -v '^ *$$' | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL: the run timed out after $(ECO_RUN_LIMIT) s, see $(3)"; exit 1; fi; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -E -q 'BENCH FAIL|%Error|Assertion failed' $(3); then \
	  result=pass; else result=fail; fi; \
	$(4)
endef

eco-saturation: $(ECO_BUILD)/saturation/obj/bench
	$(call eco_run,eco-saturation,$<,$(ECO_BUILD)/saturation/run.log,\
	  if [ $$result = pass ]; then echo "eco-saturation: PASS"; else echo "eco-saturation: FAIL: see $(ECO_BUILD)/saturation/run.log"; exit 1; fi)

eco-saturation-release: $(ECO_BUILD)/saturation_release/obj/bench
	$(call eco_run,eco-saturation-release,$<,$(ECO_BUILD)/saturation_release/run.log,\
	  if [ $$result = pass ]; then echo "eco-saturation-release: FAIL: the release 1.2 RTL passed the saturation test"; exit 1; fi; \
	  if ! grep -E -q 'BENCH FAIL.*(register 1[12] |OVERRUNS|SHORT_EPOCHS)' $(ECO_BUILD)/saturation_release/run.log; then \
	    echo "eco-saturation-release: FAIL: the run failed but not on an overrun or short-epoch count"; exit 1; fi; \
	  echo "eco-saturation-release: PASS: the release 1.2 RTL fails the saturation test as it must")

# Ring unit bench on the patched RTL, node 37
# The system bench has RING_NODE = 0, so only this bench sees the node field of ID.
ECO_RING_RTL ?= $(shell jq -r '.files[]' $(ECO_DESIGN))
ECO_RING_DIR ?= $(ECO_BUILD)/ring_unit
ECO_RING_FILES = $(ECO_SOURCE)/tb/macros/fakeregfile_64x64.sv $(ECO_SOURCE)/tb/macros/fakeregfile_128x64.sv \
	$(ECO_SOURCE)/tests/unit/ICGx1_ASAP7_75t_R.sv $(ECO_SOURCE)/tests/unit/ring_tb.sv

eco-ring-unit: $(ECO_APPLIED) $(ECO_DESIGN)
	@echo "eco-ring-unit: building ring_tb (node 37) in $(ECO_RING_DIR)"
	rm -rf $(ECO_RING_DIR)
	mkdir -p $(ECO_RING_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ring_tb \
	  -o bench --build-jobs $(ECO_JOBS) -Mdir $(ECO_RING_DIR)/obj $(ECO_RING_RTL) $(ECO_RING_FILES) \
	  > $(ECO_RING_DIR)/build.log 2>&1 || { \
	  tail -20 $(ECO_RING_DIR)/build.log; echo "eco-ring-unit: FAIL: bench build, see $(ECO_RING_DIR)/build.log"; exit 1; }
	@echo "eco-ring-unit: running ring_tb"
	@status=0; timeout $(ECO_RUN_LIMIT) $(ECO_RING_DIR)/obj/bench > $(ECO_RING_DIR)/run.log 2>&1 || status=$$?; \
	grep -E 'ERROR|RING TB|%Error|Assertion failed' $(ECO_RING_DIR)/run.log | head -8; \
	last=$$(grep -v '^- ' $(ECO_RING_DIR)/run.log | grep -v '^ *$$' | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "RING TB PASS" ] && ! grep -E -q 'ERROR|%Error|Assertion failed' $(ECO_RING_DIR)/run.log; then \
	  echo "eco-ring-unit: PASS"; else echo "eco-ring-unit: FAIL: exit status $$status, see $(ECO_RING_DIR)/run.log"; exit 1; fi
