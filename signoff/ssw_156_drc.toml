# 156.25 MHz grade with the kit's extra DRC rules
# Run with --only drc on the signed-off GDS of the grade.
include = ["signoff/ssw_156.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_156_body.toml"]
name = "ssw_156"

[decks]
extra_rules = true
