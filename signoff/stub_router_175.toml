include = ["signoff/stub_router_175.limits.toml", "signoff/power_sources.toml", "signoff/stub_router_common.toml"]
name = "stub_router_175"
design = "build/g175/design.json"
patience = 3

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

# Large IHP blocks leave out the deck's extra rules, as a release of over
# 10,000 cells does. They run outside make signoff, in a configuration of
# their own that differs in this key and in patience only, because they take
# about two hours and 24 GB beside a whole run's 33 GB. Density is checked
# on the filled layout.
[decks]
density = true
extra_rules = false

# The base runs that the twelve runs of the design description leave out
[[extra_bench]]
top = "stub_router_tb"
files = ["build/eco/source/model/stub_router_model.sv", "build/eco/source/tb/stub_router_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=overlap", "+test=single_group", "+test=core_reset", "+test=cfg_reset", "+test=tags", "+test=random +seed=1",
  "+test=random +seed=2"]
