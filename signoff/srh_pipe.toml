include = "signoff/srh_pipe.limits.toml"
design = "designs/srh_pipe.json"
