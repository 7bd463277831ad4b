# Closure reports on the routed block: worst paths, loops, area by unit; included by the Makefile

# Worst paths and one-cycle loops
# One timer session per mode and corner, because corners loaded together mix
# their delays. CLOSURE_DEF names the routed layout, CLOSURE_SPEF_DIR its
# parasitics (SS.spef, TT.spef, FF.spef), and CLOSURE_SIGNOFF the sign-off
# report whose worst slacks the figures have to match within 2 ps, on the
# layout that it read. Both default to the sign-off run of this lane count.
CLOSURE ?= build/closure/lanes$(LANES)
CLOSURE_DEF ?= $(WORK)/final.def
CLOSURE_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOSURE_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
CLOSURE_OUT ?= $(CLOSURE)
CLOSURE_NCO_STEM ?= u_derotator.phase
CLOSURE_LANE_STEM ?= u_lane.sum
CLOSURE_THREADS ?= 2
CLOSURE_MODES := func shift
CLOSURE_CORNERS := SS TT FF
CLOSURE_LOOP_MODES := func
CLOSURE_SCAN_MODES := shift
CLOSURE_SDC_DIR ?= constraints
CLOSURE_RUNS := $(foreach mode,$(CLOSURE_MODES),$(foreach corner,$(CLOSURE_CORNERS),$(mode)-$(corner)))

CLOSURE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
	fakeram_256x128.lef fakeram7_64x256.lef)
closure_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(CLOSURE)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
closure_mode = $(word 1,$(subst -, ,$*))
closure_corner = $(word 2,$(subst -, ,$*))
closure_spef = $(CLOSURE_SPEF_DIR)/$(closure_corner).spef
closure_summary = python3 scripts/closure_summary.py --lanes $(LANES) --layout $(CLOSURE_DEF) \
	--loop-modes "$(CLOSURE_LOOP_MODES)" --scan-modes "$(CLOSURE_SCAN_MODES)"

.PHONY: closure-paths closure-paths-fails

# The clock gates' clock-to-output arc is made unconditional, as in the
# libraries that sign-off reads (unconditional_clock_gates in handoff.mk).
$(CLOSURE)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	$(unconditional_clock_gates)

# A session runs again when the content of its inputs changes. A missing
# layout or SPEF is left to the script, which stops on it.
$(CLOSURE_OUT)/%/inputs.stamp: scripts/closure_paths.tcl $$(wildcard $$(CLOSURE_DEF) $$(closure_spef)) \
		$(CLOSURE_SDC_DIR)/tfe_$$(closure_mode).sdc $$(call closure_libs,$$(closure_corner)) FORCE
	$(call stamp,$(CLOSURE_DEF) $(closure_spef) $(CLOSURE_NCO_STEM) $(CLOSURE_LANE_STEM) $(LANES))

$(CLOSURE_OUT)/%/paths.rpt: $(CLOSURE_OUT)/%/inputs.stamp
	@echo "timing $* of $(CLOSURE_DEF) with $(closure_spef) into $(@D)"
	@CLOSURE_MODE=$(closure_mode) CLOSURE_CORNER=$(closure_corner) CLOSURE_OUT=$(@D) CLOSURE_DEF=$(CLOSURE_DEF) \
	CLOSURE_SPEF=$(closure_spef) CLOSURE_SDC=$(CLOSURE_SDC_DIR)/tfe_$(closure_mode).sdc CLOSURE_LEFS="$(CLOSURE_LEFS)" \
	CLOSURE_LIBS="$(call closure_libs,$(closure_corner))" CLOSURE_LANES=$(LANES) \
	CLOSURE_LOOPS=$(if $(filter $(closure_mode),$(CLOSURE_LOOP_MODES)),1,0) \
	CLOSURE_SCAN_ENABLE=$(if $(filter $(closure_mode),$(CLOSURE_SCAN_MODES)),1,0) \
	CLOSURE_NCO_STEM='$(CLOSURE_NCO_STEM)' CLOSURE_LANE_STEM='$(CLOSURE_LANE_STEM)' \
	openroad -no_init -no_splash -exit -threads $(CLOSURE_THREADS) scripts/closure_paths.tcl > $(@D)/session.log 2>&1 \
		|| { grep -E '^Error' $(@D)/session.log | tail -3; exit 1; }

