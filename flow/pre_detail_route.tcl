# ============================================================================
# pre_detail_route.tcl   Decaps ahead of detailed routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/decaps.tcl
insert_decaps
