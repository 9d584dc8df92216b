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
	@echo "make slice-abstract   floorplan abstract of the slice, ahead of its routing"
	@echo "make slice-cts        clock tree of the slice, setup and hold repair"
	@echo "make slice-grt        global route of the slice, setup repair"
	@echo "make slice-route      routed slice with fill, route.odb and route.spef (NUM_THREADS=8)"
	@echo "make slice-eco        repair on the routed slice, with a new route of every net"
	@echo "make slice-patch      patch of the last misses, then their mend, final.odb, final.def, final.spef"
	@echo "make slice-gds        final.gds of the routed slice"
	@echo "make slice-views      abstract, timing views at SS, TT and FF, netlist"
	@echo "make slice-early      signoff --early on the placed slice"
	@echo "make top-synth        netlist of the top with the slice as a black box"
	@echo "make xcheck           four-state reset check of the RTL (Icarus)"
	@echo "make powerup          sign-off bench from power-up states (ones, three seeds), RTL"
	@echo "make slice-scan-sim   scan shift through every chain of the placed slice"
	@echo "make top-scan-sim     the same for the placed top with the slice netlist"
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

# slice back end
$(eval $(call openroad_stage,tre_slice,cts,flow/cts.tcl,constraints/tre_slice.sdc $(SLICE)/place.odb))
$(eval $(call openroad_stage,tre_slice,grt,flow/grt.tcl,constraints/tre_slice.sdc $(SLICE)/cts.odb))
$(eval $(call openroad_stage,tre_slice,route,flow/route.tcl,flow/route_reports.tcl constraints/tre_slice.sdc $(SLICE)/grt.odb))
$(SLICE)/route.spef: $(SLICE)/route.odb
	@test -f $@

# repair on the extracted wires, with a detailed route of the changed nets
$(eval $(call openroad_stage,tre_slice,eco,flow/eco.tcl,flow/eco_steps.tcl flow/route_reports.tcl constraints/tre_slice.sdc $(SLICE)/route.odb $(SLICE)/route.spef))
$(SLICE)/eco.spef $(SLICE)/reports/eco_drc.rpt: $(SLICE)/eco.odb
	@test -f $@

# patch of the last misses on the repaired wires, with a route of the
# changed nets and of those that the repair's route left in violation
$(eval $(call openroad_stage,tre_slice,patch,flow/patch.tcl,flow/eco_steps.tcl flow/route_reports.tcl constraints/tre_slice.sdc $(SLICE)/eco.odb $(SLICE)/eco.spef $(SLICE)/reports/eco_drc.rpt))

$(SLICE)/patch.spef: $(SLICE)/patch.odb
	@test -f $@

# mend of the few misses that the patch leaves, a cell beside each, with
# a route of the changed nets alone
$(eval $(call openroad_stage,tre_slice,mend,flow/mend.tcl,flow/eco_steps.tcl flow/route_reports.tcl constraints/tre_slice.sdc $(SLICE)/patch.odb $(SLICE)/patch.spef))

# final database, DEF and parasitics
$(eval $(call openroad_stage,tre_slice,final,flow/final.tcl,$(SLICE)/mend.odb))
$(SLICE)/final.def $(SLICE)/final.spef: $(SLICE)/final.odb
	@test -f $@

# slice stream-out
$(SLICE)/gds.sha: scripts/gds.py flow/settings.tcl $(SLICE)/final.def FORCE
	$(stamp)
$(SLICE)/final.gds: private TIME_FORMAT = gds: %e s, %M KB peak
$(SLICE)/final.gds: $(SLICE)/gds.sha
	@mkdir -p $(SLICE)/logs
	@echo "tre_slice: gds"
	DESIGN=tre_slice BUILD_DIR=$(SLICE) $(TIME) klayout -zz -r scripts/gds.py 2>&1 | tee $(SLICE)/logs/gds.log | $(PROGRESS)

# slice views for the top, one corner a session, SS last
$(SLICE)/views.sha: flow/views.tcl flow/corner_kit.tcl $(FLOW) constraints/tre_slice.sdc $(SLICE)/final.odb $(SLICE)/final.spef FORCE
	$(stamp)
$(SLICE)/views/tre_slice.lef: $(SLICE)/views.sha
	@mkdir -p $(@D) $(SLICE)/logs
	@echo "tre_slice: views"
	for corner in FF TT SS; do \
	  DESIGN=tre_slice BUILD_DIR=$(SLICE) VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit flow/views.tcl 2>&1 \
	    | tee $(SLICE)/logs/views_$$corner.log | $(PROGRESS); \
	done

