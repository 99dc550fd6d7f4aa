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
