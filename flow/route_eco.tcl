# ============================================================================
# route_eco.tcl   Repair on the routed wires ahead of fill
# ============================================================================

# Estimates miss what the router adds to a net, so limits and slack are
# judged again on extracted wires, and what fails is repaired and routed
# again before the fillers close the rows.
set ::clock_tree_built 1
source $::env(CHE_FLOW_SDC)
source $::env(FLOW_SCRIPTS)/decaps.tcl

proc extract_routed {} {
  set spef $::env(RESULTS_DIR)/5_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The router's antenna repair puts its cells down without the tie cells'
# padding, so a cell in a tie's free site is placed again with the new ones
proc tie_neighbours {} {
  set block [ord::get_db_block]
  set sides [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set box [$inst getBBox]
      dict set sides [$box yMin],[$box xMin] 1
      dict set sides [$box yMin],[$box xMax] 1
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] eq "sky130_fd_sc_hd__conb_1" || [is_decap $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMax] [$box xMin]] {
      if {[dict exists $sides [$box yMin],$edge]} {
        lappend found $inst
        break
      }
    }
  }
  utl::info FLW 986 "[llength $found] cells in a tie cell's free site placed again"
  return [lsort -unique $found]
}

# Nets keep a fifth of each limit in hand on this extraction. Sign-off's
# maximum-RC extraction read a long antenna-buffered net 17% slower than
# this one (0.516 against 0.441 ns), past the 0.5 ns limit with a tenth.
proc repair_routed {} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
  if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    repair_timing -setup_margin $::env(CHE_SETUP_MARGIN) -hold_margin $::env(CHE_HOLD_MARGIN) \
      -repair_tns 100 -match_cell_footprint -verbose
  }

  swap_notched_and2
  set placed [tie_neighbours]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend placed $inst
    }
  }
  clear_decaps $placed
  remove_fillers

  # Only the new and resized cells move, into the room that the decaps left
  set held {}
  set movable [dict create]
  foreach inst $placed {
    dict set movable $inst 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  source $::env(FLOW_SCRIPTS)/padding.tcl
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Repair and route the touched nets
# ----------------------------------------------------------------------------
extract_routed
repair_routed

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Limits behind the antenna repair
# ----------------------------------------------------------------------------
# Antenna repeaters sit on long nets, and the wire in front of one can come
# out slower than the limit, so the routed design is judged once more and
# repaired in rounds, up to three, until an extraction shows no miss. A
# round that the extraction does not call for is not run: on a congested
# die its incremental global route can rip up thousands of nets.
proc routed_clean {} {
  return [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0
                && [sta::max_slew_violation_count] == 0
                && [sta::max_capacitance_violation_count] == 0}]
}

extract_routed
for {set round 1} {$round <= 3 && ![routed_clean]} {incr round} {
  repair_routed
  extract_routed
  utl::info FLW 989 "routed repair round $round: setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]]"
}
check_antennas
global_connect
