# ---------------------------------------------------------------------------------------------------------
# Release 1.2: the ERROR_COUNT clear, a metal-only ECO on the routed 1.1 database
# ---------------------------------------------------------------------------------------------------------

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_CONFIG = signoff/bshe_eco.toml
ECO_FINAL_DEF = $(ECO_DIR)/final.def
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_CHECK_DIR = $(ECO_DIR)/checks
ECO_REPORT_DIR = $(ECO_DIR)/reports
ECO_RTL_FILES = $(ECO_SRC)/rtl/files.f
ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_TIMING = SS_func FF_func SS_shift FF_shift

# patched copy
# The 1.1 sources are copied under build/ and both patches are applied without fuzz. The file list names
# the copy, so that synthesis, the simulator and the sign-off read the patched files.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(RTL_FILES) $(RTL_SOURCES) tb/bshe_tb.sv tb/README.rst
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -e 's|^\(rtl/\)|$(ECO_SRC)/\1|' $(RTL_FILES) > $(ECO_RTL_FILES)
	@touch $@

$(ECO_SOURCES) $(ECO_RTL_FILES) $(ECO_SRC)/tb/bshe_tb.sv: $(ECO_SRC)/.patched ;

# synthesis of the patched RTL, for the sign-off's equivalence check and the project's own
# The flow's own rule builds it in a folder of its own, and runs again only when its inputs change.
.PHONY: eco-synth
eco-synth: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR)/flow RTL_FILES=$(ECO_RTL_FILES) synth

# ECO stage
# The stage runs again only when the 1.1 database or one of its own files changes.
$(ECO_DIR)/eco.inputs: $(FLOW_DIR)/final.def FORCE
	$(call checksums,$(FLOW_DIR)/final.def $(FLOW_DIR)/reports/scan_chains.txt eco/error_clear.tcl \
		flow/settings.tcl scripts/def_splice.py)

$(ECO_FINAL_DEF): $(ECO_DIR)/eco.inputs
	@mkdir -p $(ECO_REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) START_DEF=$(FLOW_DIR)/final.def ECO_DIR=$(ECO_REPORT_DIR) THREADS=$(FLOW_THREADS) \
		CHAINS=$(FLOW_DIR)/reports/scan_chains.txt $(PNR) eco/error_clear.tcl > $(ECO_DIR)/eco.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/eco.log; exit 1; }
	python3 scripts/def_splice.py --base $(FLOW_DIR)/final.def --routed $(ECO_REPORT_DIR)/routed.def \
		--nets $(ECO_REPORT_DIR)/nets_changed.txt --out $@.new
	mv $@.new $@
	@grep '^eco:' $(ECO_DIR)/eco.log

# rule figures of the ECO database, and its timing through the changed nets at both corners and in both modes
$(ECO_REPORT_DIR)/eco_dfm.txt: $(ECO_FINAL_DEF) scripts/final_database.tcl scripts/dfm_check.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< DB=$(ECO_DIR)/eco.odb $(PNR) scripts/final_database.tcl > $(ECO_DIR)/eco_db.log 2>&1 \
		|| { tail -n 5 $(ECO_DIR)/eco_db.log; exit 1; }
	DB=$(ECO_DIR)/eco.odb PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ $(PNR) scripts/dfm_check.tcl > $(ECO_DIR)/eco_dfm.log 2>&1 \
		|| { tail -n 12 $(ECO_DIR)/eco_dfm.log; exit 1; }
	rm -f $(ECO_DIR)/eco.odb

# The 1.1 database is timed the same way, for the figures before the ECO.
$(ECO_REPORT_DIR)/timing_%.txt: $(ECO_FINAL_DEF) $(ECO_HANDOFF_DIR)/bshe.spef eco/eco_timing.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< SPEF=$(ECO_HANDOFF_DIR)/bshe.spef CORNER=$(word 1,$(subst _, ,$*)) \
		MODE=$(word 2,$(subst _, ,$*)) SDC=constraints/$(word 2,$(subst _, ,$*)).sdc NETS=$(ECO_REPORT_DIR)/nets_changed.txt \
		PINS="$$(cat $(ECO_REPORT_DIR)/endpoints.txt)" REPORT=$@ $(TIMER) -threads $(VIEW_THREADS) eco/eco_timing.tcl \
		> $(ECO_DIR)/timing_$*.log 2>&1 || { grep -v '^\[' $(ECO_DIR)/timing_$*.log | tail -n 8; exit 1; }

$(ECO_REPORT_DIR)/timing_base_%.txt: $(FINAL_DEF) $(HANDOFF_DIR)/bshe.spef $(ECO_FINAL_DEF) eco/eco_timing.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) SPEF=$(HANDOFF_DIR)/bshe.spef CORNER=$(word 1,$(subst _, ,$*)) \
		MODE=$(word 2,$(subst _, ,$*)) SDC=constraints/$(word 2,$(subst _, ,$*)).sdc NETS=$(ECO_REPORT_DIR)/nets_changed.txt \
		PINS="" REPORT=$@ $(TIMER) -threads $(VIEW_THREADS) eco/eco_timing.tcl \
		> $(ECO_DIR)/timing_base_$*.log 2>&1 || { grep -v '^\[' $(ECO_DIR)/timing_base_$*.log | tail -n 8; exit 1; }


