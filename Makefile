# Sundance-TFE: synthesis and layout

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Lane count: the RTL's default unless given on the command line
ifeq ($(origin LANES),undefined)
LANES   := $(shell sed -n 's/^`define TFE_LANES *\([0-9][0-9]*\).*/\1/p' rtl/tfe.sv)
endif
THREADS ?= 8
WORK    ?= build/flow/lanes$(LANES)

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_WORK := $(WORK)
export THREADS LANES

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth floorplan scan pdn gpl place cts route eco recover final gds clock-check clock-check-fails layout-picture signoff ci-flow equivalence layout-check layout-check-fails FORCE
.SECONDARY:
.DELETE_ON_ERROR:

synth: $(WORK)/synth/tfe.v
floorplan scan pdn gpl place cts route eco recover final: %: $(WORK)/%.odb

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
# saves its own. The clock tree, routing, ECO and leakage recovery stages slot
# in the same way.
FLOW_COMMON := flow/setup.tcl constraints/tfe_func.sdc constraints/tfe_shift.sdc tools/tools.mk
floorplan_inputs := $(WORK)/synth/tfe.v flow/pins.tcl
scan_inputs := $(WORK)/floorplan.odb
pdn_inputs := $(WORK)/scan.odb
gpl_inputs := $(WORK)/pdn.odb flow/stitch.tcl
place_inputs := $(WORK)/gpl.odb flow/report.tcl
cts_inputs := $(WORK)/place.odb flow/report.tcl flow/corners.tcl tools/layout_hooks.tcl
route_inputs := $(WORK)/cts.odb flow/report.tcl flow/corners.tcl tools/layout_hooks.tcl
eco_inputs := $(WORK)/route.odb flow/report.tcl flow/corners.tcl tools/layout_hooks.tcl
recover_inputs := $(WORK)/eco.odb flow/report.tcl flow/corners.tcl tools/layout_hooks.tcl scripts/closure_paths.tcl
final_inputs := $(WORK)/recover.odb flow/report.tcl flow/corners.tcl tools/layout_hooks.tcl

# Leakage recovery keeps the loops and hops of the closure reports at their
# floor, so it takes the reports' register stems (exported below, once
# mk/reports.mk has set them), and its stamp holds them.
recover_settings = $(CLOSURE_NCO_STEM) $(CLOSURE_LANE_STEM)

.SECONDEXPANSION:
$(WORK)/%.stamp: $$($$*_inputs) flow/%.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$*$(if $($*_settings), $($*_settings)))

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
CLOCK_CORNERS ?= SS TT FF
clock_check = (failed=0; for corner in $(CLOCK_CORNERS); do \
	CLOCK_CORNER=$$corner CLOCK_DEF=$(1) CLOCK_INSERTION_LIMIT=$(2) CLOCK_SKEW_LIMIT=$(3) \
	openroad -no_init -no_splash -exit -threads 4 scripts/clock_latency.tcl || failed=1; \
	export CLOCK_REUSE_SPEF=1; done; test $$failed = 0)
clock-check: $(WORK)/final.odb
	$(call clock_check,$(CLOCK_DEF),$(CLOCK_INSERTION_LIMIT),$(CLOCK_SKEW_LIMIT)) | grep -E '^(SS|TT|FF|pass|FAIL)'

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

# Clock slew by pin at TT, where the sign-off reads its limit, with the leaf
# nets behind the worst pins; from the last sign-off run's extraction
SLEW_SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
.PHONY: clock-slews
clock-slews: $(WORK)/final.odb
	SLEW_CORNER=TT SLEW_DEF=$(WORK)/final.def SLEW_SPEF=$(SLEW_SPEF) \
		openroad -no_init -no_splash -exit -threads 4 scripts/clock_slews.tcl | grep -E '^(TT|FAIL|  )'

# Picture of the routed block for the README, one for each lane count
LAYOUT_PNG ?= doc/layout$(if $(filter-out 6,$(LANES)),-lanes$(LANES)).png
layout-picture: $(WORK)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(WORK)/final.def PNG=$(WORK)/layout.png openroad -no_init -no_splash -exit -threads 2 \
		scripts/layout_picture.tcl > $(WORK)/logs/picture.log 2>&1 || { tail -3 $(WORK)/logs/picture.log; exit 1; }
	convert $(WORK)/layout.png -colors 64 $(LAYOUT_PNG)

