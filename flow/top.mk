# Top level flow

# views of the routed slice, read by flow/top/settings.tcl
TOP_SLICE_LEF ?= $(SLICE)/views/tre_slice.lef
TOP_SLICE_LIB ?= $(SLICE)/views/tre_slice_ss.lib
TOP_SLICE_LIBS := $(TOP_SLICE_LIB) $(TOP_SLICE_LIB:_ss.lib=_ff.lib)
export SLICE_LEF := $(TOP_SLICE_LEF)
export SLICE_LIB := $(TOP_SLICE_LIB)
TOP_FLOW := flow/top/settings.tcl

# top stages
$(eval $(call openroad_stage,tre_top,floorplan,flow/top/floorplan.tcl,$(TOP_FLOW) $(TOP)/synth.v $(TOP_SLICE_LEF)))
$(eval $(call openroad_stage,tre_top,pdn,flow/top/pdn.tcl,$(TOP_FLOW) $(TOP)/floorplan.odb))
$(eval $(call openroad_stage,tre_top,scan,flow/scan.tcl,$(TOP)/pdn.odb))
$(eval $(call openroad_stage,tre_top,place,flow/top/place.tcl,$(TOP_FLOW) flow/top/corners.tcl flow/stitch.tcl flow/fanout.tcl constraints/tre_top.sdc $(TOP_SLICE_LIB) $(TOP)/scan.odb))

.PHONY: top-floorplan top-pdn top-scan top-place top-early
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/place.odb

# constraints of the synthesized top against the locked limits
top-early: $(TOP)/synth.v
	@if [ ! -f signoff/tre_top.toml ]; then echo "top-early: signoff/tre_top.toml does not exist"; exit 1; fi
	$(SIGNOFF) run signoff/tre_top.toml --early $(TOP)/synth.v

# clock tree and global route
$(eval $(call openroad_stage,tre_top,cts,flow/top/cts.tcl,$(TOP_FLOW) flow/top/corners.tcl constraints/tre_top.sdc $(TOP_SLICE_LIBS) $(TOP)/place.odb))
$(eval $(call openroad_stage,tre_top,grt,flow/top/route.tcl,$(TOP_FLOW) flow/top/corners.tcl constraints/tre_top.sdc $(TOP_SLICE_LIBS) $(TOP)/cts.odb))

.PHONY: top-cts top-grt
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb

# repair on global routes, then detailed route, fill and extraction
TOP_TIMING := $(TOP_FLOW) flow/top/corners.tcl constraints/tre_top.sdc $(TOP_SLICE_LIBS)
$(eval $(call openroad_stage,tre_top,repair,flow/top/repair.tcl,$(TOP_TIMING) $(TOP)/grt.odb))
$(eval $(call openroad_stage,tre_top,route,flow/top/detail.tcl,$(TOP_TIMING) $(TOP)/repair.odb))
$(TOP)/route.spef: $(TOP)/route.odb
	@test -f $@

# repair on the extracted wires, then a detailed route of every net on its
# guide, which gives the final database, DEF, netlist and parasitics
$(eval $(call openroad_stage,tre_top,eco,flow/top/eco.tcl,flow/eco_steps.tcl flow/eco_checks.tcl $(TOP_TIMING) $(TOP)/route.odb $(TOP)/route.spef))

# the routed repair's wires, extracted in a session of their own
$(TOP)/extract.sha: flow/top/extract.tcl $(FLOW) $(TOP_FLOW) flow/top/corners.tcl $(TOP_SLICE_LEF) $(TOP)/eco.odb FORCE
	$(stamp)
$(TOP)/eco.spef: private TIME_FORMAT = extract: %e s, %M KB peak
$(TOP)/eco.spef: $(TOP)/extract.sha
	@mkdir -p $(TOP)/logs
	@echo "tre_top: extract"
	DESIGN=tre_top BUILD_DIR=$(TOP) $(TIME) $(OPENROAD) -no_init -exit flow/top/extract.tcl 2>&1 | tee $(TOP)/logs/extract.log | $(PROGRESS)