# floorplan abstract of the slice, for a top placed ahead of the routed slice
$(SLICE)/abstract.sha: flow/abstract.tcl $(FLOW) $(SLICE)/pdn.odb FORCE
	$(stamp)
$(SLICE)/abstract/tre_slice.lef: $(SLICE)/abstract.sha
	@mkdir -p $(SLICE)/logs
	@echo "tre_slice: abstract"
	DESIGN=tre_slice BUILD_DIR=$(SLICE) $(OPENROAD) -no_init -exit flow/abstract.tcl 2>&1 | tee $(SLICE)/logs/abstract.log | $(PROGRESS)

.PHONY: slice-synth slice-floorplan slice-tap slice-pdn slice-scan slice-place slice-reports slice-abstract slice-early clean-slice
.PHONY: slice-cts slice-grt slice-route slice-eco slice-patch slice-mend slice-gds slice-views
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-tap: $(SLICE)/tap.odb
slice-pdn: $(SLICE)/pdn.odb
slice-scan: $(SLICE)/scan.odb
slice-place: $(SLICE)/place.odb
slice-reports: $(SLICE)/reports/place.txt
slice-abstract: $(SLICE)/abstract/tre_slice.lef
slice-cts: $(SLICE)/cts.odb
slice-grt: $(SLICE)/grt.odb
slice-route: $(SLICE)/route.odb
slice-eco: $(SLICE)/eco.odb
slice-patch: $(SLICE)/final.odb
slice-mend: $(SLICE)/mend.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/views/tre_slice.lef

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

# the project's own layout and timing checks
-include flow/checks.mk

# layout pictures of the routed levels
-include flow/pictures.mk

# continuous integration: sign-off function checks, the slice through
# placement, the early checks and the project's own checks
.PHONY: ci
ci:
	bash scripts/ci.sh

