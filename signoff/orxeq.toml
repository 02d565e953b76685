include = ["signoff/orxeq.limits.toml", "signoff/orxeq.block.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"
build = "build/orxeq"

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

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/orxeq.lef"
built = "$build/views/orxeq.lef"

[[rebuilt]]
committed = "views/orxeq_*.lib"
built = "$build/views/orxeq_*.lib"

# FAULTS
# Each of the project's own checks is seen to fail once on a bad design or layout
[[fault]]
name = "unreset_stream_valid"
patch = "tests/faults/unreset_stream_valid.patch"
command = "make four-state"
says = "eq_tvalid is x"

[[fault]]
name = "open_scan_input"
build = "openroad -threads 4 -no_splash -exit tests/faults/open_scan_input.tcl"
command = "make scan-shift"
says = "1 of 16 chains do not shift as listed"
needs = ["build/orxeq/6_final.odb"]

[[fault]]
name = "weak_clock_buffer"
build = "openroad -threads 4 -no_splash -exit tests/faults/weak_clock_buffer.tcl"
command = "make check-clocks CLOCK_SPEF=build/orxeq/6_final.spef"
says = "clk_div2 skew"
needs = ["build/orxeq/6_final.odb", "build/orxeq/6_final.spef"]

[[fault]]
name = "slvt_swap"
build = "openroad -threads 4 -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make check-vt"
says = "FAIL check-vt: SLVT is"
needs = ["build/orxeq/6_final.odb"]

[[fault]]
name = "macro_in_keepout"
build = "openroad -threads 4 -no_splash -exit tests/faults/macro_in_keepout.tcl"
command = "make check-floorplan"
says = "lies in the keep-out"
needs = ["build/orxeq/4_place.odb"]

[[fault]]
name = "model_without_arc"
build = "tclsh tests/faults/model_without_arc.tcl"
command = "make check-models CHECK_MODELS_DIR=build/orxeq/views CHECK_MODEL_TAGS=fast THREADS=4"
says = "only in the flat timing"
needs = ["build/orxeq/6_final.odb", "build/orxeq/6_final.spef", "build/orxeq/views/orxeq_fast.lib", "build/orxeq/views/orxeq_fast_min.lib"]
