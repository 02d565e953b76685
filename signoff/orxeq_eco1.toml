include = ["signoff/orxeq.limits.toml", "signoff/orxeq.block.toml"]
design = "build/orxeq_eco1/src/design.json"
patience = 4

[vars]
build = "build/orxeq_eco1"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# RELEASE 1.1 AS THE START
[frozen]
start = "build/orxeq/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The cells that the patch removed, as make eco1-except prints them
except = ["_68704_", "_67658_", "_68693_", "_68702_", "_67657_", "_68687_", "_68689_",
"_68692_", "_68700_", "_68701_", "place1935", "_67654_", "_67655_", "_67656_", "_68688_",
"_68691_", "_67653_", "_67640_", "_67652_", "_67636_", "_67639_", "_67648_", "_67649_",
"_67650_", "_67651_", "_67637_", "_67638_", "_67641_", "_67644_", "_67645_", "_67646_",
"_67647_", "_67642_", "_67643_"]
reason = "the cells listed are the cones that the patch replaces, removed once nothing reads them"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/orxeq_eco1/orxeq.lef"
built = "$build/views/orxeq.lef"

[[rebuilt]]
committed = "views/orxeq_eco1/orxeq_*.lib"
built = "$build/views/orxeq_*.lib"

# ECO TARGETS
# Bounds from the patch: 127 cells of the patched cones and 15 boundary buffers, with 18
# more for the repair sessions; the 34 dead cells; no start cell resized or moved; the 270
# nets whose pins change, with half as many again for neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 34

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 405
