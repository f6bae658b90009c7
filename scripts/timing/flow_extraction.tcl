set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/parasitics.tcl
set_extraction_rules_file $::env(EXTRACTION_RULES)

# FLOW EXTRACTION
extract_corners $::env(GAP_DIR) flow $rc_spread
