# Hand-off views and their read-back; included by the Makefile

# Hand-off views for chip integration: GDS, netlists, abstract, parasitics,
# mode constraints and a timing model per mode and corner, one folder per
# lane count
HANDOFF ?= build/handoff/lanes$(LANES)
HANDOFF_DEF ?= $(WORK)/final.def
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS := $(HANDOFF)/tfe.gds $(HANDOFF)/tfe.v $(HANDOFF)/tfe.pg.v $(HANDOFF)/tfe.lef \
	$(HANDOFF)/tfe_func.sdc $(HANDOFF)/tfe_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tfe_$(corner).spef) \
	$(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/tfe_$(model).lib)

# Mode and corner of a model or port file whose stem is MODE_CORNER
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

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

# The timing models are written from each mode's constraints without their
# set_driving_cell lines, because the model would count that driver into
# every arc from an input.
$(HANDOFF)/model/tfe_%.sdc: constraints/tfe_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@ || { echo "driver left in $@"; rm $@; exit 1; }

# One session a model, since a session with several corners gives every
# model the slowest clock to output.
$(HANDOFF)/tfe_%.lib: $$(HANDOFF)/tfe_$$(handoff_corner).spef $$(HANDOFF)/model/tfe_$$(handoff_mode).sdc \
		$(WORK)/final.odb flow/timing_model.tcl tools/layout_hooks.tcl
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
		$(call layout,flow/timing_model.tcl,$(HANDOFF)/logs/model_$*.log) > /dev/null \
		|| { grep -E 'ERROR|Error' $(HANDOFF)/logs/model_$*.log | tail -5; exit 1; }

# Port timing of the models against the routed block
# Both views read the constraints that the models were written from, so the
# inputs have no driver and the outputs the mode's loads in both. Each mode
# and corner is timed in a session of its own, the block flat from the DEF
# with its extraction and the model as the one cell of a top.
MODEL_TOLERANCE ?= 3
MODEL_INPUTS := s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid rst_core_n upd_ready m_axis_tready scan_en scan_in
MODEL_OUTPUTS := s_axis_tready upd_data upd_valid m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid scan_out
# scan_en is held at 0 in the func mode, so neither func view has an arc
# from it. The shift mode leaves it free, and both shift views time it.
# The update word's reserved top byte is wired to zero, so its ports have no arc
MODEL_CONSTANT := $(foreach bit,56 57 58 59 60 61 62 63,upd_data[$(bit)])
MODEL_UNTIMED_func := scan_en
MODEL_UNTIMED_shift :=
HANDOFF_PORTS := $(foreach view,flat model,$(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/ports/$(view)_$(model).tsv))

# The flat view reads the sequential cells with the clock gates' clock to
# output made unconditional, as in the libraries that sign-off reads. With
# the kit's own views the timer passes no clock through a gate whose enable
# or test enable is held at 1.
unconditional_clock_gates = sed '/^ *timing_type : combinational/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@
HANDOFF_SEQ_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,$(HANDOFF)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	$(unconditional_clock_gates)

# $(call port_timing,VIEW,FOLDER,MODE,CORNER), VIEW flat or model
port_timing = PORT_VIEW=$(1) PORT_CORNER=$(4) PORT_SDC=$(HANDOFF)/model/tfe_$(3).sdc PORT_DEF=$(HANDOFF_DEF) \
	PORT_SPEF=$(2)/tfe_$(4).spef PORT_LIB=$(2)/tfe_$(3)_$(4).lib PORT_SEQ_DIR=$(HANDOFF)/lib \
	PORT_OUT=$(2)/ports/$(1)_$(3)_$(4).tsv \
	$(if $(filter flat,$(1)),openroad,sta) -no_init -no_splash -exit -threads 4 scripts/model_port_timing.tcl \
	> $(2)/ports/$(1)_$(3)_$(4).log 2>&1 || { tail -5 $(2)/ports/$(1)_$(3)_$(4).log; exit 1; }

$(HANDOFF)/ports/flat_%.tsv: $(HANDOFF_DEF) $$(HANDOFF)/tfe_$$(handoff_corner).spef $$(HANDOFF)/model/tfe_$$(handoff_mode).sdc \
		scripts/model_port_timing.tcl $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(@D)
	$(call port_timing,flat,$(HANDOFF),$(handoff_mode),$(handoff_corner))

$(HANDOFF)/ports/model_%.tsv: $(HANDOFF)/tfe_%.lib $$(HANDOFF)/model/tfe_$$(handoff_mode).sdc scripts/model_port_timing.tcl
	@mkdir -p $(@D)
	$(call port_timing,model,$(HANDOFF),$(handoff_mode),$(handoff_corner))

