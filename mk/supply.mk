# Current in the supply grid and power by group, from the sign-off run of the lane count; included by the Makefile

# Current density per layer, via and pin from the branch currents of the
# IR-drop run in IR_DIR, with widths and cuts from the routed DEF it read.
# The default DEF is the sign-off's own export beside IR_DIR, because the
# flow's final.def can be rebuilt while a sign-off runs.
SUPPLY ?= build/supply/lanes$(LANES)
IR_DIR ?= $(SIGNOFF_OUT)/ir
SUPPLY_DEF ?= $(dir $(IR_DIR))layout/final.def
SUPPLY_REPORT ?= $(SUPPLY)/$(notdir $(IR_DIR)).rpt
SUPPLY_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM_MASTERS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SUPPLY_MACRO_LEFS := $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
supply_current = python3 scripts/supply_current.py --ir $(1) --def $(SUPPLY_DEF) --tech-lef $(SUPPLY_TECH_LEF) \
	$(addprefix --macro-lef ,$(SUPPLY_MACRO_LEFS))

.PHONY: supply-current supply-current-fails
supply-current:
	@mkdir -p $(dir $(SUPPLY_REPORT))
	$(call supply_current,$(IR_DIR)) > $(SUPPLY_REPORT).new
	mv $(SUPPLY_REPORT).new $(SUPPLY_REPORT)
	cat $(SUPPLY_REPORT)

