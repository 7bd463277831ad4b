# Pictures of the block for the README; included by the Makefile

# Placed standard cells coloured by unit, with the SRAM macros and without
# wires, from the placement before the clock tree
FLOORPLAN_PNG ?= doc/floorplan-lanes$(LANES).png

.PHONY: floorplan-picture

floorplan-picture: $(WORK)/place.odb
	python3 scripts/floorplan_picture.py --lanes $(LANES) --stage "placed before the clock tree (place.def)" \
		$(addprefix --lef ,$(SPARE_LEFS)) --out $(FLOORPLAN_PNG) $(WORK)/place.def
