.PHONY: prove-mutant-top-20 prove-mutant-top-20-negative

# top mutant 20, and a mutation at the same place that must fail the proof
proof_folder = build/proofs/mutant_top_20
mutant_top_20_line = assign issue_used = |(issue_pilot | issue_data);
mutant_top_20_equivalent = assign issue_used = |((issue_pilot | issue_data) | 4'b0100);
mutant_top_20_negative = assign issue_used = |((issue_pilot | issue_data) & 4'b1011);

prove-mutant-top-20: proof_task = equivalent
prove-mutant-top-20-negative: proof_task = negative

prove-mutant-top-20 prove-mutant-top-20-negative:
	mkdir -p $(proof_folder)
	python3 proofs/mutate.py rtl/redm_antenna.sv "$(mutant_top_20_line)" "$(mutant_top_20_$(proof_task))" \
		$(proof_folder)/$(proof_task).sv
	sby -f -j 2 -d $(proof_folder)/$(proof_task) proofs/mutant_top_20.sby $(proof_task)
	grep -q '^PASS' $(proof_folder)/$(proof_task)/status
