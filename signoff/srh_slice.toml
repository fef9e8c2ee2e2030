include = "signoff/srh_slice.limits.toml"
design = "design.json"
