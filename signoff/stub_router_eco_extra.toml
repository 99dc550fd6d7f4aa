include = ["signoff/stub_router.limits.toml", "signoff/power_sources.toml", "signoff/stub_router_common.toml", "signoff/stub_router_eco_frozen.toml"]
name = "stub_router_eco_extra"
design = "build/eco/source/design.json"
# The longest extra-rules part runs for nearly two hours on one core
patience = 10

# The fill-threshold revision: the patched copy's synthesis, and the routed
# base changed by the layout's patch stage
[files]
synth = "build/eco/synth/stub_router.v"
def = "build/eco/stub_router.def"
gds = "build/eco/stub_router.gds"

# Modes, with the func periods that the constraints read
[[mode]]
name = "func"
sdc = ["constraints/stub_router.sdc"]
vars = { CORE_PERIOD = "6.45", CFG_PERIOD = "12.9" }

[[mode]]
name = "shift"
sdc = ["constraints/stub_router.sdc"]

# The deck's extra rules, which run on one core a deck part; this
# configuration differs from the sign-off one in this key and in patience
# only. Run it alone, with --only drc: on the base revision it held about
# 24 GB and took 2 hours (run r011).
[decks]
density = true
extra_rules = true

# The base runs that the twelve runs of the design description leave out
[[extra_bench]]
top = "stub_router_tb"
files = ["build/eco/source/model/stub_router_model.sv", "build/eco/source/tb/stub_router_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=overlap", "+test=single_group", "+test=core_reset", "+test=cfg_reset", "+test=tags", "+test=random +seed=1",
  "+test=random +seed=2"]

# The change may add, remove, resize or move at most 1% of the 129,550 cells
# placed in the routed base (sign-off's placed_cells of run r006, fill not counted)
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1295
