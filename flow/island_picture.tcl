# ============================================================================
# island_picture.tcl   Picture of one spare island
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Window round the island's cells
set island $::env(PICTURE_ISLAND)
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_${island}_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  error "no cell of island $island"
}
set margin [ord::microns_to_dbu 15]
set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
               [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]
set area [lmap value $area {ord::dbu_to_microns $value}]

# Signal wires and cells, without the grid, fill and filler cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
foreach control {"Shape Types/Fill" "Misc/Fill" "Shape Types/Fills"} {
  catch {gui::set_display_controls $control visible false}
}
catch {select -type Inst -name spare_${island}_* -highlight 0}
save_image -area $area -width 800 $::env(PICTURE_FILE)
