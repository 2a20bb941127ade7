# ============================================================================
# synth.tcl   gatesyn script for che at the slow corner
# ============================================================================

# words: output folder, ICI_TAPS, SRAM Liberty, SDC, then the RTL files
lassign $argv out_dir ici_taps sram_lib sdc_file
set rtl_files [lrange $argv 4 end]
if {![llength $rtl_files]} { error "synth.tcl: no RTL files given" }

# The netlist is the same at any thread count, so THREADS is not an input
set threads 6
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib

# The technology LEF gives the wires of the process in place of the
# library's wire load model, which overstates a block of this size.
read_lef -tech    $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef -library $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# probe and power-domain cells
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top che -parameter ICI_TAPS=$ici_taps {*}$rtl_files

# Sign-off compares register by register with the RTL, which cannot follow
# registers that are joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates, also those held open
foreach cell [all_registers] { set register($cell) 1 }
foreach cell [get_cells -hierarchical *] {
    if {[info exists register($cell)]} continue
    if {[string match sky130_fd_sc_hd__*dlclkp* [get_property $cell ref_name]]} { set_dont_touch $cell }
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $out_dir
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $out_dir/stages
}

write_netlist $out_dir/che.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                           > $out_dir/results.rpt
report_cell_usage -flat                  > $out_dir/cells.rpt
report_design_area                       > $out_dir/area.rpt
report_estimate -path_count 4            > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 10             > $out_dir/paths.rpt
report_check_types -violators            > $out_dir/design_rules.rpt
report_self_check                        > $out_dir/self_check.rpt
report_choices                           > $out_dir/choices.txt
