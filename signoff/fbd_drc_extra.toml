include = "signoff/fbd_common.toml"

[decks]
extra_rules = true
