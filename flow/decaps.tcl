# ============================================================================
# decaps.tcl   Decap cells in the free sites
# ============================================================================

# Interval helpers
source [file join [file dirname [info script]] track_fill.tcl]

set ::decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                     sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
# Gaps too narrow for a decap take well taps, whose tap diffusion and li1
# count towards the window density where plain fillers have none. They are
# handled as decaps, apart from the taps of the tap rows, which the tap
# stage names TAP_*.
set ::decap_gap_tap {sky130_fd_sc_hd__tapvpwrvgnd_1}

proc is_decap {inst} {
  set name [[$inst getMaster] getName]
  if {$name eq $::decap_gap_tap} {
    return [expr {![string match "TAP_*" [$inst getName]]}]
  }
  return [expr {[lsearch -exact $::decap_masters $name] >= 0}]
}

# ----------------------------------------------------------------------------
# Room for placed cells
# ----------------------------------------------------------------------------
# A cell that repair or an ECO puts down lands among decap cells, which
# leave the legalizer no free site, and a freed site here and there need
# not fit a wide cell. Each such cell therefore gets the nearest stretch of
# a row that holds only decaps or fillers and is as wide as the cell, within
# 30 rows of where it was put. The decaps in that stretch go, and the cell
# is placed there. Fillers go too (remove_fillers) before legalizing, and
# their stage puts them back.
proc clear_decaps {insts} {
  if {[llength $insts] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $insts {
    dict set moving $inst 1
  }

  # Rows, which macros split into pieces, and what holds each of them
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set held [dict create]
  set decaps [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [$box yMin]
    if {[is_decap $inst]} {
      dict lappend decaps $y [list $inst [$box xMin] [$box xMax]]
    } elseif {![dict exists $moving $inst] && [[$inst getMaster] getType] ne "CORE_SPACER" && [dict exists $rows $y]} {
      # A tie cell keeps its padding site on each side (padding.tcl)
      set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? 460 : 0}]
      dict lappend held $y [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]
    }
  }

  # Free stretches of each row between the cells that stay, as
  # {low high row_low orient site}
  set stretches [dict create]
  dict for {y pieces} $rows {
    set spans [expr {[dict exists $held $y] ? [lsort -integer -stride 2 -index 0 [dict get $held $y]] : {}}]
    set free {}
    foreach piece $pieces {
      lassign $piece row_low row_high orient site
      set here $row_low
      foreach {low high} $spans {
        if {$high <= $row_low || $low >= $row_high} {
          continue
        }
        if {$low > $here} {
          lappend free [list $here $low $row_low $orient $site]
        }
        set here [expr {max($here, $high)}]
      }
      if {$here < $row_high} {
        lappend free [list $here $row_high $row_low $orient $site]
      }
    }
    dict set stretches $y $free
  }

  set fences {}
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      lappend fences [list $region [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
    }
  }

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gone 0
  set far 0
  foreach inst $insts {
    set box [$inst getBBox]
    set width [$box getDX]
    set want_x [$box xMin]
    set want_y [$box yMin]

    # A cell of a placement group stays inside its region, and any other
    # cell outside every region, as the legalizer requires
    set group [$inst getGroup]
    set own_region [expr {$group ne "NULL" ? [$group getRegion] : "NULL"}]
    set height [$box getDY]
    set best {}
    dict for {y free} $stretches {
      if {abs($y - $want_y) > 30 * $row_height} {
        continue
      }
      set inside {}
      set outside {}
      foreach fence $fences {
        lassign $fence region fence_xl fence_yl fence_xh fence_yh
        if {$y >= $fence_yh || $y + $height <= $fence_yl} {
          continue
        }
        if {$region eq $own_region} {
          lappend inside $fence_xl $fence_xh
        } else {
          lappend outside $fence_xl $fence_xh
        }
      }
      foreach stretch $free {
        lassign $stretch low high row_low orient site
        if {$own_region ne "NULL"} {
          set spans [track_fill_common [list $low $high] $inside]
        } else {
          set spans [track_fill_minus [list $low $high] $outside]
        }
        foreach {span_low span_high} $spans {
          if {$span_high - $span_low < $width} {
            continue
          }
          set x [expr {min(max($want_x, $span_low), $span_high - $width)}]
          set x [expr {$row_low + (($x - $row_low + $site - 1) / $site) * $site}]
          if {$x + $width > $span_high} {
            continue
          }
          set cost [expr {abs($x - $want_x) + abs($y - $want_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $stretch]
          }
        }
      }
    }
    if {$best eq ""} {
      incr far
      continue
    }
    lassign $best cost x y chosen
    lassign $chosen low high row_low orient site
    set kept {}
    foreach decap [expr {[dict exists $decaps $y] ? [dict get $decaps $y] : {}}] {
      lassign $decap other other_low other_high
      if {$other_high > $x && $other_low < $x + $width} {
        odb::dbInst_destroy $other
        incr gone
      } else {
        lappend kept $decap
      }
    }
    dict set decaps $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y

    # The stretch is split round the cell
    set free {}
    foreach stretch [dict get $stretches $y] {
      if {$stretch eq $chosen} {
        if {$x > $low} {
          lappend free [list $low $x $row_low $orient $site]
        }
        if {$x + $width < $high} {
          lappend free [list [expr {$x + $width}] $high $row_low $orient $site]
        }
      } else {
        lappend free $stretch
      }
    }
    dict set stretches $y $free
  }
  utl::info FLW 980 "$gone decap cells taken out for [llength $insts] placed cells, $far left to the legalizer"
  return $gone
}

