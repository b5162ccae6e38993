# Murphi models of the slot protocol and the reassembly pipeline (outside CI)
MODEL_BUILD ?= $(BUILD)/model
MODEL_NAMES := slot_protocol ras_pipeline
MODEL_SECONDS := 300
RUMUR ?= rumur

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).bin)

$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads 4 --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the model passes, so a failure runs again next time
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@timeout $(MODEL_SECONDS) $< > $@.partial 2>&1; status=$$?; \
	grep -A 3 'State Space Explored' $@.partial | grep states || true; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_SECONDS) s, see $@.partial"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $@.partial; then \
	  grep -m 1 -E 'Assertion failed|Invariant .* failed|liveness property .* violated|read of undefined|deadlock' $@.partial || true; \
	  echo "model: $* failed, trace in $@.partial"; exit 1; \
	fi; \
	mv $@.partial $@
