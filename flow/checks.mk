# Own checks on the final databases

STA ?= sta
CHECKS := $(BUILD)/checks
SLICE_VIEWS := $(SLICE)/views

# Flat timing across the hierarchy at SS and FF, both modes in each run.
# The bad run leaves out the parasitics of one slice instance and must fail.
FLAT := $(CHECKS)/flat
FLAT_ENV = TOP_NETLIST=$(TOP)/final.v SLICE_NETLIST=$(SLICE_VIEWS)/tre_slice.v \
  TOP_SPEF=$(TOP)/final.spef SLICE_SPEF=$(SLICE)/final.spef

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(FLAT)
	status=0; for corner in SS FF; do \
	  $(FLAT_ENV) CORNER=$$corner OUT=$(FLAT)/flat_$$corner.txt \
	    $(STA) -no_init -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl > $(FLAT)/flat_$$corner.log 2>&1 || status=1; \
	  grep '^flat_timing: ' $(FLAT)/flat_$$corner.log || true; \
	done; exit $$status
flat-timing-bad:
	@mkdir -p $(FLAT)/bad
	$(FLAT_ENV) CORNER=FF SKIP_SPEF=u_slice5 OUT=$(FLAT)/bad/flat_FF.txt \
	  $(STA) -no_init -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl 2>&1 | tee $(FLAT)/bad/flat_FF.log | grep '^flat_timing: '

