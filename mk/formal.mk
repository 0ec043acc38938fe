# Formal proofs, outside the test command

PROOF_DIR = $(abspath $(FLOW_BUILD))/formal/word_entry

.PHONY: proof-word-entry

# Prove the word entry load rule, then check that a broken enable fails it
# The broken copy opens the gate of an entry for a bypass load of the other
# entry, which loads a valid entry.
proof-word-entry:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	cp tests/formal/word_entry.sby tests/formal/retire_word_entry.sv tests/formal/icg_model.sv \
		rtl/egr_retire.sv rtl/egr_clock_gate.sv $(PROOF_DIR)/
	sed 's/assign enable = pending || (bypass \&\& load);/assign enable = pending || bypass;/' \
		rtl/egr_retire.sv > $(PROOF_DIR)/egr_retire_broken.sv
	@if cmp -s rtl/egr_retire.sv $(PROOF_DIR)/egr_retire_broken.sv; then \
		echo "proof-word-entry: FAIL: the enable to break was not found"; exit 1; fi
	@echo "proof-word-entry: proving the retire unit"
	cd $(PROOF_DIR) && sby -f word_entry.sby proof
	@echo "proof-word-entry: proving the broken copy, expecting a failure"
	@cd $(PROOF_DIR) && if sby -f word_entry.sby broken > broken.log 2>&1; then \
		echo "proof-word-entry: FAIL: the broken enable passed"; exit 1; fi; \
		if ! grep -q "DONE (FAIL" broken.log; then \
		echo "proof-word-entry: FAIL: the broken copy did not reach a verdict"; tail -5 broken.log; exit 1; fi; \
		grep "failed assertion" broken.log | head -2
	@echo "proof-word-entry: PASS"
