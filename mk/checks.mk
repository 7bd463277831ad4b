# Own sign-off checks on the gate-level netlist of the last layout; included by the Makefile

# Own sign-off checks: scan shift, reset from unknown state, SLVT share
# They run on the last layout, final.def once routing has written it and
# place.def before that, or on CHECK_DEF when it is given.
include tools/sim.mk

CHECK_DEF ?= $(firstword $(wildcard $(WORK)/final.def) $(WORK)/place.def)
CHECKS ?= $(WORK)/checks
CELL_MODELS := $(CHECKS)/models/asap7_cells.v
SRAM_MODELS := build/tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.sv
GATE_MODELS := $(CELL_MODELS) $(SRAM_MODELS)

# The specification's SLVT limit, in percent of the placed cells
SLVT_LIMIT := 25

export NETLIST_SIM
export SHIFT_PERIOD_NS := $(shell awk '$$1 == "create_clock" { for (i = 2; i < NF; i++) if ($$i == "-period") print $$(i + 1) / 1000 }' constraints/tfe_shift.sdc)
export FUNC_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: scan-sim reset-sim reset-sim-random slvt-check scan-sim-fails reset-sim-fails slvt-check-fails

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

build/tb/models/fakeram_256x128.v:
	$(MAKE) --no-print-directory -f tb/Makefile $(abspath $@)

$(CHECKS)/tfe.v: FORCE
	@mkdir -p $(@D)
	@test -f $(CHECK_DEF) || { echo "no layout at $(CHECK_DEF)"; exit 1; }
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ openroad -no_init -no_splash -exit -threads 1 \
		scripts/def_netlist.tcl > $(CHECKS)/netlist.log 2>&1 || { tail -3 $(CHECKS)/netlist.log; exit 1; }

scan-sim: $(CHECKS)/tfe.v $(GATE_MODELS)
	scripts/scan_sim.sh $< $(CHECKS)/scan $(GATE_MODELS)

reset-sim: $(CHECKS)/tfe.v $(GATE_MODELS)
	scripts/reset_sim.sh $< $(CHECKS)/reset $(GATE_MODELS)

# The same reset from random two-state starts of the block's flops
RESET_SEEDS ?= 1 2 3

reset-sim-random: $(CHECKS)/tfe.v $(GATE_MODELS)
	@failed=0; for seed in $(RESET_SEEDS); do \
		RESET_START=random NETLIST_SIM="$(call netlist_sim_from,random:$$seed,tfe)" \
			scripts/reset_sim.sh $< $(CHECKS)/reset-random-$$seed $(GATE_MODELS) || failed=1; \
	done; exit $$failed

slvt-check:
	python3 scripts/slvt_share.py $(CHECK_DEF) $(SLVT_LIMIT)

# Each check has to fail on broken copies: the scan shift on two chain tails
# swapped, on a scan input cut, on chains out of balance and on a chain
# through a spare flop, the reset run on
# a user flag and on m_axis_tlast without their reset (from an unknown start
# and from a two-state start of zeros), the SLVT share on inverters and
# buffers moved to SLVT and on a limit below the measured share.
BROKEN := $(CHECKS)/broken

$(BROKEN)/tlast_reset.v: $(CHECKS)/tfe.v scripts/broken_netlists.py
	python3 scripts/broken_netlists.py $< $(@D)

