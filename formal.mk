# Trellis term proofs

FORMAL := build/formal
FORMAL_PROOFS ?= proof size4 size5 size6 size7 size8
FORMAL_TIME_LIMIT := 900

# $(call formal_run,task): run one task of the proof file in its own folder, log beside it
formal_run = rm -rf $(FORMAL)/$(1) $(FORMAL)/$(1).log; mkdir -p $(FORMAL); \
	(cd tests/formal && timeout $(FORMAL_TIME_LIMIT) sby -f mutant32.sby -d $(abspath $(FORMAL))/$(1) $(1)) > $(FORMAL)/$(1).log 2>&1

.PHONY: formal-mutant32 formal-mutant32-bad

# Prove unit 2's state-0 term unchanged by the stuck bit 6, at the built size and at 4 to 8 units
formal-mutant32:
	@for task in $(FORMAL_PROOFS); do \
		echo "== trellis term proof, task $$task"; \
		$(call formal_run,$$task); \
		result=$$?; \
		grep "summary:" $(FORMAL)/$$task.log | sed 's/^.*summary: /  /'; \
		status=$$(cut -d ' ' -f 1 $(FORMAL)/$$task/status 2>/dev/null); \
		if [ $$result -ne 0 ] || [ "$$status" != PASS ] || ! grep -q "successful proof by k-induction" $(FORMAL)/$$task.log; then \
			echo "FAIL  task $$task ended with exit $$result and status '$$status', see $(FORMAL)/$$task.log"; exit 1; fi; \
		echo "PASS  task $$task"; \
	done

# The same proof on unit 1's term must fail with a trace from reset
formal-mutant32-bad:
	@echo "== trellis term proof on unit 1's term, which must fail"
	@$(call formal_run,unit1); \
	result=$$?; \
	grep "summary:" $(FORMAL)/unit1.log | sed 's/^.*summary: /  /'; \
	status=$$(cut -d ' ' -f 1 $(FORMAL)/unit1/status 2>/dev/null); \
	if [ $$result -ne 2 ] || [ "$$status" != FAIL ]; then \
		echo "FAIL  exit $$result and status '$$status', where a failed proof was wanted"; exit 1; fi; \
	if ! grep -q "returned FAIL for basecase" $(FORMAL)/unit1.log; then \
		echo "FAIL  no trace from reset, so the failure is not shown to be reachable"; exit 1; fi; \
	if ! grep "basecase: .*Assert failed" $(FORMAL)/unit1.log | grep -q "term_unchanged" || \
		grep "basecase: .*Assert failed" $(FORMAL)/unit1.log | grep -qv "term_unchanged"; then \
		echo "FAIL  the trace breaks an assertion other than term_unchanged"; exit 1; fi; \
	echo "PASS  the proof failed on unit 1's term, as it must"
