# ============================================================================
# track_fill.tcl   Metal fill bars on the routing tracks
# ============================================================================

# Each layer gets bars along its own tracks in its preferred direction. A
# bar is as wide as the track pitch less the kit's spacing, so bars on
# neighbouring tracks stand exactly that spacing apart, and it runs along
# its track wherever nothing lies within the spacing of it. The spacing,
# the wide spacing and the least area are the kit's rules (li.3, li.6;
# m1.2, m1.3ab, m1.6; m2.2, m2.3ab, m2.6; m3.2, m3.3cd, m3.6; m4.2, m4.5ab,
# m4.4a). Shapes over 3 um across take the wide spacing.
#
#   layer  bar width  spacing  wide spacing  least area  tracks
set ::track_fill_layers {
  li1      0.29       0.17     0.17          0.0561      3
  met1     0.20       0.14     0.28          0.083       1
  met2     0.32       0.14     0.28          0.0676      1
  met3     0.38       0.30     0.40          0.240       4
  met4     0.62       0.30     0.40          0.240       3
}
set ::track_fill_wide 3.0

# The project's own keep-outs. li1 fill stays 0.5 um clear of every cell,
# since it must keep off diffusion and poly, and the extraction does not
# see the cells' own li1 that closer fill would load. li1 fill therefore
# lies only in the macro halos, the channels and the margins, and its bars
# span three tracks there to raise the li1 density of the windows over the
# SRAMs. The nets of every path with less setup slack than
# ::track_fill_slack_ns keep one free track on each side, because fill at
# the spacing on all sides cost the worst path 0.38 ns when extracted as
# grounded metal. Clock wires keep none: the timing with the fill
# extracted holds setup and hold at both corners without it, and the free
# tracks beside the tree cost the spine windows their met3 and met4
# density (runs L7 and X21 to X23).
set ::track_fill_cell_clearance  0.5
set ::track_fill_clock_tracks    0
set ::track_fill_slow_tracks     1
set ::track_fill_edge            1.0
set ::track_fill_slack_ns        0.7
set ::track_fill_kept_nets       [dict create]

proc track_fill_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ----------------------------------------------------------------------------
# Shapes that fill must clear
# ----------------------------------------------------------------------------
# Every shape goes into ::track_fill_shapes(LAYER) as {xl yl xh yh keep},
# where keep is "rule", "track" (one free track beyond the rule), "slow"
# (::track_fill_slow_tracks beyond it) or a
# clearance in database units.
proc track_fill_add {layer xl yl xh yh {keep rule}} {
  if {[info exists ::track_fill_shapes($layer)]} {
    lappend ::track_fill_shapes($layer) [list $xl $yl $xh $yh $keep]
  }
}

proc track_fill_via {via x y keep} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      track_fill_add [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $keep
    }
  }
}

proc track_fill_wires {block} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set keep [expr {[$net getSigType] eq "CLOCK" ? "track" : [dict exists $::track_fill_kept_nets $net] ? "slow" : "rule"}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        track_fill_add [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $keep
      }
    }
    # Via enclosures come from the decoder, which names each via
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_TECH_VIA} {
        lassign [$decoder getPoint] x y
        track_fill_via [$decoder getTechVia] $x $y $keep
      } elseif {$code == $odb::dbWireDecoder_VIA} {
        lassign [$decoder getPoint] x y
        track_fill_via [$decoder getVia] $x $y $keep
      }
    }
  }
}

proc track_fill_supplies {block} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          track_fill_via $via $x $y rule
        } else {
          track_fill_add [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
}

# Pins and obstructions of each master, placed by the instance's
# orientation. Macros clear their whole outline on every layer, because
# fill goes nowhere under their obstructions.
proc track_fill_master_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set named {}
  foreach box $boxes {
    lassign $box layer xl yl xh yh
    if {$layer ne "NULL"} {
      lappend named [list [$layer getName] $xl $yl $xh $yh]
    }
  }
  return $named
}

