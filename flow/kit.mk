# Kit update and the ECO of both levels

PYTHON ?= python3
KIT := $(BUILD)/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_SOURCES := $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
  $(wildcard $(KIT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef) $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*)
SLICE_ECO := $(BUILD)/tre_slice_eco
TOP_ECO := $(BUILD)/tre_top_eco
KIT_PROGRESS := awk '/^[a-z_]+: |ERROR|Error/ { print; fflush() }'

# barred cells, extraction rules and layer RC of the release
$(KIT)/kit.sha: scripts/kit_update.py flow/settings.tcl $(KIT_SOURCES) FORCE
	$(stamp)
$(KIT)/kit.tcl: $(KIT)/kit.sha
	@echo "kit: update"
	$(PYTHON) scripts/kit_update.py --out $(KIT) 2>&1 | tee $(KIT)/kit_update.log | grep -v '^kit_update: barred '

# one net of the frozen slice extracted with the kit's rules and the release's
$(KIT)/net.sha: scripts/kit_net.py scripts/kit_net.tcl $(KIT)/kit.tcl $(SLICE)/final.odb FORCE
	$(stamp)
$(KIT)/net/kit_net.txt: $(KIT)/net.sha
	@echo "kit: one net of the frozen slice"
	$(PYTHON) scripts/kit_net.py --odb $(SLICE)/final.odb --kit $(KIT) --openroad $(OPENROAD)

.PHONY: kit kit-net
kit: $(KIT)/kit.tcl
kit-net: $(KIT)/net/kit_net.txt

# ECO of one level on a copy of its frozen database: level, ECO folder,
# frozen folder, further inputs, further environment
define kit_eco
$(2)/frozen.sha: flow/eco_kit/extract.tcl $(FLOW) $(KIT)/kit.tcl $(3)/final.odb $(4) FORCE
	$$(stamp)
$(2)/frozen.odb: $(2)/frozen.sha
	@mkdir -p $(2)/logs
	@echo "$(1): frozen copy"
	cp $(3)/final.odb $$@
	DESIGN=$(1) BUILD_DIR=$(2) KIT_DIR=$(KIT) $(5) $(OPENROAD) -no_init -exit flow/eco_kit/extract.tcl 2>&1 \
	  | tee $(2)/logs/frozen.log | $(KIT_PROGRESS)
$(2)/frozen.spef: $(2)/frozen.odb
	@test -f $$@

# The first round repairs on the frozen wires and the estimates of the
# nets it changes. The second repairs what the extracted wires of the
# first still miss.
$(2)/eco1.sha: flow/eco_kit/eco.tcl flow/eco_steps.tcl flow/eco_checks.tcl flow/route_reports.tcl $(FLOW) $(KIT)/kit.tcl constraints/$(1).sdc $(2)/frozen.odb $(2)/frozen.spef $(4) FORCE
	$$(stamp)
$(2)/eco1.odb: private TIME_FORMAT = kit_eco: %e s, %M KB peak
$(2)/eco1.odb: $(2)/eco1.sha
	@mkdir -p $(2)/logs
	@echo "$(1): kit ECO, first round"
	DESIGN=$(1) BUILD_DIR=$(2) KIT_DIR=$(KIT) ECO_START=frozen ECO_RESULT=eco1 $(5) $$(TIME) $(OPENROAD) -no_init -exit flow/eco_kit/eco.tcl 2>&1 \
	  | tee $(2)/logs/eco1.log | $(KIT_PROGRESS)
$(2)/eco1.spef: $(2)/eco1.odb
	@test -f $$@

$(2)/eco2.sha: flow/eco_kit/eco.tcl flow/eco_steps.tcl flow/eco_checks.tcl flow/route_reports.tcl $(FLOW) $(KIT)/kit.tcl constraints/$(1).sdc $(2)/eco1.odb $(2)/eco1.spef $(4) FORCE
	$$(stamp)
$(2)/final.odb: private TIME_FORMAT = kit_eco: %e s, %M KB peak
$(2)/final.odb: $(2)/eco2.sha
	@echo "$(1): kit ECO, second round"
	DESIGN=$(1) BUILD_DIR=$(2) KIT_DIR=$(KIT) ECO_START=eco1 ECO_RESULT=final $(5) $$(TIME) $(OPENROAD) -no_init -exit flow/eco_kit/eco.tcl 2>&1 \
	  | tee $(2)/logs/eco2.log | $(KIT_PROGRESS)
$(2)/final.def $(2)/final.v $(2)/final.spef $(2)/final_SS.spef $(2)/final_TT.spef $(2)/final_FF.spef: $(2)/final.odb
	@test -f $$@

$(2)/gds.sha: scripts/gds.py flow/settings.tcl $(2)/final.def $(6) FORCE
	$$(stamp)
