# Base revision with the kit's extra DRC rules
# Run with --only drc on the signed-off GDS. The whole sign-off of the same
# layout is signoff/ssw.toml, which leaves these rules out for time.
include = ["signoff/ssw.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_base.toml"]
name = "ssw"

[decks]
extra_rules = true