# The report has to fail on copies of the run with a line cut short, with the
# current column removed, with a line left out, with a segment moved off the
# metal, with a current file missing, and with a log whose power is twice the
# real one.
SUPPLY_BROKEN := $(SUPPLY)/broken
supply-current-fails:
	@rm -rf $(SUPPLY_BROKEN)
	@for case in line_cut column_removed line_dropped segment_moved missing_file power_doubled; do \
		mkdir -p $(SUPPLY_BROKEN)/$$case; \
		for file in $(abspath $(wildcard $(IR_DIR)/*.csv $(IR_DIR)/*.log $(IR_DIR)/*.tcl)); do \
			ln -s $$file $(SUPPLY_BROKEN)/$$case/; \
		done; \
	done
	rm $(SUPPLY_BROKEN)/line_cut/VDD.current.csv
	awk -F, 'NR == 5000 { print $$1 "," $$2 "," $$3; next } { print }' $(IR_DIR)/VDD.current.csv \
		> $(SUPPLY_BROKEN)/line_cut/VDD.current.csv
	rm $(SUPPLY_BROKEN)/column_removed/VSS.current.csv
	cut -d, -f1-6 $(IR_DIR)/VSS.current.csv > $(SUPPLY_BROKEN)/column_removed/VSS.current.csv
	rm $(SUPPLY_BROKEN)/line_dropped/VDD.current.csv
	sed 5000d $(IR_DIR)/VDD.current.csv > $(SUPPLY_BROKEN)/line_dropped/VDD.current.csv
	rm $(SUPPLY_BROKEN)/segment_moved/VDD.current.csv
	awk -F, -v OFS=, 'NR >= 5000 && !moved && $$1 == "M1" && $$4 == "M1" { $$3 += 0.135; $$6 += 0.135; moved = 1 } { print }' \
		$(IR_DIR)/VDD.current.csv > $(SUPPLY_BROKEN)/segment_moved/VDD.current.csv
	rm $(SUPPLY_BROKEN)/missing_file/VSS.current.csv
	rm $(SUPPLY_BROKEN)/power_doubled/VDD.log
	awk '/^Total power/ { printf "Total power      : %.2e W\n", 2 * $$4; next } { print }' $(IR_DIR)/VDD.log \
		> $(SUPPLY_BROKEN)/power_doubled/VDD.log
	@for case in line_cut:'VDD.current.csv:5000: 3 fields' column_removed:'VSS.current.csv:1: header is' \
		line_dropped:'rows, and the log counts' segment_moved:'M1 segment .* to ' \
		missing_file:'VSS.current.csv does not exist' \
		power_doubled:'^VDD .*FAIL'; do \
		name=$${case%%:*}; \
		if $(call supply_current,$(SUPPLY_BROKEN)/$$name) > $(SUPPLY_BROKEN)/$$name.log 2>&1; then \
			echo "supply_current passed the broken copy $$name"; exit 1; fi; \
		grep -q "$${case#*:}" $(SUPPLY_BROKEN)/$$name.log \
			|| { echo "supply_current failed $$name for another reason"; tail -3 $(SUPPLY_BROKEN)/$$name.log; exit 1; }; \
		echo "supply_current fails $$name as it should: $$(grep -m1 "$${case#*:}" $(SUPPLY_BROKEN)/$$name.log)"; \
	done

# Power by group
# The clock tree, registers, logic and SRAMs from the sign-off's power check,
# with the SRAMs also at the specification's power, which is the figure for
# the cluster's budget. Sign-off counts each SRAM at its Liberty power plus
# the configuration's own figure, about twice the specification's.
POWER ?= build/power/lanes$(LANES)
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
POWER_INSTANCES ?= $(dir $(POWER_REPORT))power/instances.tsv
# The specification's power of one SRAM (mW)
SRAM_POWER_MW := 3
power_groups = python3 scripts/power_groups.py --lanes $(LANES) --masters $(SRAM_MASTERS) --sram-mw $(SRAM_POWER_MW)

.PHONY: power-groups power-groups-fails
power-groups:
	$(power_groups) --report $(POWER_REPORT) --instances $(POWER_INSTANCES) --out $(POWER)/groups.rst

# The table has to fail on a missing report, on a report without the clock
# tree's figure, on groups that no longer add up to the total, on a
# missing instance list and on a leaking cell of no threshold flavour.
POWER_BROKEN := $(POWER)/broken
power-groups-fails:
	@mkdir -p $(POWER_BROKEN)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		del report["checks"]["power"]["figures"]["clock_power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
		$(POWER_REPORT) $(POWER_BROKEN)/no_clock.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["checks"]["power"]["figures"]["sequential_power_mw"]["value"] *= 2; json.dump(report, open(sys.argv[2], "w"))' \
		$(POWER_REPORT) $(POWER_BROKEN)/registers_doubled.json
	awk -F'\t' -v OFS='\t' '!done && $$5 > 0 && $$2 ~ /_R$$/ { $$2 = $$2 "X"; done = 1 } 1' \
		$(POWER_INSTANCES) > $(POWER_BROKEN)/unknown_flavour.tsv
	@for case in missing_report:'cannot read $(POWER_BROKEN)/none.json' no_clock:'power figure clock_power_mw missing' \
		registers_doubled:'the groups add up to' missing_instances:'cannot read $(POWER_BROKEN)/none.tsv' \
		unknown_flavour:'no threshold flavour for cell'; do \
		name=$${case%%:*}; report=$(POWER_BROKEN)/$$name.json; instances=$(POWER_INSTANCES); \
		if [ $$name = missing_report ]; then report=$(POWER_BROKEN)/none.json; fi; \
		if [ $$name = missing_instances ]; then report=$(POWER_REPORT); instances=$(POWER_BROKEN)/none.tsv; fi; \
		if [ $$name = unknown_flavour ]; then report=$(POWER_REPORT); instances=$(POWER_BROKEN)/unknown_flavour.tsv; fi; \
		if $(power_groups) --report $$report --instances $$instances --out $(POWER_BROKEN)/$$name.rst \
			> $(POWER_BROKEN)/$$name.log 2>&1; then echo "power_groups passed the broken input $$name"; exit 1; fi; \
		grep -q "$${case#*:}" $(POWER_BROKEN)/$$name.log \
			|| { echo "power_groups failed $$name for another reason"; cat $(POWER_BROKEN)/$$name.log; exit 1; }; \
		echo "power_groups fails $$name as it should: $$(cat $(POWER_BROKEN)/$$name.log)"; \
	done
