# ============================================================================
# post_density_fill.tcl   Track fill after the met5 fill
# ============================================================================

# The stage has written its database by the time this hook runs, so the
# database is written again with the bars.
source $::env(FLOW_SCRIPTS)/track_fill.tcl
track_fill
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
