# Low-power level with the kit's extra DRC rules
# Run with --only drc on the signed-off GDS of the level.
include = ["signoff/ssw_lp.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_lp_body.toml"]
name = "ssw_lp"

[decks]
extra_rules = true