scan-sim-fails: $(BROKEN)/tlast_reset.v $(GATE_MODELS)
	@for case in scan_swap:'SHIFT FAIL: 2 of 16 chains broken' scan_cut:'SHIFT FAIL: 1 of 16 chains broken' \
		scan_unbalanced:'chains differ by more than 10%' spare_on_chain:'spare flops on a chain'; do \
		name=$${case%%:*}; \
		if scripts/scan_sim.sh $(BROKEN)/$$name.v $(BROKEN)/$$name $(GATE_MODELS) \
			> $(BROKEN)/$$name.log 2>&1; then echo "scan_sim passed the broken copy $$name"; exit 1; fi; \
		grep -q "$${case#*:}" $(BROKEN)/$$name.log \
			|| { echo "scan_sim failed $$name for another reason"; tail $(BROKEN)/$$name.log; exit 1; }; \
		echo "scan_sim fails $$name as it should: $$(grep -m1 "$${case#*:}" $(BROKEN)/$$name.log)"; \
	done

# $(1) broken copy, $(2) start for the bench, $(3) simulator, $(4) what the failure must say
define reset_fails
	@if RESET_START=$(2) NETLIST_SIM="$(3)" scripts/reset_sim.sh $(BROKEN)/$(1).v $(BROKEN)/$(1)-$(2) $(GATE_MODELS) \
		> $(BROKEN)/$(1)-$(2).log 2>&1; then echo "reset_sim passed the broken copy $(1) from a start $(2)"; exit 1; fi
	@grep -q '$(4)' $(BROKEN)/$(1)-$(2).log \
		|| { echo "reset_sim failed $(1) from a start $(2) for another reason"; tail $(BROKEN)/$(1)-$(2).log; exit 1; }
	@echo "reset_sim fails $(1) from a start $(2) as it should: $$(grep -m1 '$(4)' $(BROKEN)/$(1)-$(2).log)"
endef

reset-sim-fails: $(BROKEN)/tlast_reset.v $(GATE_MODELS)
	$(call reset_fails,flag_reset,unknown,$(NETLIST_SIM),^RESET FAIL: control outputs)
	$(call reset_fails,tlast_reset,unknown,$(NETLIST_SIM),^RESET FAIL: control outputs.* m_axis_tlast)
	$(call reset_fails,flag_reset,zeros,$(call netlist_sim_from,0,tfe),^RESET FAIL: control outputs.* upd_valid)
	$(call reset_fails,tlast_reset,zeros,$(call netlist_sim_from,0,tfe),^RESET FAIL: control outputs.* m_axis_tlast)

slvt-check-fails:
	@mkdir -p $(CHECKS)/broken
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/ ((INV|BUF)[A-Za-z0-9]*)_ASAP7_75t_(L|R) / \1_ASAP7_75t_SL /' \
		$(CHECK_DEF) > $(CHECKS)/broken/slvt.def
	@if python3 scripts/slvt_share.py $(CHECKS)/broken/slvt.def $(SLVT_LIMIT); then \
		echo "slvt_check passed the copy with SLVT inverters and buffers"; exit 1; fi
	@if python3 scripts/slvt_share.py $(CHECK_DEF) 1; then echo "slvt_check passed a limit of 1%"; exit 1; fi
	@echo "slvt_check fails both broken inputs as it should"


# The testbench alone in Verilator, with the kit's combinational models beside
# the sequential ones that its makefile names, since the metal revision gates
# are kit AND cells
.PHONY: bench
BENCH_MODELS := $(abspath build/tb/models/fakeram_256x128.v) tb/models/fakeram7_64x256.sv \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
bench:
	rm -f build/tb/files.f
	$(MAKE) --no-print-directory -f tb/Makefile verilator MODELS="$(BENCH_MODELS)"

# Directed tests of single rules at both lane counts, each in a build of its own. They drive the
# block from the bench and read no case. The lane count comes from a define ahead of the RTL.
.PHONY: directed-bench
DIRECTED_RUNS := test=write_prefetch test=prach_request test=longest_job test=reset_ingress
DIRECTED_BUILD := $(abspath build/tb/directed)

directed-bench: build/tb/models/fakeram_256x128.v
	@failed=0; for lanes in 6 8; do \
		dir=$(DIRECTED_BUILD)/lanes$$lanes; \
		mkdir -p $$dir; \
		echo '`define TFE_LANES '$$lanes > $$dir/lanes.sv; \
		rm -f $$dir/files.f; \
		echo "LANES $$lanes"; \
		$(MAKE) --no-print-directory -f tb/Makefile verilator BUILD=$$dir RUNS="$(DIRECTED_RUNS)" \
			MODELS="$$dir/lanes.sv $(BENCH_MODELS)" || failed=1; \
	done; exit $$failed
