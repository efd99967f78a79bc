# Compact derivative revision A1 with the kit's extra DRC rules
# Run with --only drc on the signed-off GDS of revision A1.
include = ["signoff/ssw_compact_a1.limits.toml", "signoff/ssw_block.toml", "signoff/ssw_compact_a1_body.toml"]
name = "ssw_compact_a1"
design = "eco/a1/design.json"

[decks]
extra_rules = true
