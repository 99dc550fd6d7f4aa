include = ["signoff/stub_router.limits.toml", "signoff/power_sources.toml", "signoff/stub_router_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/stub_router.v"
def = "build/final/stub_router.def"
gds = "build/final/stub_router.gds"


# Large IHP blocks leave out the deck's extra rules, as a release of over
# 10,000 cells does; they run in a configuration of their own that differs
# in this key only. Density is checked on the filled layout.
[decks]
density = true
extra_rules = false

# The design description holds twelve runs, the command's limit, and gives
# one place to config_window, so the second random seed runs from here
[[extra_bench]]
top = "stub_router_tb"
files = ["model/stub_router_model.sv", "tb/stub_router_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2"]
