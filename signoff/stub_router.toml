include = ["signoff/stub_router.limits.toml", "signoff/power_sources.toml", "signoff/stub_router_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/stub_router.v"
def = "build/final/stub_router.def"
gds = "build/final/stub_router.gds"

# Modes, with the func periods that the constraints read
[[mode]]
name = "func"
sdc = ["constraints/stub_router.sdc"]
vars = { CORE_PERIOD = "6.45", CFG_PERIOD = "12.9" }

[[mode]]
name = "shift"
sdc = ["constraints/stub_router.sdc"]

# Large IHP blocks leave out the deck's extra rules, as a release of over
# 10,000 cells does. They run outside make signoff, in a configuration of
# their own that differs in this key only, because they take over an hour
# and about 22 GB beside a whole run's 33 GB. Density is checked on the
# filled layout.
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
