include = ["signoff/stub_router.limits.toml", "signoff/power_sources.toml", "signoff/stub_router_common.toml"]
design = "design.json"
# The longest extra-rules part runs for nearly two hours on one core
patience = 10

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

# The deck's extra rules, which run on one core a deck part; this
# configuration differs from the sign-off one in this key and in patience
# only. Run it alone, with --only drc: on the base revision it held about
# 24 GB and took 2 hours (run r011).
[decks]
density = true
extra_rules = true

# The design description holds twelve runs, the command's limit, and gives
# one place to config_window, so the second random seed runs from here
[[extra_bench]]
top = "stub_router_tb"
files = ["model/stub_router_model.sv", "tb/stub_router_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2"]
