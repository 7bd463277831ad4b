# Adder proofs against release 2.0's arithmetic; included by the Makefile

PROOF_OUT := build/proofs

.PHONY: adder-proof adder-proof-fails

adder-proof:
	@mkdir -p $(PROOF_OUT)
	PROOF_OUT=$(PROOF_OUT) yosys -c scripts/prove_adders.tcl > $(PROOF_OUT)/adder-proof.log 2>&1 \
		|| { grep -E '^(pass|FAIL|ERROR)' $(PROOF_OUT)/adder-proof.log; exit 1; }
	grep '^pass' $(PROOF_OUT)/adder-proof.log

# The proof has to fail on a copy whose saturation is always the upper limit,
# and on one that drops the carry in.
BROKEN_PROOFS := $(PROOF_OUT)/broken
adder-proof-fails:
	@mkdir -p $(BROKEN_PROOFS)/upper_saturation $(BROKEN_PROOFS)/carry_dropped
	cp rtl/tfe_adder.sv $(BROKEN_PROOFS)/upper_saturation/
	sed 's/next = total\[SUM_WIDTH\] ? LEAST : MOST;/next = MOST;/' rtl/tfe_accumulate.sv \
		> $(BROKEN_PROOFS)/upper_saturation/tfe_accumulate.sv
	cp rtl/tfe_accumulate.sv $(BROKEN_PROOFS)/carry_dropped/
	sed "s/ + (WIDTH + 1)'(carry_in);/;/" rtl/tfe_adder.sv > $(BROKEN_PROOFS)/carry_dropped/tfe_adder.sv
	for case in upper_saturation carry_dropped; do \
		if [ $$case = upper_saturation ]; then expect='FAIL tfe_accumulate SUM_WIDTH=30 PRODUCT_WIDTH=19: counterexample'; \
		else expect='FAIL tfe_adder WIDTH=19: counterexample'; fi; \
		log=$(BROKEN_PROOFS)/$$case/proof.log; \
		if PROOF_RTL=$(BROKEN_PROOFS)/$$case PROOF_OUT=$(BROKEN_PROOFS)/$$case \
			yosys -c scripts/prove_adders.tcl > $$log 2>&1; then \
			echo "adder proof passed the broken copy $$case"; exit 1; fi; \
		grep -q "^$$expect" $$log \
			|| { echo "adder proof failed $$case for another reason"; grep -E '^(pass|FAIL|ERROR)' $$log; exit 1; }; \
		echo "adder proof fails $$case as it should"; \
		grep -E '^(pass|FAIL)' $$log; \
	done