# Sign-off: the layout to GDS, the whole sign-off run, then the checks that
# sign-off leaves to the project.
# Every check runs, and the target fails if any of them failed.
SIGNOFF_OUT ?= build/signoff/tfe-lanes$(LANES)
OWN_CHECKS := clock-check scan-sim reset-sim reset-sim-random slvt-check layout-checks closure-paths unit-area \
	supply-current power-groups handoff-check $(if $(filter 8,$(LANES)),abstract-check)
SIGNOFF_ARGS ?=
signoff: $(WORK)/final.gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@failed=; \
	signoff run signoff/tfe.toml -D lanes=$(LANES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 || failed=" sign-off"; \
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
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_STAGE=$(LAYOUT_STAGE) LAYOUT_LANES=$(LANES) \
		openroad -no_init -no_splash -exit -threads 4 scripts/check_layout.tcl | grep -E '^(pass|FAIL|OPEN|layout)' 

# Floorplan and placement of one lane count, as make signoff runs them
.PHONY: layout-checks
layout-checks:
	$(MAKE) --no-print-directory layout-check LAYOUT_STAGE=floorplan
	$(MAKE) --no-print-directory layout-check LAYOUT_STAGE=gpl

# The check has to fail on a copy with a macro turned back to R0, on one
# with an egress pin moved to the west edge and on one with two scan pins
# swapped.
layout-check-fails: $(WORK)/gpl.odb
	python3 scripts/broken_layouts.py $(WORK)/gpl.def $(WORK)/broken
	for case in macro_r0 pin_west scan_swapped; do \
		if LAYOUT_DEF=$(WORK)/broken/$$case.def LAYOUT_STAGE=gpl LAYOUT_LANES=$(LANES) \
			openroad -no_init -no_splash -exit -threads 4 scripts/check_layout.tcl > $(WORK)/broken/$$case.log 2>&1; then \
			echo "layout check passed the broken copy $$case"; exit 1; fi; \
		grep -q "^FAIL $$(sed -n 1p $(WORK)/broken/$$case.expect)" $(WORK)/broken/$$case.log \
			|| { echo "layout check failed $$case for another reason"; tail $(WORK)/broken/$$case.log; exit 1; }; \
		echo "layout check fails $$case as it should"; \
	done

# Both lane counts must give the same abstract: outline, signal pins,
# supply pins and obstructions.
ABSTRACTS := build/handoff/lanes6/tfe.lef build/handoff/lanes8/tfe.lef
.PHONY: abstract-check abstract-check-fails
abstract-check:
	$(MAKE) --no-print-directory LANES=6 build/handoff/lanes6/tfe.lef
	$(MAKE) --no-print-directory LANES=8 build/handoff/lanes8/tfe.lef
	python3 scripts/compare_abstracts.py $(ABSTRACTS)

# The comparison has to fail on a copy with one pin moved by a track and on
# one with a supply strap moved.
abstract-check-fails: abstract-check
	@mkdir -p build/handoff/broken-abstracts
	python3 scripts/broken_abstracts.py build/handoff/lanes8/tfe.lef build/handoff/broken-abstracts
	for case in pin_moved strap_moved; do \
		if python3 scripts/compare_abstracts.py build/handoff/lanes6/tfe.lef build/handoff/broken-abstracts/$$case.lef \
			> build/handoff/broken-abstracts/$$case.log; then \
			echo "abstract comparison passed the broken copy $$case"; exit 1; fi; \
		grep -q '^FAIL abstract: .*moved' build/handoff/broken-abstracts/$$case.log \
			|| { echo "abstract comparison failed $$case for another reason"; cat build/handoff/broken-abstracts/$$case.log; exit 1; }; \
		echo "abstract comparison fails $$case as it should"; \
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

# Own sign-off checks (scan shift, reset, SLVT share) and the hand-off views
include mk/checks.mk
include mk/handoff.mk
include mk/supply.mk
include mk/reports.mk
include mk/power_analysis.mk
include mk/spares.mk
include mk/pictures.mk
include mk/metal_eco.mk
include mk/proofs.mk

export CLOSURE_NCO_STEM CLOSURE_LANE_STEM
