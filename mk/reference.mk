# ---------------------------------------------------------------------------------------------------------
# Release 1.2 reference: the routed database whose outline and pins release 1.3 keeps
# ---------------------------------------------------------------------------------------------------------

# The Makefile reads this file ahead of mk/handoff.mk, whose sign-off rule needs REFERENCE_DEF, so the folders
# that the rules below name are set here too.
HANDOFF_DIR ?= build/handoff
CHECK_DIR ?= build/checks

REFERENCE_COMMIT = aa20e62dfed9426d79cea2095b56fb0561828c5e
REFERENCE_DIR ?= build/reference_1.2
REFERENCE_SRC = $(REFERENCE_DIR)/src
REFERENCE_CHECKOUT = $(REFERENCE_SRC)/build/checkout.done
REFERENCE_DEF = $(REFERENCE_SRC)/build/eco/final.def
REFERENCE_LEF = $(REFERENCE_DIR)/handoff/bshe.lef
REFERENCE_PINS = $(REFERENCE_DIR)/handoff/bshe_pins.tsv

# The release builds with its own defaults, so every variable given on this command line is taken out of the
# environment of its make, FLOW_THREADS aside. The line names MAKE_COMMAND rather than MAKE, so that make -n
# prints it instead of running a whole layout that no longer sees the flag.
REFERENCE_MAKE = env -u MAKEFLAGS -u MFLAGS $(strip $(foreach name,$(filter-out FLOW_THREADS,$(.VARIABLES)), \
	$(if $(filter command line,$(origin $(name))),-u $(name)))) \
	$(MAKE_COMMAND) -C $(REFERENCE_SRC) --no-print-directory FLOW_THREADS=$(FLOW_THREADS)

# detached worktree of the release commit
# A worktree whose folder was deleted stays registered and blocks a new one at its path, so stale entries are
# pruned first. The stamp lies in the worktree's own build folder and goes with it.
$(REFERENCE_CHECKOUT):
	@git cat-file -e '$(REFERENCE_COMMIT)^{commit}' 2>/dev/null \
		|| { echo "reference: commit $(REFERENCE_COMMIT) of release 1.2 is not in this repository"; exit 1; }
	git worktree prune
	if [ -e $(REFERENCE_SRC) ]; then git worktree remove --force $(REFERENCE_SRC) || rm -rf $(REFERENCE_SRC); fi
	git worktree prune
	@mkdir -p $(REFERENCE_DIR)
	git worktree add --detach $(REFERENCE_SRC) $(REFERENCE_COMMIT)
	@if [ -L $(REFERENCE_SRC)/build ]; then echo "reference: $(REFERENCE_SRC)/build is a link"; exit 1; fi
	mkdir -p $(REFERENCE_SRC)/build
	@touch $@

# the 1.1 flow database, then the ECO on it, as the release built them
$(REFERENCE_DEF): $(REFERENCE_CHECKOUT)
	$(REFERENCE_MAKE) eco-layout > $(REFERENCE_DIR)/layout.log 2>&1 || { tail -n 20 $(REFERENCE_DIR)/layout.log; exit 1; }
	@test -s $@ || { echo "reference: eco-layout left no $@"; exit 1; }
	@grep '^eco:' $(REFERENCE_DIR)/layout.log

# abstract of the reference, written by this project's own script
$(REFERENCE_LEF) $(REFERENCE_PINS) &: $(REFERENCE_DEF) scripts/abstract_lef.tcl flow/settings.tcl
	@mkdir -p $(dir $(REFERENCE_LEF))
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(REFERENCE_DEF) LEF=$(REFERENCE_LEF) PINS=$(REFERENCE_PINS) \
		$(VIEW_PNR) scripts/abstract_lef.tcl > $(REFERENCE_DIR)/handoff/lef.log 2>&1 \
		|| { tail -n 5 $(REFERENCE_DIR)/handoff/lef.log; exit 1; }
	@tail -n 1 $(REFERENCE_DIR)/handoff/lef.log

# The abstract of this database must equal that of the reference outside the obstructions: the same macro,
# pins in the same order, and the same shapes on them, supply straps included.
$(CHECK_DIR)/abstract_reference.pass: $(HANDOFF_DIR)/bshe.lef $(REFERENCE_LEF) scripts/abstract_compare.py
	@mkdir -p $(dir $@)
	python3 scripts/abstract_compare.py --reference $(REFERENCE_LEF) --abstract $(HANDOFF_DIR)/bshe.lef \
		--report $(CHECK_DIR)/abstract_reference.txt
	@touch $@

# The compare must fail when one signal pin of a copy of the abstract moves by one M4 track.
SELFTEST_PIN = s_axis_tdata[0]
SELFTEST_SHIFT_UM = $(shell awk '/^LAYER M4/ { inside = 1 } inside && $$1 == "PITCH" { print $$2; exit }' \
	$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)
SELFTEST_DIR = $(CHECK_DIR)/abstract_selftest

.PHONY: reference reference-abstract check-abstract-reference abstract-compare-selftest
reference: $(REFERENCE_DEF)
reference-abstract: $(REFERENCE_LEF)
check-abstract-reference: $(CHECK_DIR)/abstract_reference.pass

abstract-compare-selftest: $(HANDOFF_DIR)/bshe.lef scripts/abstract_compare.py
	@mkdir -p $(SELFTEST_DIR)
	@test -n "$(SELFTEST_SHIFT_UM)" || { echo "selftest: no M4 pitch in the technology LEF"; exit 1; }
	python3 -c 'import re, sys; \
		path, name, shift, out = sys.argv[1:]; \
		pattern = re.compile(r"(^  PIN " + re.escape(name) + r"\n.*?RECT )(\S+) (\S+) (\S+) (\S+)", re.M | re.S); \
		step = lambda match: match.group(1) + " ".join( \
			f"{float(value) + float(shift) * (index % 2):.4f}" for index, value in enumerate(match.groups()[1:])); \
		moved, count = pattern.subn(step, open(path).read(), count=1); \
		count == 1 or sys.exit(f"selftest: no RECT of {name} in {path}"); \
		open(out, "w").write(moved)' \
		$(HANDOFF_DIR)/bshe.lef '$(SELFTEST_PIN)' $(SELFTEST_SHIFT_UM) $(SELFTEST_DIR)/moved.lef
	@if cmp -s $(HANDOFF_DIR)/bshe.lef $(SELFTEST_DIR)/moved.lef; then echo "selftest: the copy did not change"; exit 1; fi
	diff $(HANDOFF_DIR)/bshe.lef $(SELFTEST_DIR)/moved.lef || true
	@if python3 scripts/abstract_compare.py --reference $(HANDOFF_DIR)/bshe.lef --abstract $(SELFTEST_DIR)/moved.lef \
			--report $(SELFTEST_DIR)/compare.txt > $(SELFTEST_DIR)/compare.log 2>&1; then \
		echo "selftest: the compare passed a pin moved by $(SELFTEST_SHIFT_UM) um"; exit 1; fi
	@tail -n 4 $(SELFTEST_DIR)/compare.log
	@grep '^ABSTRACT COMPARE FAIL' $(SELFTEST_DIR)/compare.log | grep -qF '$(SELFTEST_PIN)' \
		|| { echo "selftest: the compare did not fail on $(SELFTEST_PIN)"; exit 1; }
	@echo "ABSTRACT COMPARE SELFTEST PASS: $(SELFTEST_PIN) moved by $(SELFTEST_SHIFT_UM) um fails the compare"
