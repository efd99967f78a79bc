# Bentbill-SSW sign-off, 156.25 MHz grade
include = ["signoff/ssw_156.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_156_body.toml"]

# The kit's extra DRC rules run on their own (signoff/ssw_156_drc.toml)
[decks]
extra_rules = false
