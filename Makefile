# Schedule engine implementation

THREADS   ?= 8
TIMEOUT   ?= 4h
FLOW_HOME ?= /opt/orfs/flow

BUILD  = build/sched
STAMPS = $(BUILD)/stamps
LOGS   = $(BUILD)/logs

RTL      := $(shell jq -r '.files[]' design.json)
ifeq ($(RTL),)
  $(error no RTL read from design.json)
endif
SDC      = flow/sdc/flow.sdc flow/sdc/func.sdc
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD = timeout $(TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS)

# The platform sets DONT_USE_CELLS itself, so only the command line overrides it
ORFS = env TMPDIR=/tmp timeout $(TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/synth \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

# Touch a stage's stamp only when the content of its inputs changes
define hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan place early check-floorplan check-floorplan-cases
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place.png

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call hash,$(RTL) flow/config.mk,$(DONT_USE))

$(BUILD)/synth/1_synth.v: $(STAMPS)/synth.sha
	rm -f $(BUILD)/synth/1_*
	$(ORFS) $(CURDIR)/$(BUILD)/synth/1_2_yosys.v
	cp $(BUILD)/synth/1_2_yosys.v $@

# Floorplan, macros, pins and taps
$(STAMPS)/floorplan.sha: $(BUILD)/synth/1_synth.v FORCE
	$(call hash,$(BUILD)/synth/1_synth.v flow/scripts/libraries.tcl flow/scripts/floorplan.tcl)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/scripts/floorplan.tcl

# Power grid
$(STAMPS)/pdn.sha: $(BUILD)/2_1_floorplan.odb FORCE
	$(call hash,$(BUILD)/2_1_floorplan.odb flow/scripts/libraries.tcl flow/scripts/pdn.tcl)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_2_pdn.log flow/scripts/pdn.tcl

# Scan, placement and timing repair
$(STAMPS)/place.sha: $(BUILD)/2_2_pdn.odb FORCE
	$(call hash,$(BUILD)/2_2_pdn.odb flow/scripts/libraries.tcl flow/scripts/place.tcl $(SDC))

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_place.log flow/scripts/place.tcl

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.odb flow/scripts/picture.tcl
	$(OPENROAD) flow/scripts/picture.tcl

# Checks
early: $(BUILD)/3_place.odb
	signoff run signoff/sched.toml -j $(THREADS) --out $(BUILD)/early --early $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placement with one macro mirrored
check-floorplan-cases: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/cases
	$(OPENROAD) tests/cases/mirrored_macro.tcl
	! env CHECK_DB=$(BUILD)/cases/mirrored_macro.odb $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: FORCE
FORCE:
