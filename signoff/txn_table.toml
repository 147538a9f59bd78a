include = "signoff/txn_table.limits.toml"
design = "designs/txn_table.json"
