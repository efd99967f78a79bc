# Bentbill-SSW sign-off, compact derivative revision A1
include = ["signoff/ssw_compact_a1.limits.toml", "signoff/ssw_block.toml", "signoff/ssw_compact_a1_body.toml"]

# The A1 function: the frozen RTL, model and testbench with the patches of
# eco/a1 applied to copies (make a1-sources)
design = "eco/a1/design.json"

# The kit's extra DRC rules run on their own (signoff/ssw_compact_a1_drc.toml)
[decks]
extra_rules = false
