# Ordering models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
BUILD ?= ../../build/murphi
LIMIT ?= 300

MODELS := comb_messages bank_pipeline

# switch of the design and the error that clearing it must give
VARIANTS := \
  comb_messages:DRAIN_AFTER_ABORT:value_of_another_burst \
  comb_messages:WRITE_WAITS_STREAM:combiner_writes_a_slot_that_the_stream-out_has_not_read_yet \
  comb_messages:EMPTY_STILL_CLEARS:streamed_slot_holds_another_block \
  bank_pipeline:PARITY:a_read_meets_a_write \
  bank_pipeline:FORWARD_READS:stream-out_read_misses_an_update \
  bank_pipeline:CLEAR_THROUGH_ARBITER:a_requester_waits_too_long \
  bank_pipeline:HELD_FORWARD:stream-out_read_misses_an_update

.PHONY: all check variants clean
.SECONDARY:

all: check variants

check: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a model and keep its log
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "model $*: checking"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep "rules fired" $(BUILD)/$*.log | tail -1
	@echo "model $*: pass"
	@touch $@

# Clear each switch in turn and expect its counterexample
variants: $(MODELS:%=%.m)
	@mkdir -p $(BUILD)/variants
	@for entry in $(VARIANTS); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; switch=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  name=$(BUILD)/variants/$$model-$$switch; \
	  echo "variant $$model $$switch = false: expecting '$$expect'"; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $$model.m > $$name.m; \
	  grep -q "^  $$switch: false;" $$name.m || { echo "variant $$switch: switch not found"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $$name.c $$name.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$name.bin $$name.c -lpthread || exit 1; \
	  if timeout $(LIMIT) $$name.bin > $$name.log 2>&1; then echo "variant $$switch: no counterexample, FAIL"; exit 1; fi; \
	  grep -q "$$expect" $$name.log || { echo "variant $$switch: other error, FAIL"; grep -A2 "error trace for" $$name.log; exit 1; }; \
	  echo "variant $$switch: counterexample of $$(grep -c '^Rule "' $$name.log) steps"; \
	done
	@echo "variants: pass"

clean:
	rm -rf $(BUILD)
