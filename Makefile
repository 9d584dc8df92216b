# Haldena-TRE flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# threads of every tool, pinned so that runs repeat
NUM_THREADS ?= 4
export NUM_THREADS

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
BUILD ?= build

FLOW := flow/settings.tcl flow/common.tcl
SLICE := $(BUILD)/tre_slice
SLICE_RTL := $(shell tclsh flow/rtl_files.tcl tre_slice)
TOP := $(BUILD)/tre_top
TOP_RTL := $(shell tclsh flow/rtl_files.tcl tre_top)

# progress lines and errors on screen, logs in the build folder
PROGRESS := awk '/^[a-z]+: |ERROR|Error/ { print; fflush() }'
TIME_FORMAT = $(basename $(@F)): %e s, %M KB peak
TIME = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "$(TIME_FORMAT)")

.PHONY: all help FORCE
all: slice-reports slice-abstract

help:
	@echo "make slice-synth|slice-floorplan|slice-tap|slice-pdn|slice-scan|slice-place|slice-reports"
	@echo "make slice-abstract   floorplan abstract of the slice for the top"
	@echo "make slice-early      signoff --early on the placed slice"
	@echo "make top-synth        netlist of the top with the slice as a black box"
	@echo "make ci               sign-off bench, slice through placement, early checks"
	@echo "NUM_THREADS=$(NUM_THREADS)"

FORCE:

# A stage's stamp holds the hash of its inputs and is rewritten only when
# that changes, so a stage reruns on content, not on dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenROAD stage: level, stage, script, further inputs
define openroad_stage
$(BUILD)/$(1)/$(2).sha: $(3) $(FLOW) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $$(TIME) $(OPENROAD) -no_init -exit $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log | $(PROGRESS)
endef

# slice synthesis
$(SLICE)/synth.sha: flow/settings.tcl flow/synth.tcl $(wildcard flow/cells/*.sv) $(SLICE_RTL) FORCE
	$(stamp)
$(SLICE)/synth.v: $(SLICE)/synth.sha
	@mkdir -p $(SLICE)/logs
	@echo "tre_slice: synth"
	DESIGN=tre_slice BUILD_DIR=$(SLICE) SYNTH_TOP=tre_slice SYNTH_RTL="$(SLICE_RTL)" \
	  $(TIME) $(YOSYS) -q -l $(SLICE)/logs/synth.log -c flow/synth.tcl

# slice stages
$(eval $(call openroad_stage,tre_slice,floorplan,flow/slice/floorplan.tcl,$(SLICE)/synth.v))
$(eval $(call openroad_stage,tre_slice,tap,flow/tap.tcl,$(SLICE)/floorplan.odb))
$(eval $(call openroad_stage,tre_slice,pdn,flow/slice/pdn.tcl,$(SLICE)/tap.odb))
$(eval $(call openroad_stage,tre_slice,scan,flow/scan.tcl,$(SLICE)/pdn.odb))
$(eval $(call openroad_stage,tre_slice,place,flow/place.tcl,flow/stitch.tcl flow/fanout.tcl constraints/tre_slice.sdc $(SLICE)/scan.odb))

# slice reports, both modes
$(SLICE)/reports.sha: flow/reports.tcl $(FLOW) constraints/tre_slice.sdc $(SLICE)/place.odb FORCE
	$(stamp)
$(SLICE)/reports/place.txt: $(SLICE)/reports.sha
	@mkdir -p $(@D) $(SLICE)/logs
	@echo "tre_slice: reports"
	for mode in func shift; do \
	  DESIGN=tre_slice BUILD_DIR=$(SLICE) SIGNOFF_MODE=$$mode $(OPENROAD) -no_init -exit flow/reports.tcl 2>&1 \
	    | tee $(SLICE)/logs/reports_$$mode.log | $(PROGRESS); \
	done
	grep -h '^reports: ' $(SLICE)/logs/reports_func.log $(SLICE)/logs/reports_shift.log > $@

# slice abstract for the top
$(SLICE)/abstract.sha: flow/abstract.tcl $(FLOW) $(SLICE)/pdn.odb FORCE
	$(stamp)
$(SLICE)/abstract/tre_slice.lef: $(SLICE)/abstract.sha
	@mkdir -p $(SLICE)/logs
	@echo "tre_slice: abstract"
	DESIGN=tre_slice BUILD_DIR=$(SLICE) $(OPENROAD) -no_init -exit flow/abstract.tcl 2>&1 | tee $(SLICE)/logs/abstract.log | $(PROGRESS)

.PHONY: slice-synth slice-floorplan slice-tap slice-pdn slice-scan slice-place slice-reports slice-abstract slice-early clean-slice
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-tap: $(SLICE)/tap.odb
slice-pdn: $(SLICE)/pdn.odb
slice-scan: $(SLICE)/scan.odb
slice-place: $(SLICE)/place.odb
slice-reports: $(SLICE)/reports/place.txt
slice-abstract: $(SLICE)/abstract/tre_slice.lef

# constraints and taps of the placed slice
SLICE_SIGNOFF ?= signoff/tre_slice.toml
slice-early: $(SLICE)/place.odb
	@if [ ! -f $(SLICE_SIGNOFF) ]; then echo "slice-early: $(SLICE_SIGNOFF) does not exist"; exit 1; fi
	$(SIGNOFF) run $(SLICE_SIGNOFF) --early $(SLICE)/place.odb

clean-slice:
	rm -rf $(SLICE)

# top synthesis, the slice a black box
$(TOP)/synth.sha: flow/settings.tcl flow/synth.tcl $(wildcard flow/cells/*.sv) $(TOP_RTL) FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.sha
	@mkdir -p $(TOP)/logs
	@echo "tre_top: synth"
	DESIGN=tre_top BUILD_DIR=$(TOP) SYNTH_TOP=tre_top SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=tre_slice \
	  $(TIME) $(YOSYS) -q -l $(TOP)/logs/synth.log -c flow/synth.tcl

.PHONY: top-synth
top-synth: $(TOP)/synth.v

# top stages
-include flow/top.mk

# continuous integration: sign-off function checks, the slice through
# placement, the early checks and the project's own checks
.PHONY: ci
ci:
	bash scripts/ci.sh
