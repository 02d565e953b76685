# Release 1.1's scan-stitched placement with the spare clusters, for the spare check in CI
read_db $::env(SPARE_IN)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/spare_place.tcl
puts "[place_spare_cells $::env(SPARE_CELLS)] spare cells placed"
require_legal_placement spare_ci
write_db $::env(SPARE_OUT)
