include = "signoff/ire_tile.limits.toml"
design = "designs/ire_tile.json"
