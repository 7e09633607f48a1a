# ===========================================================================
# dbr_density.toml : the kit's density deck on the hand-off GDS
# ===========================================================================
include = ["signoff/dbr.toml"]

# make signoff runs this with --only drc, beside the block's own run. The
# extra rules are left out because the block's run reads them on the same GDS.
[decks]
density     = true
extra_rules = false
