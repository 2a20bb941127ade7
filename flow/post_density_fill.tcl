# ============================================================================
# post_density_fill.tcl   Track fill after the met5 fill
# ============================================================================

source $::env(FLOW_SCRIPTS)/track_fill.tcl

# Slack on extracted wires picks the nets that fill keeps a track from
set spef $::env(RESULTS_DIR)/6_1_fill_slack.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 3
set ::track_fill_kept_nets [track_fill_slow_nets $::track_fill_slack_ns]

# The stage has written its database by the time this hook runs, so the
# database is written again with the bars.
track_fill
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