proc track_fill_instances {block} {
  set clearance [track_fill_dbu $::track_fill_cell_clearance]
  set cache [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set x1 [$bbox xMax]
    set y1 [$bbox yMax]
    if {[$master isBlock]} {
      foreach layer [array names ::track_fill_shapes] {
        track_fill_add $layer $x0 $y0 $x1 $y1
      }
      continue
    }
    track_fill_add li1 $x0 $y0 $x1 $y1 $clearance

    set name [$master getName]
    if {![dict exists $cache $name]} {
      dict set cache $name [track_fill_master_boxes $master]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box [dict get $cache $name] {
      lassign $box layer xl yl xh yh
      if {$layer eq "li1"} {
        continue
      }
      switch $orient {
        R0     { }
        MX     { lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh }
        MY     { lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh }
        R180   {
          lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
          lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
        }
        default {
          utl::error FLW 990 "[$inst getName]: orientation $orient of a standard cell"
        }
      }
      track_fill_add $layer [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]
    }
  }
}

proc track_fill_others {block} {
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        track_fill_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      track_fill_add [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    track_fill_add [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# ----------------------------------------------------------------------------
# Intervals along a track
# ----------------------------------------------------------------------------
# Lists of start and end pairs, sorted and apart after track_fill_union
proc track_fill_union {pairs} {
  set merged {}
  foreach {from to} [lsort -integer -stride 2 -index 0 $pairs] {
    if {[llength $merged] > 0 && $from <= [lindex $merged end]} {
      lset merged end [expr {max([lindex $merged end], $to)}]
    } else {
      lappend merged $from $to
    }
  }
  return $merged
}

proc track_fill_minus {spans closed} {
  set open {}
  set closed [track_fill_union $closed]
  foreach {start stop} $spans {
    set here $start
    foreach {from to} $closed {
      if {$to <= $here} {
        continue
      }
      if {$from >= $stop} {
        break
      }
      if {$from > $here} {
        lappend open $here $from
      }
      set here [expr {max($here, $to)}]
    }
    if {$here < $stop} {
      lappend open $here $stop
    }
  }
  return $open
}

proc track_fill_common {first second} {
  set common {}
  foreach {a_from a_to} $first {
    foreach {b_from b_to} $second {
      set from [expr {max($a_from, $b_from)}]
      set to [expr {min($a_to, $b_to)}]
      if {$from < $to} {
        lappend common $from $to
      }
    }
  }
  return [track_fill_union $common]
}

# ----------------------------------------------------------------------------
# Bars of one layer
# ----------------------------------------------------------------------------
# Each shape shuts the tracks whose bar would come within its spacing, over
# its own length and the spacing at each end. What stays open on a track,
# inside an area, becomes a bar if it is long enough for the least area.
# Where up to `tracks` neighbouring tracks of a group are open together, one
# bar spans them and fills the spacing between them too. Groups stay under
# 3 um across, so that the plain spacing holds between them.
proc track_fill_layer {block layer_name bar spacing wide_spacing least_area tracks areas} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set half [expr {[track_fill_dbu $bar] / 2}]
  set space [track_fill_dbu $spacing]
  set wide_space [track_fill_dbu $wide_spacing]
  set wide [track_fill_dbu $::track_fill_wide]
  set track_space [expr {$space + $::track_fill_clock_tracks * $pitch}]
  set slow_space [expr {$space + $::track_fill_slow_tracks * $pitch}]
  set least_length [expr {int(ceil($least_area * 1e6 / (2 * $half) / 5.0)) * 5}]
  if {($tracks - 1) * $pitch + 2 * $half >= $wide} {
    utl::error FLW 994 "$layer_name: a bar over $tracks tracks would be wide metal"
  }

  array unset shut
  foreach shape $::track_fill_shapes($layer_name) {
    lassign $shape xl yl xh yh keep
    set clearance [expr {min($xh - $xl, $yh - $yl) > $wide ? $wide_space : $space}]
    if {$keep eq "track"} {
      set clearance $track_space
    } elseif {$keep eq "slow"} {
      set clearance $slow_space
    } elseif {$keep ne "rule"} {
      set clearance [expr {max($clearance, $keep)}]
    }
    if {$horizontal} {
      lassign [list $yl $yh $xl $xh] across_low across_high along_low along_high
    } else {
      lassign [list $xl $xh $yl $yh] across_low across_high along_low along_high
    }
    set first [expr {int(ceil(double($across_low - $clearance - $half - $origin) / $pitch))}]
    set last [expr {int(floor(double($across_high + $clearance + $half - $origin) / $pitch))}]
    for {set track [expr {max($first, 0)}]} {$track <= $last && $track < $count} {incr track} {
      set centre [expr {$origin + $track * $pitch}]
      # A bar exactly the spacing away is legal
      if {$centre - $half >= $across_high + $clearance || $centre + $half <= $across_low - $clearance} {
        continue
      }
      lappend shut($track) [expr {$along_low - $clearance}] [expr {$along_high + $clearance}]
    }
  }

  # Open stretches of each track inside the areas
  array unset open
  for {set track 0} {$track < $count} {incr track} {
    set centre [expr {$origin + $track * $pitch}]
    set spans {}
    foreach box $areas {
      lassign $box xl yl xh yh
      if {$horizontal} {
        lassign [list $yl $yh $xl $xh] across_low across_high start stop
      } else {
        lassign [list $xl $xh $yl $yh] across_low across_high start stop
      }
      if {$centre - $half >= $across_low && $centre + $half <= $across_high} {
        lappend spans $start $stop
      }
    }
    set closed [expr {[info exists shut($track)] ? $shut($track) : {}}]
    set open($track) [track_fill_minus [track_fill_union $spans] $closed]
  }

  set bars 0
  set area 0.0
  for {set first 0} {$first < $count} {incr first $tracks} {
    set last [expr {min($first + $tracks, $count) - 1}]
    set pieces {}
    if {$last > $first} {
      set common $open($first)
      for {set track [expr {$first + 1}]} {$track <= $last} {incr track} {
        set common [track_fill_common $common $open($track)]
      }
      set joined {}
      foreach {from to} $common {
        if {$to - $from >= $least_length} {
          lappend pieces $first $last $from $to
          lappend joined $from $to
        }
      }
      for {set track $first} {$track <= $last} {incr track} {
        set open($track) [track_fill_minus $open($track) $joined]
      }
    }
    for {set track $first} {$track <= $last} {incr track} {
      foreach {from to} $open($track) {
        if {$to - $from >= $least_length} {
          lappend pieces $track $track $from $to
        }
      }
    }
    foreach {low_track high_track from to} $pieces {
      set low [expr {$origin + $low_track * $pitch - $half}]
      set high [expr {$origin + $high_track * $pitch + $half}]
      if {$horizontal} {
        odb::dbFill_create $block 0 0 $layer $from $low $to $high
      } else {
        odb::dbFill_create $block 0 0 $layer $low $from $high $to
      }
      incr bars
      set area [expr {$area + double($to - $from) * ($high - $low)}]
    }
  }
  utl::info FLW 991 [format "%-5s %8d bars %12.1f um2" $layer_name $bars [expr {$area / 1e6}]]
}

# ----------------------------------------------------------------------------
# Nets of the slow paths
# ----------------------------------------------------------------------------
# Every net on a path with less setup slack than the limit, on the
# parasitics that the session holds
proc track_fill_slow_nets {limit} {
  set block [ord::get_db_block]
  set kept [dict create]
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    incr ends
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net ne "NULL"} {
        dict set kept $db_net 1
      }
    }
  }
  utl::info FLW 995 "[dict size $kept] nets of $ends endpoints under $limit ns of setup slack keep free tracks"
  return $kept
}

