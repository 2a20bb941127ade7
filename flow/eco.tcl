# ============================================================================
# eco.tcl   Functional ECO on the routed base layout
# ============================================================================

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------
# The database, not the DEF, keeps the names of registers as synthesis
# wrote them, which the patch and the RTL comparison go by.
read_db $::env(ECO_BASE_DB)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
source $::env(ECO_RC)

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports
source $::env(FLOW_SCRIPTS)/decaps.tcl
source $::env(FLOW_SCRIPTS)/track_fill.tcl

set base_place [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set base_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set base_master [$inst getName] [[$inst getMaster] getName]
  }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(FLOW_SCRIPTS)/eco_common.tcl

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Fillers and metal fill out, base cells locked
# ----------------------------------------------------------------------------
# The base's track fill lies at the kit's spacing from its wires, so the
# router could reach the patch's pins only round it: with the fill taken
# out just within 5 um of each patch net, one route came out 3.8 ns slow.
# The fill is therefore set aside while the patch is placed, routed and
# repaired, which also keeps it out of the extraction that the repair
# reads, as sign-off's leaves it out.
set base_fill [track_fill_take_out]
remove_fillers
global_route -start_incremental

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# A new register is made as its scan twin under its own name, as the flow's
# scan swap made the base's.
set created {}
set wiring [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name register connections
  if {$register} {
    regsub {^(sky130_fd_sc_hd__)(e?df)} $master_name {\1s\2} master_name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 965 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  lappend created $inst
  dict set wiring $inst [list $register $connections]
}

set place [patch_places $created $wiring $eco_rewired]
foreach inst $created {
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Decaps leave repair no room for the buffers of long patch nets: with
# those within 40 um of the patch taken out, it added 94 cells, against 38
# on the release 1.2 base with its free sites. They carry no logic, so they
# all go while the patch is placed and repaired, and take the gaps again
# before routing.
remove_decaps
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Connections of the new cells
# ----------------------------------------------------------------------------
# Signals that the base buffers, such as the resets, are taken from the
# nearest buffered copy, and new flops from the nearest leaf of their
# clock's tree, so that no tree buffer is added.
set touched [dict create]
foreach inst $created {
  lassign [dict get $wiring $inst] register connections
  set here [inst_center $inst]
  foreach {pin ref} $connections {
    set net [resolve $ref]
    if {[lindex $ref 0] ne "new"} {
      set net [nearest_copy $net $here [expr {[lindex $ref 0] eq "clock"}]]
    }
    [$inst findITerm $pin] connect $net
    dict set touched $net 1
  }
}

# A flop pulled into a channel, far from every sink of its leaf, stretched
# that leaf's wire past the clock slew limit, so a new flop more than 150 um
# from every register of its leaf moves beside the nearest one. Its data
# wires have the whole cycle. Moving every flop beyond 20 um scattered the
# patch's first stage on the goal die, and its slew repair then cost some
# ten buffers more than the budget allows.
set moved_flops {}
foreach inst $created {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set here [inst_center $inst]
  set nearest ""
  set gap ""
  foreach sink [sinks_of [[$inst findITerm CLK] getNet]] {
    if {$sink eq $inst || [lsearch -exact $created $sink] >= 0} {
      continue
    }
    set span [distance [inst_center $sink] $here]
    if {$gap eq "" || $span < $gap} {
      set gap $span
      set nearest $sink
    }
  }
  if {$nearest ne "" && $gap > [ord::microns_to_dbu 150]} {
    lassign [inst_center $nearest] x y
    $inst setLocation $x $y
    lappend moved_flops $inst
  }
}
utl::info FLW 973 "[llength $moved_flops] new flops moved beside their clock leaf"
clear_decaps $moved_flops
detailed_placement

# ----------------------------------------------------------------------------
# Changed endpoints and the dead logic behind them
# ----------------------------------------------------------------------------
set orphans {}
foreach entry $eco_rewired {
  lassign $entry end ref
  set net [resolve $ref]
  if {[lindex $end 0] eq "pin"} {
    set iterm [[$block findInst [lindex $end 1]] findITerm [lindex $end 2]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  } else {
    utl::error FLW 966 "output port [lindex $end 1] changes, which this stage does not rewire"
  }
  dict set touched $net 1
  if {$old ne "NULL"} {
    lappend orphans $old
    dict set touched $old 1
  }
}

set removed 0
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || $inst in $created} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend orphans [$iterm getNet]
        dict set touched [$iterm getNet] 1
      }
    }
    utl::info FLW 967 "removed [$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    incr removed
  }
  dict unset touched $net
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_flops [base_scan_flops $created]
foreach inst $created {
  if {[$inst findITerm SCD] ne "NULL"} {
    join_scan_chain $inst scan_flops touched
  }
}