# both levels from RTL to GDS, the sign-off command at each level and the
# project's own checks (NUM_THREADS=8 for the recorded run)
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# four-state reset check of the top's RTL
IVERILOG ?= iverilog
VVP ?= vvp
XCHECK := $(BUILD)/xcheck
XCHECK_BENCH := $(wildcard tb/macros/*.v) tests/xcheck/tre_xcheck_tb.sv

# compile and run the bench: name, RTL files
define xcheck_run
	@mkdir -p $(XCHECK)
	@echo "xcheck: $(1), $(words $(2)) RTL files"
	$(IVERILOG) -g2012 -s tre_xcheck_tb -o $(XCHECK)/$(1).vvp $(2) $(XCHECK_BENCH) > $(XCHECK)/$(1)_compile.log 2>&1 \
	  || { grep -v -e 'sorry: constant selects' -e 'cannot be synthesized' $(XCHECK)/$(1)_compile.log; exit 1; }
	$(TIME) $(VVP) -n $(XCHECK)/$(1).vvp 2>&1 | tee $(XCHECK)/$(1).log | grep '^xcheck'
	grep -q '^xcheck: PASS' $(XCHECK)/$(1).log
endef

# The bad run swaps in a reset synchronizer that ignores its pin, and
# must end with "xcheck: FAIL".
.PHONY: xcheck xcheck-bad
xcheck:
	$(call xcheck_run,good,$(TOP_RTL))
xcheck-bad:
	$(call xcheck_run,bad,$(filter-out rtl/tre_reset_sync.sv,$(TOP_RTL)) tests/xcheck/bad/tre_reset_sync.sv)

# The sign-off bench from a power-up state, in RTL simulation: every
# register, memory and uninitialised bench variable starts at ones, then at
# random from three seeds, and the design's assertions are on from the
# fourth core edge of the power-up reset, as in the bench itself. Each run
# passes when its last line, Verilator's closing report aside, is BENCH PASS
# and no assertion failed.
POWERUP := $(BUILD)/powerup
POWERUP_BENCH := $(wildcard tb/macros/*.v) model/tre_model_pkg.sv tb/tre_tb.sv
POWERUP_TEST ?= formats
POWERUP_STARTS := ones seed1 seed2 seed3

# compile and run the bench from each start: name, RTL files
define powerup_run
	@rm -rf $(POWERUP)/$(1); mkdir -p $(POWERUP)/$(1)
	@echo "powerup: $(1), compile $(words $(2)) RTL files"
	$(VERILATOR) --binary --timing --assert --x-initial unique --x-assign unique -j $(NUM_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --top-module tre_tb --Mdir $(POWERUP)/$(1)/obj -o bench \
	  $(2) $(POWERUP_BENCH) > $(POWERUP)/$(1)/verilator.log 2>&1 || { tail -n 30 $(POWERUP)/$(1)/verilator.log; exit 1; }
	@failed=0; for start in $(POWERUP_STARTS); do \
	  case $$start in \
	    ones) init="+verilator+rand+reset+1" ;; \
	    seed*) init="+verilator+rand+reset+2 +verilator+seed+$${start#seed}" ;; \
	  esac; \
	  $(POWERUP)/$(1)/obj/bench +test=$(POWERUP_TEST) $$init +period_ns=1.0 > $(POWERUP)/$(1)/$$start.log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $(POWERUP)/$(1)/$$start.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' -e '%Error' $(POWERUP)/$(1)/$$start.log; then \
	    echo "powerup: $(1) from $$start: pass"; \
	  else \
	    failed=1; echo "powerup: $(1) from $$start: fail"; \
	    grep -m 3 -e 'Assertion failed' -e 'ERROR' -e '%Error' $(POWERUP)/$(1)/$$start.log || tail -n 3 $(POWERUP)/$(1)/$$start.log; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "powerup: PASS"; else echo "powerup: FAIL"; exit 1; fi
endef

# The bad run takes a copy of the top whose record of broadcast sends and
# hold ignore the fabric reset, as before the record's clear, and must end
# with "powerup: FAIL".
POWERUP_BAD_TOP := $(POWERUP)/bad_rtl/tre_top.sv

.PHONY: powerup powerup-bad
powerup:
	$(call powerup_run,good,$(TOP_RTL))
powerup-bad:
	@mkdir -p $(dir $(POWERUP_BAD_TOP))
	sed -e 's/if (!fab_rst_core_n) begin/if (1'"'"'b0) begin/' -e 's/fab_rst_core_n && (upd_broadcast/(upd_broadcast/' \
	  rtl/tre_top.sv > $(POWERUP_BAD_TOP)
	@test "$$(diff rtl/tre_top.sv $(POWERUP_BAD_TOP) | grep -c '^>')" -eq 2 \
	  || { echo "powerup: the bad copy of tre_top.sv did not take both edits"; exit 1; }
	$(call powerup_run,bad,$(subst rtl/tre_top.sv,$(POWERUP_BAD_TOP),$(TOP_RTL)))

# Session table fill for ordered and strided TEIDs against random ones,
# in RTL simulation. It runs on its own, not as a sign-off bench, because
# its 5-point band is narrower than the spread of random fills and one
# pattern misses it.
FILL := $(BUILD)/fill
FILL_BENCH := tests/fill/tre_fill_tb.sv

$(FILL)/compile.sha: $(TOP_RTL) $(wildcard tb/macros/*.v) $(FILL_BENCH) FORCE
	$(stamp)
$(FILL)/obj/fill_bench: $(FILL)/compile.sha
	@echo "fill: compile"
	$(TIME) $(VERILATOR) --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module tre_fill_tb \
	  --Mdir $(FILL)/obj -o fill_bench $(TOP_RTL) $(wildcard tb/macros/*.v) $(FILL_BENCH) > $(FILL)/verilator.log 2>&1 \
	  || { tail -n 30 $(FILL)/verilator.log; exit 1; }

.PHONY: fill-bench
fill-bench: $(FILL)/obj/fill_bench
	$< +seeds=3 +period_ns=1.0 2>&1 | tee $(FILL)/fill.log | grep -E '^(fill|FIGURE|BENCH)'
	grep -q '^BENCH PASS' $(FILL)/fill.log

# scan shift simulation of the netlists of one stage, placed by default
VERILATOR ?= verilator
SCAN_STAGE ?= place
SCAN_SIM := $(BUILD)/scan_sim/$(SCAN_STAGE)
VERILATOR_FLAGS := --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD

# Each step's stamp holds the hash of its inputs, so the simulation
# follows the netlists' content, not their dates.
$(SCAN_SIM)/cells.sha: scripts/scan_cell_models.tcl flow/settings.tcl FORCE
	$(stamp)
$(SCAN_SIM)/cells.v: $(SCAN_SIM)/cells.sha
	@mkdir -p $(@D)
	DESIGN=tre_slice BUILD_DIR=$(SCAN_SIM) CELL_MODELS=$@ $(YOSYS) -q -c scripts/scan_cell_models.tcl

# keep the pattern rules' stamps and netlists between runs
.PRECIOUS: $(SCAN_SIM)/%/netlist.sha $(SCAN_SIM)/%/netlist.v
$(SCAN_SIM)/%/netlist.sha: $(BUILD)/%/$(SCAN_STAGE).odb scripts/write_netlist.tcl FORCE
	$(stamp)
$(SCAN_SIM)/%/netlist.v: $(SCAN_SIM)/%/netlist.sha
	@mkdir -p $(@D)
	DESIGN=$* BUILD_DIR=$(BUILD)/$* STAGE=$(SCAN_STAGE) NETLIST=$@ $(OPENROAD) -no_init -exit scripts/write_netlist.tcl 2>&1 | tee $(@D)/netlist.log | $(PROGRESS)

$(SCAN_SIM)/tre_slice_bad/netlist.sha: $(SCAN_SIM)/tre_slice/netlist.v scripts/break_scan_chain.py FORCE
	$(stamp)
$(SCAN_SIM)/tre_slice_bad/netlist.v: $(SCAN_SIM)/tre_slice_bad/netlist.sha
	@mkdir -p $(@D)
	python3 scripts/break_scan_chain.py $(SCAN_SIM)/tre_slice/netlist.v $@

# trace, compile and run: folder, module, further netlists, defines
define scan_sim_level
$(SCAN_SIM)/$(1)/chains.sha: $(SCAN_SIM)/$(1)/netlist.v $(3) scripts/scan_chains.py FORCE
	$$(stamp)
$(SCAN_SIM)/$(1)/chains.txt: $(SCAN_SIM)/$(1)/chains.sha
	python3 scripts/scan_chains.py $(2) $(SCAN_SIM)/$(1)/netlist.v $(3) --chains $$@ --models $(SCAN_SIM)/$(1)/models.v

$(SCAN_SIM)/$(1)/compile.sha: $(SCAN_SIM)/$(1)/chains.txt $(SCAN_SIM)/$(1)/netlist.v $(3) $(SCAN_SIM)/cells.v scripts/scan_shift_tb.sv $(wildcard tb/macros/*.v) FORCE
	$$(stamp)
$(SCAN_SIM)/$(1)/obj/scan_sim: $(SCAN_SIM)/$(1)/compile.sha
	@echo "scan_sim: compile $(1)"
	$$(TIME) $(VERILATOR) $(VERILATOR_FLAGS) $(4) --top-module scan_shift_tb -GCHAINS=$$$$(wc -l < $(SCAN_SIM)/$(1)/chains.txt) \
	  --Mdir $(SCAN_SIM)/$(1)/obj -o scan_sim $(SCAN_SIM)/cells.v $(SCAN_SIM)/$(1)/models.v $(wildcard tb/macros/*.v) \
	  $(SCAN_SIM)/$(1)/netlist.v $(3) scripts/scan_shift_tb.sv > $(SCAN_SIM)/$(1)/verilator.log 2>&1 \
	  || { tail -n 30 $(SCAN_SIM)/$(1)/verilator.log; exit 1; }

.PHONY: $(1)-scan-sim
$(1)-scan-sim: $(SCAN_SIM)/$(1)/obj/scan_sim
	$$< +chains=$(SCAN_SIM)/$(1)/chains.txt 2>&1 | tee $(SCAN_SIM)/$(1)/scan_sim.log | grep '^scan_sim'
	grep -q '^scan_sim: PASS' $(SCAN_SIM)/$(1)/scan_sim.log
endef

# The bad run ties one flop's scan enable low in a copy of the slice, and
# must end with "scan_sim: FAIL".
$(eval $(call scan_sim_level,tre_slice,tre_slice))
$(eval $(call scan_sim_level,tre_slice_bad,tre_slice))
$(eval $(call scan_sim_level,tre_top,tre_top,$(SCAN_SIM)/tre_slice/netlist.v,-DSCAN_TOP))

.PHONY: slice-scan-sim slice-scan-sim-bad top-scan-sim
slice-scan-sim: tre_slice-scan-sim
slice-scan-sim-bad: tre_slice_bad-scan-sim
top-scan-sim: tre_top-scan-sim
-include flow/kit.mk