.PHONY: eco-source eco-layout eco-reports eco-report-files
eco-report-files: $(ECO_REPORT_DIR)/eco_dfm.txt $(foreach view,$(ECO_TIMING),$(ECO_REPORT_DIR)/timing_$(view).txt \
	$(ECO_REPORT_DIR)/timing_base_$(view).txt)

eco-source: $(ECO_SRC)/.patched
eco-layout: $(ECO_FINAL_DEF)
# The ECO's parasitics come from the hand-off rules, run on the ECO's DEF.
eco-reports: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) $(ECO_HANDOFF_DIR)/bshe.spef
	$(MAKE) --no-print-directory eco-report-files
	@cat $(ECO_REPORT_DIR)/eco_dfm.txt
	@head -n 1 -q $(foreach view,$(ECO_TIMING),$(ECO_REPORT_DIR)/timing_base_$(view).txt $(ECO_REPORT_DIR)/timing_$(view).txt)

# hand-off views and own checks of the ECO database
# The same rules as for 1.1 run on the ECO's DEF, chain report and patched RTL. The floorplan and fill logic
# checks are not repeated, because the frozen check holds the placement of 1.1.
ECO_VIEW_VARS = FINAL_DEF=$(ECO_FINAL_DEF) HANDOFF_DIR=$(ECO_HANDOFF_DIR) CHECK_DIR=$(ECO_CHECK_DIR) \
	SCAN_REPORT=$(ECO_REPORT_DIR)/scan_chains.txt SCAN_USED_SPARES=$(ECO_REPORT_DIR)/spares_used.txt
ECO_OWN_CHECKS = slvt.pass $(notdir $(CLOCK_CHECKS)) scan.pass abstract.pass $(notdir $(MODEL_CHECKS))

.PHONY: eco-handoff eco-own-checks eco-xprop eco-equivalence eco-equivalence-rtl eco-netlist
eco-handoff: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) handoff

eco-own-checks: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) $(addprefix $(ECO_CHECK_DIR)/,$(ECO_OWN_CHECKS))

# equivalence in two steps: the patched RTL against its own synthesis, with that synthesis's stages as hints,
# then that netlist against the ECO netlist (tools/signoff_tools.mk)
eco-equivalence-rtl: eco-synth
	$(MAKE) --no-print-directory CHECK_DIR=$(ECO_CHECK_DIR)/rtl EQUIV_NETLIST=$(ECO_DIR)/flow/synth/bshe.v \
		EQUIV_HINTS=$(ECO_DIR)/flow/synth/stages EQUIV_RTL="$(filter-out %/models/%,$(ECO_SOURCES))" \
		EQUIV_DIR=$(realpath build)/eco/equivalence_rtl $(ECO_CHECK_DIR)/rtl/equivalence.pass

eco-netlist: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) $(ECO_HANDOFF_DIR)/bshe.v

eco-equivalence: eco-equivalence-rtl eco-netlist
	$(MAKE) --no-print-directory $(ECO_CHECK_DIR)/equivalence_netlist.pass

eco-xprop: $(ECO_SRC)/.patched
	$(XPROP_SIM) $(ECO_RTL_FILES) tests/xprop/bshe_xprop_tb.sv
	$(XPROP_SIM) $(ECO_RTL_FILES) tests/xprop/bshe_xprop_tb.sv $(XPROP_RANDOM)

# the ECO's area with its changed nets alone, committed for the run record
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_DEF) eco/eco_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_FINAL_DEF) NETS=$(ECO_REPORT_DIR)/nets_changed.txt IMAGE=runs/eco.png \
		$(VIEWER) eco/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -n 5 $(ECO_DIR)/picture.log; exit 1; }

# sign-off of the ECO, which make signoff runs
# It builds the 1.1 database, applies the ECO, runs the own checks on the ECO database and then signs it off
# with its own configuration, since the command takes hours and the checks minutes. make -k signoff goes on
# where one of them fails.
.PHONY: signoff signoff-eco-run signoff-eco-function eco-worst-paths
signoff-eco-run: $(ECO_FINAL_DEF) eco-synth
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) $(ECO_HANDOFF_DIR)/bshe.gds
	signoff run $(ECO_CONFIG) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-worst-paths:
	@mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/worst_paths.py --run build/signoff/bshe_eco --out $(ECO_CHECK_DIR)/worst_paths.rst

signoff: eco-reports eco-handoff eco-own-checks eco-equivalence eco-xprop signoff-eco-run eco-worst-paths

# lock, design and bench of the patched RTL, for CI
signoff-eco-function: $(ECO_SRC)/.patched
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco_function

# The mutant check of the ECO's configuration draws its mutants from the patched RTL, so the sequencer's
# mutant proofs (tests/proofs) read the patched sequencer.
$(PROOF_DIR)/div_step_reset.sv $(PROOF_DIR)/div_steps_eleven.sv: $(ECO_SRC)/.patched
mutant-proofs: $(ECO_SRC)/.patched
