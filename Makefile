# Sundance-TFE: synthesis and layout

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LANES   ?= 6
THREADS ?= 8
WORK    := build/flow/lanes$(LANES)

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_WORK := $(WORK)
export THREADS

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth floorplan scan pdn gpl place cts route eco final gds clock-check clock-check-fails layout-picture signoff ci-flow equivalence layout-check layout-check-fails FORCE
.SECONDARY:
.DELETE_ON_ERROR:

synth: $(WORK)/synth/tfe.v
floorplan scan pdn gpl place cts route eco final: %: $(WORK)/%.odb

# Stamps
# A stage runs again when the content of its inputs or settings changes, not
# their dates. Each stamp holds a hash of both and is only rewritten when that
# hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(WORK)/synth.stamp: $(RTL) design.json tools/synth.tcl tools/tools.mk constraints/tfe_func.sdc FORCE
	$(call stamp,LANES=$(LANES) SLVT_PRICE=$(SLVT_PRICE) SLVT_CAP=$(SLVT_CAP))

$(WORK)/synth/tfe.v: $(WORK)/synth.stamp
	@mkdir -p $(@D) $(WORK)/logs
	rm -rf $(@D)/stages
	printf '%s\n' $(RTL) > $(@D)/files.f
	$(call synthesize,$(@D),$(LANES),$(@D)/files.f) > $(WORK)/logs/synth.log 2>&1 \
		|| { tail -20 $(WORK)/logs/synth.log; exit 1; }
	grep -h 'FLOW-040' $(WORK)/logs/synth.log
	cat $(@D)/vt.rpt

# Layout stages, each on the database of the one before. A stage is the
# script flow/STAGE.tcl, which loads the database of the stage before it and
# saves its own. The clock tree, routing and ECO stages slot in the same way.
FLOW_COMMON := flow/setup.tcl constraints/tfe_func.sdc constraints/tfe_shift.sdc tools/tools.mk
floorplan_inputs := $(WORK)/synth/tfe.v
scan_inputs := $(WORK)/floorplan.odb
pdn_inputs := $(WORK)/scan.odb
gpl_inputs := $(WORK)/pdn.odb flow/stitch.tcl
place_inputs := $(WORK)/gpl.odb flow/report.tcl
cts_inputs := $(WORK)/place.odb flow/report.tcl flow/corners.tcl tools/layout_hooks.tcl
route_inputs := $(WORK)/cts.odb flow/report.tcl flow/corners.tcl tools/layout_hooks.tcl
eco_inputs := $(WORK)/route.odb flow/report.tcl flow/corners.tcl tools/layout_hooks.tcl
final_inputs := $(WORK)/eco.odb

.SECONDEXPANSION:
$(WORK)/%.stamp: $$($$*_inputs) flow/%.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$*)

$(WORK)/%.odb: $(WORK)/%.stamp
	@mkdir -p $(WORK)/logs
	$(call layout,flow/$*.tcl,$(WORK)/logs/$*.log) > /dev/null \
		|| { grep -E 'ERROR|Error' $(WORK)/logs/$*.log | tail -5; exit 1; }
	@if [ -f $(WORK)/$*.rpt ]; then cat $(WORK)/$*.rpt; fi

# GDS: the cells as instances of the kit's layouts, the SRAMs as black boxes
PYTHON_EXE ?= python3
gds: $(WORK)/final.gds
$(WORK)/final.gds: $(WORK)/final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(WORK)/final.def $(WORK)/final.new.gds > $(WORK)/logs/stream.log 2>&1 \
		|| { tail -5 $(WORK)/logs/stream.log; exit 1; }
	mv $(WORK)/final.new.gds $@
	cat $(WORK)/logs/stream.log

# Clock insertion and skew at SS and FF, on extracted wires once routed
CLOCK_DEF ?= $(WORK)/final.def
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 80
clock_check = CLOCK_DEF=$(1) CLOCK_INSERTION_LIMIT=$(2) CLOCK_SKEW_LIMIT=$(3) \
	openroad -no_init -no_splash -exit -threads 4 scripts/clock_latency.tcl
clock-check: $(WORK)/final.odb
	$(call clock_check,$(CLOCK_DEF),$(CLOCK_INSERTION_LIMIT),$(CLOCK_SKEW_LIMIT)) | grep -E '^(SS|FF|pass|FAIL)'

