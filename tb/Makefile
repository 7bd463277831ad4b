# Testbench runs, from the project root: make -f tb/Makefile verilator (or sim)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb
FLOW_HOME ?= /opt/orfs/flow
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

include $(ROOT)/tools/sim.mk

# Sources and runs come from design.json
DESIGN := $(ROOT)/design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

# Run names as the sign-off prints them, e.g. test=egress,ready=random,seed=3
RUNS ?= $(shell python3 -c 'import json; print(" ".join(p.replace(" +", ",").lstrip("+") for p in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')

MODELS := $(BUILD)/models/fakeram_256x128.v \
          tb/models/fakeram7_64x256.sv \
          $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES := $(MODELS) $(RTL) $(BENCH)

.PHONY: verilator sim

# The kit's model ORs every write into the old word, where the macro replaces it.
$(BUILD)/models/fakeram_256x128.v: $(KIT_VERILOG)/fakeram_256x128.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BUILD)/files.f: $(DESIGN) $(MAKEFILE_LIST)
	mkdir -p $(@D)
	printf '%s\n' $(foreach file,$(SOURCES),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file))) > $@

$(BUILD)/verilator/Vtfe_tb: $(BUILD)/files.f $(BUILD)/models/fakeram_256x128.v $(shell cat $(BUILD)/files.f 2>/dev/null)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module tfe_tb -Mdir $(@D)/obj -o ../Vtfe_tb -f $(BUILD)/files.f > $(@D)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(@D)/build.log; exit 1; }

# Each run must end on BENCH PASS; the log of every run stays in build/tb
RUN_DIR ?= $(ROOT)

define run_all
	@cd $(RUN_DIR); failed=0; \
	for run in $(RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  start=$$(date +%s.%N); \
	  timeout 300 $(1) > $(2)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$run.log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-40s %-5s %6.1f s\n' "$$run" $$verdict $$seconds; \
	done; exit $$failed
endef

verilator: $(BUILD)/verilator/Vtfe_tb
	$(call run_all,$(BUILD)/verilator/Vtfe_tb $$args,$(BUILD)/verilator)

sim: $(BUILD)/files.f $(BUILD)/models/fakeram_256x128.v
	mkdir -p $(BUILD)/sim
	$(call run_all,$(call sim_command,$(BUILD)/files.f,$${seed:-1},$$args),$(BUILD)/sim)
