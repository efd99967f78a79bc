# Bentbill-SSW sign-off, low-power level
include = ["signoff/ssw_lp.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_lp_body.toml"]

# The kit's extra DRC rules run on their own (signoff/ssw_lp_drc.toml)
[decks]
extra_rules = false
