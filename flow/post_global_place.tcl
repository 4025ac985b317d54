# After the first global placement: scan chains by location and the pass-through repeaters
source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/repeater_columns.tcl
