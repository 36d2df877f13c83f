# Proofs that surviving mutants change no output, outside CI

PROOF_DIR ?= build/proofs
PROOF_THREADS ?= 4
PROOF_PATCHES = $(wildcard tests/proofs/*.patch)
PROOF_MUTANTS = $(patsubst tests/proofs/%.patch,$(PROOF_DIR)/%.sv,$(PROOF_PATCHES))
PROOF_PAIRS = $(wildcard tests/proofs/*_pair.sv)

# Tasks of tests/proofs/mutants.sby, the longest first. A task's time limit also counts its wait for a
# free thread.
PROOF_TASKS = tree_kind_lit_types info_seen_bit0 plain_left_five info_seen_bit3 tree_kind_ntrees queue_count_order \
	queue_count_stall cl_lengths lowest_walk cl_written_first decide_any_class queue_count_bit3 pend_less_reset \
	pend_less_bit0 lowest_bit9 lowest_bit7 empty_put packer_last_any div_step_reset div_steps_eleven

.PHONY: mutant-proofs

# Each patch names its RTL file and must apply without fuzz. The copy's module is renamed so that both
# versions can be read together.
$(PROOF_DIR)/%.sv: tests/proofs/%.patch $(RTL_SOURCES)
	@mkdir -p $(dir $@)
	source=$$(sed -n '1s|^--- a/||p' $<); module=$$(basename $$source .sv); \
	patch --quiet --fuzz=0 --reject-file=- --output=- $$source $< > $@ && \
	sed -i "s/^module $$module\( (\|\$$\)/module $${module}_mutant\1/" $@ && \
	grep -q "^module $${module}_mutant\( (\|\$$\)" $@

# the packer as it is, under the mutant's name, for the proof that it ignores empty puts
$(PROOF_DIR)/packer_as_is.sv: rtl/bshe_packer.sv
	@mkdir -p $(dir $@)
	sed 's/^module bshe_packer (/module bshe_packer_mutant (/' $< > $@
	grep -q '^module bshe_packer_mutant (' $@

# sby exits 0 only when every task ends as expected: the invariants and the real mutants proved, the bad
# ones failed.
mutant-proofs: $(PROOF_MUTANTS) $(PROOF_DIR)/packer_as_is.sv tests/proofs/mutants.sby $(PROOF_PAIRS)
	PROOF_DIR=$(PROOF_DIR) sby -f -j $(PROOF_THREADS) --prefix $(PROOF_DIR)/run tests/proofs/mutants.sby \
		$(PROOF_TASKS) > $(PROOF_DIR)/$@.log 2>&1; status=$$?; \
		grep -E '\] (DONE|summary: (Elapsed clock|engine_|counterexample trace|  failed assertion))' \
		$(PROOF_DIR)/$@.log; \
		exit $$status
