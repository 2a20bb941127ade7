# ============================================================================
# eco_common.tcl   Helpers shared by the ECO scripts
# ============================================================================

# The kit's probe and power-domain cells serve no repair: a probe buffer
# placed by repair left its pins without access
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]

# ----------------------------------------------------------------------------
# Connectivity helpers
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc inverts {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {__(buf|clkbuf)_\d+$} $name]} {
    return 0
  }
  if {[regexp {__(inv|clkinv)_\d+$} $name]} {
    return 1
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every net that carries the same signal behind buffers and inverter pairs,
# as the clock trees and the reset and scan enable trees are built
proc net_copies {net} {
  set reached [list [list $net 0]]
  set copies {}
  for {set index 0} {$index < [llength $reached] && $index < 8192} {incr index} {
    lassign [lindex $reached $index] current parity
    if {!$parity} {
      lappend copies $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [inverts $inst] eq ""} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached [list [$output getNet] [expr {$parity ^ [inverts $inst]}]]
        }
      }
    }
  }
  return $copies
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# Copy whose driver lies nearest; for a clock, the leaf with the nearest sink.
# A leaf takes at most three new flops: all of them on the nearest leaf
# drove its slew over the 150 ps limit at the typical corner.
set ::leaf_added [dict create]
proc nearest_copy {net point clock} {
  set best $net
  set best_distance ""
  foreach copy [net_copies $net] {
    if {$clock} {
      if {[dict exists $::leaf_added $copy] && [dict get $::leaf_added $copy] >= 3} {
        continue
      }
      set places [lmap sink [sinks_of $copy] {inst_center $sink}]
    } else {
      set driver [net_driver $copy]
      set places [expr {$driver eq "NULL" ? {} : [list [inst_center [$driver getInst]]]}]
    }
    foreach place $places {
      set gap [distance $place $point]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $copy
        set best_distance $gap
      }
    }
  }
  if {$clock && $best_distance eq ""} {
    utl::error FLW 960 "no register on the tree of [$net getName]"
  }
  if {$clock} {
    dict incr ::leaf_added $best
  }
  return $best
}

# Base cells and untouched nets are held, so that repair changes only the
# patch's own cells and nets
proc hold_base {created touched} {
  global block
  set own [dict create]
  foreach inst $created {
    dict set own $inst 1
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {![dict exists $own $inst]}]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $touched $net]}]
  }
}

proc release_base {} {
  global block
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# A new cell where decaps stood can have base wires over its pins, since a
# decap has none. A net left open is therefore routed again together with
# every net whose wires pass within 1.5 um of the fault.
set ::eco_route_options {}
proc route_faults_again {reports} {
  for {set round 0} {$round < 3} {incr round} {
    set stream [open $reports/eco_drc.rpt]
    set text [read $stream]
    close $stream
    set faulty [lmap name [regexp -all -inline {net:[^ \n]+} $text] {string range $name 4 end}]
    if {![llength $faulty]} {
      break
    }
    set points [regexp -all -inline {bbox = \( ([0-9.]+), ([0-9.]+) \)} $text]
    foreach {all x y} $points {
      set at [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
      foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] <= [lindex $at 0] && [lindex $at 0] <= [$box xMax] && [$box yMin] <= [lindex $at 1] && [lindex $at 1] <= [$box yMax]} {
          utl::info FLW 975 "fault at $x $y in [$inst getName] ([[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus])"
        }
      }
    }
    set near [ord::microns_to_dbu 1.5]
    set boxes [lmap {all x y} $points {list [expr {[ord::microns_to_dbu $x] - $near}] [expr {[ord::microns_to_dbu $y] - $near}] \
                                            [expr {[ord::microns_to_dbu $x] + $near}] [expr {[ord::microns_to_dbu $y] + $near}]}]
    global_route -start_incremental
    foreach net [[ord::get_db_block] getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net isSpecial]} {
        continue
      }
      set reroute [expr {[lsearch -exact $faulty [$net getName]] >= 0}]
      set extent [$wire getBBox]
      foreach box $boxes {
        lassign $box xl yl xh yh
        if {$reroute || $extent eq "NULL" || [$extent xMax] < $xl || [$extent xMin] > $xh || [$extent yMax] < $yl || [$extent yMin] > $yh} {
          continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
          if {[$shape xMax] >= $xl && [$shape xMin] <= $xh && [$shape yMax] >= $yl && [$shape yMin] <= $yh} {
            set reroute 1
            break
          }
        }
      }
      if {$reroute} {
        utl::info FLW 974 "routing [$net getName] again"
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
      -via_in_pin_bottom_layer met1 -via_in_pin_top_layer met1 -verbose 1 {*}$::eco_route_options
  }
}

