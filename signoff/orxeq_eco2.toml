include = ["signoff/orxeq.limits.toml", "signoff/orxeq.block.toml"]
design = "build/orxeq_eco2/src/design.json"
patience = 4

[vars]
build = "build/orxeq_eco2"
# The flow's equiv before routing reads the changed database with -D stage=eco2_1_metal
stage = "6_final"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

# RELEASE 1.4 AS THE START
[frozen]
start = "build/orxeq_spare/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# No exception: every cell stays in its place, so placement sees no change. Run eco2-1 named the
# four revision ties here, and frozen failed on names that match no change.

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/orxeq_eco2/orxeq.lef"
built = "$build/views/orxeq.lef"

[[rebuilt]]
committed = "views/orxeq_eco2/orxeq_*.lib"
built = "$build/views/orxeq_*.lib"

[[rebuilt]]
committed = "views/orxeq_eco2/spare_map.txt"
built = "$build/views/spare_map.txt"

[[rebuilt]]
committed = "views/orxeq_eco2/mask_list.txt"
built = "$build/views/mask_list.txt"

# ECO TARGETS
# The list moves five pins and uses no spare gate. A tie is counted as a cell only while it
# drives a load, so the two ties that take their bit's gate count as added and the two that
# leave it as removed. Its moves change six nets (eco1_net_9, eco1_net_12, two new tie nets and
# two removed ones), and the port list's move two more (test_mode and net7134). The bound leaves
# four for neighbours that the router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
min = 2
max = 2

[[goal]]
figure = "nets_rerouted"
max = 12

# FAULTS
# The list without one of its moves, applied by the flow's own script to the start database
[[fault]]
name = "eco_move_left_out"
build = "bash tests/faults/eco2_list_fault.sh eco1_cell_30/C"
fails = "equiv"
needs = ["build/orxeq_spare/6_final.odb"]

[[fault]]
name = "revision_ties_left_at_1"
build = "bash tests/faults/eco2_list_fault.sh spare_rev_gate"
fails = "gatesim"
needs = ["build/orxeq_spare/6_final.odb"]

[[fault]]
name = "spare_unlisted_load"
build = "env FAULT_ODB=build/orxeq_eco2/6_final.odb openroad -threads 1 -no_splash -exit tests/faults/spare_unlisted_load.tcl"
command = "make eco2-spare-check"
says = "FAIL spare check: spare output spare.c20.u_buf/Y drives"
needs = ["build/orxeq_eco2/6_final.odb", "build/orxeq/reports/scan_chains.txt"]
