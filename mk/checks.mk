# Own sign-off checks on the gate-level netlist of the last layout; included by the Makefile

# Own sign-off checks: scan shift, reset from unknown state, SLVT share
# They run on the last layout, final.def once routing has written it and
# place.def before that, or on CHECK_DEF when it is given.
include tools/sim.mk

CHECK_DEF ?= $(firstword $(wildcard $(WORK)/final.def) $(WORK)/place.def)
CHECKS := $(WORK)/checks
CELL_MODELS := $(CHECKS)/models/asap7_cells.v
SRAM_MODELS := build/tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.sv
GATE_MODELS := $(CELL_MODELS) $(SRAM_MODELS)

# The specification's SLVT limit, in percent of the placed cells
SLVT_LIMIT := 25

export NETLIST_SIM
export SHIFT_PERIOD_NS := $(shell awk '$$1 == "create_clock" { for (i = 2; i < NF; i++) if ($$i == "-period") print $$(i + 1) / 1000 }' constraints/tfe_shift.sdc)
export FUNC_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: scan-sim reset-sim slvt-check scan-sim-fails reset-sim-fails slvt-check-fails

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

slvt-check:
	python3 scripts/slvt_share.py $(CHECK_DEF) $(SLVT_LIMIT)

# Each check has to fail on broken copies: the scan shift on two chain tails
# swapped, on a scan input cut and on chains out of balance, the reset run on
# a user flag without its reset, the SLVT share on inverters and buffers moved
# to SLVT and on a limit below the measured share.
$(CHECKS)/broken/flag_reset.v: $(CHECKS)/tfe.v scripts/broken_netlists.py
	python3 scripts/broken_netlists.py $< $(@D)

scan-sim-fails: $(CHECKS)/broken/flag_reset.v $(GATE_MODELS)
	@for case in scan_swap:'SHIFT FAIL: 2 of 16 chains broken' scan_cut:'SHIFT FAIL: 1 of 16 chains broken' \
		scan_unbalanced:'chains differ by more than 10%'; do \
		name=$${case%%:*}; \
		if scripts/scan_sim.sh $(CHECKS)/broken/$$name.v $(CHECKS)/broken/$$name $(GATE_MODELS) \
			> $(CHECKS)/broken/$$name.log 2>&1; then echo "scan_sim passed the broken copy $$name"; exit 1; fi; \
		grep -q "$${case#*:}" $(CHECKS)/broken/$$name.log \
			|| { echo "scan_sim failed $$name for another reason"; tail $(CHECKS)/broken/$$name.log; exit 1; }; \
		echo "scan_sim fails $$name as it should: $$(grep -m1 "$${case#*:}" $(CHECKS)/broken/$$name.log)"; \
	done

reset-sim-fails: $(CHECKS)/broken/flag_reset.v $(GATE_MODELS)
	@if scripts/reset_sim.sh $< $(CHECKS)/broken/flag_reset $(GATE_MODELS) > $(CHECKS)/broken/flag_reset.log 2>&1; then \
		echo "reset_sim passed the broken copy flag_reset"; exit 1; fi
	@grep -q '^RESET FAIL' $(CHECKS)/broken/flag_reset.log \
		|| { echo "reset_sim failed flag_reset for another reason"; tail $(CHECKS)/broken/flag_reset.log; exit 1; }
	@echo "reset_sim fails flag_reset as it should: $$(grep -E 'unknown in [1-9]' $(CHECKS)/broken/flag_reset.log | grep -v judged | cut -d' ' -f2 | tr '\n' ' ')unknown"

slvt-check-fails:
	@mkdir -p $(CHECKS)/broken
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/ ((INV|BUF)[A-Za-z0-9]*)_ASAP7_75t_(L|R) / \1_ASAP7_75t_SL /' \
		$(CHECK_DEF) > $(CHECKS)/broken/slvt.def
	@if python3 scripts/slvt_share.py $(CHECKS)/broken/slvt.def $(SLVT_LIMIT); then \
		echo "slvt_check passed the copy with SLVT inverters and buffers"; exit 1; fi
	@if python3 scripts/slvt_share.py $(CHECK_DEF) 1; then echo "slvt_check passed a limit of 1%"; exit 1; fi
	@echo "slvt_check fails both broken inputs as it should"

