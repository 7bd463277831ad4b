# Hand-off views and their read-back; included by the Makefile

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
