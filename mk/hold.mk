# ---------------------------------------------------------------------------------------------------------
# Correlation of the stages' hold estimates with a sign-off run, for the hold plan's margins
# ---------------------------------------------------------------------------------------------------------

# A built flow folder with the stage databases, and a sign-off run of its final DEF (run record 026 used release
# 1.2's). Each stage is timed as the flow times it now, so a change of the flow's estimates needs a new table.
CORRELATION_FLOW ?= $(FLOW_DIR)
CORRELATION_SIGNOFF ?= build/signoff/bshe
CORRELATION_DIR ?= build/correlation
CORRELATION_STAGES = cts:placement global_route:global_routing

$(CORRELATION_DIR)/routed.spef: $(CORRELATION_FLOW)/final.odb scripts/extract.tcl flow/settings.tcl
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CORRELATION_FLOW)/final.def SPEF=$@ $(TIMER) scripts/extract.tcl \
		> $(CORRELATION_DIR)/routed_spef.log 2>&1 || { tail -n 5 $(CORRELATION_DIR)/routed_spef.log; exit 1; }

$(CORRELATION_DIR)/%.tsv: scripts/hold_correlation.tcl flow/endpoint_classes.tcl $(FLOW_COMMON)
	@mkdir -p $(dir $@)
	$(FLOW_ENV) FLOW_DIR=$(CORRELATION_DIR) REPORT=$@ \
		$(if $(filter routed,$*),START_DB=$(CORRELATION_FLOW)/final.odb ESTIMATE=spef SPEF=$(CORRELATION_DIR)/routed.spef, \
		START_DB=$(CORRELATION_FLOW)/$*.odb ESTIMATE=$(patsubst $*:%,%,$(filter $*:%,$(CORRELATION_STAGES)))) \
		$(PNR) scripts/hold_correlation.tcl > $(CORRELATION_DIR)/$*.log 2>&1 \
		|| { tail -n 8 $(CORRELATION_DIR)/$*.log; exit 1; }

$(CORRELATION_DIR)/routed.tsv: $(CORRELATION_DIR)/routed.spef

.PHONY: hold-correlation
hold-correlation: $(CORRELATION_DIR)/cts.tsv $(CORRELATION_DIR)/global_route.tsv $(CORRELATION_DIR)/routed.tsv \
		scripts/hold_correlation.py
	python3 scripts/hold_correlation.py --out $(CORRELATION_DIR)/correlation.txt \
		$(foreach stage,cts global_route routed,--stage $(stage)=$(CORRELATION_DIR)/$(stage).tsv) \
		$(foreach mode,$(MODES),--signoff $(mode)=$(CORRELATION_SIGNOFF)/timing/$(mode)/FF/sta.tsv)
