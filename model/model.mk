# PROTOCOL MODELS
# Each verifier must print "No error found" and exit 0 within MODEL_TIMEOUT seconds.

MODEL_BUILD := build/model
MODEL_NAMES := ccc_messages ccc_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# The pipeline clock idles in a self-loop once the event budget is spent, so only a state with
# no enabled rule counts as a deadlock there. Its liveness property covers the rest.
MODEL_FLAGS_ccc_messages := --deadlock-detection stuttering
MODEL_FLAGS_ccc_pipeline := --deadlock-detection stuck

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1 \
		|| { grep -v '^$$' $@.run | tail -n 60; exit 1; }
	grep -q 'No error found' $@.run
	grep -A2 'State Space Explored' $@.run | tail -n 1
	mv $@.run $@