# ----------------------------------------------------------------------------
# Fill of the given areas
# ----------------------------------------------------------------------------
# Areas are {xl yl xh yh} in microns; with none, the die less its edge.
proc track_fill_boxes {areas} {
  set block [ord::get_db_block]
  if {[llength $areas] == 0} {
    set die [$block getDieArea]
    set edge [track_fill_dbu $::track_fill_edge]
    return [list [list [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] \
                       [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]]]
  }
  set boxes {}
  foreach area $areas {
    set box {}
    foreach value $area {
      lappend box [track_fill_dbu $value]
    }
    lappend boxes $box
  }
  return $boxes
}

# Fill of these layers that reaches into the areas goes
proc track_fill_clear {areas} {
  set block [ord::get_db_block]
  set boxes [track_fill_boxes $areas]
  set names {}
  foreach {name bar spacing wide_spacing least_area tracks} $::track_fill_layers {
    lappend names $name
  }
  set removed 0
  foreach fill [$block getFills] {
    if {[lsearch -exact $names [[$fill getTechLayer] getName]] < 0} {
      continue
    }
    set rect [$fill getRect]
    foreach box $boxes {
      lassign $box xl yl xh yh
      if {[$rect xMax] > $xl && [$rect xMin] < $xh && [$rect yMax] > $yl && [$rect yMin] < $yh} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  return $removed
}

# Every fill shape set aside as {layer xl yl xh yh}, and that of the other
# layers put back
proc track_fill_take_out {} {
  set saved {}
  foreach fill [[ord::get_db_block] getFills] {
    set rect [$fill getRect]
    lappend saved [list [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    odb::dbFill_destroy $fill
  }
  utl::info FLW 996 "[llength $saved] fill shapes set aside"
  return $saved
}

proc track_fill_put_back {saved} {
  set block [ord::get_db_block]
  set names {}
  foreach {name bar spacing wide_spacing least_area tracks} $::track_fill_layers {
    lappend names $name
  }
  set back 0
  foreach fill $saved {
    lassign $fill layer xl yl xh yh
    if {[lsearch -exact $names [$layer getName]] < 0} {
      odb::dbFill_create $block 0 0 $layer $xl $yl $xh $yh
      incr back
    }
  }
  utl::info FLW 997 "$back of [llength $saved] fill shapes put back on the other layers"
}

proc track_fill {{areas {}}} {
  set block [ord::get_db_block]
  set started [clock seconds]
  set boxes [track_fill_boxes $areas]
  set removed [track_fill_clear $areas]

  array unset ::track_fill_shapes
  foreach {name bar spacing wide_spacing least_area tracks} $::track_fill_layers {
    set ::track_fill_shapes($name) {}
  }
  track_fill_wires $block
  track_fill_supplies $block
  track_fill_instances $block
  track_fill_others $block
  foreach name [lsort [array names ::track_fill_shapes]] {
    utl::info FLW 992 [format "%-5s %8d shapes to clear" $name [llength $::track_fill_shapes($name)]]
  }

  foreach {name bar spacing wide_spacing least_area tracks} $::track_fill_layers {
    track_fill_layer $block $name $bar $spacing $wide_spacing $least_area $tracks $boxes
  }
  array unset ::track_fill_shapes
  utl::info FLW 993 "track fill: $removed bars taken out, [llength $boxes] areas filled in [expr {[clock seconds] - $started}] s"
}
