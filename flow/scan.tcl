source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage pins

# clock gates are latches and stay as they are, chains are stitched after placement
scan_replace
report_cell_usage

write_stage scan
