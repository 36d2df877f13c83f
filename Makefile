# bshe build

.DELETE_ON_ERROR:
.PHONY: FORCE

# ---------------------------------------------------------------------------------------------------------
# Layout flow: synthesis, floorplan, scan, placement
# ---------------------------------------------------------------------------------------------------------

include tools/tools.mk
include tools/signoff_tools.mk

LANES ?= 5
RTL_FILES ?= rtl/files.f
FLOW_DIR ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
MACROS = fakeram7_2048x39 fakeram_256x128 fakeram7_64x28
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc

RTL_SOURCES = $(shell sed -e 's|//.*||' -e '/^[+-]/d' $(RTL_FILES) 2>/dev/null)
FLOW_COMMON = flow/settings.tcl flow/open.tcl flow/padding.tcl $(SDC_FUNC) $(PNR_HOOKS)
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) TOP=bshe SDC=$(SDC_FUNC) \
	LAYOUT_HOOKS=$(PNR_HOOKS)
DFM_CHECK = DB=$@ PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(FLOW_DIR)/reports/$(basename $(notdir $@))_dfm.txt \
	$(PNR) scripts/dfm_check.tcl > $(FLOW_DIR)/$(basename $(notdir $@))_dfm.log 2>&1 \
	|| { tail -n 12 $(FLOW_DIR)/$(basename $(notdir $@))_dfm.log; exit 1; }

# A stage runs again only when the content of its inputs changes. Its .inputs file lists their checksums
# and is rewritten only when one of them differs, so file dates alone never start a stage.
define checksums
	@mkdir -p $(dir $@)
	@{ echo "LANES $(LANES)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(FLOW_DIR)/synth.inputs: $(RTL_FILES) FORCE
	$(call checksums,$(RTL_FILES) $(RTL_SOURCES) tools/synth.tcl $(SDC_FUNC))

$(FLOW_DIR)/synth/bshe.v: $(FLOW_DIR)/synth.inputs
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(FLOW_DIR)/synth MACROS="$(MACROS)" RTL_FILES=$(RTL_FILES) TOP=bshe \
		LANES=$(LANES) THREADS=$(FLOW_THREADS) SDC=$(SDC_FUNC) $(SYNTH) > $(FLOW_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(FLOW_DIR)/synth.log

$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/synth/bshe.v FORCE
	$(call checksums,$< $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/regions.tcl flow/pdn.tcl \
		flow/reserved_tracks.tcl scripts/dfm_check.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(FLOW_ENV) NETLIST=$(FLOW_DIR)/synth/bshe.v $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/floorplan.log; exit 1; }
	$(DFM_CHECK)

$(FLOW_DIR)/scan.inputs: $(FLOW_DIR)/floorplan.odb FORCE
	$(call checksums,$(FLOW_DIR)/floorplan.def $(FLOW_COMMON) flow/scan.tcl scripts/dfm_check.tcl)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.inputs
	$(FLOW_ENV) START_DB=$(FLOW_DIR)/floorplan.odb $(PNR) flow/scan.tcl > $(FLOW_DIR)/scan.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/scan.log; exit 1; }
	$(DFM_CHECK)

$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/scan.odb FORCE
	$(call checksums,$(FLOW_DIR)/scan.def $(FLOW_COMMON) flow/global_place.tcl flow/stitch.tcl flow/scan_nets.tcl flow/figures.tcl \
		scripts/dfm_check.tcl)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(FLOW_ENV) START_DB=$(FLOW_DIR)/scan.odb $(PNR) flow/global_place.tcl > $(FLOW_DIR)/global_place.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/global_place.log; exit 1; }
	$(DFM_CHECK)

$(FLOW_DIR)/spares.inputs: $(FLOW_DIR)/global_place.odb FORCE
	$(call checksums,$(FLOW_DIR)/global_place.def $(FLOW_COMMON) flow/spares.tcl scripts/dfm_check.tcl)

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/spares.inputs
	$(FLOW_ENV) START_DB=$(FLOW_DIR)/global_place.odb $(PNR) flow/spares.tcl > $(FLOW_DIR)/spares.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/spares.log; exit 1; }
	$(DFM_CHECK)
	@tail -n 1 $(FLOW_DIR)/reports/spares.txt

$(FLOW_DIR)/detail_place.inputs: $(FLOW_DIR)/spares.odb FORCE
	$(call checksums,$(FLOW_DIR)/spares.def $(FLOW_COMMON) flow/detail_place.tcl flow/figures.tcl \
		scripts/dfm_check.tcl)

$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/detail_place.inputs
	$(FLOW_ENV) START_DB=$(FLOW_DIR)/spares.odb $(PNR) flow/detail_place.tcl > $(FLOW_DIR)/detail_place.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/detail_place.log; exit 1; }
	$(DFM_CHECK)
	@cat $(FLOW_DIR)/reports/detail_place_figures.txt

