# C model of the TFE, its tests and the generated test cases

BUILD := ../build/model
CASES := ../tests/cases
CC := gcc
CFLAGS := -std=c99 -O2 -Wall -Wextra
LDLIBS := -lm

# LANES follows the RTL's default unless given on the command line
RTL_LANES := $(shell sed -n 's/^`define TFE_LANES *\([0-9][0-9]*\).*/\1/p' ../rtl/tfe.sv 2>/dev/null | head -n 1)
LANES ?= $(if $(RTL_LANES),$(RTL_LANES),8)

# Release 1.0's six-lane cases sit in tests/cases, any other lane count's in tests/cases/lanesN
RELEASE_LANES := 6
DERIVED_LANES := 8
cases_of = $(if $(filter $(RELEASE_LANES),$(1)),$(2),$(2)/lanes$(1))

MODEL := tfe_arith.c tfe_model.c tfe_stim.c
HEADERS := tfe_model.h tfe_stim.h

.PHONY: all cases check-cases check-cases-fails test test-faults clean

all: $(BUILD)/tfe_gen $(BUILD)/tfe_test $(BUILD)/tfe_run

$(BUILD)/%: %.c $(MODEL) $(HEADERS)
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ $< $(MODEL) $(LDLIBS)

cases: $(BUILD)/tfe_gen
	@mkdir -p $(call cases_of,$(LANES),$(CASES))
	$(BUILD)/tfe_gen $(LANES) $(call cases_of,$(LANES),$(CASES)) $(CASE)

# The committed cases of both lane counts must be what the generator writes now
COMMITTED ?= $(CASES)

check-cases: $(BUILD)/tfe_gen
	rm -rf $(BUILD)/cases
	mkdir -p $(call cases_of,$(DERIVED_LANES),$(BUILD)/cases)
	$(BUILD)/tfe_gen $(RELEASE_LANES) $(BUILD)/cases
	$(BUILD)/tfe_gen $(DERIVED_LANES) $(call cases_of,$(DERIVED_LANES),$(BUILD)/cases)
	diff -r -q $(BUILD)/cases $(COMMITTED)

# check-cases must fail on a changed eight-lane case and on a missing eight-lane folder
check-cases-fails: $(BUILD)/tfe_gen
	rm -rf $(BUILD)/changed $(BUILD)/missing
	cp -r $(CASES) $(BUILD)/changed
	cp -r $(CASES) $(BUILD)/missing
	sed -i '1s/.$$/x/' $(call cases_of,$(DERIVED_LANES),$(BUILD)/changed)/grid/res.hex
	rm -r $(call cases_of,$(DERIVED_LANES),$(BUILD)/missing)
	! $(MAKE) --no-print-directory check-cases COMMITTED=$(BUILD)/changed
	! $(MAKE) --no-print-directory check-cases COMMITTED=$(BUILD)/missing
	@echo "check-cases failed on both, as it must"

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
	$(BUILD)/tfe_test --expect-failure --fault=id identification

clean:
	rm -rf $(BUILD)
