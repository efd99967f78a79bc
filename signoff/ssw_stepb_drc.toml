# Stepping B with the kit's extra DRC rules
# Run with --only drc on the signed-off GDS of stepping B.
include = ["signoff/ssw.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_stepb_body.toml"]
name = "ssw_stepb"

[decks]
extra_rules = true