# Static IR drop at the workload's power. The bench's workload run gives
# the activity on the final netlists: the top's, with the slice's netlist
# in u_slice0 and the RTL in the other slices. The slice is solved for each
# of its instances, fed where the top's V6 vias land on its M6 pins, then
# the top with the slice's power at every slice instance, and the two drops
# are added per rail. The bad run feeds the top from one bump a rail and
# must fail.
IR := $(CHECKS)/ir
IR_SIM := $(IR)/sim
IR_PERIOD_NS := 1.0
IR_SIM_INPUTS := $(TOP)/final.v $(SLICE_VIEWS)/tre_slice.v $(SLICE_RTL) model/tre_model_pkg.sv tb/tre_tb.sv \
  $(wildcard tb/macros/*.v) scripts/ir_activity_tb.sv scripts/scan_cell_models.tcl scripts/scan_chains.py
IR_SLICE = LEVEL=tre_slice ODB=$(SLICE)/final.odb TOP_ODB=$(TOP)/final.odb POWER=$(IR)/tre_slice_power.txt OUT=$(IR)/tre_slice.txt
IR_TOP = LEVEL=tre_top ODB=$(TOP)/final.odb POWER=$(IR)/tre_top_power.txt SLICE_RESULT=$(IR)/tre_slice.txt

# The stamp hashes the netlists without naming them as prerequisites, so
# that this check never starts a rebuild of the levels.
$(IR_SIM)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(IR_SIM_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The slice's netlist takes its own module name in u_slice0 only. Verilator
# leaves names that begin with an underscore out of its trace, and so most
# of the netlists' cells and nets, unless told to keep them.
$(IR_SIM)/obj/activity_sim: $(IR_SIM)/inputs.sha
	@echo "ir_activity: models and netlists"
	DESIGN=tre_slice BUILD_DIR=$(IR_SIM) CELL_MODELS=$(IR_SIM)/cells.v $(YOSYS) -q -c scripts/scan_cell_models.tcl
	python3 scripts/scan_chains.py tre_top $(TOP)/final.v $(SLICE_VIEWS)/tre_slice.v \
	  --chains $(IR_SIM)/chains.txt --models $(IR_SIM)/models.v > $(IR_SIM)/models.log
	sed 's/^\(\s*\)tre_slice u_slice0 (/\1tre_slice_gates u_slice0 (/' $(TOP)/final.v > $(IR_SIM)/top.v
	grep -q 'tre_slice_gates u_slice0' $(IR_SIM)/top.v
	sed 's/^module tre_slice\b/module tre_slice_gates/' $(SLICE_VIEWS)/tre_slice.v > $(IR_SIM)/slice.v
	@echo "ir_activity: compile"
	$(TIME) $(VERILATOR) $(VERILATOR_FLAGS) --trace-saif --trace-underscore --timescale 1ns/1ps --top-module ir_activity_tb \
	  --Mdir $(IR_SIM)/obj -o activity_sim $(IR_SIM)/cells.v $(IR_SIM)/models.v $(wildcard tb/macros/*.v) \
	  $(IR_SIM)/slice.v $(IR_SIM)/top.v $(SLICE_RTL) model/tre_model_pkg.sv tb/tre_tb.sv scripts/ir_activity_tb.sv \
	  > $(IR_SIM)/verilator.log 2>&1 || { tail -n 30 $(IR_SIM)/verilator.log; exit 1; }

# Verilator writes the packages as further top scopes, which OpenSTA's
# reader refuses, so only the bench's tree is kept.
$(IR)/workload.saif: $(IR_SIM)/obj/activity_sim
	@echo "ir_activity: workload at $(IR_PERIOD_NS) ns"
	$< +test=workload +period_ns=$(IR_PERIOD_NS) +saif=$(IR_SIM)/workload.saif > $(IR_SIM)/workload.log 2>&1
	grep -q '^BENCH PASS' $(IR_SIM)/workload.log || { tail -n 20 $(IR_SIM)/workload.log; exit 1; }
	awk '/^ \(INSTANCE /{ scopes++ } scopes < 2 { print } END { print ")" }' $(IR_SIM)/workload.saif > $@

.PHONY: ir-activity ir-drop ir-drop-bad ir-maps
ir-activity: $(IR)/workload.saif
ir-drop: $(IR)/workload.saif
	LEVEL=tre_slice ODB=$(SLICE)/final.odb SPEF=$(SLICE)/final.spef SAIF=$< SCOPE=ir_activity_tb/tre_tb/dut/u_slice0 \
	  OUT=$(IR)/tre_slice_power.txt $(OPENROAD) -no_init -exit scripts/ir_power.tcl 2>&1 | tee $(IR)/tre_slice_power.log | grep '^ir_power: '
	$(IR_SLICE) $(OPENROAD) -no_init -exit scripts/ir_drop.tcl 2>&1 | tee $(IR)/tre_slice.log | grep '^ir_drop: '
	LEVEL=tre_top ODB=$(TOP)/final.odb SPEF=$(TOP)/final.spef SAIF=$< SCOPE=ir_activity_tb/tre_tb/dut \
	  SLICE_LIB=$(SLICE_VIEWS)/tre_slice_tt.lib OUT=$(IR)/tre_top_power.txt \
	  $(OPENROAD) -no_init -exit scripts/ir_power.tcl 2>&1 | tee $(IR)/tre_top_power.log | grep '^ir_power: '
	$(IR_TOP) POWER_SOURCES=$(TOP)/power_sources.toml OUT=$(IR)/tre_top.txt \
	  $(OPENROAD) -no_init -exit scripts/ir_drop.tcl 2>&1 | tee $(IR)/tre_top.log | grep '^ir_drop: '
ir-drop-bad:
	@mkdir -p $(IR)/bad
	test -f $(IR)/tre_slice.txt -a -f $(IR)/tre_top_power.txt || { echo "ir_drop: FAIL, run make ir-drop first"; exit 1; }
	sed -E 's/^(sources\.[A-Z]+ = \[\[[^]]*\]).*$$/\1]/' $(TOP)/power_sources.toml > $(IR)/bad/power_sources.toml
	$(IR_TOP) POWER_SOURCES=$(IR)/bad/power_sources.toml OUT=$(IR)/bad/tre_top.txt \
	  $(OPENROAD) -no_init -exit scripts/ir_drop.tcl 2>&1 | tee $(IR)/bad/tre_top.log | grep '^ir_drop: '

# Drop maps of the worst slice instance and of the top, each to its share
# of the supply, for doc/images.
ir-maps:
	for net in VDD VSS; do \
	  supply=$$(grep '^supply_v ' $(IR)/tre_slice.txt | cut -d' ' -f2); \
	  level_supply=$$([ $$net = VDD ] && echo $$supply || echo 0); \
	  worst=$$(grep "^worst_$$net " $(IR)/tre_slice.txt | cut -d' ' -f2); \
	  python3 scripts/drop_map.py $(IR)/ir_tre_slice_$${worst}_$$net.csv doc/images/ir_slice_$$net.png \
	    --supply $$level_supply --full-scale-mv 7.0 --macros $(IR)/ir_tre_slice_macros.txt --pixels-per-um 4; \
	  python3 scripts/drop_map.py $(IR)/ir_tre_top_bumps_$$net.csv doc/images/ir_top_$$net.png \
	    --supply $$level_supply --full-scale-mv 14.0 --macros $(IR)/ir_tre_top_macros.txt --pixels-per-um 1.5 --tile-um 2; \
	done

# Keep-out of the routed top clear of cells and of M1 to M7. The bad run
# draws one M3 wire into a copy and must fail.
KEEPOUT := $(CHECKS)/keepout

.PHONY: keepout keepout-bad
keepout:
	@mkdir -p $(KEEPOUT)
	ODB=$(TOP)/final.odb $(OPENROAD) -no_init -exit scripts/check_keepout.tcl 2>&1 | tee $(KEEPOUT)/keepout.log | grep '^check_keepout: '
keepout-bad:
	@mkdir -p $(KEEPOUT)/bad
	ODB=$(TOP)/final.odb BAD_ODB=$(KEEPOUT)/bad/final.odb $(OPENROAD) -no_init -exit scripts/make_bad_keepout.tcl 2>&1 \
	  | tee $(KEEPOUT)/bad/make.log | grep '^make_bad_keepout: '
	ODB=$(KEEPOUT)/bad/final.odb $(OPENROAD) -no_init -exit scripts/check_keepout.tcl 2>&1 | tee $(KEEPOUT)/bad/keepout.log | grep '^check_keepout: '