closure-paths: $(foreach run,$(CLOSURE_RUNS),$(CLOSURE_OUT)/$(run)/paths.rpt) scripts/closure_summary.py
	$(closure_summary) --signoff $(CLOSURE_SIGNOFF) --out $(CLOSURE_OUT)/summary.rst \
		$(foreach run,$(CLOSURE_RUNS),$(CLOSURE_OUT)/$(run))
	python3 scripts/clock_cost.py $(CLOSURE_OUT)/func-SS/paths.rpt > $(CLOSURE_OUT)/clock_cost.txt \
		|| { cat $(CLOSURE_OUT)/clock_cost.txt; exit 1; }
	tail -1 $(CLOSURE_OUT)/clock_cost.txt
	python3 scripts/clock_levels.py $(WORK)/final.v > $(CLOSURE_OUT)/clock_levels.txt \
		|| { cat $(CLOSURE_OUT)/clock_levels.txt; exit 1; }

# The reports have to fail on a lane pattern that matches no register, on a
# missing SPEF, on a path cut short, on a missing section, risk group, gate
# section or scan enable group, on a shift mode that holds scan_en again, on
# a worst slack 5 ps off sign-off's and on a sign-off report of another
# layout. The clock cost has to fail on a path without its capture clock, and
# the clock levels on a netlist without the clock port.
CLOSURE_BROKEN := $(CLOSURE_OUT)/broken

# $(call closure_fails,CASE,COMMAND,MESSAGE)
define closure_fails
	@if $(2) > $(CLOSURE_BROKEN)/$(1).log 2>&1; then echo "closure paths passed the broken input $(1)"; exit 1; fi
	@grep -q '$(3)' $(CLOSURE_BROKEN)/$(1).log \
		|| { echo "closure paths failed $(1) for another reason"; tail -5 $(CLOSURE_BROKEN)/$(1).log; exit 1; }
	@echo "closure paths fail $(1) as they should: $$(grep -m1 '$(3)' $(CLOSURE_BROKEN)/$(1).log)"
endef

