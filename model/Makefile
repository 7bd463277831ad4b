# C model of the TFE, its tests and the generated test cases

BUILD := ../build/model
CASES := ../tests/cases
CC := gcc
CFLAGS := -std=c99 -O2 -Wall -Wextra
LDLIBS := -lm

# LANES follows the RTL's default unless given on the command line
RTL_LANES := $(shell sed -n 's/^`define TFE_LANES *\([0-9][0-9]*\).*/\1/p' ../rtl/tfe.sv 2>/dev/null | head -n 1)
LANES ?= $(if $(RTL_LANES),$(RTL_LANES),8)

MODEL := tfe_arith.c tfe_model.c tfe_stim.c
HEADERS := tfe_model.h tfe_stim.h

.PHONY: all cases check-cases test test-faults clean

all: $(BUILD)/tfe_gen $(BUILD)/tfe_test $(BUILD)/tfe_run

$(BUILD)/%: %.c $(MODEL) $(HEADERS)
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ $< $(MODEL) $(LDLIBS)

cases: $(BUILD)/tfe_gen
	@mkdir -p $(CASES)
	$(BUILD)/tfe_gen $(LANES) $(CASES) $(CASE)

# The committed cases must be what the generator writes now
check-cases: $(BUILD)/tfe_gen
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(BUILD)/tfe_gen $(LANES) $(BUILD)/cases
	diff -r -q $(BUILD)/cases $(CASES)

test: $(BUILD)/tfe_test
	$(BUILD)/tfe_test

# Each test run with a fault that it must catch
test-faults: $(BUILD)/tfe_test
	$(BUILD)/tfe_test --expect-failure --fault=nco r2
	$(BUILD)/tfe_test --expect-failure --fault=nco leak
	$(BUILD)/tfe_test --expect-failure --fault=grid r3
	$(BUILD)/tfe_test --expect-failure --fault=grid example
	$(BUILD)/tfe_test --expect-failure --fault=rhu arithmetic
	$(BUILD)/tfe_test --expect-failure --fault=sat arithmetic
	$(BUILD)/tfe_test --expect-failure --fault=cordic arithmetic
	$(BUILD)/tfe_test --expect-failure --fault=clamp pullin

clean:
	rm -rf $(BUILD)
