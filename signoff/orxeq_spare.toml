include = ["signoff/orxeq.limits.toml", "signoff/orxeq.block.toml"]
design = "build/orxeq_spare/src/design.json"
patience = 4

[vars]
build = "build/orxeq_spare"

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

# RELEASE 1.2 AS THE START
[frozen]
start = "build/orxeq_eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare*"]
reason = "spare* are the added cells: the clusters, whose flip-flops have a tied clock pin, the revision cells and the cones that read them; the other names are the revision cones of release 1.2 that these replace"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/orxeq_spare/orxeq.lef"
built = "$build/views/orxeq.lef"

[[rebuilt]]
committed = "views/orxeq_spare/orxeq_*.lib"
built = "$build/views/orxeq_*.lib"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
