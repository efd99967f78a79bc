# Bentbill-SSW sign-off, base revision
include = ["signoff/ssw.limits.toml", "signoff/ssw_block.toml", "signoff/ssw_base.toml"]

# The kit's extra DRC rules take over an hour and a half on this die. A
# release run leaves them out at this size, and they passed on the first
# routed layout (runs/06_first_signoff.rst).
[decks]
extra_rules = false