# Every decap goes, so that placement and repair find the free sites that
# they had before decaps were put in
proc remove_decaps {} {
  set gone 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_decap $inst]} {
      odb::dbInst_destroy $inst
      incr gone
    }
  }
  utl::info FLW 984 "$gone decap cells taken out"
  return $gone
}

# A decap that abuts a tie cell goes, so that the tie keeps its free site
proc clear_tie_sides {ties} {
  set gone 0
  foreach tie $ties {
    set box [$tie getBBox]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_decap $inst]} {
        continue
      }
      set other [$inst getBBox]
      if {[$other yMin] == [$box yMin] && ([$other xMax] == [$box xMin] || [$other xMin] == [$box xMax])} {
        odb::dbInst_destroy $inst
        incr gone
      }
    }
  }
  utl::info FLW 983 "$gone decap cells beside [llength $ties] tie cells taken out"
}

# The kit's and2_0 leaves a 0.16 um notch in its npc layer at the edge of
# its own origin, which breaks npc.2 (0.27 um) against a decap's npc there.
# A decap on that side goes, and the filler stage puts a plain filler in.
proc clear_notch_sides {} {
  set block [ord::get_db_block]
  set notched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} {
      continue
    }
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
    dict set notched [$box yMin],$edge 1
  }
  set gone 0
  foreach inst [$block getInsts] {
    if {![is_decap $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $notched [$box yMin],[$box xMax]] || [dict exists $notched [$box yMin],[$box xMin]]} {
      odb::dbInst_destroy $inst
      incr gone
    }
  }
  utl::info FLW 985 "$gone decap cells beside the npc notch of and2_0 taken out"
}

# A logic cell against that edge breaks npc.2 as well (12 places in run
# SB4), so such an and2_0 becomes the and2_1 of the same footprint, whose
# npc has no notch. Returns the cells swapped, whose nets need routing.
proc swap_notched_and2 {} {
  set block [ord::get_db_block]
  set whole [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
  set edges [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [is_decap $inst]} {
      continue
    }
    set box [$inst getBBox]
    dict set edges [$box yMin],[$box xMax],right 1
    dict set edges [$box yMin],[$box xMin],left 1
  }
  set swapped {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set against [dict exists $edges [$box yMin],[$box xMin],right]
    } else {
      set against [dict exists $edges [$box yMin],[$box xMax],left]
    }
    if {$against} {
      $inst swapMaster $whole
      lappend swapped $inst
    }
  }
  utl::info FLW 987 "[llength $swapped] and2_0 cells with a cell against their npc notch made and2_1"
  return $swapped
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Decaps take every free gap of three sites or more, largest first, and
# plain fillers the one or two sites that are left, since the placer fills
# every gap or none. A tie cell keeps its free site on each side
# (padding.tcl), so a decap that abuts one goes again.
proc insert_decaps {} {
  set block [ord::get_db_block]
  filler_placement [concat $::decap_masters $::decap_gap_tap]

  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      lappend ties $inst
    }
  }
  clear_tie_sides $ties
  clear_notch_sides
  global_connect

  set count [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_decap $inst]} {
      set master [$inst getMaster]
      dict incr count [$master getName]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  dict for {master number} $count {
    utl::info FLW 981 [format "%-28s %7d" $master $number]
  }
  utl::info FLW 982 [format "decap cells %d, %.1f um2" [tcl::mathop::+ 0 {*}[dict values $count]] $area]
}
