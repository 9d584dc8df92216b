# Top level flow

# slice views, read by flow/top/settings.tcl
TOP_SLICE_LEF ?= $(SLICE)/abstract/tre_slice.lef
TOP_SLICE_LIB ?= $(SLICE)/abstract/tre_slice_ss.lib
export SLICE_LEF := $(TOP_SLICE_LEF)
export SLICE_LIB := $(TOP_SLICE_LIB)
TOP_FLOW := flow/top/settings.tcl

# top stages; the timing model joins placement only once it exists
$(eval $(call openroad_stage,tre_top,floorplan,flow/top/floorplan.tcl,$(TOP_FLOW) $(TOP)/synth.v $(TOP_SLICE_LEF)))
$(eval $(call openroad_stage,tre_top,pdn,flow/top/pdn.tcl,$(TOP_FLOW) $(TOP)/floorplan.odb))
$(eval $(call openroad_stage,tre_top,scan,flow/scan.tcl,$(TOP)/pdn.odb))
$(eval $(call openroad_stage,tre_top,place,flow/top/place.tcl,$(TOP_FLOW) flow/stitch.tcl flow/fanout.tcl constraints/tre_top.sdc $(wildcard $(TOP_SLICE_LIB)) $(TOP)/scan.odb))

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
$(eval $(call openroad_stage,tre_top,cts,flow/top/cts.tcl,$(TOP_FLOW) constraints/tre_top.sdc $(wildcard $(TOP_SLICE_LIB) $(TOP_SLICE_LIB:_ss.lib=_ff.lib)) $(TOP)/place.odb))
$(eval $(call openroad_stage,tre_top,grt,flow/top/route.tcl,$(TOP_FLOW) constraints/tre_top.sdc $(wildcard $(TOP_SLICE_LIB) $(TOP_SLICE_LIB:_ss.lib=_ff.lib)) $(TOP)/cts.odb))

.PHONY: top-cts top-grt
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
