MODEL_BUILD := build/model
MODEL_NAMES := link replay
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --pack-state off --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits with 0 after a complete search without error. A run past five minutes is killed
# and fails like any other error.
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	tail -n 3 $@
