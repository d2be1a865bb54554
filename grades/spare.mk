# SPARE CELLS
# Release 1.4 is the low-power build with groups of spare cells fixed in the base layers of both
# levels, so that later fixes can be made in metal alone. Everything else is the low-power build's.
include grades/lp.mk
BUILD := build/spare
TILE_SETTINGS = flow/$(TILE).cfg grades/lp_tile.cfg grades/spare_tile.cfg
TOP_SETTINGS = flow/top/$(TOP).cfg grades/lp_top.cfg grades/spare_top.cfg
TILE_DESIGN = designs/$(TILE)_spare.json
TOP_DESIGN = designs/$(TOP)_spare.json
TILE_SIGNOFF = signoff/$(TILE)_spare.toml
TOP_SIGNOFF = signoff/$(TOP)_spare.toml

# PICTURES
# Where the groups sit among the placed cells, drawn from the final DEFs with the layout viewer's
# Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The rules are patterns on the build folder, so that a build that includes this file and sets
# its own folder draws its own pictures.
%/$(TILE)/6_final_spares.png: %/$(TILE)/6_final.stamp scripts/spare_image.py | %/$(TILE)/6_final.odb
	$(KLAYOUT_PYTHON) scripts/spare_image.py --def $*/$(TILE)/6_final.def --lef $(CELL_LEFS) --marker 1 \
	  --output $@ > $*/$(TILE)/6_final_spares.log 2>&1

%/$(TOP)/6_final_spares.png: %/$(TOP)/6_final.stamp scripts/spare_image.py | %/$(TOP)/6_final.odb
	$(KLAYOUT_PYTHON) scripts/spare_image.py --def $*/$(TOP)/6_final.def --lef $(CELL_LEFS) $*/views/$(TILE).lef \
	  --marker 3 --output $@ > $*/$(TOP)/6_final_spares.log 2>&1

.PHONY: pictures
.SECONDEXPANSION:
pictures: $$(BUILD)/$$(TILE)/6_final_spares.png $$(BUILD)/$$(TOP)/6_final_spares.png
