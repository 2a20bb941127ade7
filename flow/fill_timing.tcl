# ============================================================================
# fill_timing.tcl   Timing of one corner and mode with the fill extracted
# ============================================================================

foreach library $::env(FILL_TIMING_LIBS) {
  read_liberty $library
}
foreach lef $::env(FILL_TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_TIMING_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill as grounded metal
# ----------------------------------------------------------------------------
# The extractor leaves fill shapes out, but counts the coupling of a signal
# wire to supply wires as capacitance to ground. Each fill shape therefore
# becomes a shape of VGND first. Real fill floats, and a floating shape
# between two wires loads each of them less than a grounded one, so this
# reads the fill's cost from above.
set fill_count [llength [$block getFills]]
if {$::env(FILL_TIMING_WITH_FILL)} {
  set ground [$block findNet VGND]
  set swire [odb::dbSWire_create $ground ROUTED]
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    odb::dbFill_destroy $fill
  }
  puts "fill shapes extracted as ground: $fill_count"
} else {
  puts "fill shapes left out: $fill_count"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each cut layer gets sign-off's resistance per cut, as the hand-off views do
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_TIMING_RULES)
write_spef $::env(FILL_TIMING_SPEF)
read_spef $::env(FILL_TIMING_SPEF)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# On-chip variation, so that the derates of the shared clock path cancel
set ::clock_tree_built 1
read_sdc $::env(FILL_TIMING_SDC)
set_operating_conditions -analysis_type on_chip_variation
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FILL_TIMING %s setup %.3f hold %.3f" $::env(FILL_TIMING_NAME) $setup $hold]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {cap slew}
