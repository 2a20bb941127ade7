# ============================================================================
# spare_synth.tcl   gatesyn script mapping an ECO patch onto spares
# ============================================================================

# words: output folder, patch module, its SDC, then the cells it may use
lassign $argv out_dir module_file sdc_file
set spare_cells [lrange $argv 3 end]
if {![llength $spare_cells]} { error "spare_synth.tcl: no spare cells given" }

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech    $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Only the types and sizes that the base's spare islands hold
set_dont_use {sky130_fd_sc_hd__*}
unset_dont_use $spare_cells
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
read_rtl -top eco_patch $module_file
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc $sdc_file

file mkdir $out_dir
synthesize -effort high
write_netlist $out_dir/patch.v

report_cell_usage -flat                  > $out_dir/cells.rpt
report_checks -path_count 4              > $out_dir/paths.rpt
report_check_types -violators            > $out_dir/design_rules.rpt
