# ============================================================================
# Makefile             Murphi checks of the tile cache protocol
# ============================================================================

BUILD   := ../build/model
MODELS  := line_protocol lookup_pipeline
THREADS := 4
LIMIT   := 300

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16

.PHONY: model tools clean $(MODELS:%=run-%)
.SECONDARY: $(MODELS:%=$(BUILD)/%.c)
.NOTPARALLEL:

model: $(MODELS:%=run-%)

# Tools
tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: $(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# Verifiers
$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Runs
# A verifier that errs, runs past LIMIT seconds or ends without its summary
# fails the target.
$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier | tools
	@rm -f $(BUILD)/$*.log
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v "states explored in" $(BUILD)/$*.log | tail -n 60; \
	  echo "model: $* failed (exit $$status)"; exit 1; \
	fi
	@summary=$$(sed -n -E "s/^[[:space:]]*([0-9]+ states, [0-9]+ rules fired in [0-9]+s)\.$$/\1/p" $(BUILD)/$*.log); \
	if [ -z "$$summary" ]; then echo "model: $* printed no state count"; exit 1; fi; \
	echo "model: $* passed, $$summary"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