proc route_touched {nets reports} {
  foreach net $nets {
    # repair may have taken out a net of its own buffers
    if {[catch {$net getWire} wire]} {
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -via_in_pin_bottom_layer met1 -via_in_pin_top_layer met1 -verbose 1

  route_faults_again $reports
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
      -via_in_pin_bottom_layer met1 -via_in_pin_top_layer met1 -verbose 1
  }
}

# Cells that repair added, and the nets of every patch cell
proc patch_nets {created_name touched_name} {
  upvar $created_name created $touched_name touched
  global block

  # Repair may have removed some of the patch's own buffers
  set created [lmap inst $created {expr {[catch {$inst getName}] ? [continue] : $inst}}]
  set own [dict create]
  foreach inst $created {
    dict set own $inst 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $own $inst]} {
      lappend created $inst
    }
  }
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
}

proc unlock_base {} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ----------------------------------------------------------------------------
# Patch references
# ----------------------------------------------------------------------------
set new_nets [dict create]

# New names take the escaped brackets that the base's names carry
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc resolve {ref} {
  global block new_nets
  lassign $ref kind first second
  switch $kind {
    new {
      if {![dict exists $new_nets $first]} {
        if {[$block findNet $first] ne "NULL"} {
          utl::error FLW 961 "new net $first exists in the base"
        }
        dict set new_nets $first [odb::dbNet_create $block [escaped $first]]
      }
      return [dict get $new_nets $first]
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        utl::error FLW 962 "$first is not in the base layout"
      }
      set iterm [$inst findITerm $second]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco_[$inst getId]_$second"]
      }
      return [$iterm getNet]
    }
    port {
      return [[$block findBTerm $first] getNet]
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        utl::error FLW 963 "net $first is not in the base layout"
      }
      return $net
    }
    clock {
      return [resolve [lrange $ref 1 end]]
    }
  }
  utl::error FLW 964 "unknown reference $ref"
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan flops of the base, spares aside
proc base_scan_flops {created} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL" && $inst ni $created
        && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A new flop goes into the chain just ahead of the nearest scan flop of its