# ----------------------------------------------------------------------------
# Base nets on slow paths
# ----------------------------------------------------------------------------
# A patch pin on a base net adds its wire to the base's own paths, and no
# repair can mend those, since every base cell is held. In run E37 one such
# pin, 87 um from ici.decided_code_re[2], left a base path 0.13 ns short at
# sign-off, and buffering in the routed rounds won back only 0.08 ns of it
# (run E38). A base net on a slow path therefore feeds the patch through a
# buffer of its own, placed on its driver. The estimate before routing reads
# these paths over 0.5 ns better than the routed wires do, so the routed
# rounds look again: with the estimate alone, the pin on
# ici.decided_code_im[1] kept sign-off's setup slack to 0.065 ns (run E40).
proc isolate_patch_loads {limit created_name touched_name} {
  upvar $created_name created $touched_name touched
  global block db
  set own [dict create]
  foreach inst $created {
    if {![dict exists $::isolation_buffers $inst]} {
      dict set own $inst 1
    }
  }
  set added {}
  foreach net [dict keys [track_fill_slow_nets $limit]] {
    if {![dict exists $touched $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $own [$driver getInst]] || [dict exists $::isolation_buffers [$driver getInst]]} {
      continue
    }
    set patch_loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $own [$iterm getInst]]} {
        lappend patch_loads $iterm
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked || ![llength $patch_loads]} {
      continue
    }
    set index [incr ::isolated]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "eco_isolate_$index"]
    set feed [odb::dbNet_create $block "eco_isolated_$index"]
    foreach iterm $patch_loads {
      $iterm disconnect
      $iterm connect $feed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    lassign [inst_center [$driver getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    lappend added $buffer
    dict set ::isolation_buffers $buffer 1
    dict set touched $feed 1
    utl::info FLW 974 "[$net getName] feeds the patch through [$buffer getName]"
  }
  return $added
}

set ::isolated 0
set ::isolation_buffers [dict create]
estimate_parasitics -placement
if {[llength [isolate_patch_loads 1.0 created touched]]} {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------
# The revision's gates were sized for its own placement, not for the free
# sites that the patch found, and a few base registers now drive it from
# afar, so the patch is repaired on estimated wires.
# Drive strength by fan-out first, since a buffer costs a cell of the
# patch's budget and a larger gate does not. The SDC's 0.5 ns slew limit
# is more than a size-1 gate meets at the slow corner over a few tens of
# um, so no patch cell stays below size 2. A cell whose loads lie over
# 100 um away gets size 4 and over 250 um size 8, where the library has
# it: sizing by fan-out alone left 26 patch outputs buffered on the goal
# die.
# A trial for the spare islands holds every cell at a spare's size
# (ECO_SIZE_CAP) and repairs with the spare buffers alone
# (ECO_REPAIR_BUFFERS), since a metal-only change can resize nothing.
set size_cap [expr {[info exists ::env(ECO_SIZE_CAP)] ? $::env(ECO_SIZE_CAP) : 8}]
set repair_buffers [expr {[info exists ::env(ECO_REPAIR_BUFFERS)] ? $::env(ECO_REPAIR_BUFFERS) : ""}]
if {$repair_buffers ne ""} {
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__bufinv_* */sky130_fd_sc_hd__clkbuf_*
                               */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__inv_* */sky130_fd_sc_hd__clkinv*}]
  unset_dont_use [get_lib_cells [lmap cell $repair_buffers {string cat */ $cell}]]
}

foreach inst $created {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master_name -> function size]} {
    continue
  }
  # spare flops come in size 1 alone
  if {$repair_buffers ne "" && [[$inst getMaster] isSequential]} {
    continue
  }
  set loads 0
  set span 0
  set here [inst_center $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      foreach load [[$iterm getNet] getITerms] {
        set span [expr {max($span, [distance [inst_center [$load getInst]] $here])}]
      }
    }
  }
  set span [ord::dbu_to_microns $span]
  set wanted [expr {$loads >= 4 || $span > 100 ? 4 : max($size, 2)}]
  if {$span > 250} {
    set wanted 8
  }
  set wanted [expr {min($wanted, $size_cap)}]
  while {$wanted > $size} {
    set larger [$db findMaster ${function}_$wanted]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      break
    }
    set wanted [expr {$wanted / 2}]
  }
}

set patch_cells $created
hold_base [expr {$repair_buffers eq "" ? $created : {}}] $touched
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design -slew_margin 0 -cap_margin 0
# The patch's first stage is a deep cone, and its sizes come from the
# revision's synthesis, so setup is repaired by sizing its cells only: a
# buffer or a copy would cost the budget of added cells.
if {$repair_buffers eq ""} {
  repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_pin_swap
} else {
  repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_pin_swap
}
release_base
utl::info FLW 971 "repair added [expr {[llength [$block getInsts]] - $before}] cells"
set known [dict create]
foreach inst $created {
  dict set known $inst 1
}
patch_nets created touched

