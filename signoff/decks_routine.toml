# ----------------------------------------------------------------------
# decks_routine.toml
# Decks of the routine and release runs
# ----------------------------------------------------------------------

[decks]
extra_rules = false
