include = ["signoff/orxeq_1200.limits.toml", "signoff/orxeq.block.toml"]
design = "build/orxeq_1200/src/design.json"
patience = 4

[vars]
build = "build/orxeq_1200"

# MODES
# The functional constraints take the grade's clk_fast period; every other figure follows it
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "833.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/orxeq_1200/orxeq.lef"
built = "$build/views/orxeq.lef"

[[rebuilt]]
committed = "views/orxeq_1200/orxeq_*.lib"
built = "$build/views/orxeq_*.lib"
