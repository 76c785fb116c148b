# the kit's density rules on the unfilled layout, run apart from sign-off
include = "signoff/merlot_dce.toml"

[decks]
density = true
