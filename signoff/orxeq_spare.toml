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
# The added cells' prefix, then the revision cones of release 1.2 that the new ones replace,
# as make spare-except prints them
except = ["spare*", "eco1_cell_55", "_67635_", "_67615_", "_67596_", "eco1_cell_126",
"eco1_cell_56", "_67634_", "place1937", "_67614_", "_67595_", "eco1_cell_71", "eco1_cell_64",
"eco1_cell_60", "eco1_cell_57", "place1936", "_67632_", "_67633_", "_67612_", "_67613_",
"place1962", "_67593_", "_67594_", "eco1_cell_107", "eco1_cell_72", "eco1_cell_70",
"eco1_cell_68", "eco1_cell_65", "eco1_cell_61", "eco1_cell_58", "_67631_", "_67597_",
"_67611_", "_67592_", "eco1_cell_123", "eco1_cell_120", "eco1_cell_116", "eco1_cell_112",
"eco1_cell_108", "eco1_cell_90", "eco1_cell_83", "eco1_cell_78", "eco1_cell_73", "_67616_",
"_67630_", "_67598_", "_67599_", "_67600_", "_67610_", "_67577_", "_67578_", "_67583_",
"_67591_", "eco1_cell_125", "eco1_cell_124", "eco1_cell_122", "eco1_cell_121", "eco1_cell_119",
"eco1_cell_118", "eco1_cell_117", "eco1_cell_115", "eco1_cell_113", "eco1_cell_111",
"eco1_cell_109", "eco1_cell_103", "eco1_cell_99", "eco1_cell_95", "eco1_cell_91",
"eco1_cell_89", "eco1_cell_84", "eco1_cell_81", "eco1_cell_80", "eco1_cell_79", "eco1_cell_77",
"eco1_cell_75", "eco1_cell_74", "_67618_", "_67619_", "_67620_", "_67629_", "_67601_",
"_67606_", "_67608_", "_67609_", "_67579_", "_67580_", "_67581_", "_67582_", "_67584_",
"_67585_", "_67586_", "_67590_", "eco1_cell_110", "eco1_cell_114", "eco1_cell_106",
"eco1_cell_105", "eco1_cell_104", "eco1_cell_102", "eco1_cell_101", "eco1_cell_100",
"eco1_cell_97", "eco1_cell_96", "eco1_cell_94", "eco1_cell_93", "eco1_cell_92", "eco1_cell_59",
"eco1_cell_88", "eco1_cell_86", "eco1_cell_85", "eco1_cell_76", "eco1_cell_82", "eco1_cell_69",
"_67617_", "_67625_", "_67626_", "_67627_", "_67628_", "_67602_", "_67603_", "_67604_",
"_67605_", "_67607_", "_67587_", "_67588_", "_67589_", "eco1_cell_62", "eco1_cell_66",
"eco1_cell_98", "eco1_cell_87", "eco1_cell_67", "eco1_cell_63", "_67621_", "_67622_",
"_67623_", "_67624_"]
reason = "spare* are the added cells: the clusters, whose flip-flops have a tied clock pin, the revision cells and the cones that read them; the other names are the revision cones of release 1.2 that these replace"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/orxeq_spare/orxeq.lef"
built = "$build/views/orxeq.lef"

[[rebuilt]]
committed = "views/orxeq_spare/orxeq_*.lib"
built = "$build/views/orxeq_*.lib"

[[rebuilt]]
committed = "views/orxeq_spare/spare_map.txt"
built = "$build/views/spare_map.txt"

# ECO TARGETS
# No start cell moves or changes size, and only the 134 cells of the four replaced revision
# cones are removed. The added cells are the 1,650 spares, the 178 cells of the new cones and
# revision bits and the 163 buffers at their start nets, with 2% more for the repair. Run
# spare-3 rerouted 1,452 nets, and the bound leaves a tenth more.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 134

[[goal]]
figure = "cells_added"
max = 2030

[[goal]]
figure = "nets_rerouted"
max = 1600

[[goal]]
figure = "cells_resized"
max = 0

# FAULTS
# The spare check fails on a removed cluster and on a loaded spare output, and the locked
# bench's CONFIG check fails at gate level with one revision bit on its other tie
[[fault]]
name = "spare_cluster_removed"
build = "openroad -threads 1 -no_splash -exit tests/faults/spare_cluster_removed.tcl"
command = "make spare-check"
says = "FAIL spare check: cluster c05 has 0 of its 22 cells"
needs = ["build/orxeq_spare/6_final.odb", "build/orxeq/reports/scan_chains.txt"]

[[fault]]
name = "spare_output_loaded"
build = "openroad -threads 1 -no_splash -exit tests/faults/spare_output_loaded.tcl"
command = "make spare-check"
says = "FAIL spare check: spare output spare.c20.u_inv_a/Y drives"
needs = ["build/orxeq_spare/6_final.odb", "build/orxeq/reports/scan_chains.txt"]

[[fault]]
name = "revision_bit_moved"
build = "openroad -threads 1 -no_splash -exit tests/faults/revision_bit_moved.tcl"
fails = "gatesim"
needs = ["build/orxeq_spare/6_final.odb"]
