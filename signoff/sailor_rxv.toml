include = "signoff/sailor_rxv.limits.toml"
design = "design.json"
