# -----------------------------------------------------------------------------
# Makefile : build and run the protocol model checks
# -----------------------------------------------------------------------------
# Each verifier exits non-zero on an error, so any model failing fails make.

BUILD   ?= ../../build/model
RUMUR   ?= rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 4

.PHONY: all messages pipeline refill frozen frozen-flush frozen-clear frozen-clear-install handoff clean

all: messages pipeline refill frozen

messages: $(BUILD)/messages
	$(BUILD)/messages > $(BUILD)/messages.log 2>&1 || (tail -n 80 $(BUILD)/messages.log; exit 1)
	tail -n 8 $(BUILD)/messages.log

pipeline: $(BUILD)/pipeline
	$(BUILD)/pipeline > $(BUILD)/pipeline.log 2>&1 || (tail -n 80 $(BUILD)/pipeline.log; exit 1)
	grep cover $(BUILD)/pipeline.log
	tail -n 8 $(BUILD)/pipeline.log

.SECONDARY:

refill: $(BUILD)/refill
	$(BUILD)/refill > $(BUILD)/refill.log 2>&1 || (tail -n 80 $(BUILD)/refill.log; exit 1)
	grep cover $(BUILD)/refill.log
	tail -n 8 $(BUILD)/refill.log

# The refill model under each rule of the RTL as frozen must fail, with the
# property that its fault broke
frozen: frozen-flush frozen-clear frozen-clear-install

frozen-flush: $(BUILD)/refill_frozen_flush
	! $(BUILD)/refill_frozen_flush > $(BUILD)/refill_frozen_flush.log 2>&1
	grep '"a locked line is kept while locked"' $(BUILD)/refill_frozen_flush.log
	grep 'states,' $(BUILD)/refill_frozen_flush.log

frozen-clear: $(BUILD)/refill_frozen_clear
	! $(BUILD)/refill_frozen_clear > $(BUILD)/refill_frozen_clear.log 2>&1
	grep '"a line is valid in at most one way"' $(BUILD)/refill_frozen_clear.log
	grep 'states,' $(BUILD)/refill_frozen_clear.log

frozen-clear-install: $(BUILD)/refill_frozen_clear_install
	! $(BUILD)/refill_frozen_clear_install > $(BUILD)/refill_frozen_clear_install.log 2>&1
	grep 'Assertion failed: .*walker clear removes another line' $(BUILD)/refill_frozen_clear_install.log
	grep 'states,' $(BUILD)/refill_frozen_clear_install.log

# The refill model with the RTL's end of the install check at stage 5; not
# part of all, since it fails
handoff: $(BUILD)/refill_handoff
	$(BUILD)/refill_handoff > $(BUILD)/refill_handoff.log 2>&1 || (grep -A2 'error trace for the error' $(BUILD)/refill_handoff.log; grep 'states,' $(BUILD)/refill_handoff.log; exit 1)
	tail -n 8 $(BUILD)/refill_handoff.log

$(BUILD)/refill_handoff.m: refill.m
	mkdir -p $(BUILD)
	sed 's/^\(  INSTALL_CHECK_AT_STAGE_5: *\)false;/\1true;/' $< > $@
	grep -q '^  INSTALL_CHECK_AT_STAGE_5: *true;' $@

$(BUILD)/refill_handoff.c: $(BUILD)/refill_handoff.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

$(BUILD)/refill_frozen_flush.m: refill.m
	mkdir -p $(BUILD)
	sed 's/^\(  FLUSH_FREES_REFETCH: *\)false;/\1true;/' $< > $@
	grep -q '^  FLUSH_FREES_REFETCH: *true;' $@

$(BUILD)/refill_frozen_clear.m: refill.m
	mkdir -p $(BUILD)
	sed 's/^\(  RESERVATION_CANCELS_CLEAR: *\)false;/\1true;/' $< > $@
	grep -q '^  RESERVATION_CANCELS_CLEAR: *true;' $@

$(BUILD)/refill_frozen_clear_install.m: $(BUILD)/refill_frozen_clear.m
	sed 's/^\(  CHECK_TWO_WAYS: *\)true;/\1false;/' $< > $@
	grep -q '^  CHECK_TWO_WAYS: *false;' $@

# The message model idles once drained; the pipeline model ticks a bit once
# drained, so any state that an edge no longer changes is a deadlock
$(BUILD)/messages.c: messages.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/pipeline.c: pipeline.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/refill.c: refill.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# One thread, so that each frozen rule gives its shortest trace
$(BUILD)/refill_frozen_%.c: $(BUILD)/refill_frozen_%.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -f $(BUILD)/messages* $(BUILD)/pipeline* $(BUILD)/refill*
