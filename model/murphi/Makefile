MODELS  := tps_messages tps_bank_pipeline
BUILD   ?= ../../build/murphi
THREADS ?= 2

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, a deadlock or a failed property.
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -A6 '^Status' $@ | grep -v '^$$'

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
