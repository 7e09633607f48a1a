include = ["signoff/dbr_eco.toml"]

[decks]
density     = true
extra_rules = false
