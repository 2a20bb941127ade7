# ============================================================================
# spares.tcl   Spare-cell islands ahead of detailed routing
# ============================================================================

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------
# Cell type without the library prefix, and count. Logic and buffers come
# in sizes 1, 2 and 4, because a metal-only change cannot resize a cell.
set ::spare_contents [dict create \
  background {inv_2 1 inv_4 1 buf_2 1 buf_4 1 nand2_1 1 nand2_2 1 nor2_1 1 nor2_2 1 xor2_1 1 xnor2_1 1
              mux2_1 1 a21oi_1 1 o21ai_1 1 sdfxtp_1 1 diode_2 1} \
  patch      {nand2_1 1 nand2_2 10 nand2_4 1 nor2_1 1 nor2_2 7 nor2_4 1 o21ai_1 1 o21ai_2 8 o21ai_4 1
              a21oi_1 1 a21oi_2 6 a21oi_4 1 inv_2 3 inv_4 1 xor2_2 3 xor2_4 1 xnor2_1 1 xnor2_2 2
              mux2_2 1 buf_1 4 buf_2 10 buf_4 10 diode_2 3} \
  driver     {buf_2 1 buf_4 1 inv_2 1} \
  repeater   {buf_2 1 buf_4 2 inv_2 1 inv_4 1 diode_2 1} \
  flop       {sdfxtp_1 3 buf_2 1 diode_2 1}]

# Base drivers that the erasure patch loads (specification, section 14):
# the threshold bits, the P2 and branch lines, the write line, the pilot
# bit and the decided cells
set ::spare_driver_patterns {
  {ring.active_config\[3[2-5]\]*}
  {update.p2_line\[18\]*}
  {update.branch_line\[18\]*}
  {update.write_line\[1[89]\]*}
  {ici.carrier_line\[14\]\[7\]*}
  {ici.decided_cell_*}
  {ici.decided_code_*}
}
set ::spare_decided_patterns  {{ici.decided_cell_*} {ici.decided_code_*}}
set ::spare_write_patterns    {{update.write_line*}}
set ::spare_threshold_pattern {ring.active_config\[3[2-5]\]*}
set ::spare_clock_gate        decision_gate.gate_cell

