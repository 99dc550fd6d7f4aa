include = ["signoff/stub_router_175.limits.toml", "signoff/power_sources.toml", "signoff/stub_router_common.toml"]
name = "stub_router_175_extra"
design = "build/g175/design.json"
# The longest extra-rules part runs for nearly two hours on one core
patience = 10

# The 175 MHz grade: the fill-threshold revision's RTL built by the whole
# flow in its own folder (make g175-gds)
[files]
synth = "build/g175/synth/stub_router.v"
def = "build/g175/final/stub_router.def"
gds = "build/g175/final/stub_router.gds"

# Modes, with the func periods that the constraints read
[[mode]]
name = "func"
sdc = ["constraints/stub_router.sdc"]
vars = { CORE_PERIOD = "5.714", CFG_PERIOD = "11.428" }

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
