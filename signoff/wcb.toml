# Sign-off configuration of release 1.1's RTL and bench, which the flow no longer builds: CI runs its
# bench, coverage and mutant checks
include = ["signoff/wcb.limits.toml", "signoff/wcb_common.toml"]
design = "design.json"
patience = 8
