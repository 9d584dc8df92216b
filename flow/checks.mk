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

# Static IR drop of the slice, then of the top with the slice's power at
# each instance and the two drops added per rail. The bad run feeds the top
# from one bump a rail and must fail.
IR := $(CHECKS)/ir
IR_SLICE = LEVEL=tre_slice ODB=$(SLICE)/final.odb SPEF=$(SLICE)/final.spef OUT=$(IR)/tre_slice.txt
IR_TOP = LEVEL=tre_top ODB=$(TOP)/final.odb SPEF=$(TOP)/final.spef SLICE_RESULT=$(IR)/tre_slice.txt \
  SLICE_LIB=$(SLICE_VIEWS)/tre_slice_tt.lib

.PHONY: ir-drop ir-drop-bad
ir-drop:
	@mkdir -p $(IR)
	$(IR_SLICE) $(OPENROAD) -no_init -exit scripts/ir_drop.tcl 2>&1 | tee $(IR)/tre_slice.log | grep '^ir_drop: '
	$(IR_TOP) POWER_SOURCES=$(TOP)/power_sources.toml OUT=$(IR)/tre_top.txt \
	  $(OPENROAD) -no_init -exit scripts/ir_drop.tcl 2>&1 | tee $(IR)/tre_top.log | grep '^ir_drop: '
ir-drop-bad:
	@mkdir -p $(IR)/bad
	test -f $(IR)/tre_slice.txt || $(IR_SLICE) $(OPENROAD) -no_init -exit scripts/ir_drop.tcl > $(IR)/tre_slice.log 2>&1
	sed -E 's/^(sources\.[A-Z]+ = \[\[[^]]*\]).*$$/\1]/' $(TOP)/power_sources.toml > $(IR)/bad/power_sources.toml
	$(IR_TOP) POWER_SOURCES=$(IR)/bad/power_sources.toml OUT=$(IR)/bad/tre_top.txt \
	  $(OPENROAD) -no_init -exit scripts/ir_drop.tcl 2>&1 | tee $(IR)/bad/tre_top.log | grep '^ir_drop: '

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
