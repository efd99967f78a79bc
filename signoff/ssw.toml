# Bentbill-SSW sign-off, base revision
include = ["signoff/ssw.limits.toml", "signoff/ssw_design.toml", "signoff/ssw_block.toml", "signoff/ssw_base.toml"]

# The kit's extra DRC rules take over an hour on this die, so they run on
# their own (signoff/ssw_drc.toml). They passed on the signed-off GDS of
# this level and of stepping B (runs/10_full_drc.rst).
[decks]
extra_rules = false