# clock, so that no chain changes its ends.
proc join_scan_chain {inst flops_name touched_name} {
  upvar $flops_name scan_flops $touched_name touched
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set here [inst_center $inst]
  set ranked [lsort -integer -index 0 [lmap flop $scan_flops {list [distance [inst_center $flop] $here] $flop}]]
  set next ""
  foreach pair [lrange $ranked 0 63] {
    set flop [lindex $pair 1]
    if {[[$flop findITerm SCD] getNet] ne "NULL" && [clock_port [[$flop findITerm CLK] getNet]] eq $port} {
      set next $flop
      break
    }
  }
  if {$next eq ""} {
    utl::error FLW 968 "no scan flop on $port near [$inst getName]"
  }
  set link [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $link
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  foreach net [list $link [[$inst findITerm Q] getNet] [[$next findITerm SCE] getNet]] {
    dict set touched $net 1
  }
  utl::info FLW 969 "[$inst getName] scans into [$next getName] on $port"
  lappend scan_flops $inst
}

# ----------------------------------------------------------------------------
# Patch placement
# ----------------------------------------------------------------------------
# Each new cell goes to the mean place of what it connects to, the other
# new cells included, so a patch settles near its registers. Reset and
# clock pins do not pull, since their nets reach the whole die. Neither do
# registers of the static configuration (ECO_STATIC_REGISTERS): they change
# only while the pipeline is empty, and on the goal die they stand 1,100 um
# from the decision registers, so their pull left the patch's first stage
# halfway between and 0.38 ns short.
# Given places of the cells (fixed), one round from those places: the
# metal-only ECO draws its patch together on the spares that way.
proc patch_places {created wiring rewired {fixed {}}} {
  global block
  set static_registers [expr {[info exists ::env(ECO_STATIC_REGISTERS)] ? $::env(ECO_STATIC_REGISTERS) : ""}]
  set anchors [dict create]
  set peers [dict create]
  foreach inst $created {
    lassign [dict get $wiring $inst] register connections
    foreach {pin ref} $connections {
      if {$pin in {CLK RESET_B SET_B}} {
        continue
      }
      if {[lindex $ref 0] eq "new"} {
        dict lappend peers [lindex $ref 1] $inst
        continue
      }
      set net [resolve $ref]
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set static 0
      foreach pattern $static_registers {
        if {[string match $pattern [[$driver getInst] getName]]} {
          set static 1
        }
      }
      if {!$static} {
        dict lappend anchors $inst [inst_center [$driver getInst]]
      }
    }
  }

  # The gate that drives a changed macro pin stays by the macro and brings
  # its shared inputs there, not its own output across the die.
  foreach entry $rewired {
    lassign $entry end ref
    if {[lindex $end 0] eq "pin" && [lindex $ref 0] eq "new"} {
      set endpoint [$block findInst [lindex $end 1]]
      set point [inst_center $endpoint]
      if {![[$endpoint getMaster] isCore]} {
        set box [[$endpoint findITerm [lindex $end 2]] getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach inst $created {
        foreach {pin pin_ref} [lindex [dict get $wiring $inst] 1] {
          if {$pin_ref eq $ref && ![[$inst findITerm $pin] isInputSignal]} {
            foreach copy {1 2 3 4} {
              dict lappend anchors $inst $point
            }
          }
        }
      }
    }
  }

  set place [dict create]
  set all_anchors [concat {*}[dict values $anchors]]
  set start [list [expr {round([::tcl::mathop::+ {*}[lmap p $all_anchors {lindex $p 0}]] / [llength $all_anchors])}] \
                  [expr {round([::tcl::mathop::+ {*}[lmap p $all_anchors {lindex $p 1}]] / [llength $all_anchors])}]]
  foreach inst $created {
    dict set place $inst [expr {[dict exists $fixed $inst] ? [dict get $fixed $inst] : $start}]
  }
  # A net of k cells pulls each of them with a weight of 1 / (k - 1), so the
  # gates that fan out to far macros do not drag the patch apart. A net from
  # flop to flop has a whole cycle for its wire and pulls a tenth as hard,
  # which lets a delay line stretch while its first flop stays by its logic.
  set net_weight [dict create]
  dict for {name members} $peers {
    set weight 1.0
    if {[llength $members] > 1 && [llength [lmap member $members {
          expr {[[$member getMaster] isSequential] ? [continue] : $member}}]] == 0} {
      set weight 0.1
    }
    dict set net_weight $name [expr {$weight / max(1, [llength $members] - 1)}]
  }
  for {set round 0} {$round < ([dict size $fixed] ? 1 : 60)} {incr round} {
    foreach inst $created {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      if {[dict exists $anchors $inst]} {
        foreach point [dict get $anchors $inst] {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          set weight [expr {$weight + 1.0}]
        }
      }
      dict for {name members} $peers {
        if {$inst ni $members || [llength $members] < 2} {
          continue
        }
        set share [dict get $net_weight $name]
        foreach other $members {
          if {$other eq $inst} {
            continue
          }
          set point [expr {[dict exists $place $other] ? [dict get $place $other] : [inst_center $other]}]
          set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
          set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
          set weight [expr {$weight + $share}]
        }
      }
      if {$weight > 0} {
        dict set place $inst [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
      }
    }
  }
  return $place
}
