# ============================================================================
# pre_detail_route.tcl   Spare cells and decaps ahead of detailed routing
# ============================================================================

# Spare cells go in after the last repair of placement, so that the logic
# and the clock tree stand as they would without them. Their tie nets get
# global routes of their own.
source $::env(FLOW_SCRIPTS)/spares.tcl
global_route -start_incremental
insert_spares
global_route -end_incremental

source $::env(FLOW_SCRIPTS)/decaps.tcl
swap_notched_and2
insert_decaps
