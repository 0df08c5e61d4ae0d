BUILD ?= ../build/model
MODELS := qce_events qce_pipeline

RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off
CFLAGS := -O2 -mcx16 -pthread

# Each verifier is cut off at five minutes, which the models are sized to stay under.
TIME_LIMIT := 300

.PHONY: model mutants clean
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $@.tmp; status=$$?; tail -n 4 $@.tmp; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then echo "$*: FAILED (exit $$status)"; exit 1; fi
	mv $@.tmp $@

mutants:
	./mutants.sh $(BUILD)/mutants

clean:
	rm -rf $(BUILD)