$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/detail_place.odb FORCE
	$(call checksums,$(FLOW_DIR)/detail_place.def $(FLOW_COMMON) flow/cts.tcl flow/figures.tcl flow/restitch.tcl \
		flow/port_clocks.tcl \
		flow/scan_nets.tcl flow/endpoint_classes.tcl flow/hold_cells.tcl scripts/dfm_check.tcl)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	$(FLOW_ENV) START_DB=$(FLOW_DIR)/detail_place.odb $(PNR) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/cts.log; exit 1; }
	$(DFM_CHECK)
	@cat $(FLOW_DIR)/reports/cts_figures.txt $(FLOW_DIR)/reports/cts_clocks.txt

$(FLOW_DIR)/global_route.inputs: $(FLOW_DIR)/cts.odb FORCE
	$(call checksums,$(FLOW_DIR)/cts.def $(FLOW_COMMON) flow/global_route.tcl flow/clock_nets.tcl flow/figures.tcl \
		flow/endpoint_classes.tcl flow/hold_cells.tcl scripts/dfm_check.tcl)

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.inputs
	$(FLOW_ENV) START_DB=$(FLOW_DIR)/cts.odb $(PNR) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/global_route.log; exit 1; }
	$(DFM_CHECK)
	@cat $(FLOW_DIR)/reports/global_route_figures.txt

$(FLOW_DIR)/detail_route.inputs: $(FLOW_DIR)/global_route.odb FORCE
	$(call checksums,$(FLOW_DIR)/global_route.def $(FLOW_COMMON) flow/detail_route.tcl flow/figures.tcl \
		scripts/dfm_check.tcl)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/detail_route.inputs
	$(FLOW_ENV) START_DB=$(FLOW_DIR)/global_route.odb $(PNR) flow/detail_route.tcl > $(FLOW_DIR)/detail_route.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/detail_route.log; exit 1; }
	$(DFM_CHECK)
	@cat $(FLOW_DIR)/reports/detail_route_figures.txt $(FLOW_DIR)/reports/detail_route_route.txt

# parasitics of the routed database as the hand-off extracts them, for the routed repair
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb scripts/extract.tcl flow/settings.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FLOW_DIR)/route.def SPEF=$@ $(TIMER) scripts/extract.tcl \
		> $(FLOW_DIR)/route_spef.log 2>&1 || { tail -n 5 $(FLOW_DIR)/route_spef.log; exit 1; }

# The repair on the routed database writes the final database and DEF; the sign-off reads the DEF.
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/route.spef FORCE
	$(call checksums,$(FLOW_DIR)/route.def $(FLOW_COMMON) flow/eco.tcl flow/clock_nets.tcl flow/figures.tcl \
		flow/endpoint_classes.tcl flow/hold_cells.tcl scripts/extract.tcl scripts/dfm_check.tcl)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.inputs
	$(FLOW_ENV) START_DB=$(FLOW_DIR)/route.odb ROUTE_SPEF=$(FLOW_DIR)/route.spef $(PNR) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/eco.log; exit 1; }
	$(DFM_CHECK)
	@cat $(FLOW_DIR)/reports/eco_figures.txt $(FLOW_DIR)/reports/eco_route.txt

.PHONY: synth floorplan scan global_place spares detail_place place cts global_route detail_route route eco floorplan-check \
	flow-images flow-clean
synth: $(FLOW_DIR)/synth/bshe.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
global_place: $(FLOW_DIR)/global_place.odb
spares: $(FLOW_DIR)/spares.odb
detail_place: $(FLOW_DIR)/detail_place.odb
place: detail_place
cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
detail_route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/final.odb
route: eco

# floorplan and scan targets on the placed design, for CI
floorplan-check: $(FLOW_DIR)/detail_place.odb
	DB=$< NETLIST=$(FLOW_DIR)/synth/bshe.v PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(FLOW_DIR)/reports/floorplan_check.txt \
		$(PNR) scripts/floorplan_check.tcl
	$(FILL_LOGIC_CHECK) --def $(FLOW_DIR)/detail_place.def --report $(FLOW_DIR)/reports/fill_logic_place.txt

flow-images: $(FLOW_DIR)/detail_place.odb
	for stage in floorplan detail_place; do \
		PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FLOW_DIR)/$$stage.def IMAGE=$(FLOW_DIR)/reports/$$stage.png \
			$(VIEWER) scripts/layout_image.tcl > $(FLOW_DIR)/reports/$$stage.image.log 2>&1 || exit 1; \
	done

flow-clean:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------------------------------------------------
# Tests and CI
# ---------------------------------------------------------------------------------------------------------

include mk/reference.mk
include mk/handoff.mk
include mk/hold.mk
include mk/proofs.mk
include mk/ci.mk
