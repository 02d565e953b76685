source $::env(FLOW_DIR)/platform.tcl
set out $::env(OUT_DIR)
set stage $::env(EXTRACT_STAGE)

read_db $out/$stage.odb
source $::env(FLOW_DIR)/corners.tcl

# M8 and M9 have no resistance in the platform, which the extraction would stop on
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
