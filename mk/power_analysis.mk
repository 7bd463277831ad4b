# Power by unit, register bank and clock-tree level of the sign-off run, with clock-gate savings; included by the Makefile

# The duty of each bank's enable comes from the testbench's workload run on
# the word-level RTL after enable extraction, in the project's simulator,
# where every enable is a net of its own and a bound counter counts the
# cycles that load each bank and the edges after which each bank holds
# another word. The kit's SRAM model ORs every write into the old word, so it
# is patched as the testbench's build does.
POWER_ANALYSIS ?= build/power-analysis/lanes$(LANES)
POWER_ANALYSIS_RUN ?= build/signoff/tfe-lanes$(LANES)
POWER_ANALYSIS_DESIGN := $(if $(filter 6,$(LANES)),design.json,design-lanes$(LANES).json)
POWER_ANALYSIS_KIT := $(FLOW_HOME)/platforms/asap7/verilog
POWER_ANALYSIS_WORKLOAD = $(shell python3 -c 'import json, sys; \
	print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=workload"))' \
	$(POWER_ANALYSIS_DESIGN))
# POWER_ANALYSIS_MODE=--units-only gives power by unit alone, without the
# banks and the tree levels, on a layout whose banks already have gates.
POWER_ANALYSIS_MODE ?=
# RTL defines of the release whose layout is analysed, e.g. TFE_BASE_1_2 for
# a layout of release 1.2
POWER_ANALYSIS_DEFINES ?=
power_analysis = python3 scripts/power_analysis.py report --lanes $(LANES) $(addprefix --lef ,$(AREA_LEFS)) $(POWER_ANALYSIS_MODE)

.PHONY: power-analysis power-analysis-fails

