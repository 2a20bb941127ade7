# ============================================================================
# eco_metal.tcl   Metal-only ECO on the spare cells of the routed base
# ============================================================================

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------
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
source $::env(FLOW_SCRIPTS)/eco_common.tcl

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Fill of the routing layers out
# ----------------------------------------------------------------------------
# Only met1 to met4 are redrawn. li1 and met5 fill go back as they were, so
# the track fill script works on the routing layers alone.
set ::track_fill_layers [lrange $::track_fill_layers 6 end]
set base_fill [track_fill_take_out]
track_fill_put_back $base_fill
global_route -start_incremental

# ----------------------------------------------------------------------------
# Places that the revision's placement gives the patch
# ----------------------------------------------------------------------------
# Stand-ins of the patch cells, never placed, find the places that che-eco's
# placement would give them on this base, and go again.
set stand_ins {}
set wiring [dict create]
set cell_of [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name register connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] eco_stand_in_[llength $stand_ins]]
  lappend stand_ins $inst
  dict set wiring $inst [list $register $connections]
  dict set cell_of $inst $entry
}
set target [patch_places $stand_ins $wiring $eco_rewired]

# Size that the revision's sizing would choose, up to the spares' 4
set wanted [dict create]
foreach inst $stand_ins {
  lassign [dict get $cell_of $inst] name master_name register connections
  regexp {^(.*)_(\d+)$} $master_name -> function size
  set here [dict get $target $inst]
  set loads 0
  set span 0
  foreach {pin ref} $connections {
    set term [[$inst getMaster] findMTerm $pin]
    if {[$term getIoType] ne "OUTPUT" || [lindex $ref 0] ne "new"} {
      continue
    }
    foreach other $stand_ins {
      foreach {other_pin other_ref} [lindex [dict get $wiring $other] 1] {
        if {$other ne $inst && $other_ref eq $ref} {
          incr loads
          set span [expr {max($span, [distance [dict get $target $other] $here])}]
        }
      }
    }
    foreach entry $eco_rewired {
      if {[lindex $entry 1] eq $ref} {
        incr loads
        set end [$block findInst [lindex $entry 0 1]]
        set span [expr {max($span, [distance [inst_center $end] $here])}]
      }
    }
  }
  set span [ord::dbu_to_microns $span]
  set size [expr {$register ? 1 : ($loads >= 4 || $span > 60 ? 4 : 2)}]
  dict set wanted $inst [list $function $size]
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every input is on its island's tie net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
      && [spare_is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
utl::info FLW 950 "[tcl::mathop::+ {*}[lmap list [dict values $free] {llength $list}]] free spare cells"

# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------
# Leaves of the patch's clocks that can take a flop at a place
proc leaf_near {ref point} {
  set best ""
  set best_gap [ord::microns_to_dbu 150]
  foreach copy [net_copies [resolve $ref]] {
    if {[dict exists $::leaf_added $copy] && [dict get $::leaf_added $copy] >= 3} {
      continue
    }
    foreach sink [sinks_of $copy] {
      set gap [distance [inst_center $sink] $point]
      if {$gap <= $best_gap} {
        set best $copy
        set best_gap $gap
      }
    }
  }
  return $best
}

# Every pair of patch cell and free spare of its function is ranked by
# distance, with 20 um added for each step of size above the wanted one
# and 80 um for each step below it, and taken greedily from the nearest. A register takes a spare flop
# only within 150 um of a register on a leaf of its clock.
proc assign_spares {target} {
  global stand_ins wanted cell_of free leaf_of
  set pairs {}
  set step_cost [ord::microns_to_dbu 20]
  foreach inst $stand_ins {
    lassign [dict get $wanted $inst] function size
    lassign [dict get $cell_of $inst] name master_name register
    set here [dict get $target $inst]
    set sizes [expr {$register ? {1} : {1 2 4}}]
    set function [expr {$register ? "sky130_fd_sc_hd__sdfxtp" : $function}]
    foreach spare_size $sizes {
      set master ${function}_$spare_size
      if {![dict exists $free $master]} {
        continue
      }
      set steps [expr {(log($spare_size) - log($size)) / log(2)}]
      set penalty [expr {$steps < 0 ? -4 * $step_cost * $steps : $step_cost * $steps}]
      foreach spare [dict get $free $master] {
        lappend pairs [list [expr {round([distance [inst_center $spare] $here] + $penalty)}] $inst $spare]
      }
    }
  }
  set ::leaf_added [dict create]
  set leaf_of [dict create]
  set assigned [dict create]
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost inst spare
    if {[dict exists $assigned $inst] || [dict exists $taken $spare]} {
      continue
    }
    lassign [dict get $cell_of $inst] name master_name register connections
    if {$register} {
      set leaf [leaf_near [lrange [dict get $connections CLK] 1 end] [inst_center $spare]]
      if {$leaf eq ""} {
        continue
      }
      dict incr ::leaf_added $leaf
      dict set leaf_of $inst $leaf
    }
    dict set assigned $inst $spare
    dict set taken $spare 1
  }
  foreach inst $stand_ins {
    if {![dict exists $assigned $inst]} {
      utl::error FLW 951 "no free spare for [lindex [dict get $cell_of $inst] 0] ([lindex [dict get $wanted $inst] 0])"
    }
  }
  return $assigned
}

# The first assignment follows che-eco's places, which lie between the
# islands. Each cell is then drawn to the spares of what it connects to,
# and the patch assigned again, so that a cone gathers on few islands.
# The rounds can swing between assignments, so the one whose patch nets
# are shortest, by half perimeter, is kept.
proc patch_length {assigned} {
  global stand_ins wiring
  set points [dict create]
  foreach inst $stand_ins {
    foreach {pin ref} [lindex [dict get $wiring $inst] 1] {
      if {$pin ni {CLK RESET_B SET_B}} {
        dict lappend points $ref [inst_center [dict get $assigned $inst]]
      }
    }
  }
  set total 0
  dict for {ref list} $points {
    if {[lindex $ref 0] ne "new"} {
      set driver [net_driver [resolve $ref]]
      if {$driver ne "NULL"} {
        lappend list [inst_center [$driver getInst]]
      }
    }
    set xs [lmap point $list {lindex $point 0}]
    set ys [lmap point $list {lindex $point 1}]
    incr total [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}

set wanted_place $target
set assigned [assign_spares $target]
set best [list [patch_length $assigned] $assigned]
for {set round 0} {$round < 12} {incr round} {
  set points [dict map {inst spare} $assigned {inst_center $spare}]
  set target [patch_places $stand_ins $wiring $eco_rewired $points]
  set assigned [assign_spares $target]
  set length [patch_length $assigned]
  utl::info FLW 959 "assignment round [expr {$round + 1}]: patch nets [ord::dbu_to_microns $length] um"
  if {$length < [lindex $best 0]} {
    set best [list $length $assigned]
  }
}
set assigned [lindex $best 1]
utl::info FLW 959 "assignment kept: patch nets [ord::dbu_to_microns [lindex $best 0]] um"
set assigned [assign_spares [dict map {inst spare} $assigned {inst_center $spare}]]
set taken [dict create]
dict for {inst spare} $assigned {
  dict set taken $spare 1
}

set record [open $reports/eco_assignment.txt w]
puts $record [format "%-36s %-28s %-32s %10s" "patch cell" "spare" "type" "distance"]
foreach inst $stand_ins {
  set spare [dict get $assigned $inst]
  puts $record [format "%-36s %-28s %-32s %10.1f" [lindex [dict get $cell_of $inst] 0] [$spare getName] \
    [[$spare getMaster] getName] [ord::dbu_to_microns [distance [inst_center $spare] [dict get $wanted_place $inst]]]]
}
close $record
foreach inst $stand_ins {
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# A used spare leaves its tie net and takes the patch cell's nets. Signals
# that the base buffers come from their nearest buffered copy, and a flop's
# clock from the leaf chosen above.
set touched [dict create]
set used {}
dict for {stand_in spare} $assigned {
  lassign [dict get $cell_of $stand_in] name master_name register connections
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  set here [inst_center $spare]
  foreach {pin ref} $connections {
    if {$pin eq "CLK" && $register} {
      set net [dict get $leaf_of $stand_in]
    } else {
      set net [resolve $ref]
      if {[lindex $ref 0] ne "new"} {
        set net [nearest_copy $net $here 0]
      }
    }
    [$spare findITerm $pin] connect $net
    dict set touched $net 1
  }
  lappend used $spare
  dict set spare_cell $spare $name
}

# Changed endpoints; the base logic that fed them stays, unloaded
foreach entry $eco_rewired {
  lassign $entry end ref
  if {[lindex $end 0] ne "pin"} {
    utl::error FLW 952 "output port [lindex $end 1] changes, which this stage does not rewire"
  }
  set iterm [[$block findInst [lindex $end 1]] findITerm [lindex $end 2]]
  dict set touched [$iterm getNet] 1
  $iterm disconnect
  $iterm connect [resolve $ref]
  dict set touched [resolve $ref] 1
}

# Scan: a used spare flop joins the nearest chain of its clock
set scan_flops [base_scan_flops $used]
foreach spare $used {
  if {[$spare findITerm SCD] ne "NULL"} {
    join_scan_chain $spare scan_flops touched
  }
}
foreach net [dict keys $touched] {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# words: nets, folder of reports
proc route_metal {nets reports} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -via_in_pin_bottom_layer met1 -via_in_pin_top_layer met1 -verbose 1 {*}$::eco_route_options
  route_faults_again $reports
}

# The router cures antennas with metal bridges alone, since its diodes
# would be new cells
set ::eco_route_options {-bridge_antennas}
route_metal [dict keys $touched] $reports

# ----------------------------------------------------------------------------
# Repair with spare buffers
# ----------------------------------------------------------------------------
# Repair runs on extracted wires with every cell held, so that it can only
# put buffers on the changed nets. Each buffer that it adds is then handed
# to the nearest free spare buffer of its size or larger, and goes again.
# A metal-only change can resize nothing, so the spares' sizes are all that
# repair may choose from.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__bufinv_* */sky130_fd_sc_hd__clkbuf_*
                             */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__inv_* */sky130_fd_sc_hd__clkinv*}]
unset_dont_use [get_lib_cells [lmap size {1 2 4} {string cat */sky130_fd_sc_hd__buf_ $size}]]

set buffer_reach [ord::microns_to_dbu 80]
set buffer_rounds 0
for {set round 0} {$round < 4} {incr round} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $reports/eco_metal.spef
  read_spef $reports/eco_metal.spef
  report_worst_slack -max -digits 3
  report_checks -path_delay max -fields {slew cap fanout} -digits 3

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst 1
  }
  global_route -start_incremental
  hold_base {} $touched
  repair_design -slew_margin 2 -cap_margin 0
  repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_pin_swap
  release_base
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
      lappend added $inst
    }
  }
  if {![llength $added]} {
    global_route -end_incremental
    break
  }
  incr buffer_rounds

  set changed [dict create]
  set taken_back 0
  foreach buffer $added {
    set master [[$buffer getMaster] getName]
    if {![regexp {__buf_(\d+)$} $master -> size]} {
      utl::error FLW 953 "repair added [$buffer getName] ($master), which no spare stands for"
    }
    # A spare buffer stands in only within reach of the buffer's place, the
    # wanted size or larger first; farther off it would lengthen the net
    # that it was meant to split, so the buffer is then taken back.
    set best ""
    foreach spare_size {1 2 4} {
      if {![dict exists $free sky130_fd_sc_hd__buf_$spare_size]} {
        continue
      }
      foreach spare [dict get $free sky130_fd_sc_hd__buf_$spare_size] {
        if {[dict exists $taken $spare]} {
          continue
        }
        set gap [distance [inst_center $spare] [inst_center $buffer]]
        set cost [expr {$gap + ($spare_size < $size ? $buffer_reach : 0)}]
        if {$gap <= $buffer_reach && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $spare $gap]
        }
      }
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    dict set changed $input 1
    dict set touched $input 1
    if {$best eq ""} {
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
      odb::dbNet_destroy $output
      incr taken_back
      continue
    }
    lassign $best cost spare gap
    set best [list $gap $spare]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set changed [$iterm getNet] 1
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    [$spare findITerm A] connect $input
    [$spare findITerm X] connect $output
    dict set taken $spare 1
    dict set changed $input 1
    dict set changed $output 1
    dict set touched $input 1
    dict set touched $output 1
    lappend used $spare
    dict set spare_cell $spare "repair buffer [ord::dbu_to_microns [lindex $best 0]] um from its place"
  }
  utl::info FLW 948 "round [expr {$round + 1}]: [expr {[llength $added] - $taken_back}] spare buffers used, $taken_back buffers without a spare in reach taken back"
  route_metal [lmap net [dict keys $changed] {expr {[catch {$net getName}] ? [continue] : $net}}] $reports
}
utl::info FLW 955 "$buffer_rounds rounds of repair with spare buffers"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A net over the antenna ratio takes the nearest free spare diode to the
# gate it loads, and is routed again
for {set round 0} {$round < 3} {incr round} {
  set violators {}
  foreach net [dict keys $touched] {
    if {![catch {$net getName}] && [check_antennas -net [$net getName]]} {
      lappend violators $net
    }
  }
  if {![llength $violators]} {
    break
  }
  global_route -start_incremental
  foreach net $violators {
    set best ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      foreach spare [dict get $free sky130_fd_sc_hd__diode_2] {
        if {[dict exists $taken $spare]} {
          continue
        }
        set gap [distance [inst_center $spare] [inst_center [$load getInst]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $spare]
        }
      }
    }
    set spare [lindex $best 1]
    [[$spare findITerm DIODE] getNet] setDoNotTouch 0
    $spare setDoNotTouch 0
    [$spare findITerm DIODE] disconnect
    [$spare findITerm DIODE] connect $net
    dict set taken $spare 1
    lappend used $spare
    dict set spare_cell $spare "antenna diode of [$net getName]"
    utl::info FLW 956 "[$spare getName] on [$net getName], [ord::dbu_to_microns [lindex $best 0]] um from its gate"
  }
  route_metal $violators $reports
}
check_antennas

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# met1 to met4 are drawn again over the whole die, with the base's script;
# the nets of slow paths keep their track
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $reports/eco_metal.spef
read_spef $reports/eco_metal.spef
set ::track_fill_kept_nets [track_fill_slow_nets $::track_fill_slack_ns]
track_fill

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# The cells must be those of the base, in the same places and sizes
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set removed [expr {[dict size $base_cells] + $added - [llength [$block getInsts]]}]
set counts [open $reports/eco_cells.txt w]
puts $counts "cells added    $added"
puts $counts "cells moved    $moved"
puts $counts "cells removed  $removed"
puts $counts "cells resized  $resized"
puts $counts "spares used    [llength $used]"
foreach spare $used {
  puts $counts [format "spare %-28s %-30s %s" [$spare getName] [[$spare getMaster] getName] [dict get $spare_cell $spare]]
}
close $counts
utl::info FLW 957 "$added cells added, $moved moved, $removed removed, $resized resized, [llength $used] spares used"
if {$added || $moved || $removed || $resized} {
  utl::error FLW 958 "the metal-only ECO changed the cells of the base"
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final.spef
read_spef $::env(ECO_RESULTS)/6_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min_max -through [get_cells [lmap spare $used {$spare getName}]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_def $::env(ECO_RESULTS)/6_final.def
write_db $::env(ECO_RESULTS)/6_final.odb
write_verilog -remove_cells $::env(ECO_PHYSICAL_CELLS) $::env(ECO_RESULTS)/6_final.v
