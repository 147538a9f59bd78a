include = "signoff/lock_tile.limits.toml"
design = "designs/lock_tile.json"
