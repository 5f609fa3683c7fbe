MODEL_BUILD := build/model
MODEL_NAMES := link replay
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# The bounded revision's replay model is eco/replay_bounded.patch on a copy of replay.m, run once for each
# retry bound N below.
BOUNDED_NAMES := replay_bounded_n0 replay_bounded_n1 replay_bounded_n2
BOUNDED_LOGS := $(BOUNDED_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model model-bounded
model: $(MODEL_LOGS)

model-bounded: $(BOUNDED_LOGS)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --pack-state off --output $@ $<

# A hunk that no longer applies exactly stops the build, so a change to replay.m is carried into the
# bounded copy or fails here.
$(MODEL_BUILD)/replay_bounded.m: model/replay.m eco/replay_bounded.patch
	mkdir -p $(MODEL_BUILD)
	patch -s --fuzz 0 -o - model/replay.m eco/replay_bounded.patch > $@.part
	mv $@.part $@

$(BOUNDED_NAMES:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/replay_bounded_n%.m: $(MODEL_BUILD)/replay_bounded.m
	sed 's/^  RETRY_BOUND: .*;$$/  RETRY_BOUND: $*;/' $< > $@
	grep -qx '  RETRY_BOUND: $*;' $@

$(BOUNDED_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads 2 --pack-state off --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%) $(BOUNDED_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits with 0 after a complete search without error. A run past five minutes is killed
# and fails like any other error.
$(MODEL_LOGS) $(BOUNDED_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	tail -n 3 $@
