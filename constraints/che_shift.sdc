# ============================================================================
# che_shift.sdc   Scan shift mode for sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 40.0
set ring_period 40.0
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan mode high, so the resets and clock gates follow the
# tester (interface, section 4). Scan enable is left free and timed at the
# scan ports' budget, to every scan flip-flop and clock gate.
set_case_analysis 1 [get_ports scan_mode]

set here [file dirname [info script]]
source [file join $here che_common.tcl]
source [file join $here che_ports.tcl]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# During shift the tester owns the block and the neighbours on the FFT,
# demapper, pass-through and ring ports are idle, so no data that crosses
# them is sampled. che_func.sdc times these ports.
set_false_path -from [get_ports {fft_* llr_in* ring_sdi ring_shift ring_update ring_capture}]
set_false_path -to   [get_ports {dmp_* llr_out* ring_sdo}]
