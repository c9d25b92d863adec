# UNIT PICTURE
# The placed instances of a database colored by unit, with the macros and a legend, for the block's README
UNIT_ODB ?= $(FLOW_WORK)/results/asap7/pwl/eco/6_final.odb
UNIT_PNG ?= $(FLOW_WORK)/units.png
UNIT_CSV = $(UNIT_PNG:.png=.csv)

.PHONY: unit-picture

unit-picture:
	mkdir -p $(dir $(UNIT_PNG))
	UNIT_ODB=$(UNIT_ODB) UNIT_CSV=$(UNIT_CSV) $(OPENROAD) -no_init -exit flow/scripts/unit_picture.tcl
	$(PYTHON) flow/scripts/unit_picture.py $(UNIT_CSV) $(UNIT_PNG)
