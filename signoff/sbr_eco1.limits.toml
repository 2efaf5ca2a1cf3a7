# Bushtit-SBR ECO 1 revision: the same limits as the base
include = "signoff/sbr.limits.toml"