# mend of the last misses on the routed top: port buffers, delay cells
# resized on setup misses and added in front of hold misses, with a
# detailed route of the changed nets; it gives the final database, DEF,
# netlist and parasitics
$(eval $(call openroad_stage,tre_top,mend,flow/top/mend.tcl,flow/eco_steps.tcl flow/eco_checks.tcl $(TOP_TIMING) $(TOP)/eco.odb $(TOP)/eco.spef))
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/mend.odb
	@test -f $@

.PHONY: top-repair top-route top-eco top-mend
top-repair: $(TOP)/repair.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-mend: $(TOP)/mend.odb

# Stream-out, with the routed slice's own GDS in place of its abstract.
# The slice's GDS comes from its own flow, which this target never starts.
$(TOP)/gds.sha: scripts/gds.py flow/settings.tcl $(TOP_FLOW) $(TOP)/final.def $(SLICE)/final.gds FORCE
	$(stamp)
$(TOP)/final.gds: private TIME_FORMAT = gds: %e s, %M KB peak
$(TOP)/final.gds: $(TOP)/gds.sha
	@mkdir -p $(TOP)/logs
	@echo "tre_top: gds"
	DESIGN=tre_top BUILD_DIR=$(TOP) $(TIME) klayout -zz -r scripts/gds.py 2>&1 | tee $(TOP)/logs/gds.log | $(PROGRESS)

.PHONY: top-gds
top-gds: $(TOP)/final.gds

# Timing at one corner and mode a session, as sign-off reads it. The bad
# run reads the constraints as before the tree and must fail.
TOP_TIMING_STAGE ?= final
.PHONY: top-timing top-timing-bad
top-timing:
	@mkdir -p $(TOP)/logs
	for mode in func shift; do for corner in SS FF; do \
	  BUILD_DIR=$(TOP) STAGE=$(TOP_TIMING_STAGE) MODE=$$mode CORNER=$$corner $(OPENROAD) -no_init -exit scripts/top_timing.tcl 2>&1 \
	    | tee $(TOP)/logs/timing_$(TOP_TIMING_STAGE)_$${mode}_$$corner.log | grep '^timing: '; \
	done; done
top-timing-bad:
	@mkdir -p $(TOP)/logs
	! BUILD_DIR=$(TOP) STAGE=$(TOP_TIMING_STAGE) IDEAL_CLOCKS=1 $(OPENROAD) -no_init -exit scripts/top_timing.tcl > $(TOP)/logs/timing_bad.log 2>&1
	grep '^timing: FAIL' $(TOP)/logs/timing_bad.log

# Early check of the synthesized top with timing views of the placed slice,
# so that paths into and out of the slices, unconstrained endpoints and
# unclocked registers are judged in both modes before the slice is routed
$(SLICE)/early_views/tre_slice_ss.lib: scripts/early_slice_view.tcl flow/corner_kit.tcl $(FLOW) constraints/tre_slice.sdc $(SLICE)/place.odb
	@mkdir -p $(@D) $(SLICE)/logs
	for corner in FF TT SS; do \
	  DESIGN=tre_slice BUILD_DIR=$(SLICE) VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit scripts/early_slice_view.tcl 2>&1 \
	    | tee $(SLICE)/logs/early_view_$$corner.log | $(PROGRESS); \
	done

.PHONY: top-early-views
top-early-views: $(TOP)/synth.v $(SLICE)/early_views/tre_slice_ss.lib
	@if [ ! -f signoff/tre_top.toml ]; then echo "top-early-views: signoff/tre_top.toml does not exist"; exit 1; fi
	$(SIGNOFF) run signoff/tre_top.toml --early $(TOP)/synth.v -D slice_views=$(SLICE)/early_views --out $(BUILD)/signoff/tre_top_early_views
