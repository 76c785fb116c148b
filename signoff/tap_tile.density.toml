# the kit's density rules on the unfilled layout, run apart from sign-off
include = "signoff/tap_tile.toml"

[decks]
density = true
