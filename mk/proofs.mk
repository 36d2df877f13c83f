# Proofs that two surviving mutants of the header change no output, outside CI

PROOF_DIR ?= build/proofs
PROOF_THREADS ?= 4
PROOF_PATCHES = $(wildcard tests/proofs/*.patch)
PROOF_MUTANTS = $(patsubst tests/proofs/%.patch,$(PROOF_DIR)/%.sv,$(PROOF_PATCHES))

.PHONY: mutant-proofs

# Each patch must apply without fuzz, and the copy is renamed so that both versions can be read together.
$(PROOF_DIR)/%.sv: tests/proofs/%.patch rtl/bshe_header.sv
	@mkdir -p $(dir $@)
	patch --quiet --fuzz=0 --reject-file=- --output=- rtl/bshe_header.sv $< > $@
	sed -i 's/^module bshe_header$$/module bshe_header_mutant/' $@
	grep -q '^module bshe_header_mutant$$' $@

# sby exits 0 only when every task ends as expected: the real mutants proved, the bad ones failed.
mutant-proofs: $(PROOF_MUTANTS) tests/proofs/mutants.sby tests/proofs/bshe_header_pair.sv
	PROOF_DIR=$(PROOF_DIR) sby -f -j $(PROOF_THREADS) --prefix $(PROOF_DIR)/run tests/proofs/mutants.sby \
		> $(PROOF_DIR)/mutants.log 2>&1; status=$$?; \
		grep -E '\] (DONE|summary: (Elapsed clock|engine_|  failed assertion))' $(PROOF_DIR)/mutants.log; \
		exit $$status
