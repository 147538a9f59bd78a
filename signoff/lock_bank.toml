include = "signoff/lock_bank.limits.toml"
design = "designs/lock_bank.json"
