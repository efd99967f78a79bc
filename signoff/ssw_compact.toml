# Bentbill-SSW sign-off, compact derivative
include = ["signoff/ssw_compact.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_compact_body.toml"]

# The kit's extra DRC rules run on their own (signoff/ssw_compact_drc.toml)
[decks]
extra_rules = false
