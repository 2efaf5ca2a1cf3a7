# Bushtit-SBR ECO 2 revision: the same limits as the base
include = "signoff/sbr.limits.toml"
