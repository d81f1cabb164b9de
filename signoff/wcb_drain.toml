# Sign-off configuration of release 1.2: CTRL.DRAIN added by an ECO on release 1.1's routed database
include = ["signoff/wcb.limits.toml", "signoff/wcb_common.toml"]
name = "wcb_drain"
design = "build/drain/design.json"
patience = 8

[files]
synth = "build/flow/results/asap7/wcb/drain/1_2_yosys_distinct.v"
odb = "build/flow/results/asap7/wcb/drain/6_final.odb"
gds = "build/flow/results/asap7/wcb/drain/6_final.gds"

# Only new cells and the wires of the changed nets may differ from release 1.1
[frozen]
start = "build/flow/results/asap7/wcb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_regs.drain$_SDFFE_PP0P_"]
reason = "release 1.2 is a placement ECO on release 1.1's routed database, which keeps its pins, cells, clock tree and power grid; the DRAIN register is the one sink that the ECO adds to the clk_fab tree, on the leaf net of u_regs.enable"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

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