closure-paths-fails: $(CLOSURE_OUT)/func-SS/paths.rpt $(CLOSURE_OUT)/shift-SS/paths.rpt
	@mkdir -p $(CLOSURE_BROKEN)/cut/func-SS $(CLOSURE_BROKEN)/unsectioned/func-SS
	$(call closure_fails,lane_stem,$(MAKE) --no-print-directory $(CLOSURE_BROKEN)/lane_stem/func-SS/paths.rpt \
		CLOSURE_OUT=$(CLOSURE_BROKEN)/lane_stem CLOSURE_LANE_STEM=u_lane.total \
		&& $(closure_summary) --out $(CLOSURE_BROKEN)/lane_stem.rst $(CLOSURE_BROKEN)/lane_stem/func-SS,matched no register)
	$(call closure_fails,no_spef,$(MAKE) --no-print-directory $(CLOSURE_BROKEN)/no_spef/func-SS/paths.rpt \
		CLOSURE_OUT=$(CLOSURE_BROKEN)/no_spef CLOSURE_SPEF_DIR=$(CLOSURE_BROKEN)/none,cannot read)
	sed '0,/slack (MET)/{/slack (MET)/d}' $< > $(CLOSURE_BROKEN)/cut/func-SS/paths.rpt
	$(call closure_fails,cut,$(closure_summary) --out $(CLOSURE_BROKEN)/cut.rst $(CLOSURE_BROKEN)/cut/func-SS,cannot parse the path)
	@mkdir -p $(CLOSURE_BROKEN)/no_capture
	awk '/^## path /{section = $$0; count = 0} /clock network delay \(propagated\)/ && section ~ /nco max worst/ \
		{if (++count == 2) next} {print}' $< > $(CLOSURE_BROKEN)/no_capture/paths.rpt
	$(call closure_fails,no_capture,python3 scripts/clock_cost.py $(CLOSURE_BROKEN)/no_capture/paths.rpt,is not a full setup path)
	sed 's/\bclk_core\b/clk_other/g' $(WORK)/final.v > $(CLOSURE_BROKEN)/no_clock.v
	$(call closure_fails,no_clock,python3 scripts/clock_levels.py $(CLOSURE_BROKEN)/no_clock.v,no clk_core)
	sed '/^## hold$$/d' $< > $(CLOSURE_BROKEN)/unsectioned/func-SS/paths.rpt
	$(call closure_fails,unsectioned,$(closure_summary) --out $(CLOSURE_BROKEN)/unsectioned.rst \
		$(CLOSURE_BROKEN)/unsectioned/func-SS,section hold missing)
	@mkdir -p $(CLOSURE_BROKEN)/no_risk/func-SS
	sed '/^## risk bank_mux /d' $< > $(CLOSURE_BROKEN)/no_risk/func-SS/paths.rpt
	$(call closure_fails,no_risk,$(closure_summary) --out $(CLOSURE_BROKEN)/no_risk.rst \
		$(CLOSURE_BROKEN)/no_risk/func-SS,risk bank_mux missing)
	@mkdir -p $(CLOSURE_BROKEN)/no_gates/func-SS
	sed '/^## gates count /d' $< > $(CLOSURE_BROKEN)/no_gates/func-SS/paths.rpt
	$(call closure_fails,no_gates,$(closure_summary) --out $(CLOSURE_BROKEN)/no_gates.rst \
		$(CLOSURE_BROKEN)/no_gates/func-SS,gates section missing)
	@mkdir -p $(CLOSURE_BROKEN)/no_scan_enable/shift-SS
	sed '/^## scan_en gates /d' $(CLOSURE_OUT)/shift-SS/paths.rpt > $(CLOSURE_BROKEN)/no_scan_enable/shift-SS/paths.rpt
	$(call closure_fails,no_scan_enable,$(closure_summary) --out $(CLOSURE_BROKEN)/no_scan_enable.rst \
		$(CLOSURE_BROKEN)/no_scan_enable/shift-SS,scan_en gates missing)
	@mkdir -p $(CLOSURE_BROKEN)/held/constraints
	{ cat constraints/tfe_shift.sdc; echo; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
		> $(CLOSURE_BROKEN)/held/constraints/tfe_shift.sdc
	$(call closure_fails,held,$(MAKE) --no-print-directory $(CLOSURE_BROKEN)/held/shift-SS/paths.rpt \
		CLOSURE_OUT=$(CLOSURE_BROKEN)/held CLOSURE_SDC_DIR=$(CLOSURE_BROKEN)/held/constraints \
		&& $(closure_summary) --out $(CLOSURE_BROKEN)/held.rst $(CLOSURE_BROKEN)/held/shift-SS,scan_en reaches 0 of)
	python3 -c 'import hashlib, json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["setup_slack_func_SS_ns"] += 0.005; layout = hashlib.sha256(open(sys.argv[3], "rb").read()).hexdigest(); \
		report["inputs"] = {name: layout if name.endswith("final.def") else value for name, value in report["inputs"].items()}; \
		json.dump(report, open(sys.argv[2], "w"))' $(CLOSURE_SIGNOFF) $(CLOSURE_BROKEN)/slack_off.json $(CLOSURE_DEF)
	$(call closure_fails,slack_off,$(closure_summary) --signoff $(CLOSURE_BROKEN)/slack_off.json \
		--out $(CLOSURE_BROKEN)/slack_off.rst $(CLOSURE_OUT)/func-SS,ps in sign-off)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["inputs"] = {name: "0" * 64 if name.endswith("final.def") else value for name, value in report["inputs"].items()}; \
		json.dump(report, open(sys.argv[2], "w"))' $(CLOSURE_SIGNOFF) $(CLOSURE_BROKEN)/other_layout.json
	$(call closure_fails,other_layout,$(closure_summary) --signoff $(CLOSURE_BROKEN)/other_layout.json \
		--out $(CLOSURE_BROKEN)/other_layout.rst $(CLOSURE_OUT)/func-SS,sign-off read another layout)

# Cells, area and registers by unit
# Tables of the synthesized netlist and of the layout after global placement,
# placement, clock tree and routing. Each count but the netlist's and global
# placement's is checked against the stage report of the flow.
AREA ?= build/area/lanes$(LANES)
AREA_NETLIST ?= $(WORK)/synth/tfe.v
AREA_GLOBAL ?= $(WORK)/gpl.def
AREA_PLACED ?= $(WORK)/place.def
AREA_CLOCKED ?= $(WORK)/cts.def
AREA_ROUTED ?= $(WORK)/final.def
AREA_PLACED_REPORT ?= $(WORK)/place.rpt
AREA_CLOCKED_REPORT ?= $(WORK)/cts.rpt
AREA_ROUTED_REPORT ?= $(WORK)/eco.rpt
AREA_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)
unit_area = python3 scripts/unit_area.py --lanes $(LANES) $(addprefix --lef ,$(AREA_LEFS))
reported_cells = $$(sed -n 's/^cells \([0-9]*\) (taps and fill aside).*/\1/p' $(1))

