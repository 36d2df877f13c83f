# Tool commands of the project's own checks: the scan shift simulation and the equivalence job

# The Makefile may read this file ahead of mk/handoff.mk, so the folders that the rules below name are set here too.
HANDOFF_DIR ?= build/handoff
CHECK_DIR ?= build/checks

# simulation of the scan shift testbench, four-state and without timing
SIM_TOOL ?= poppy
SCAN_SIM = $(SIM_TOOL) sim -nospecify --top scan_shift_tb -f

# equivalence of the last netlist with the RTL
# The job always reads the synthesis stages as hints, checked for when the recipe runs (a clean make signoff
# has none when make starts); the check fails without them.
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below.
REF_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
EQUIV_NETLIST ?= $(HANDOFF_DIR)/bshe.v
EQUIV_DIR = $(realpath build)/equivalence
EQUIV_WALL_S ?= 1200
EQUIV_RESET_CYCLES ?= 6
EQUIV_HINTS = $(FLOW_DIR)/synth/stages
EQUIV_RTL = $(filter-out rtl/models/%,$(RTL_SOURCES))
EQUIV_LIBS = $(SS_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
job_comma = ,
job_space = $(subst x,,x x)

# Functional mode only: scan_en is held at 0 and the scan outputs, tied low in the RTL, are taken off both sides.
# Both resets are held for 6 clk cycles, the longer of their minimum lengths (3 cfg_clk cycles), since synthesis
# drops registers that stay constant from reset on. Where the reference holds unknown values (reads past an
# array's end, say), any value of the netlist is taken there, as in simulation.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bshe'
verilog_design2_top: 'bshe'
liberty_files: [$(subst $(job_space),$(job_comma) ,$(foreach lib,$(EQUIV_LIBS),'in/lib/$(notdir $(lib:.gz=))'))]
mode: replace
golden_x: GOLDEN_X
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, s_axil_aresetn: 0}
reset_cycles: $(EQUIV_RESET_CYCLES)
budget_wall_s: $(EQUIV_WALL_S)
threads: $(FLOW_THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
hints: ['in/stages']
endef
export equivalence_job

$(CHECK_DIR)/equivalence.pass: $(EQUIV_NETLIST) rtl/files.f $(wildcard rtl/*.sv) scripts/drop_port.py
	@mkdir -p $(dir $@)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in/lib
	for lib in $(EQUIV_LIBS); do \
		case $$lib in *.gz) zcat $$lib > $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(EQUIV_DIR)/in/lib/ ;; esac; \
	done
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "$(EQUIV_HINTS)/hints.lec is missing: synthesis writes it"; exit 1; }
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	cd $(EQUIV_DIR) && $(REF_TOOL) ref --top bshe $(addprefix --lib ,$(addprefix in/lib/,$(notdir $(EQUIV_LIBS:.gz=)))) \
		--remove-port scan_out --findings in/findings.txt -o in/ref.v $(abspath $(EQUIV_RTL)) > ref.log 2>&1 \
		|| { tail -n 8 ref.log; exit 1; }
	python3 scripts/drop_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top bshe --port scan_out
	golden=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt && golden=dont_care; \
		printf '%s\n' "$$equivalence_job" | sed "s/GOLDEN_X/$$golden/" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && start=$$(date +%s) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
		echo "equivalence: eqcheck exited $$status after $$(( $$(date +%s) - start )) s of at most $(EQUIV_WALL_S) s" >> run.log; \
		grep 'Verdict' run.log | tail -n 1 | cut -c 1-400; tail -n 1 run.log; \
		cp run.log $(abspath $(CHECK_DIR))/equivalence.log; exit $$status
	@touch $@

.PHONY: equivalence
equivalence: $(CHECK_DIR)/equivalence.pass
