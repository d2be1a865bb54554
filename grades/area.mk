# AREA BUILD
# Release 2.0 is release 1.5's function implemented again from synthesis for area, on a smaller
# tile and top, with release 1.4's spare groups. Its RTL is whole under rtl/area, and its cases are
# release 1.5's. Everything else is release 1.4's build unless set here.
include grades/spare.mk
BUILD := build/area
TILE_SETTINGS = flow/$(TILE).cfg grades/lp_tile.cfg grades/spare_tile.cfg grades/area_tile.cfg
TOP_SETTINGS = flow/top/$(TOP).cfg grades/lp_top.cfg grades/spare_top.cfg grades/area_top.cfg
TILE_DESIGN = designs/$(TILE)_area.json
TOP_DESIGN = designs/$(TOP)_area.json
TILE_SIGNOFF = signoff/$(TILE)_area.toml
TOP_SIGNOFF = signoff/$(TOP)_area.toml

# CASES
# Release 1.5's cases, tile_rounding among them, which the release 1.5 tree writes (make
# round-cases).
AREA_CASES := build/metal/cases
CHECK_WORKLOAD = +test=workload +cases=$(AREA_CASES)
CHECK_CLOCK_ACTIVITY_TEST = +test=core_reset +cases=$(AREA_CASES)

# Flat sustained full load may not exceed release 1.5's 54.45 mW.
CHECK_FULL_LOAD_LIMIT_MW = 54.45

# The clock tree stages stitch the chains again, so the chain items of the floorplan checks and the
# tile's equivalence are judged on the checked stages too (make area-checks-final: the shipped
# stage).
CHECK_CHAINS = 1

# SYNTHESIS
# Synthesis maps for area where the clock allows. The smallest drive strengths (xp) are let back
# in, because a trial route reached their pins without a router violation.
SYNTH_FOR_AREA = 1
SYNTH_DONT_USE = SDF*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_*