# Pitches and reaches, in um
set ::spare_background_pitch {126 138}
set ::spare_channel_pitch    220
set ::spare_repeater_pitch   120
set ::spare_driver_reach     25
set ::spare_patch_offsets    {{-45 100} {45 100} {-45 165} {45 165}}
set ::spare_flop_leaves      {4 2}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Patterns match names without the escapes that the database keeps
proc spare_match {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc spare_mean {insts} {
  if {![llength $insts]} {
    utl::error FLW 940 "no cell for a spare island"
  }
  set x 0
  set y 0
  foreach inst $insts {
    lassign [spare_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock nets under a gate's output, through the tree's buffers, that
# reach registers
proc spare_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        incr registers
      } elseif {[regexp {__(clkbuf|buf|clkinv|inv)_\d+$} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc spare_leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

# ----------------------------------------------------------------------------
# Island sites
# ----------------------------------------------------------------------------
proc spare_sites {} {
  set block [ord::get_db_block]
  set micron [ord::microns_to_dbu 1]
  set islands {}

  # Spine and middle channel between the SRAMs
  set west {}
  set east {}
  set south {}
  set north {}
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle_x} {
      lappend west [$box xMax]
    } else {
      lappend east [$box xMin]
    }
    if {[$box yMax] < $middle_y} {
      lappend south [$box yMax]
    } else {
      lappend north [$box yMin]
    }
  }
  set spine_low  [tcl::mathfunc::max {*}$west]
  set spine_high [tcl::mathfunc::min {*}$east]
  set channel_y  [expr {([tcl::mathfunc::max {*}$south] + [tcl::mathfunc::min {*}$north]) / 2}]
  set core [$block getCoreArea]

  # Background on a pitch over the spine and along the middle channel
  lassign $::spare_background_pitch pitch_x pitch_y
  set pitch_x [expr {$pitch_x * $micron}]
  set pitch_y [expr {$pitch_y * $micron}]
  set columns [expr {max(1, ($spine_high - $spine_low) / $pitch_x)}]
  set step_x [expr {($spine_high - $spine_low) / $columns}]
  set rows [expr {max(1, ([$core yMax] - [$core yMin]) / $pitch_y)}]
  set step_y [expr {([$core yMax] - [$core yMin]) / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend islands [list background [list [expr {$spine_low + $step_x / 2 + $column * $step_x}] \
                                             [expr {[$core yMin] + $step_y / 2 + $row * $step_y}]]]
    }
  }
  set pitch [expr {$::spare_channel_pitch * $micron}]
  foreach {low high} [list [$core xMin] $spine_low $spine_high [$core xMax]] {
    set count [expr {max(1, ($high - $low) / $pitch)}]
    set step [expr {($high - $low) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      lappend islands [list background [list [expr {$low + $step / 2 + $index * $step}] $channel_y]]
    }
  }

  # Patch logic in a block north of the decided cells, and beside the write
  # line. The block leaves the cells' own area to a patch laid in as new
  # cells (che-eco), three quarters of which lie within 48 um of the
  # decided cells' mean: islands over it pushed that patch to -1.7 ns.
  set decided [spare_mean [spare_match $::spare_decided_patterns]]
  set write [spare_mean [spare_match $::spare_write_patterns]]
  foreach offset $::spare_patch_offsets {
    lassign $offset dx dy
    lappend islands [list patch [list [expr {[lindex $decided 0] + $dx * $micron}] [expr {[lindex $decided 1] + $dy * $micron}]]]
  }
  lappend islands [list patch $write]

  # Buffers beside each driver, shared by drivers within reach
  set reach [expr {$::spare_driver_reach * $micron}]
  set driver_sites {}
  foreach inst [spare_match $::spare_driver_patterns] {
    set here [spare_center $inst]
    set near 0
    foreach site $driver_sites {
      if {[spare_distance $site $here] < $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend driver_sites $here
      lappend islands [list driver $here]
    }
  }

  # Repeaters along the threshold run and the run to the write line
  set threshold [spare_mean [spare_match [list $::spare_threshold_pattern]]]
  set pitch [expr {$::spare_repeater_pitch * $micron}]
  foreach {from to} [list $threshold $decided $decided $write] {
    set span [spare_distance $from $to]
    set count [expr {$span / $pitch}]
    for {set index 1} {$index < $count} {incr index} {
      set share [expr {double($index) / $count}]
      lappend islands [list repeater [list \
        [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]]
    }
  }

  # Flops beside a register of the gated clock's leaves nearest the decided
  # cells and the write line, three a leaf
  set gate [$block findInst $::spare_clock_gate]
  if {$gate eq "NULL"} {
    utl::error FLW 941 "no clock gate $::spare_clock_gate"
  }
  set leaves [spare_leaves [[$gate findITerm GCLK] getNet]]
  foreach target [list $decided $write] wanted $::spare_flop_leaves {
    set ranked {}
    foreach leaf $leaves {
      set registers [spare_leaf_registers $leaf]
      set nearest [lindex [lsort -integer -index 0 [lmap register $registers {
        list [spare_distance [spare_center $register] $target] $register}]] 0]
      lappend ranked [list {*}$nearest $leaf]
    }
    set chosen 0
    foreach entry [lsort -integer -index 0 $ranked] {
      lassign $entry gap register leaf
      if {[lsearch -exact $::spare_flop_leaf_nets $leaf] >= 0} {
        continue
      }
      lappend ::spare_flop_leaf_nets $leaf
      lappend islands [list flop [spare_center $register]]
      if {[incr chosen] == $wanted} {
        break
      }
    }
  }
  return $islands
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Each island gets its own tie cell, and every input of its cells is tied
# low through it, which holds every output still. Outputs stay open, and
# the flops are on no chain and no clock tree. The cells go to the island's
# centre and the legalizer moves them, alone, to the nearest free sites.
proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::spare_flop_leaf_nets {}
  set islands [spare_sites]

  set others {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend others $inst
    }
  }

  set spares {}
  set ties {}
  set centres [dict create]
  set number -1
  foreach island $islands {
    incr number
    lassign $island kind centre
    lassign $centre x y
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${number}_tie]
    set low [odb::dbNet_create $block spare_${number}_lo]
    [$tie findITerm LO] connect $low
    set members [list $tie]
    foreach {type count} [dict get $::spare_contents $kind] {
      set master [$db findMaster sky130_fd_sc_hd__$type]
      if {$master eq "NULL"} {
        utl::error FLW 942 "no spare type $type"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${number}_${type}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} {
            $iterm connect $low
          }
        }
        lappend members $inst
      }
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      dict set centres $inst $centre
    }
    $low setDoNotTouch 1
    lappend ties $tie
    lappend spares {*}$members
  }

  source $::env(FLOW_SCRIPTS)/padding.tcl
  detailed_placement
  foreach inst $others {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Report
  set far 0
  set count [dict create]
  set area [dict create]
  foreach inst $spares {
    set master [$inst getMaster]
    set name [string map {sky130_fd_sc_hd__ ""} [$master getName]]
    dict incr count $name
    dict set area $name [expr {([dict exists $area $name] ? [dict get $area $name] : 0.0) + \
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set far [expr {max($far, [spare_distance [spare_center $inst] [dict get $centres $inst]])}]
  }
  set report [open $::env(REPORTS_DIR)/spares.rpt w]
  puts $report [format "%-12s %6s %10s" type count "area um2"]
  dict for {name number} [lsort -stride 2 -index 0 $count] {
    puts $report [format "%-12s %6d %10.1f" $name $number [dict get $area $name]]
  }
  puts $report [format "%-12s %6d %10.1f" total [llength $spares] [tcl::mathop::+ {*}[dict values $area]]]
  set kinds [dict create]
  foreach island $islands {
    dict incr kinds [lindex $island 0]
  }
  dict for {kind number} $kinds {
    puts $report [format "islands %-10s %4d" $kind $number]
  }
  puts $report [format "farthest cell from its island centre %.1f um" [ord::dbu_to_microns $far]]
  puts $report "clock leaves with spare flops: [lmap net $::spare_flop_leaf_nets {$net getName}]"
  close $report
  utl::info FLW 943 "[llength $spares] spare cells in [llength $islands] islands, farthest [ord::dbu_to_microns $far] um from its centre"
}
