# Bentbill-SSW sign-off, stepping B
include = ["signoff/ssw.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_stepb_body.toml"]

# The kit's extra DRC rules run on their own, as for the base
# (signoff/ssw_stepb_drc.toml).
[decks]
extra_rules = false