# The clock check has to fail on the tree with a limit below its insertion,
# and on a copy with one west flop moved to the east edge.
clock-check-fails: $(WORK)/cts.odb
	@mkdir -p $(WORK)/broken
	python3 scripts/far_sink.py $(WORK)/cts.def $(WORK)/broken/far_sink.def
	for case in low_limit far_sink; do \
		if [ $$case = low_limit ]; then def=$(WORK)/cts.def; limit=250; expect='FAIL ss insertion'; \
		else def=$(WORK)/broken/far_sink.def; limit=$(CLOCK_INSERTION_LIMIT); expect='FAIL ss skew'; fi; \
		if $(call clock_check,$$def,$$limit,$(CLOCK_SKEW_LIMIT)) > $(WORK)/broken/$$case.log 2>&1; then \
			echo "clock check passed the broken case $$case"; exit 1; fi; \
		grep -q "^$$expect" $(WORK)/broken/$$case.log \
			|| { echo "clock check failed $$case for another reason"; tail $(WORK)/broken/$$case.log; exit 1; }; \
		echo "clock check fails $$case as it should"; \
	done

# Picture of the routed block for the README
layout-picture: $(WORK)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(WORK)/final.def PNG=$(WORK)/layout.png openroad -no_init -no_splash -exit -threads 2 \
		scripts/layout_picture.tcl > $(WORK)/logs/picture.log 2>&1 || { tail -3 $(WORK)/logs/picture.log; exit 1; }
	convert $(WORK)/layout.png -colors 64 doc/layout.png

# Sign-off: the layout to GDS, the whole sign-off run, then the checks that
# sign-off leaves to the project. Every check runs, and the target fails if
# any of them failed.
SIGNOFF_OUT ?= build/signoff/tfe
OWN_CHECKS := clock-check scan-sim reset-sim slvt-check
signoff: $(WORK)/final.gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@failed=; \
	signoff run signoff/tfe.toml --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 || failed=" sign-off"; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(SIGNOFF_OUT).log; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# CI: through global placement, then the flow's own checks
ci-flow: $(WORK)/gpl.odb
	CHECK_STAGE=gpl $(call layout,flow/checks.tcl,$(WORK)/logs/checks.log) | grep -E '^FAIL|checks'
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(WORK)/logs/checks.log; then \
		echo 'constraints name objects that do not exist'; exit 1; fi
	$(MAKE) --no-print-directory layout-check LAYOUT_STAGE=floorplan
	$(MAKE) --no-print-directory layout-check LAYOUT_STAGE=gpl

# Layout targets: utilization, keep-outs, pin sides, macro orientation, chains
# and routing layers, read from a stage's DEF
LAYOUT_STAGE ?= gpl
LAYOUT_DEF ?= $(WORK)/$(LAYOUT_STAGE).def
layout-check: $(WORK)/$(LAYOUT_STAGE).odb
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_STAGE=$(LAYOUT_STAGE) \
		openroad -no_init -no_splash -exit -threads 4 scripts/check_layout.tcl | grep -E '^(pass|FAIL|layout)' 

# The check has to fail on a copy with a macro turned back to R0 and on one
# with an egress pin moved to the west edge.
layout-check-fails: $(WORK)/gpl.odb
	python3 scripts/broken_layouts.py $(WORK)/gpl.def $(WORK)/broken
	for case in macro_r0 pin_west; do \
		if LAYOUT_DEF=$(WORK)/broken/$$case.def LAYOUT_STAGE=gpl \
			openroad -no_init -no_splash -exit -threads 4 scripts/check_layout.tcl > $(WORK)/broken/$$case.log 2>&1; then \
			echo "layout check passed the broken copy $$case"; exit 1; fi; \
		grep -q "^FAIL $$(sed -n 1p $(WORK)/broken/$$case.expect)" $(WORK)/broken/$$case.log \
			|| { echo "layout check failed $$case for another reason"; tail $(WORK)/broken/$$case.log; exit 1; }; \
		echo "layout check fails $$case as it should"; \
	done

