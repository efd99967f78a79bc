# Compact derivative with the kit's extra DRC rules
# Run with --only drc on the signed-off GDS of the compact.
include = ["signoff/ssw_compact.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_compact_body.toml"]
name = "ssw_compact"

[decks]
extra_rules = true