power-analysis:
	@mkdir -p $(POWER_ANALYSIS)
	BANKS_LANES=$(LANES) BANKS_DEFINES="$(POWER_ANALYSIS_DEFINES)" BANKS_OUT=$(POWER_ANALYSIS) BANKS_FILES="$(RTL)" \
		BANKS_MODELS="$(POWER_ANALYSIS_KIT)/fakeram_256x128.v tb/models/fakeram7_64x256.sv" \
		yosys -q -l $(POWER_ANALYSIS)/banks.log -c scripts/register_banks.tcl
	python3 scripts/power_analysis.py probes --banks $(POWER_ANALYSIS)/banks.json \
		--out $(POWER_ANALYSIS)/probed.json --counter $(POWER_ANALYSIS)/probe_counter.sv
	yosys -q -p "read_json $(POWER_ANALYSIS)/probed.json; bwmuxmap; bmuxmap; demuxmap; \
		write_verilog -noattr $(POWER_ANALYSIS)/tfe_banks.v"
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(POWER_ANALYSIS_KIT)/fakeram_256x128.v > $(POWER_ANALYSIS)/fakeram_256x128.v
	grep -q 'mem\[addr_in\] <= wd_in;' $(POWER_ANALYSIS)/fakeram_256x128.v
	printf '%s\n' +define+TFE_LANES=$(LANES) $(addprefix +define+,$(POWER_ANALYSIS_DEFINES)) $(POWER_ANALYSIS)/fakeram_256x128.v tb/models/fakeram7_64x256.sv \
		$(POWER_ANALYSIS_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(POWER_ANALYSIS_KIT)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(POWER_ANALYSIS)/tfe_banks.v \
		$(POWER_ANALYSIS)/probe_counter.sv tb/tfe_tb.sv > $(POWER_ANALYSIS)/files.f
	rm -f $(POWER_ANALYSIS)/counts.txt
	timeout 1200 $(call sim_command,$(POWER_ANALYSIS)/files.f,1,$(POWER_ANALYSIS_WORKLOAD) \
		+period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
		+power_probe_counts=$(POWER_ANALYSIS)/counts.txt) > $(POWER_ANALYSIS)/run.log 2>&1 \
		|| { tail -5 $(POWER_ANALYSIS)/run.log; exit 1; }
	grep -v '^- ' $(POWER_ANALYSIS)/run.log | tail -1 | grep -qx 'BENCH PASS' \
		|| { echo "workload run did not pass"; tail -5 $(POWER_ANALYSIS)/run.log; exit 1; }
	grep -h 'cycles, no mismatch' $(POWER_ANALYSIS)/run.log
	$(power_analysis) --signoff $(POWER_ANALYSIS_RUN) --banks $(POWER_ANALYSIS)/banks.json \
		--counts $(POWER_ANALYSIS)/counts.txt --out $(POWER_ANALYSIS)

# The tables have to fail on a power list without its leakage column, on a
# run without its activity, on a report without the clock tree's figure, on
# a register whose flops cannot be found in the RTL, on a count file with
# a bank left out, on counts that take a gated clock's unknown edges for
# cycles and on counts without a bank's word changes. Each broken run links
# the real files but the broken one.
POWER_ANALYSIS_BROKEN := $(POWER_ANALYSIS)/broken
power-analysis-fails:
	@test -f $(POWER_ANALYSIS)/counts.txt || { echo "run make power-analysis LANES=$(LANES) first"; exit 1; }
	@rm -rf $(POWER_ANALYSIS_BROKEN)
	@for case in no_leakage no_activity no_clock lost_register lost_count unknown_edges lost_change; do \
		mkdir -p $(POWER_ANALYSIS_BROKEN)/$$case/power $(POWER_ANALYSIS_BROKEN)/$$case/activity; \
		for item in report.json layout; do ln -s $(abspath $(POWER_ANALYSIS_RUN))/$$item $(POWER_ANALYSIS_BROKEN)/$$case/; done; \
		ln -s $(abspath $(POWER_ANALYSIS_RUN))/power/instances.tsv $(POWER_ANALYSIS_BROKEN)/$$case/power/; \
		ln -s $(abspath $(POWER_ANALYSIS_RUN))/activity/activity.tcl $(POWER_ANALYSIS_BROKEN)/$$case/activity/; \
		ln -s $(abspath $(POWER_ANALYSIS))/banks.json $(abspath $(POWER_ANALYSIS))/counts.txt $(POWER_ANALYSIS_BROKEN)/$$case/; \
	done
	rm $(POWER_ANALYSIS_BROKEN)/no_leakage/power/instances.tsv
	cut -f1-4,6 $(POWER_ANALYSIS_RUN)/power/instances.tsv > $(POWER_ANALYSIS_BROKEN)/no_leakage/power/instances.tsv
	rm $(POWER_ANALYSIS_BROKEN)/no_activity/activity/activity.tcl
	rm $(POWER_ANALYSIS_BROKEN)/no_clock/report.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		del report["checks"]["power"]["figures"]["clock_power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
		$(POWER_ANALYSIS_RUN)/report.json $(POWER_ANALYSIS_BROKEN)/no_clock/report.json
	rm $(POWER_ANALYSIS_BROKEN)/lost_register/banks.json
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); nets = design["modules"]["tfe"]["netnames"]; \
		[nets.pop(name) for name in list(nets) if name.endswith("prefetch_word")]; json.dump(design, open(sys.argv[2], "w"))' \
		$(POWER_ANALYSIS)/banks.json $(POWER_ANALYSIS_BROKEN)/lost_register/banks.json
	rm $(POWER_ANALYSIS_BROKEN)/lost_count/counts.txt
	sed 100d $(POWER_ANALYSIS)/counts.txt > $(POWER_ANALYSIS_BROKEN)/lost_count/counts.txt
	rm $(POWER_ANALYSIS_BROKEN)/unknown_edges/counts.txt
	python3 -c 'import sys; rows = [line.split() for line in open(sys.argv[1])]; \
		unknown = {row[0]: int(row[2]) for row in rows if len(row) == 3 and row[1] == "unknown"}; \
		[print(*(row[:3] + [int(row[3]) + unknown[row[0]], row[4]] if len(row) == 5 else row)) for row in rows]' \
		$(POWER_ANALYSIS)/counts.txt > $(POWER_ANALYSIS_BROKEN)/unknown_edges/counts.txt
	rm $(POWER_ANALYSIS_BROKEN)/lost_change/counts.txt
	awk '!/^change / || skipped++' $(POWER_ANALYSIS)/counts.txt > $(POWER_ANALYSIS_BROKEN)/lost_change/counts.txt
	@for case in no_leakage:'instances.tsv: header is' no_activity:'activity.tcl: No such file' \
		no_clock:'power figure clock_power_mw missing' lost_register:'no register .*prefetch_word in the RTL' \
		lost_count:'no count for 1 banks' unknown_edges:'a flop toggles in .* the clk_core cycles, the enable is high in' \
		lost_change:'no count of word changes for 1 parts'; do \
		name=$${case%%:*}; broken=$(POWER_ANALYSIS_BROKEN)/$$name; \
		if $(power_analysis) --signoff $$broken --banks $$broken/banks.json --counts $$broken/counts.txt \
			--out $$broken/out > $$broken.log 2>&1; then echo "power_analysis passed the broken run $$name"; exit 1; fi; \
		grep -q "$${case#*:}" $$broken.log \
			|| { echo "power_analysis failed $$name for another reason"; tail -3 $$broken.log; exit 1; }; \
		echo "power_analysis fails $$name as it should: $$(tail -1 $$broken.log)"; \
	done

# Power of a layout stage on the workload, to judge a change at placement or
# global route. The registers', the clock gates' and the ports' activity
# comes from a sign-off run of this lane count, and the logic's is propagated
# from them, so logic power reads high against sign-off (4.6 against 1.9 mW on
# release 2.1's routed LANES 6 block) and the figures serve for comparing
# stages and netlists, not for the budget.
STAGE_POWER_STAGE ?= place
STAGE_POWER_RUN ?= $(SIGNOFF_OUT)
STAGE_POWER_OUT ?= build/stage-power/lanes$(LANES)
stage_power = STAGE_POWER_STAGE=$(1) STAGE_POWER_ACTIVITY=$(2) STAGE_POWER_OUT=$(3) \
	$(call layout,scripts/stage_power.tcl,$(3)/$(1).log) > /dev/null; status=$$?; \
	grep -E '^(FAIL|stage power)' $(3)/$(1).log; test $$status = 0 && ! grep -q '^FAIL' $(3)/$(1).log

.PHONY: stage-power stage-power-fails
stage-power:
	@mkdir -p $(STAGE_POWER_OUT)
	@$(call stage_power,$(STAGE_POWER_STAGE),$(STAGE_POWER_RUN)/activity/activity.tcl,$(STAGE_POWER_OUT))
	@cat $(STAGE_POWER_OUT)/$(STAGE_POWER_STAGE).power.rpt

# The report has to fail on an activity table with a line cut short and on a
# missing one.
stage-power-fails:
	@mkdir -p $(STAGE_POWER_OUT)/broken
	sed '100s/ [0-9.e+-]*}$$/}/' $(STAGE_POWER_RUN)/activity/activity.tcl > $(STAGE_POWER_OUT)/broken/line_cut.tcl
	@for case in line_cut:'activity line not understood' missing:'cannot read'; do \
		name=$${case%%:*}; \
		if ( $(call stage_power,$(STAGE_POWER_STAGE),$(STAGE_POWER_OUT)/broken/$$name.tcl,$(STAGE_POWER_OUT)/broken) ) \
			> $(STAGE_POWER_OUT)/broken/$$name.out 2>&1; then \
			echo "stage power passed the broken activity $$name"; exit 1; fi; \
		grep -q "$${case#*:}" $(STAGE_POWER_OUT)/broken/$$name.out \
			|| { echo "stage power failed $$name for another reason"; cat $(STAGE_POWER_OUT)/broken/$$name.out; exit 1; }; \
		echo "stage power fails $$name as it should"; \
	done