# Equivalence of the last CI netlist with the RTL, scan held off
equivalence: $(WORK)/gpl.odb
	$(call prove,$(WORK)/equivalence,$(LANES),$(WORK)/synth/files.f,$(WORK)/gpl.v,$(WORK)/synth/stages)

# Continuous integration, the test command of the README
.PHONY: ci placed-def
ci:
	scripts/ci.sh

placed-def:
	@echo $(WORK)/gpl.def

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

# Hand-off views for chip integration: GDS, netlists, abstract, parasitics,
# mode constraints and a timing model per corner
HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := $(HANDOFF)/tfe.gds $(HANDOFF)/tfe.v $(HANDOFF)/tfe.pg.v $(HANDOFF)/tfe.lef \
	$(HANDOFF)/tfe_func.sdc $(HANDOFF)/tfe_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tfe_$(corner).spef $(HANDOFF)/tfe_$(corner).lib)

.PHONY: handoff handoff-check handoff-check-fails
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/tfe.gds: $(WORK)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tfe.v $(HANDOFF)/tfe.pg.v &: $(WORK)/final.odb
	@mkdir -p $(@D)
	cp $(WORK)/final.v $(HANDOFF)/tfe.v
	cp $(WORK)/final.pg.v $(HANDOFF)/tfe.pg.v

$(HANDOFF)/tfe.lef $(HANDOFF)/tfe_func.sdc $(HANDOFF)/tfe_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tfe_$(corner).spef) &: \
		$(WORK)/final.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) $(call layout,flow/handoff.tcl,$(HANDOFF)/logs/views.log) > /dev/null \
		|| { grep -E 'ERROR|Error' $(HANDOFF)/logs/views.log | tail -5; exit 1; }

# The timing models are written from the func constraints without their
# set_driving_cell lines, because the model would count that driver into
# every arc from an input.
$(HANDOFF)/model/tfe_func.sdc: constraints/tfe_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@ || { echo "driver left in $@"; rm $@; exit 1; }

# One session a corner, since a session with several corners gives every
# model the slowest clock to output.
$(HANDOFF)/tfe_%.lib: $(HANDOFF)/tfe_%.spef $(HANDOFF)/model/tfe_func.sdc $(WORK)/final.odb flow/timing_model.tcl
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* $(call layout,flow/timing_model.tcl,$(HANDOFF)/logs/model_$*.log) > /dev/null \
		|| { grep -E 'ERROR|Error' $(HANDOFF)/logs/model_$*.log | tail -5; exit 1; }

# Reading the views back
handoff_check = HANDOFF_DIR=$(1) HANDOFF_DEF=$(WORK)/final.def \
	openroad -no_init -no_splash -exit -threads 4 scripts/check_handoff.tcl
handoff-check: handoff
	@cmp -s $(WORK)/final.gds $(HANDOFF)/tfe.gds || { echo "FAIL gds: $(HANDOFF)/tfe.gds differs from the routed block"; exit 1; }
	@echo "pass gds: equal to $(WORK)/final.gds"
	@$(call handoff_check,$(HANDOFF)) > $(HANDOFF)/logs/check.log 2>&1; status=$$?; \
		grep -E '^(pass|FAIL|lef signal|delay|clk_core|m_axis|upd_valid|s_axis|scan_out|handoff check)' $(HANDOFF)/logs/check.log; \
		grep -E '^Error' $(HANDOFF)/logs/check.log; exit $$status

# The check has to fail on a copy with a pin taken out of the FF model and
# on an abstract one row taller than the die.
handoff-check-fails: handoff
	python3 scripts/broken_views.py $(HANDOFF) $(HANDOFF)/broken
	@for case in lib_pin lef_size; do \
		if $(call handoff_check,$(HANDOFF)/broken/$$case) > $(HANDOFF)/broken/$$case.log 2>&1; then \
			echo "handoff check passed the broken copy $$case"; exit 1; fi; \
		grep -q "^FAIL $$(sed -n 1p $(HANDOFF)/broken/$$case.expect)" $(HANDOFF)/broken/$$case.log \
			|| { echo "handoff check failed $$case for another reason"; tail $(HANDOFF)/broken/$$case.log; exit 1; }; \
		echo "handoff check fails $$case as it should: $$(grep -m1 '^FAIL' $(HANDOFF)/broken/$$case.log)"; \
	done
