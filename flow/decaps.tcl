# ============================================================================
# decaps.tcl   Decap cells in the free sites
# ============================================================================

set ::decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                     sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set ::decap_gap_fillers {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc is_decap {inst} {
  return [expr {[lsearch -exact $::decap_masters [[$inst getMaster] getName]] >= 0}]
}

# ----------------------------------------------------------------------------
# Room for placed cells
# ----------------------------------------------------------------------------
# A cell that repair or an ECO puts down lands among decap cells, which
# leave the legalizer no free site. The decaps nearest to each such cell go,
# until they free twice its area, so that a cluster of new cells opens a
# hole that grows with it. Fillers go too (remove_fillers) before
# legalizing, and their stage puts them back.
proc clear_decaps {insts {share 2.0}} {
  if {[llength $insts] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 60]
  set decaps {}
  foreach inst [$block getInsts] {
    if {[is_decap $inst]} {
      set box [$inst getBBox]
      lappend decaps [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                           [expr {double([$box getDX]) * [$box getDY]}]]
    }
  }

  set gone [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set need [expr {$share * [$box getDX] * [$box getDY]}]
    set near {}
    foreach decap $decaps {
      lassign $decap other decap_x decap_y area
      set distance [expr {abs($decap_x - $x) + abs($decap_y - $y)}]
      if {$distance < $reach && ![dict exists $gone $other]} {
        lappend near [list $distance $other $area]
      }
    }
    foreach entry [lsort -integer -index 0 $near] {
      if {$need <= 0} {
        break
      }
      lassign $entry distance other area
      dict set gone $other 1
      set need [expr {$need - $area}]
    }
  }
  foreach other [dict keys $gone] {
    odb::dbInst_destroy $other
  }
  utl::info FLW 980 "[dict size $gone] decap cells taken out around [llength $insts] placed cells"
  return [dict size $gone]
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

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Decaps take every free gap of three sites or more, largest first, and
# plain fillers the one or two sites that are left, since the placer fills
# every gap or none. A tie cell keeps its free site on each side
# (padding.tcl), so a decap that abuts one goes again.
proc insert_decaps {} {
  set block [ord::get_db_block]
  filler_placement [concat $::decap_masters $::decap_gap_fillers]

  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      lappend ties $inst
    }
  }
  clear_tie_sides $ties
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