# Resizing makes a base cell anew under its name, so the locks are found
# again by status.
clear_decaps [lmap inst $created {expr {[dict exists $known $inst] ? [continue] : $inst}}]
detailed_placement
unlock_base
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
foreach inst [swap_notched_and2] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [$iterm getNet] 1
    }
  }
}
route_touched [dict keys $touched] $reports

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The router lengthens some patch nets beyond the estimate, so the patch is
# repaired again on extracted wires, and what changed is routed again. The
# routing of a repaired net can itself lengthen it: in run R19 one patch
# cell and the buffer it drives ended 4 ps over the 0.5 ns slew limit at
# sign-off after a single round. Rounds therefore go on, up to three, until
# a round's repair changes no cell.
#
# The extraction uses the maximum-RC rules of sign-off's slow corner, so
# the repair keeps only a 2% slew margin. On the flow's own rules nine patch
# pins read 3% over the 0.5 ns limit at sign-off, and the 8% margin that
# cleared them cost 21 buffers more.
# The rounds may also buffer the touched nets, within the cell budget,
# since sizing the patch alone left a base path 0.13 ns short (run E37).
set routed_slew_margin 2
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $reports/eco_routed.spef
  read_spef $reports/eco_routed.spef
  utl::info FLW 977 "routed round $round: worst slew slack [format %.1f [expr {100.0 * [sta::max_slew_check_slack_limit]}]]% of the limit"
  global_route -start_incremental
  set sizes [dict create]
  foreach inst $created {
    dict set sizes $inst [[$inst getMaster] getName]
  }
  foreach inst [isolate_patch_loads 0.1 created touched] {
    dict set sizes $inst ""
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sizes $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  hold_base [expr {$repair_buffers eq "" ? $created : [lmap inst $created {expr {$inst in $patch_cells ? [continue] : $inst}}]}] $touched
  set before [llength [$block getInsts]]
  repair_design -slew_margin $routed_slew_margin -cap_margin 0
  repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_pin_swap
  release_base
  utl::info FLW 972 "routed repair round $round added [expr {[llength [$block getInsts]] - $before}] cells"

  set retouched [dict create]
  set known [dict create]
  foreach inst $created {
    dict set known $inst 1
  }
  patch_nets created retouched
  set changed [dict create]
  foreach inst $created {
    if {![dict exists $sizes $inst] || [dict get $sizes $inst] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set changed [$iterm getNet] 1
        }
      }
    }
  }
  # A repair that is taken back can still leave a net it tried without
  # its detailed wires (GRT-1347), so such nets are routed again too.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      dict set changed $net 1
    }
  }
  if {![dict size $changed]} {
    global_route -end_incremental
    unlock_base
    break
  }
  remove_fillers
  clear_decaps [lmap inst $created {expr {[dict exists $known $inst] ? [continue] : $inst}}]
  detailed_placement
  unlock_base
  check_placement -verbose
  route_touched [dict keys $changed] $reports
}
check_antennas

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
insert_decaps
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# The router and the antenna repair also rewire nets beside the patch's
# own, so fill put back outside the patch's boxes shorted to some of them.
# The same script therefore draws li1 to met4 again over the whole die,
# which gives the base's bars wherever wires and keep-outs are unchanged.
# met5 fill comes back as it was. The nets of slow paths keep their track.
track_fill_put_back $base_fill
set ::track_fill_kept_nets [track_fill_slow_nets $::track_fill_slack_ns]
track_fill

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# Antenna diodes, like fillers, carry no logic and are counted apart, as
# sign-off's frozen check leaves them out of the cells added
set added 0
set moved 0
set resized 0
set diodes 0
set moved_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [is_decap $inst]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    if {![dict exists $base_place [$inst getName]]} {
      incr diodes
    }
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_place $name]} {
    incr added
  } elseif {[dict get $base_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    lappend moved_names $name
  }
  if {[dict exists $base_master $name] && [dict get $base_master $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set counts [open $reports/eco_cells.txt w]
puts $counts "cells added    $added"
puts $counts "cells moved    $moved"
puts $counts "cells removed  $removed"
puts $counts "cells resized  $resized"
puts $counts "antenna diodes $diodes"
foreach inst $created {
  lassign [$inst getLocation] x y
  puts $counts [format "new %-40s %-28s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name $moved_names {
  puts $counts "moved $name"
}
close $counts
utl::info FLW 970 "$added cells added, $moved moved, $removed removed, $resized resized, $diodes antenna diodes"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final.spef
read_spef $::env(ECO_RESULTS)/6_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min_max -through [get_cells [lmap inst $created {$inst getName}]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_def $::env(ECO_RESULTS)/6_final.def
write_db $::env(ECO_RESULTS)/6_final.odb
write_verilog -remove_cells $::env(ECO_PHYSICAL_CELLS) $::env(ECO_RESULTS)/6_final.v
