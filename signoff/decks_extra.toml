# ----------------------------------------------------------------------
# decks_extra.toml
# Decks with the kit's extra rules
# ----------------------------------------------------------------------

[decks]
extra_rules = true