# Reading the views back: $(call handoff_check,FOLDER), logs in FOLDER/logs.
# A step that exits with an error adds a FAIL line of its own, so that a
# crash shows even where the step printed none.
handoff_check = mkdir -p $(1)/logs; status=0; \
	HANDOFF_DIR=$(1) HANDOFF_DEF=$(HANDOFF_DEF) openroad -no_init -no_splash -exit -threads 4 scripts/check_handoff.tcl \
		> $(1)/logs/check.log 2>&1 || { code=$$?; status=1; echo "FAIL read-back: exit status $$code" >> $(1)/logs/check.log; }; \
	HANDOFF_LEF=$(1)/tfe.lef HANDOFF_DEF=$(HANDOFF_DEF) openroad -no_init -no_splash -exit -threads 4 scripts/handoff_supply.tcl \
		> $(1)/logs/supply.log 2>&1 || { code=$$?; status=1; echo "FAIL supply check: exit status $$code" >> $(1)/logs/supply.log; }; \
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/model_compare.py $(1)/ports $(HANDOFF_CORNERS) --mode $(mode) \
		--tolerance $(MODEL_TOLERANCE) --inputs $(MODEL_INPUTS) --outputs $(MODEL_OUTPUTS) --untimed $(MODEL_UNTIMED_$(mode)) --constant $(MODEL_CONSTANT) \
		> $(1)/logs/ports_$(mode).log 2>&1 \
		|| { code=$$?; status=1; echo "FAIL model check $(mode): exit status $$code" >> $(1)/logs/ports_$(mode).log; };)

handoff-check: handoff $(HANDOFF_PORTS)
	@cmp -s $(WORK)/final.gds $(HANDOFF)/tfe.gds || { echo "FAIL gds: $(HANDOFF)/tfe.gds differs from the routed block"; exit 1; }
	@echo "pass gds: equal to $(WORK)/final.gds"
	@$(call handoff_check,$(HANDOFF)) \
		grep -E '^(pass|FAIL|lef signal|delay|clk_core|m_axis|upd_valid|s_axis|scan_out|handoff check)' $(HANDOFF)/logs/check.log; \
		grep -E '^(pass|FAIL|net|VDD|VSS|obstruction|supply check)' $(HANDOFF)/logs/supply.log; \
		cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/logs/ports_$(mode).log); \
		grep -h -E '^Error' $(HANDOFF)/logs/check.log $(HANDOFF)/logs/supply.log; exit $$status

# The check has to fail on each broken copy, for the reason in its .expect
# file and not for one that the good views share: a func model without a pin,
# a func model and a shift model each with one arc 10% slow, a shift model
# without the arcs of scan_en, an abstract taller than the die, one without
# its supply pins and one with M9 blocked over them. Each copy's models are
# timed again, and the flat timing is the good views' own.
HANDOFF_BROKEN := lib_pin lib_arc shift_arc shift_scan_en lef_size lef_pg lef_obs
handoff-check-fails: handoff $(HANDOFF_PORTS)
	python3 scripts/broken_views.py $(HANDOFF) $(HANDOFF)/broken
	@$(call handoff_check,$(HANDOFF)) true
	@for case in $(HANDOFF_BROKEN); do \
		folder=$(HANDOFF)/broken/$$case; expect="$$(sed -n 1p $$folder.expect)"; \
		mkdir -p $$folder/ports; \
		for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
			ln -sf $(abspath $(HANDOFF))/ports/flat_$${mode}_$$corner.tsv $$folder/ports/flat_$${mode}_$$corner.tsv; \
			$(call port_timing,model,$$folder,$${mode},$${corner}); \
		done; done; \
		if ($(call handoff_check,$$folder) exit $$status); then \
			echo "handoff check passed the broken copy $$case"; exit 1; fi; \
		if cat $(HANDOFF)/logs/*.log | grep -q "^FAIL $$expect"; then \
			echo "the good views already fail with '$$expect', so $$case shows nothing"; exit 1; fi; \
		grep -q "^FAIL $$expect" $$folder/logs/*.log \
			|| { echo "handoff check failed $$case for another reason"; grep -h '^FAIL' $$folder/logs/*.log | head -5; exit 1; }; \
		echo "handoff check fails $$case as it should: $$(grep -h -m1 "^FAIL $$expect" $$folder/logs/*.log)"; \
	done
	@if python3 scripts/model_compare.py $(HANDOFF)/ports $(HANDOFF_CORNERS) --mode func --tolerance $(MODEL_TOLERANCE) \
		--inputs $(MODEL_INPUTS) --outputs $(MODEL_OUTPUTS) --untimed $(MODEL_UNTIMED_func) --constant 'upd_data[0]' \
		> $(HANDOFF)/broken/constant.log 2>&1; then echo "model comparison passed a timed port listed as constant"; exit 1; fi
	@grep -q '^FAIL model func ss upd_data\[0\] late: a constant port is timed' $(HANDOFF)/broken/constant.log \
		|| { echo "model comparison failed the constant case for another reason"; grep '^FAIL' $(HANDOFF)/broken/constant.log | head -3; exit 1; }
	@echo "model comparison fails a timed port listed as constant as it should"
