# Sign-off configuration of the patched design (CTRL.DRAIN and the link-reset mends), which the flow
# builds from build/drain
include = ["signoff/wcb.limits.toml", "signoff/wcb_common.toml"]
name = "wcb_drain"
design = "build/drain/design.json"
patience = 8

[files]
synth = "build/flow/results/asap7/wcb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wcb/eco/6_final.odb"
gds = "build/flow/results/asap7/wcb/eco/6_final.gds"

# Faults in the new logic, each caught by the patched bench
[[fault]]
patch = "tests/cases/drain_faults/drain_cleared_by_link_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/drain_faults/drain_counts_eviction.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/drain_faults/drain_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/drain_faults/drain_not_candidate.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/drain_faults/drain_reads_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/drain_faults/drain_reads_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/drain_faults/drain_resets_to_one.patch"
fails = "bench"
