# ===========================================================================
# dbr_mo2_density.toml : the kit's density deck on release 1.5's GDS
# ===========================================================================
include = ["signoff/dbr_mo2.toml"]

# make signoff runs this with --only drc, beside the level's own run
[decks]
density     = true
extra_rules = false
