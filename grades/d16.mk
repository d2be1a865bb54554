# D16 DERIVATIVE
# Release 2.0 at LINE_DEPTH 16, on its own smaller tile and top. Its RTL is release 2.0's with the
# package of rtl/d16, its cases are written at depth 16 by release 2.0's model (d16/cases.mk), and
# everything else is release 2.0's build unless set here.
include grades/area.mk
BUILD := build/d16
TILE_SETTINGS = flow/$(TILE).cfg grades/lp_tile.cfg grades/spare_tile.cfg grades/area_tile.cfg grades/d16_tile.cfg
TOP_SETTINGS = flow/top/$(TOP).cfg grades/lp_top.cfg grades/spare_top.cfg grades/area_top.cfg grades/d16_top.cfg
TILE_DESIGN = designs/$(TILE)_d16.json
TOP_DESIGN = designs/$(TOP)_d16.json
TILE_SIGNOFF = signoff/$(TILE)_d16.toml
TOP_SIGNOFF = signoff/$(TOP)_d16.toml

# CASES
AREA_CASES := build/d16/cases

# Flat sustained full load may not exceed release 2.0's 49.32 mW.
CHECK_FULL_LOAD_LIMIT_MW = 49.32

# EQUIVALENCE
# At depth 16 every bank row index is in range, so the proof treats no unknown in the RTL as a
# don't-care.
EQUIVALENCE_STRICT_X = 1