# $(call unit_area_table,NAME,LABEL,INPUT,STAGE_REPORT)
define unit_area_table
	$(unit_area) --label "$(2) $(3)" $(if $(4),--expect-cells "$(call reported_cells,$(4))") $(3) > $(AREA)/$(1).rst.new
endef

AREA_TABLES := synth gpl place cts final

.PHONY: unit-area unit-area-fails

unit-area:
	@mkdir -p $(AREA)
	$(call unit_area_table,synth,synthesized netlist,$(AREA_NETLIST),)
	$(call unit_area_table,gpl,global placement,$(AREA_GLOBAL),)
	$(call unit_area_table,place,placed layout,$(AREA_PLACED),$(AREA_PLACED_REPORT))
	$(call unit_area_table,cts,layout with clock tree,$(AREA_CLOCKED),$(AREA_CLOCKED_REPORT))
	$(call unit_area_table,final,routed layout,$(AREA_ROUTED),$(AREA_ROUTED_REPORT))
	@for table in $(AREA_TABLES); do mv $(AREA)/$$table.rst.new $(AREA)/$$table.rst; done
	@cat $(foreach table,$(AREA_TABLES),$(AREA)/$(table).rst)

# The script has to fail on a netlist with an unknown master, on a layout cut
# short, on a cell whose name no rule knows, on a count off by one and on a
# lane count that the layout does not have.
# $(call unit_area_fails,CASE,ARGUMENTS,MESSAGE)
define unit_area_fails
	@if $(unit_area) $(2) > $(AREA)/broken/$(1).log 2>&1; then echo "unit_area passed the broken input $(1)"; exit 1; fi
	@grep -q '$(3)' $(AREA)/broken/$(1).log \
		|| { echo "unit_area failed $(1) for another reason"; cat $(AREA)/broken/$(1).log; exit 1; }
	@echo "unit_area fails $(1) as it should: $$(cat $(AREA)/broken/$(1).log)"
endef

unit-area-fails:
	@mkdir -p $(AREA)/broken
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /' $(AREA_NETLIST) > $(AREA)/broken/unknown_master.v
	head -n $$(( $$(wc -l < $(AREA_NETLIST)) / 2 )) $(AREA_NETLIST) > $(AREA)/broken/cut_short.v
	nets=$$(grep -n -m1 '^NETS' $(AREA_PLACED) | cut -d: -f1); \
		test -n "$$nets" && head -n $$(( (nets + $$(wc -l < $(AREA_PLACED))) / 2 )) $(AREA_PLACED) > $(AREA)/broken/cut_short.def
	name=$$(awk '$$1 == "-" && $$2 ~ /^_[0-9]+_$$/ { print $$2; exit }' $(AREA_PLACED)); \
		test -n "$$name" && sed "s/ $$name / split1 /g" $(AREA_PLACED) > $(AREA)/broken/unnamed.def
	$(call unit_area_fails,unknown_master,$(AREA)/broken/unknown_master.v,unknown masters: INVx1_ASAP7_75t_Q)
	$(call unit_area_fails,cut_short_netlist,$(AREA)/broken/cut_short.v,cut short)
	$(call unit_area_fails,cut_short,$(AREA)/broken/cut_short.def,cut short)
	$(call unit_area_fails,unnamed,$(AREA)/broken/unnamed.def,unassigned cell split1)
	$(call unit_area_fails,miscount,--expect-cells $$(( $(call reported_cells,$(AREA_PLACED_REPORT)) + 1 )) $(AREA_PLACED),expected)
	$(call unit_area_fails,lanes,--lanes $$(( $(LANES) + 2 )) $(AREA_PLACED),lane instances)