$(2)/final.gds: private TIME_FORMAT = gds: %e s, %M KB peak
$(2)/final.gds: $(2)/gds.sha
	@echo "$(1): kit ECO gds"
	DESIGN=$(1) BUILD_DIR=$(2) $(5) $$(TIME) klayout -zz -r scripts/gds.py 2>&1 | tee $(2)/logs/gds.log | $(PROGRESS)
endef

# slice ECO and its views for the top, one corner a session, SS last
$(eval $(call kit_eco,tre_slice,$(SLICE_ECO),$(SLICE),,,))

$(SLICE_ECO)/views.sha: flow/views.tcl flow/corner_kit.tcl $(FLOW) constraints/tre_slice.sdc $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.spef FORCE
	$(stamp)
$(SLICE_ECO)/views/tre_slice.lef: $(SLICE_ECO)/views.sha
	@mkdir -p $(@D) $(SLICE_ECO)/logs
	@echo "tre_slice: kit ECO views"
	for corner in FF TT SS; do \
	  DESIGN=tre_slice BUILD_DIR=$(SLICE_ECO) VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit flow/views.tcl 2>&1 \
	    | tee $(SLICE_ECO)/logs/views_$$corner.log | $(PROGRESS); \
	done
$(SLICE_ECO)/views/tre_slice_ss.lib $(SLICE_ECO)/views/tre_slice_ff.lib: $(SLICE_ECO)/views/tre_slice.lef
	@test -f $@

# top ECO on the ECO slice's own views and GDS
TOP_ECO_SLICE := $(SLICE_ECO)/views/tre_slice.lef $(SLICE_ECO)/views/tre_slice_ss.lib $(SLICE_ECO)/views/tre_slice_ff.lib flow/top/settings.tcl flow/top/corners.tcl
TOP_ECO_ENV := SLICE_LEF=$(SLICE_ECO)/views/tre_slice.lef SLICE_LIB=$(SLICE_ECO)/views/tre_slice_ss.lib SLICE_GDS=$(SLICE_ECO)/final.gds
$(eval $(call kit_eco,tre_top,$(TOP_ECO),$(TOP),$(TOP_ECO_SLICE),$(TOP_ECO_ENV),$(SLICE_ECO)/final.gds $(TOP_ECO_SLICE)))

.PHONY: slice-kit-eco top-kit-eco
slice-kit-eco: $(SLICE_ECO)/final.gds $(SLICE_ECO)/views/tre_slice.lef
top-kit-eco: $(TOP_ECO)/final.gds

# Barred cells in the final netlists of both levels, frozen and ECO. The
# bad run reads a small netlist with one cell of each barred group and
# must fail.
BANNED_NETLISTS := $(SLICE)/views/tre_slice.v $(TOP)/final.v $(SLICE_ECO)/views/tre_slice.v $(TOP_ECO)/final.v

.PHONY: banned-cells banned-cells-bad
banned-cells: $(KIT)/kit.tcl
	$(PYTHON) scripts/banned_cells.py --kit $(KIT) $(BANNED_NETLISTS)
banned-cells-bad: $(KIT)/kit.tcl
	$(PYTHON) scripts/banned_cells.py --kit $(KIT) tests/cases/banned_cells.v

# Macros of both levels where the frozen databases hold them. The bad run
# moves one SRAM of the ECO slice by a site in a copy and must fail.
MACROS := $(BUILD)/checks/macros

.PHONY: macros-held macros-held-bad
macros-held:
	@mkdir -p $(MACROS)
	status=0; for level in tre_slice tre_top; do \
	  FROZEN=$(BUILD)/$$level/final.odb ODB=$(BUILD)/$${level}_eco/final.odb $(OPENROAD) -no_init -exit scripts/macros_held.tcl \
	    > $(MACROS)/$$level.log 2>&1 || status=1; \
	  grep '^macros_held: ' $(MACROS)/$$level.log; \
	done; exit $$status
macros-held-bad:
	@mkdir -p $(MACROS)/bad
	ODB=$(SLICE_ECO)/final.odb BAD_ODB=$(MACROS)/bad/tre_slice.odb $(OPENROAD) -no_init -exit scripts/make_bad_macros.tcl 2>&1 \
	  | tee $(MACROS)/bad/make.log | grep '^make_bad_macros: '
	FROZEN=$(SLICE)/final.odb ODB=$(MACROS)/bad/tre_slice.odb $(OPENROAD) -no_init -exit scripts/macros_held.tcl 2>&1 \
	  | tee $(MACROS)/bad/tre_slice.log | grep '^macros_held: '

# views for chip integration, frozen and ECO, with a manifest in each folder
HANDOFF_VIEWS := $(SLICE)/final.gds $(SLICE)/views/tre_slice.lef $(TOP)/final.gds \
  $(SLICE_ECO)/final.gds $(SLICE_ECO)/views/tre_slice.lef $(TOP_ECO)/final.gds

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	BUILD=$(BUILD) OPENROAD=$(OPENROAD) bash scripts/handoff.sh
